.. ----------------------------------------------------------------
.. specification.rst  Firetail-TRG block specification
.. ----------------------------------------------------------------

================================
Firetail-TRG block specification
================================

1 Design
========

Firetail-TRG is the S1/S2 pulse trigger of a 32-channel digitizer for
compact dual-phase xenon detectors. It is hardened as one flat IHP SG13G2
block, top module ``firetail_trg``, clocked at 133 MHz (7.518 ns) by the ADC
sample clock ``core_clk``. In every cycle it takes one 12-bit sample from each
of 32 channels, tracks and subtracts each channel's baseline, forms region
sums, keeps them in a look-back delay line, integrates and classifies pulses,
queues the candidates in start order and pairs each S2 with the single S1
that precedes it by the programmed drift window. Pair records leave on a
64-bit valid/ready port. Configuration and status are reached over APB at
50 MHz, asynchronous to the core.

Channels 0 to 15 belong to the top PMT array and channels 16 to 31 to the
bottom array. The block never stalls the sample path: the concentrator
delivers 384 bits in every cycle with no back-pressure.

The sizing parameter ``REGIONS`` (4 or 8, built value 8) sets the number
of region sums. Each region sums ``32 / REGIONS`` consecutive channels, so
a region never spans the two arrays. Values of 6, 10 and 12 do not divide
an array into whole regions, and 10 and 12 would not fit the three macro
rows of the floorplan. Regions ``0 .. REGIONS/2 - 1`` form the top array and the rest the
bottom array. Figures in this document are for ``REGIONS = 8``.

The sizes of the main units follow from the datapath widths.

==========================  ===========  ==========================================
Quantity                    Value        Derivation
==========================  ===========  ==========================================
Sample                      12 bit       ADC word
Baseline                    20 bit       12.8 fixed point
Region sum                  16 bit       4 x 4095 = 16,380 fits 14 bit, kept at 16
Total sum                   17 bit       32 x 4095 = 131,040
Region integral             24 bit       saturating
Array integral (top, bot.)  26 bit       4 x (2^24 - 1)
Total integral              27 bit       top + bottom
Prompt integral             24 bit       64 x 131,040 = 8,386,560 < 2^24
Delay macros                REGIONS / 2  two 16-bit regions per 32-bit word
Queue entries               256          one 256-word macro per record half
==========================  ===========  ==========================================

2 Sample pipeline
=================

2.1 Sample numbering and timestamp
----------------------------------

A sample is the 384-bit word on ``adc_sample`` at one rising edge of
``core_clk``. Channel ``c`` occupies bits ``12c + 11 .. 12c``.

The timestamp is a 32-bit count of samples that wraps modulo 2^32. The
sample captured at the third rising edge of ``core_clk`` after
``core_rst_n`` rises has timestamp 0 (two edges release the reset
synchronizer, and the next edge captures the first sample). Each later
sample has the timestamp of the previous one plus 1. A commit with
``CONTROL.LOAD_TIME`` set loads ``TIME_LOAD`` as the timestamp of the first
sample that the compare stage processes after the commit is applied (section
5.3). All times below are timestamps, and differences of timestamps are
taken modulo 2^32.

2.2 Front end
-------------

Each of the 32 channels has its own front end. For channel ``c`` at sample
``t`` with input ``x`` (12 bit) and baseline ``b`` (20 bit, 12.8 fixed point):

* ``y = clamp((b >> 8) - x, 0, 4095)`` is the baseline-subtracted amplitude.
  Pulses are negative-going, so a pulse raises ``y``.
* ``hit = (y > CHANNEL_THRESHOLD)``.
* The hold counter ``h`` (4 bit) is loaded with ``HOLD`` on a hit and
  otherwise counts down to 0. ``active = hit or (h > 0)``, with ``h`` the
  value before this sample's update.
* The channel output is ``out = active ? y : 0``. This is zero suppression
  with a hold of 0 to 15 samples after the last hit.
* The baseline update is ``b' = b + (((x << 8) - b) >>> K)``, with
  ``(x << 8) - b`` a 21-bit signed value and ``>>>`` an arithmetic shift
  (rounding toward minus infinity). The baseline stays within 0 .. 2^20 - 1.
  The update is skipped (``b' = b``) when ``freeze`` is true.
* ``freeze = active and not release``.

The first sample after a core reset loads ``b = x << 8`` in place of the
update, so a channel starts on its baseline.

Pulse length limit. Each channel counts its consecutive samples with
``active`` true. The sample at which the count reaches ``MAX_WIDTH`` is
still frozen, and from the next sample the channel is in ``release``: its
baseline updates on every sample, pulse or not. Release ends at the first
sample with ``hit`` false. That sample still updates the baseline, and the
count after it is 0, even while the channel stays active through its hold.
This frees a channel whose baseline has settled below a step in the input,
which would otherwise stay frozen. A channel whose count is already past a
newly committed, lower ``MAX_WIDTH`` enters release from its next active
sample.

The baseline loop is one cycle: ``b`` of sample ``t + 1`` depends on ``b``,
``x`` and ``hit`` of sample ``t``.

2.3 Region and total sums
-------------------------

``region[r](t)`` is the sum of ``out`` over the channels of region ``r``.
``top(t)`` and ``bottom(t)`` are the sums over the regions of each array,
and ``total(t) = top(t) + bottom(t)``.

2.4 Pipeline depth
------------------

The compare of ``total(t)`` against the thresholds is registered exactly
``D = 7`` register stages after the sample port:

=====  ==========================================================
Stage  Register
=====  ==========================================================
1      input register
2      front-end output (``out``), after baseline subtract and compare
3      pair sums
4      region sums
5      array sums (top, bottom), first region transport stage
6      total sum, second region transport stage
7      start and end marks, compare-aligned region sums
=====  ==========================================================

Firmware uses ``D`` to set the look-back ``L`` (section 3.1).

3 Pulse finding
===============

3.1 Pulse window
----------------

The pulse finder watches ``total`` with hysteresis. While no pulse is open,
a sample with ``total(t) >= START_THRESHOLD`` opens a pulse with
``t_start = t``, unless the core is disabled or the delay-line guard is
active (section 3.3). While a pulse is open, the first sample with
``total(t) < END_THRESHOLD`` closes it with ``t_end = t``. The pulse also
closes at ``t_end = t_start + MAX_WIDTH`` if it has not closed before, and is
then flagged LONG. A pulse whose total first falls below ``END_THRESHOLD``
at ``t_start + MAX_WIDTH`` closes normally, without LONG. A pulse that is
already ``MAX_WIDTH`` or longer under a newly committed value closes LONG
at the first sample of the new value, with its elapsed width. After a LONG
close, no pulse opens until a sample with ``total < END_THRESHOLD`` has been
seen. The sample that re-arms the finder does not itself open a pulse.

The width is ``t_end - t_start`` (1 .. 65,535). The pre-trigger is
``P = L - D``, with the look-back ``L`` in 16 .. 255, so ``P`` is 9 .. 248.

The pulse window is the samples ``[t_start - P, t_end)``. For each region
``r`` the integral is ``sum(region[r](t))`` over the window, saturating at
2^24 - 1. The prompt integral is ``sum(total(t))`` over
``[t_start, min(t_start + N, t_end))``, with ``N`` in 4 .. 64.

A sample can lie in two windows: when ``t_start - P`` of a pulse is before
``t_end`` of the previous pulse, the overlap counts in both, and the later
candidate is flagged OVERLAP. The first pulse after a reset, a commit that
changes ``L`` or a timestamp load has no previous pulse. A pulse ended by a
commit is no previous pulse. The previous pulse stays the last one that
closed, unless the commit changed ``L``.

3.2 Running sums
----------------

Each region keeps a running sum of its last ``P`` compare-aligned region
sums. The delay line stores every compare-aligned sample and returns the one
``P`` samples old, which the running sum subtracts. At a start mark the
pulse context takes the running sums as its integrals and adds the aligned
stream until the end mark. One context serves every ``L`` and closes at the
end mark, so a pulse can open in the sample after the previous one closes.

3.3 Delay-line guard
--------------------

After a core reset, and after a commit that changes ``L``, the delay line
holds stale data. The guard then starts: the running sums are cleared once,
every new aligned sample is added, and the delay-line output is taken as
zero until ``P`` new samples have been written. Start marks are ignored
while the guard is active. After a commit that changes ``L``, start marks
are also ignored in the sample that the commit applies to, and the running
sums restart from the ``P`` samples after it, so the guard blocks starts
for ``P + 1`` samples. When the guard ends each running sum is exactly
the sum of its last ``P`` samples, whatever the region sums were during the
refill.

3.4 Configuration changes during a pulse
----------------------------------------

A commit that changes ``L``, or that clears ``CONTROL.ENABLE``, ends an open
pulse without a candidate and counts it in ``ABORTED``. A commit that
changes other fields leaves an open pulse open, and the new values apply
from the samples given in section 5.3.

4 Candidates and pairs
======================

4.1 Classifier
--------------

A closed pulse is a candidate. It waits in one holding register for the
classifier, which accepts one candidate every 8 cycles. The classifier
takes the held candidate in the first cycle at least 8 cycles after its
previous take, and a candidate that closes in the cycle of a take enters
the holding register. A candidate that closes while the holding register
is still full is dropped and counted in ``DROPPED_BUSY``. A commit that
changes ``R`` or ``A`` applies to every candidate that the classifier takes
two cycles before the commit is applied or later, the held one included.
A candidate taken earlier keeps the old values.

The classifier works on full-width array integrals: ``top`` and ``bottom``
are the 26-bit sums of the region integrals of each array, and
``total = top + bottom`` (27 bit).

* S1 when ``prompt * 256 >= R * total``, else S2.
* GAS when ``(top - bottom) * 256 > A * (top + bottom)``, with a signed
  difference.
* The brightest top region is the index of the largest top-region integral,
  the lowest index on a tie.
* Flag SATURATED is set when the sum of any region integral exceeds
  2^24 - 1, or ``top`` or ``bottom`` exceeds 2^24 - 1. A sum that reaches
  2^24 - 1 exactly does not set it.

Only the record stores ``top`` and ``bottom`` saturated to 24 bits.

4.2 Candidate record
--------------------

The 128-bit candidate record is held in the queue as a key half and a
payload half.

=============  ======  ===================================================
Bits (key)     Field   Content
=============  ======  ===================================================
31:0           START   ``t_start``
47:32          WIDTH   ``t_end - t_start``
48             S1      1 for S1, 0 for S2
49             GAS     gas event
52:50          FLAGS   bit 0 OVERLAP, bit 1 LONG, bit 2 SATURATED
55:53          BRIGHT  brightest top region
63:56          PROMPT  prompt integral bits 7:0
=============  ======  ===================================================

==============  ======  ====================================
Bits (payload)  Field   Content
==============  ======  ====================================
23:0            TOP     top integral, saturated to 24 bit
47:24           BOTTOM  bottom integral, saturated to 24 bit
63:48           PROMPT  prompt integral bits 23:8
==============  ======  ====================================

4.3 Queue
---------

Candidates are written to a ring of 256 entries in the order in which they
close, which is start order because one context serves all pulses. Entry
``e`` keeps its key half in queue memory ``e mod 2`` and its payload half in
the other one, both at address ``e mod 256``. A write takes one cycle of both
memories. In every other cycle the pairing engine may read the keys of two
consecutive entries, or the full record of one entry.

An entry is retired, oldest first, once it is more than ``DRIFT_MAX``
samples older than the reference time. The reference time is the start of
the oldest S2 that has not yet been scanned. With no such S2 it is the start
of the oldest pulse not yet written to the queue (open, holding or in the
classifier), and with none of those the timestamp of the current
compare-aligned sample. No entry is retired while an S2 that could still
match it waits, and no entry lives long enough to alias modulo 2^32. The
S1 entry of a decided pair stays in the queue until the pair record enters
the record output, whatever the drift window does meanwhile. Entries
retire oldest first, so the entries behind it stay as well, and under a
stall they count towards the 256 of a full ring.

A candidate that arrives while the ring holds 256 entries is dropped and
counted in ``DROPPED_FULL``. Retirement runs in the pairing engine's free
cycles, so it lags the rule by a few cycles. The drop decision is exact
only for candidates more than 64 cycles away from the moment an entry
becomes retirable.

A timestamp load empties the queue and discards the open pulse, the
candidate in the holding register and the candidate in the classifier. Each
discarded pulse, and each discarded S2 entry that was not yet scanned,
counts in ``DISCARDED``. A pair record already in the record output is delivered.

4.4 Pairing
-----------

The pairing engine takes the S2 entries in queue order. For an S2 it counts
the S1 entries ahead of it in the queue whose drift
``S2.START - S1.START`` (modulo 2^32) lies in ``[DRIFT_MIN, DRIFT_MAX]``. The
engine keeps this window of entries from one S2 to the next. The scan of an
S2 drops from it the entries with a drift above ``DRIFT_MAX``, then takes in
the entries that follow, up to the first one with a drift below
``DRIFT_MIN`` or up to the S2. The entries dropped or taken in are the
entries scanned. When exactly
one S1 matches, the engine reads that S1's full record and emits a pair
record. Otherwise the S2 produces nothing. An S1 can be paired with several
S2s. With ``DRIFT_MIN > DRIFT_MAX`` nothing matches.

A commit that changes ``DRIFT_MIN`` or ``DRIFT_MAX`` applies to every S2
that is not yet decided when the commit is applied, and the S2 under way
restarts its scan from the oldest entry. Entries that the old
``DRIFT_MAX`` has already retired are not brought back. A pair decided
before the commit keeps its S1, which stays in the queue until the pair
record enters the record output (section 4.3), so the record carries that
S1 even where the new window would have retired it. Whether an S2 is
still undecided at that moment depends on the engine's scan, so it is free
for an S2 written to the queue within its decision time (below) before the
commit is applied.

The engine scans at least one entry per cycle while a candidate is written
every 8 cycles. An S2 is decided within 9 cycles plus one cycle per entry
scanned, counted from its queue write or from the decision of the S2 before
it, whichever is later, plus at most 2 cycles for the S1 read of a pair
decided before it, and 2 cycles per entry retired or classified ahead of it
in that time. The S2 itself counts as such an entry when it is classified
by a read of the queue rather than at its queue write. Write cycles, and
cycles in which a decided pair waits for a free place in the record output,
are not counted. A pair record enters the record output at most 4 cycles
after the decision, and its first beat is on the port one cycle later. With
a one-entry scan and no other work the decision comes 10 cycles after the
queue write and the first beat 15 cycles after it. Back-pressure on
``rec_ready`` stalls the pairing engine only. The record output holds two
pair records, one being sent and one waiting. An S2 without a pair is
scanned once its outcome is decided. An S2 with a pair counts as scanned
only when its record enters the waiting place, and no later S2 is decided
before that. So under a stall at most two pair records are ahead of the
oldest unscanned S2, and S2s without a pair behind them wait too.

4.5 Pair record
---------------

A pair record is two 64-bit beats, with ``rec_last`` high on the second.

=====  ======  =========  ==========================================================
Beat   Bits    Field      Content
=====  ======  =========  ==========================================================
0      31:0    S2_START   S2 ``START``
0      49:32   DRIFT      ``S2.START - S1.START``, 18 bit
0      50      S1_GAS     S1 ``GAS``
0      51      S2_GAS     S2 ``GAS``
0      54:52   S1_FLAGS   S1 ``FLAGS``
0      57:55   S2_FLAGS   S2 ``FLAGS``
0      60:58   S2_BRIGHT  S2 ``BRIGHT``
0      63:61   zero
1      23:0    S1_AREA    S1 ``TOP + BOTTOM`` from its record, saturated to 24 bit
1      47:24   S2_AREA    S2 ``TOP + BOTTOM`` from its record, saturated to 24 bit
1      63:48   S2_WIDTH   S2 ``WIDTH``
=====  ======  =========  ==========================================================

Pair records leave in S2 order.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

============  ========  =====  ====================
Clock         func      shift  Relation
============  ========  =====  ====================
``core_clk``  7.518 ns  40 ns  sample clock
``apb_pclk``  20 ns     40 ns  asynchronous to core
============  ========  =====  ====================

5.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer. In mode ``shift`` and whenever
``test_mode`` is high the raw port is the reset.

==================  ============  ======================================================
Reset               Minimum       Effect of this reset alone
==================  ============  ======================================================
``core_rst_n``      4 cycles      clears the core: pipeline, baselines (re-primed),
                    of            pulse context, classifier, queue, pairing, record
                    ``core_clk``  output, counters and timestamp. Shadows return to
                                  reset values and the core is disabled. The delay-line
                                  guard starts. The core side of both handshakes
                                  returns to idle.
``apb_presetn``     4 cycles      clears the configuration registers, CONTROL and the
                    of            snapshot registers and the APB side of both
                    ``apb_pclk``  handshakes. The core keeps its shadows and runs on.
==================  ============  ======================================================

While a domain is in reset, including the two release cycles of its
synchronizer, its ports accept no transfer: ``rec_valid`` is low, and
``apb_pready`` is low. An APB transfer may start in any cycle in which
``apb_presetn`` is high. One whose access phase begins while ``apb_pready``
is still low waits in that phase until ``apb_pready`` rises, and then
completes and takes effect as any other transfer does.

5.3 Commit handshake
--------------------

Configuration lives in the APB domain. Writing 1 to ``COMMIT.GO`` raises
the request level. The core synchronizes it, captures every configuration
field into staging registers and checks the request again three core cycles
later. If it is still high, the staged values are applied to the shadows in
one cycle and the core raises the acknowledge level. If it has fallen (an
APB reset cleared it), the staged values are discarded and the core becomes
disabled until the next applied commit. A discarded commit ends an open
pulse as clearing ``CONTROL.ENABLE`` does, and counts it in ``ABORTED``. The APB side lowers the request when
it sees the acknowledge, and the core lowers the acknowledge when it sees the
request low. ``COMMIT.BUSY`` reads 1 from the write until the APB side sees
the acknowledge low.

The configuration registers cannot change while the request is high, so
the captured values are always one consistent set. A write to a
configuration register or to ``COMMIT`` while ``COMMIT.BUSY`` is 1 completes
with ``apb_pslverr`` and changes nothing.

Outcomes when a reset meets a commit:

========================================  =====================================================
Event                                     Outcome
========================================  =====================================================
APB reset before the core captures        request low, nothing captured, no change
APB reset after capture, before check     staged values discarded, core disabled
APB reset after the core applied          commit stands; acknowledge falls when the core sees
                                          the request low
core reset at any phase                   core disabled; if the request is still high after
                                          the reset, the commit is captured and applied again
========================================  =====================================================

A commit is applied between 4 and 8 core cycles after the ``apb_pclk``
edge that completes the write to ``COMMIT``. Tests keep the events that a
commit affects further than that from the commit.

Within the pipeline the new values take effect at fixed samples, because
every unit times them from the cycle in which the commit is applied. The
table counts from sample ``S``, the first sample that the compare stage
processes after the apply, which is the sample that ``TIME_LOAD`` numbers.

====================================================  ====================================
Field                                                 First sample that uses the new value
====================================================  ====================================
``CHANNEL_THRESHOLD``                                 ``S + 5``
``K``, ``HOLD``, ``MAX_WIDTH`` of the length limit    ``S + 6``
``START_THRESHOLD``, ``END_THRESHOLD``                ``S``
``L`` (guard and running sums)                        ``S``, an open pulse ends at ``S - 1``
``ENABLE``, ``N``, ``MAX_WIDTH`` of the pulse finder  ``S - 1`` (``S`` for ENABLE set with
                                                      LOAD_TIME)
====================================================  ====================================

``R``, ``A`` and the drift window apply to candidates and S2s as given in
sections 4.1 and 4.4.

5.4 Snapshot handshake
----------------------

Writing 1 to ``SNAPSHOT.GO`` raises the snapshot request. The core
synchronizes it, copies the timestamp, the counters and the status into a
holding register in one cycle and raises the acknowledge. The APB side
captures the holding register when it sees the acknowledge, and keeps the
capture only if the acknowledge is still high three ``apb_pclk`` cycles
later. It then sets ``SNAPSHOT.VALID``. Otherwise it sets ``SNAPSHOT.LOST``
and the snapshot registers keep their previous contents. The request falls
after either outcome, and the acknowledge follows. A core reset during a
snapshot makes the acknowledge fall, so a capture from a core in reset is
never kept. If the request is still high after the core reset, the core
answers it again with the cleared counters.

5.5 Modes
---------

Mode ``func`` holds ``scan_en = 0`` and ``test_mode = 0``. Mode ``shift``
holds ``scan_en = 1`` and ``test_mode = 1`` with both clocks at 25 MHz.
Full scan has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0
to 6 hold core-domain registers and chain 7 the APB-domain registers, so no
chain crosses clocks, and no chain ends on a synchronizer's first stage.

5.6 Clock gating
----------------

Clock gates are ``sg13g2_slgcp_1`` cells in a wrapper, with ``scan_en`` as
test enable. A gate is also held open while its domain is in reset, so that
every gated register is clocked into its reset state. Every enable is
exact: it is high in each cycle in which a register behind the gate must
change, so gating never changes a register's value. Enables are registers
or short logic on registers, with three exceptions that are timed against
the gate's early clock. The output stage of each channel is enabled by its
own threshold compare ORed with its registered hold and a nonzero output,
so that the first sample of a pulse is kept. The upper input bits of each
channel are enabled when the sample on the port differs from them, a
compare that has about 4 ns after the sample bus's 2.7 ns input delay.
The channel gate above them (below) has both compares in its enable.
The APB decode and read-data gates open on a setup phase (``apb_psel``
high and ``apb_penable`` low) or on an access phase that waits for
``apb_pready``, which has 9 ns of the 20 ns ``apb_pclk`` period after the
ports' 11 ns input delay.

The gated groups below take no clock at idle (noise-only samples,
baselines tracking, no pulse, no APB access).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Gate open when
   * - Input bits 11..4, per channel
     - the port's bits 11..4 differ from the register
   * - Baseline bits 19..12, per channel
     - the first sample after reset, or the update is not shown to stay off them (below)
   * - Output stage and hold counter, per channel
     - same-cycle hit, hold or output nonzero, run count nonzero
   * - Front-end configuration copies
     - a commit applies
   * - Pair, region, array, transport and aligned sums, per array and stage
     - the stage's input or contents are nonzero. Each stage's nonzero flag rides on the stage's own gate.
   * - Total sum
     - either array's transport stage is nonzero
   * - Aligned total, start and end marks
     - either aligned stage is nonzero, or a commit applies
   * - Running sums, per array
     - the array's aligned or delayed sums are nonzero, or a new ``L`` applies
   * - Delay read data, per memory
     - fewer than 255 zero writes in a row to the array, or the register holds a nonzero word
   * - Quiet counts of the delay line
     - a count is below 255, or an aligned sum is nonzero
   * - Delay pointers, bits 7..4
     - the write pointer's low half is 15, or the read pointer's upper half changes
   * - Guard, ``P`` and write count
     - guard active, or a commit applies
   * - Timestamp bits 31..8, fill count
     - low byte full, a timestamp load, or the pipeline still filling after reset
   * - Pulse control and holding flag
     - pulse open, start mark, waiting for a low total, holding register full, a new ``L``, a timestamp load, or fewer than 255 samples since the last end
   * - Pulse context, holding register
     - pulse open or start mark
   * - Classifier, queue data, record data
     - their own work (candidate, access, read return, pair record)
   * - Pairing engine, retire limit and probe results
     - the queue holds an entry, a pulse is pending, or a candidate or timestamp load arrives
   * - Pairing engine, other registers
     - a read to issue or in flight, an S2 or pair under way, a probe result, a due retirement or hold, a write, a timestamp load, a new drift window, an unclassified entry, and the five cycles after any of these
   * - Queue ring pointers
     - a write, a retirement or a timestamp load
   * - Queue SRAM controls and address
     - an access, or the two cycles after a read
   * - Status counters
     - any counted event, a second record beat on offer, or a queue flush
   * - Core staging and shadows, snapshot hold
     - capture or apply of a commit, capture of a snapshot
   * - APB configuration, decode and read data
     - a write to the register, a setup phase or an access phase waiting for ``apb_pready``, the access phase after either, a read in either

The baseline's bits 19..12 move only when the update carries across a
multiple of 2^12. Whether it does is known only at the end of the loop's
carry chain, so the gate uses a bound instead. While ``(b >> 8) - x`` lies
in -8 .. 7, the update ``((x << 8) - b) >>> K`` lies within
``+-2^(12-K)``, and it cannot reach bit 12 if the top ``K`` bits of
``b[11:0]`` are neither all zero nor all one. The gate is open in every
other cycle. The bound is formed from the subtract that the amplitude
already uses, beside the loop rather than in it.

Where a unit has several gates, they hang on one upper gate, which is
open whenever any gate below it is. An upper gate therefore never changes
a register's clock, and at idle the tree stops at the upper gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Upper gate
     - Gates below it
   * - Channel, one per channel
     - the channel's input, baseline and output-stage gates
   * - Back end
     - summer, total and marks, delay-line guard, quiet count and read data, pulse finder, classifier
   * - Record side
     - queue ring, SRAM controls, write data and read data, both pairing-engine gates, record data, status counters

The pairing engine's registers other than the retire limit and the probe
results change only with work. After the last cycle of work its read
data, window bounds and read tags settle within four cycles (read tag
pipeline of three stages, then the flags behind it), so its gate stays
open for five.

A read of the delay line returns the word written between 7 and 246
samples before (``L - 9``), and the write pointer visits every address in
256 samples. So once 255 zero sums in a row have been written to an
array's memories, every word that they can return is zero, and a read
register that holds zero needs no clock.

The registers below run at idle. Their bit counts are those of the
synthesized netlist, core domain.

.. list-table::
   :header-rows: 1
   :widths: 35 8 57

   * - Registers
     - Bits
     - Reason
   * - Input bits 3..0, per channel
     - 128
     - Noise of a few counts moves them in most samples.
   * - Baseline bits 11..0, per channel
     - 384
     - Updated in every sample (section 2.2), and noise moves the update's low bits.
   * - Timestamp bits 7..0 and low-byte flag
     - 9
     - Count every sample.
   * - Delay pointers, bits 3..0
     - 8
     - Advance every sample, since the delay line writes every sample.
   * - Reset and request synchronizers
     - 6
     - Sample asynchronous levels.
   * - Control flags of the classifier (7), commit (6), record output (3), queue read parity (3), snapshot (1) and pairing engine (1)
     - 21
     - Still at idle, but each group is under 8 bits. A gate has 5.0 fF of clock pin against 2.9 fF for a scan flip-flop, and with its enable and tree branch it costs about what it saves.

The input register is kept as a stage of its own. Merged into the baseline
stage, the sample would reach the baseline register through the hit
compare, the shift and the 20-bit add of the loop, which is the block's
critical path at placement. The 2.7 ns input delay and 0.225 ns of
uncertainty leave about 4.6 ns of the cycle for that path, so it cannot be
met, and ``D`` would fall to 6 unless a stage were added behind the front
end.

6 Throughput and latency
========================

=====================================  =============================================================
Figure                                 Value
=====================================  =============================================================
Samples accepted                       32 per cycle, always
Candidates                             one per 8 cycles, sustained
Queue scan                             at least one entry per cycle
S2 decision (section 4.4)              9 cycles plus one per entry scanned, plus at most 2 for the
                                       S1 read of a pair decided before it and 2 per entry retired
                                       or classified ahead of it
Port to total-sum compare (``D``)      7 cycles
Baseline update                        1 cycle
=====================================  =============================================================

7 Floorplan and clocking
========================

7.1 Outline
-----------

The outline follows from 52% starting utilization, taken as the
synthesized standard-cell area with scan flops plus the macro area over the
core area, and a 2:1 core. The flow derives it from each synthesis until the
RTL is frozen. For the netlist of run P5 (runs folder):

==================================  ==========================
Quantity                            Value
==================================  ==========================
Standard-cell area with scan flops  846,630 um2
Macro area (4 + 2 SRAMs)            571,428 um2
Core at 52%                         2353.44 x 1164.24 um
Die                                 2373.84 x 1186.92 um
==================================  ==========================

7.2 Macro rows and bands
------------------------

The macros stand in three rows in orientations R0 and MX only, so that
every pin edge faces logic. They sit flush with the west and east core
edges, which leaves a corridor at the centre for the region sums going north
and the candidate records going south.

=====================  ====================================  ============  ===============
Row (north to south)   Macros                                Orientation   y (um)
=====================  ====================================  ============  ===============
A                      delay 0 (west), delay 1 (east)        R0            1038.6 - 1175.6
band 1                 delay wrappers, running sums,                       819.4 - 1038.6
                       pulse finder, classifier, APB
B                      delay 2 (west), delay 3 (east)        MX            682.4 - 819.4
gap                    no cells                                            672.4 - 682.4
C                      queue 0 (west), queue 1 (east)        R0            553.6 - 672.4
band 2                 front ends, summer, queue control,                  11.3 - 553.6
                       pairing, record output
=====================  ====================================  ============  ===============

Rows B and C stand 10 um apart because both rows' Metal4 supply pins run
to their top edges, which would short at a common seam. The corridor is
947.8 um wide in rows A and B and 784.5 um in row C. Delay memories 0 and 2
hold top-array regions and 1 and 3 bottom-array regions, so each array's
region sums run up its own side.

7.3 Pins
--------

The sample bus and the record port sit on the south edge in the
concentrator's order (interfaces, section 1), from one committed ordered
list. APB, ``core_rst_n`` and the test pins sit on the north edge.

7.4 Power grid
--------------

The grid has Metal1 rails joined by via stacks to vertical TopMetal1
straps, 6 um wide at a 75.6 um pitch, which are the block's supply pins.
Metal5 straps, 2 um wide at a 20 um pitch, cross each SRAM's Metal4 supply
pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!``) and join TopMetal1.
TopMetal2 belongs to the chip and carries nothing of the block. Signals
route on Metal2 to Metal5. The plan's horizontal Metal5 straps over the
standard cells are left out: with the rails joined straight to TopMetal1 the
grid generator stops on them (PDN-0179), and Metal5 stays free for signals
between the macros. Whether the drop stays within 3% per rail is measured
at sign-off.

7.5 Clock trees
---------------

``core_clk`` enters at the south centre and is carried to the registers in
three parts: a trunk built before the tree builder runs, local trees that
the tree builder builds below the trunk's taps and below every clock gate,
and delay chains that balance the gate levels. ``apb_pclk`` has its own
small tree from the tree builder.

Trunk. Each band is cut into tiles, and each tile has one tap of the trunk.
The table below gives the tiles.

==========================  =======  ====  ==============================
Region                      Columns  Rows  Tile (um)
==========================  =======  ====  ==============================
Band 2                      4        2     588 x 271
Macro rows B and C          2        1     392 x 266 (corridor only)
Band 1                      4        1     588 x 356
==========================  =======  ====  ==============================

Within a band, the taps hang on a binary tree whose buffers stand at the
centre of the taps below them, split along the longer side, so that band 2
has three levels, band 1 two and the macro rows one. The root buffer stands
beside the port, and each band's branch runs up the corridor from it with
one buffer for each level that its tree lacks against band 2. Every tap is
therefore five ``sg13g2_buf_16`` from the port, whatever its distance, and
the 650 um by which band 1 lies farther from the port than band 2 is
matched by construction: the longer branches carry longer wires between
the same number of buffers. Trunk nets carry a non-default rule of double
width and spacing on Metal4 and Metal5 (0.40 um and 0.42 um, twice the
kit's minimum), and every clock net that drives no register pin is routed
on Metal4 and Metal5 only. The tree stage estimates those nets as Metal4.

Clock gates. A clock gate whose loads lie in several tiles gets a clone in
each tile that holds at least 4 of them. The loads of the other tiles join
the nearest clone in their own band (band 2, the corridor between the
macro rows, or band 1), and where no tile of a band holds 4, that band's
loads share a clone of their own. Gates that drive registers are cloned
first, then the upper gates, whose loads are by then those clones, and an
upper gate gets a clone in every tile that holds one of its lower gates.
Each gate and clone stands at the centre of its loads, so that no gated
branch leaves its band or crosses a macro row. The transport and aligned
gates of the total sum,
whose registers lie in both bands, are cloned this way. A clone shares the
gate's clock, enable and test enable (``scan_en``), so the clock-gating
rules of section 5.6 hold for each clone as for the gate.

Taps. The last trunk buffer of a tile drives the tile's clock gates
directly, seven at most, with twins beside it from the same input for the
rest (the library's fanout limit is 8). The registers that no gate stops
hang on a tap buffer of their own (``sg13g2_buf_4``, since it drives only
the root of its local tree), and the tree builder builds below that buffer
and below every gate output, at most 8 sinks a leaf.

Gate levels. A register behind two gates takes its clock through both
gates and the gated trees, so it arrives about 1 ns after a register on
the same tap that no gate stops. The registers below one gate, or below
one tap's register buffer, form a group. A group whose mean arrival lies
more than 0.07 ns ahead of the 95th percentile of all register arrivals
gets a chain at its root: ``sg13g2_dlygate4sd3_1`` cells of about 0.62 ns
for the coarse part and ``sg13g2_buf_2`` of about 0.14 ns for the rest. On
a tap's register buffer this chain stands ahead of the buffer for the gate
stack. Below a clock gate the chain follows the gate, so that it stops
with the gate's clock, unless the gate's enable has less than 0.5 ns of
setup slack beyond the chain's delay. Such a gate keeps the chain ahead of
its clock input, where it gives the enable the time that it needs. A
group whose gate stack gets a chain in the same round waits for the next
round and is measured again, since that chain delays it too. The same rule
is applied once more to the tree builder's leaves against the 98th
percentile, with 0.10 ns of tolerance, where a leaf is a tree buffer that
drives register clock pins only. Each chain cell drives one input, so it
adds no slew below it.

Sample-bus registers. The registers that capture ``adc_sample`` have their
own register tap in each tile, and their groups and leaves are balanced
0.25 ns ahead of the target at the slow corner (about 0.11 ns at the fast
corner). The bus's minimum input delay is zero against the mean arrival, so
without the lead its hold at the fast corner took a delay cell at most of
its 384 bits (trial T9). The lead stays well within the 500 ps that sign-off
allows a port register from the mean arrival.

SRAM clocks. The SRAM clock pins are taken off the tree before it is built.
Each SRAM gets its own buffer beside its clock pins, fed by repeaters from
the trunk or tree net whose arrival comes nearest 0.65 ns ahead of the
registers around the macro, within the plan's 0.5 to 0.8 ns. The lead
absorbs the macros' input hold (about 1.0 ns at the slow corner and 0.4 ns
at the fast corner) and gives the read access more of the cycle.

Repair. A root buffer of the tree builder with more than 8 sinks gets twins
that share them, and a clock gate that drives more than one load, or loads
more than 50 um apart, gets a buffer beside it. Loads more than 150 um from
their driver are grouped by place within 100 um, each group of several
loads gets a buffer at its centre, and repeaters keep every clock wire
within 200 um. The constraints are read again once the tree is built, so
that the port budgets count from the mean clock arrival. Slew and load are
repaired, since the clones share their enable nets, and then timing at both
corners.

Targets. The routed block before the ECO stage must meet the targets in the
table below, which the closure step of ``make signoff`` reads from ``make
clock-report``. The sign-off limit on clock-pin slew is 150 ps at the
typical corner.

======================================================  ================================
Figure                                                  Target
======================================================  ================================
Spread of register arrival, slow (SRAM pins apart)      at most 0.50 ns
Latest register arrival, slow                           at most 2.5 ns
Clock-tree pin slew (buffers, gates, registers, SRAMs)  135 ps typical, 150 ps slow
Hold buffers in the final block                         at most 339, a third of run F4's
SRAM clock lead over the registers around it, slow      0.5 to 0.8 ns
======================================================  ================================

7.6 ECO stage
-------------

A last stage works on the routed block with the parasitics that the
sign-off command extracts from it, at the slow, typical and fast corners.
It buffers SRAM read outputs whose load comes near their 64 fF limit, gives
every SRAM pin on a net longer than 150 um a buffer beside the macro,
repairs slew, capacitance and fanout, raises weak drivers of heavy nets near
the critical paths, then repairs hold and setup at both corners.

Timing repair can string buffers in series on a side path, each driving
only the next, as a delay of its own. Of a chain of four or more such
buffers whose cells lie within 50 um of each other, all but the last are
removed, before the repair and again after it; the last keeps driving the
chain's load. The paths through a chain removed after the repair are
repaired again without new buffers. A chain that spans more than 50 um
carries a long wire and stays.

The clock-tree stage builds the tree to meet the clock-pin slew limit, so
the ECO edits a clock net only where a pin on it reads over 135 ps at the
typical corner, 90% of the 150 ps limit. On such a net it buffers a long clock-gate output, strengthens a
leaf driver, then splits the loads or adds a repeater. A clock buffer over
the fanout limit of 8 is split as well.

The edits change only part of the block, so only that part is routed
again. Every cell that the edits left alone is locked while the new and
resized cells are legalized. A net loses its wire only where its pins
changed or a cell on it moved. Those nets get new global routes from an
incremental global route and are routed in detail around the wires that
are kept. Where the router stops on an untouched net, the net that it
names loses its wire as well and the route is run again. Antenna repair
then adds diodes where a new route needs them. The
flow's fill and final report stages continue from the result.

Estimated wires on the edited nets read faster than the routed ones, so
the stage runs in three rounds. Each later round reads the finished block
of the round before and the parasitics that the sign-off command extracts
from it, and repairs what that round's routing took back. A later round
whose source meets the setup goal of +0.25 ns at the slow corner and the
hold goal of +0.035 ns at the fast corner, with no slew or capacitance
violator and no clock net over 135 ps, makes no edit and passes its source
on. A round whose edits change no net keeps every wire. A round can also
lose more in routing than its repair gained, so the last round's block is
extracted and timed as each round times its source. Of the three results,
the one that meets sign-off's own limits and the hold goal with the most
setup slack at the slow corner, streamed to GDS, is the signed-off layout.

7.7 Router jogs
---------------

The detailed router can leave a wire a few nanometres off its track beside
the net's own via and report no violation, where the kit's rule deck marks
a notch (Metal2, rule M2.b, in runs F10 and F11). The sign-off DRC judges
every layout, and the current layout has no such notch, so the flow routes
no net again. A step that routes named nets again after the detailed-route
stage's first route, with every other wire kept, is kept outside the flow
for a layout that needs it.

8 Power
=======

Power is standard-cell power at the typical corner on the routed netlist
with extracted parasitics, from the switching activity of the testbench's
runs ``idle``, ``partial`` and ``sustained_workload``. Macro power is
reported apart. Idle power must be at most 20% of full load and
partial-load power at most 40%, with full load the sustained workload.

Each workload is averaged over its steady span. Every span starts no
earlier than 256 core cycles after the write of the last commit, which
covers the apply and the refill of the longest look-back. The idle span
ends at the first APB operation after that. The partial-load span ends
after the last input pulse, a sample more than 32 LSB below its channel's
median. The full-load span is the pulse train between the sustained run's
two throughput snapshots, from the core cycle of the first ``SNAPSHOT``
write to that of the second as the testbench prints them, so the quiet
tail after the train is left out. A span whose bounds cannot be found, or
that is shorter than 1,000 cycles, fails the check.
