.. ----------------------------------------------------------------
.. verification.rst  Firetail-TRG verification plan and case format
.. ----------------------------------------------------------------

===============================
Firetail-TRG verification plan
===============================

1 Approach
==========

The reference model (``model/``, Python) turns a case's samples and APB
operations into the exact pair-record stream and the counter values. The
generator ``model/gen_cases.py`` writes every case into ``tests/cases/``.
The self-checking testbench (``tb/``) plays a case into the RTL or a netlist
cycle by cycle and compares each record and each register read with the
model's. Cases are generated files and are committed with their generator.

2 Runs
======

The testbench has the sixteen runs below, selected by ``+test=NAME``, which
is also the folder of the case under ``tests/cases/``. The sign-off command
takes at most twelve runs of one bench, so the last four are runs of a
second instance of the same bench in the sign-off configuration. The
``bench`` check plays the first twelve only, and the ``coverage`` and
``mutants`` checks play all sixteen.

=============================  ==============================================================
Run                            Content
=============================  ==============================================================
``idle``                       noise only, baselines tracking
``partial``                    pulses on a quarter of the channels, a tenth of the time
``sustained_workload``         pulses on all channels, one candidate per 8 cycles, L = 16;
                               prints the throughput figures, gives the power activity
``sustained_l255``             the same at L = 255
``core_reset``                 core reset alone in mid-traffic, at its minimum length, in
                               each phase of the commit and snapshot handshakes, with an
                               access in the first cycle after it ends; exact LOST reads
                               where the reset falls inside the APB keep check
``apb_reset``                  APB reset alone, the same cases
``both_resets``                both resets together and overlapping
``backpressure``               ``rec_ready`` low for 3,000 cycles during a candidate train,
                               then a full ring with exact drops and an S2 inside an S1
                               train
``directed_front_end``         one- and two-sample pulses at hold 0 and 15, window edges,
                               a lone sample just under the threshold, a positive
                               excursion that needs the pulse length limit, a core reset
                               with front ends on the reset configuration, and a core
                               reset after a commit of K = 9 and threshold 20 with a
                               step on every channel, K = 2 to 9 on noise with a pair
                               on every channel at each K
``directed_window``            commit of a new L mid-pulse, refill with nonzero region sums,
                               pulses in the first allowed sample after the guard, a dip
                               right after reset that the baseline must follow
``time_wrap``                  timestamp loaded near 2^32, S1 and S2 across the wrap, ageing,
                               backward timestamp load with a carry across a byte,
                               retirement under a long stall
``directed_apb``               out-of-range writes, writes during a commit, burst drops,
                               large S2 areas for the classifier widths
``apb_reset_release``          APB reset alone, each followed by one transfer whose setup
                               phase falls in the first or second ``apb_pclk`` cycle after
                               the release: a configuration write read back later, an ID
                               read, a configuration read, ``COMMIT.GO`` with
                               ``COMMIT.BUSY`` and a commit of the reset configuration that
                               disables the core, ``SNAPSHOT.GO`` with ``SNAPSHOT.VALID``,
                               and an out-of-range write
``both_resets_release``        the same transfers after both resets together, also with
                               the setup phase in the third cycle, whose access phase has no
                               wait state
``end_threshold_zero``         a write of ``END_THRESHOLD`` = 0 that is refused, both range
                               ends, then three pairs at ``END_THRESHOLD`` = 1 whose S2
                               closes LONG at ``MAX_WIDTH`` = 64
``drift_window_pending_pair``  a commit that lowers ``DRIFT_MAX`` below the drift of a pair
                               that is decided and waits behind two records under a stall,
                               then 300 S1s that wrap the ring before ``rec_ready`` rises.
                               Every record must carry its own S1, and the candidate and
                               full-drop counts read exactly
=============================  ==============================================================

The run ``drift_window_pending_pair`` meets a decided pair with a commit of
the drift window (Firetail-TRG block specification, sections 4.3 to 4.5).
Three pairs at a drift of 150 wait behind ``rec_ready`` low with a window of
100 to 200. The first record is on the port, the second waits in the record
output and the third S2 is decided when a commit sets the window to 20 to
90. The third pair's S1 must stay in the ring until the pair's record enters
the output, so the ring holds that S1, its S2 and 254 of the 300 S1s that
follow, and 46 are dropped. A copy of the RTL with the pairing engine of
release 1.4 (commit ``68cf5f0``), which retired the S1 at the commit, fails
the run. Its third record carries the DRIFT (0x3EE5E) and S1_AREA (3000) of
a later S1, and ``SNAP_CANDIDATES`` and ``SNAP_DROP_FULL`` read 261 and 45
against 260 and 46.

3 Case format
=============

Each case folder holds three files for ``$readmemh``. Every file begins
with a comment line naming its generator. Numbers are hexadecimal, and the
words of one line are separated by single spaces.

3.1 ``samples.hex``
-------------------

One line per core cycle, in order, each a 384-bit word of 96 hex digits
(channel 31 first, ``adc_sample[383]`` as the first bit). Line ``i`` is
driven on ``adc_sample`` for the rising edge ``i`` of ``core_clk``, counted
from 0 at the first edge of the run. The run lasts as many cycles as the file
has lines.

3.2 ``ops.hex``
---------------

Timed operations, five 32-bit words a line: ``CYCLE OPCODE A B C``. An
operation starts at the first suitable clock edge at or after core edge
``CYCLE``. Operations are listed in order of ``CYCLE``. APB operations run one
at a time, in order, each starting no earlier than the end of the previous
one. Reset and ``rec_ready`` operations start on their cycle regardless of
APB traffic.

======  ===================  ==========================================================
Opcode  Operation            Words
======  ===================  ==========================================================
1       APB write            A address, B data, C expected ``apb_pslverr`` (0 or 1)
2       APB read and check   A address, B expected data, C mask (bits compared)
3       core reset           ``core_rst_n`` low for A core cycles, from a
                             ``core_clk`` falling edge
4       APB reset            ``apb_presetn`` low for A APB cycles, from an
                             ``apb_pclk`` falling edge
5       record stall         ``rec_ready`` low for A core cycles, then high
6       APB wait             poll A until (read AND B) == C, at most 1,000 APB cycles
7       offset start times   from here on, S2_START fields are compared after adding a
                             constant learned from the first record that follows
8       write at release     A[11:0] address, A[31:16] setup cycle S, B data, C expected
                             ``apb_pslverr`` (0 or 1)
9       read at release      A[11:0] address, A[31:16] setup cycle S, B expected data,
                             C mask (bits compared)
======  ===================  ==========================================================

Both resets are low from time 0. Every case begins with a core reset and an
APB reset at cycle 0, and their ends release the block. ``rec_ready`` is high
unless an operation 5 holds it low. ``apb_pclk`` runs at
20 ns and ``core_clk`` at the run's ``+period_ns``, starting together at time 0.

Operations 1, 2 and 6 start their setup phase at a falling edge of
``apb_pclk`` at which ``apb_pready`` is high. Operations 8 and 9 wait for the
next rise of ``apb_presetn`` after ``CYCLE`` instead. ``apb_presetn`` rises at
a falling edge, and the setup phase starts there (S = 0) or S cycles later,
so that rising edge S + 1 after the rise samples it. The access phase then
waits for ``apb_pready``, and the bench fails the transfer unless it
completes at rising edge 4 after the rise, or at edge S + 2 when that is
later. An operation 8 or 9 is listed on the cycle of its reset, and no other
APB operation may still be running when the reset ends.

3.3 ``records.hex``
-------------------

The expected pair records in order, one per line as two 64-bit words:
beat 0 then beat 1. The bench fails on a missing, extra or different record,
and checks at the end that every record arrived. The bench prints
``FIGURE records N`` with the count.

4 Throughput figures
====================

The run ``sustained_workload`` prints ``FIGURE samples_per_cycle`` as 32 times
the timestamp advance over the number of core cycles between two snapshots,
and ``FIGURE cycles_per_candidate`` as the core cycles of the pulse train over
the candidates counted by ``SNAP_CANDIDATES`` in the same interval.

5 Mutation testing
==================

The ``mutants`` check of the sign-off command draws 30 mutants over all
modules and 20 more in control logic, and plays every run on each. The
runs M3 to M5 below played the first twelve.
The clock gates of the current RTL changed the draw. Run M3
(``signoff run --only lock,design,bench,coverage,mutants -j 6`` at commit
``3ed5561``) caught 24 of the 30 and 17 of the 20. Two of its survivors
froze the upper baseline bits of one channel in the cycle that they had to
change, and ``directed_front_end`` now catches both (section 5.6). Run M4,
the same command at commit ``94f238f``, catches 26 of the 30 and 17 of the
20. Run M5 (``signoff run --only mutants -j 4`` on the RTL of commit
``5093029``, which is that of M4) gives the same figures and the same
seven survivors in 215 s. Run M6
(``signoff run --only lock,design,bench,coverage,mutants -j 4`` at commit
``755b0b9``) plays all sixteen runs on the RTL with the mended pairing
engine and gives the same figures and survivors again. The table below lists them with the section
that explains why no test at the ports can catch them. Mutant 9 is
proved equivalent at the outputs of its unit by a formal proof (section
5.2), and the others rest on the reasoning of their sections. Mutant
numbers are those of the check's report. Every survivor stays listed as a
survivor there.

======  ===========  ======================================================  =======
Mutant  Draw         Change                                                  Section
======  ===========  ======================================================  =======
13      all modules  front-end shift-select copies lose their reset          5.1
17      all modules  core shadows lose their reset                           5.1
9       all modules  quiet count of the delay line never reaches 255,        5.2
                     proved equivalent (run K1)
97      control      nonzero flag of channel 26 stuck at 1                   5.2
21      all modules  APB commit side sets its wait flag during the request   5.3
103     control      a pairing decision no longer drops high-sweep reads     5.4
100     control      every record passes through the waiting place           5.5
======  ===========  ======================================================  =======

The arguments of sections 5.1 to 5.4 rest on the invariants named there.
The invariants of the output stage, the commit request and the pairing
decision were checked by monitors added to a copy of the RTL before the
clock gates, over all twelve runs, and none was seen to fail. The monitors
were not repeated on the gated RTL. The decision and flush logic of the
pairing engine, the commit handshake and the record output control are
unchanged since then.

5.1 Resets replaced by the reset clock
--------------------------------------

While the core is in reset, including the two release cycles of its
synchronizer, every core clock gate is open, because the synchronized reset
joins the gates' test enable. Mutants 13 and 17 remove the asynchronous
reset of one register group, which then loads at every ``core_clk`` edge of
the reset instead of being cleared. The shift-select copies (13) load the
decoded K of the shadows, and the shadows (17) load the staging register.
The shadows and the staging register keep resets of their own in the
mutant that does not touch them, so each group holds its reset value from
the first edge in reset. A core reset of the specification's minimum length
spans at least six edges (four with the port low and two release edges), so
at its release every register equals that of the design. Until the first
edge in reset the old values reach only registers that are held by their
own reset. The delay memories have no reset, but their read address is
such a register. No port can tell the mutants apart.

5.2 Clock enables that only add edges
-------------------------------------

Every enable is exact (Firetail-TRG block specification, section 5.6): a
gate is closed only in cycles in which the registers behind it would load
their present value. A mutant that only holds a gate open where the design
closes it therefore changes no register.

Mutant 97 holds the output stage of channel 26 open and marks the channel
as nonzero for the summer. The output stage (``out``, hold count, run count
and release flag) is gated off only when the channel's compare misses, the
hold count and run count are 0 and ``out`` is 0. The release flag is then 0
as well, because a release is set only together with a nonzero run count and
is cleared with it. The bottom array's nonzero flags then stay 1 through the
pair, region, array, transport and aligned stages. Those flags drive only
clock-gate enables and the quiet count of the delay line, and a stage is
gated off only when its input and its contents are zero, so an extra edge
loads zero into zero. The running sums add the aligned sum and subtract the
delayed one, both zero when their gate would be closed.

Mutant 9 holds bit 3 of the bottom array's quiet count (``quiet[1]`` in
``delay_line``) at 0 in every cycle without a nonzero aligned sum, so the
count runs from 0 to 7 and never reaches 255. The quiet count drives only
the gates of the quiet count itself and of the bottom array's delay read
registers, and through the delay line's ``active`` output the back-end
gate of the sample path. In the mutant these gates are always open. The
read register of a memory is gated off in the design only when 255 zero
sums in a row have been written to its array and it already holds zero.
Every word that a read can then return was written within the last 246
writes and is zero, so the extra edges of the mutant load zero into zero.

``make prove-mutant-9`` proves this with the two proofs below
(``formal/``). No test can therefore catch the mutant. The check's own
proof leaves it undecided because it cuts the memories out.

======================  =================================================  ============
Proof                   Property                                           Engine
======================  =================================================  ============
``delay_line_miter``    ``delayed_region``, ``delayed_nonzero``,           k-induction,
                        ``lookback_change`` and ``guard`` of the delay     smtbmc z3,
                        line equal those of its mutant copy in every       16 steps
                        cycle
``aligned_flags``       an aligned flag is 1 whenever an aligned region    PDR,
                        sum of its array is nonzero                        abc pdr
======================  =================================================  ============

The first proof is a miter of ``delay_line`` and a copy that
``formal/prove_mutant.py`` writes into the work folder at run time, with
the mutation added after the quiet-count update. The RTL is never
changed. Each copy hangs on its own back-end gate, open while the copy or
a free input standing for the other back-end units is active, as in
``sample_path``. Inputs are free in every cycle, and the reset is
asserted at any time and released with a clock edge. One core cycle takes
two solver steps, because the clock gates are modelled with their
latches.

The delay SRAMs are replaced by a model that stores no array
(``formal/models.sv``). A read returns a free value, shared by the same
macro of both copies, unless the word read lies in the current run of
zero writes to consecutive addresses, and then it returns zero. Every
behaviour of the kit macro is one of the model's, including any start
content. The miter also asserts the invariants that make the induction
close. Every register of the two copies other than the mutated count is
equal, the macro pins and read data are equal, and the design's quiet
count never exceeds the zero-write run of a memory of its array.

The miter assumes two facts of its environment. L is 16 or more, because
the APB bank rejects a smaller value (R11) and both the register and the
core shadow reset to 16. An aligned flag covers the aligned sums of its
array, which the second proof shows for the region summer and the total
and marks stage, with each channel flag equal to ``out != 0`` as in
``fe_channel`` and the back-end gate again open at any extra time.

The equivalence then carries to the ports. Outside the delay line, the
mutant differs only in the extra open cycles of the back-end gate. Every
register on that clock sits behind a second gate whose enable is part of
its own unit's ``active`` output (summer, total and marks, pulse finder
and classifier), so it takes an edge exactly when its own enable is
high, with or without the extra cycles. No register outside the delay line
ever differs, and ``scan_en`` is held at 0 as the mutants check holds it.

Run K1 (commit ``cc6ef2d`` with ``formal/`` added, at most two solver
processes) gave the results in the table below. A fault run must fail.
Holding bit 3 at 1 instead lets the count reach 255 after about 128 zero
sums, and the induction then no longer closes on the equal read data (sby
ends UNKNOWN, which the script counts as a failure). Leaving the
channel flags free gives a counterexample of the flag proof. A
counterexample search shows that such a fault really reaches the outputs.
With bit 7 held at 1, abc bmc3 finds the delayed sums of the two copies
different at step 258 (cycle 129), once the faulty count has reached 255 and
a read returns a nonzero sum written before the run of zeros.

========================================  ====================  =============================  ======
Command                                   Change                Result                         Time
========================================  ====================  =============================  ======
``make prove-mutant-9``                   mutant 9              both proofs pass               15 s
``make prove-mutant-9-fault``             bit 3 held at 1       induction UNKNOWN (read data)  10 s
                                          channel flags free    flag proof fails               2 s
``make prove-mutant-9-counterexample``    bit 7 held at 1       outputs differ at step 258     1257 s
========================================  ====================  =============================  ======

``make ci`` runs the proof and its two fault runs. The same script also
proves bit 3 of the top array's count and bit 0 of the bottom array's count
held at 0 equivalent, since neither count can reach 255 either.

5.3 Commit wait flag
--------------------

Mutant 21 sets the APB side's wait flag in any request cycle with the
synchronized acknowledge low, where the design sets it in the cycle that the
acknowledge ends the request. The flag is read only while the request is low,
and ``COMMIT.BUSY`` includes the request, so the mutant differs at the ports
only if a request ends in its first cycle, with the synchronized acknowledge
already high. ``COMMIT.GO`` is accepted only while ``COMMIT.BUSY`` is 0, that
is with the synchronized acknowledge low, and the core raises the acknowledge
only for a request that it has seen high through its capture and three
checks. After a normal end, ``COMMIT.BUSY`` stays 1 until the acknowledge is
seen low. After an APB reset, the acknowledge of a commit that the core
applied as the reset began falls within about four ``core_clk`` cycles
(30 ns), while the APB domain stays closed for at least four cycles and two
release cycles (120 ns). So the first cycle of every request sees the
acknowledge low, and the wait flag is 1 when the request ends in both
circuits.

5.4 Pairing decision and the high sweep
---------------------------------------

Mutant 103 removes the flush of high-sweep reads that a pairing decision
issues. A decision waits until the high sweep has settled, either by a halt,
which flushes the high-sweep reads itself, or by the result that takes the
sweep's pointer to the S2 under way. High-sweep reads are issued in entry
order and only for entries older than that S2, so the result that reaches it
is the last one that can be in flight, and no high-sweep read is issued
after a halt. At a decision no high-sweep read is therefore in flight, and
the flush finds nothing to drop. On the RTL before the clock gates the
monitor counted 610 decisions and found none with such a read, although
high-sweep reads were in flight in 456 cycles of ``sustained_workload``
alone.

5.5 Record latency
------------------

Mutant 100 sends a record that meets a free output register through the
waiting place first, so it leaves one ``core_clk`` cycle later and the
pairing engine sees the waiting place full for that cycle. Contents and
order of the records, the back-pressure rules of the record port and the
two-record capacity of the record output are unchanged. The specification
gives no latency from a pulse to its pair record, and every case is built so
that its records and checked register bits agree over the model's timing
corners, so no test derived from the specification can catch this mutant.
It is not equivalent in the strict sense. A bench that pinned the record
latency to the cycle would catch it, but would test a property that the
specification leaves free.

5.6 Upper baseline bits
-----------------------

The upper baseline bits of a channel (19..12) take a clock only when the
bound of the specification, section 5.6, does not show them still. Mutants
2 and 26 of run M3 closed that gate in cycles where the update carries
across a multiple of 2^12: mutant 2 on channel 16 for one value of K, mutant
26 on channel 28 at K = 9 when the top nine bits of ``b[11:0]`` are all one.
The baseline then jumps by 16 counts and recovers at the rate of K. The
K sweep of ``directed_front_end`` ran on noise alone and was read by nothing,
so both survived.

Every input of that run rests on a multiple of 16 counts, so noise carries
the baselines across a multiple of 2^12 in both directions at K = 2 to 8.
At K = 9 the update of noise of a few counts is too small to carry a
baseline upward, so the inputs rest one count below the multiple while the
baselines are primed and then rise three counts above it. Each baseline
then climbs across in steps of at most three 1/256 counts and passes
through the range that mutant 26 gates off. A pair on every channel late in
each K span reads every baseline through its S1 and S2 areas. Run M4
catches mutant 2 at the pair of K = 8 and mutant 26 at the pair of K = 9.

5.7 Reset of the front-end configuration
----------------------------------------

Because mutants 13 and 17 cannot be caught, the reset of the front-end
configuration is checked directly. The last reset section of
``directed_front_end`` commits K = 9 and a channel threshold of 20, resets
the core and lowers every channel by 300 counts from the release on. On the
reset configuration the baselines follow the step before the next commit,
and a pair follows with an S1 area of exactly 650. A front end that kept K
or the threshold would still see the step at the commit. A copy of the RTL
in which the shift-select copy of channels 20 to 23 loads only on a commit
passes all twelve runs of commit ``b27df11`` and fails this case with 13 of
14 records.

5.8 Run times and coverage
--------------------------

The sign-off command's figures for runs M3 and M4, at six threads, and
for run M6, at four threads, are given in the table below. The bench time is mostly the Verilator build,
since no run takes more than 0.2 s.

================  ==========  ==========  ==========
Figure            M3          M4          M6
================  ==========  ==========  ==========
bench             14 s        16 s        28 s
coverage          16 s        18 s        31 s
mutants           182 s       167 s       233 s
line coverage     99.49 %     99.49 %     99.49 %
branch coverage   98.89 %     98.89 %     98.89 %
================  ==========  ==========  ==========

6 Four-state reset simulation
=============================

The reset X check (``make xcheck``) plays one stimulus into the RTL or a
netlist in Icarus: both resets from a start with every data and APB input
unknown and the test pins low, register reads, a commit and a snapshot, then
each reset alone at its minimum length. It fails on an unknown control output
(``rec_valid``, ``rec_last``, ``apb_pready``, ``apb_pslverr``, ``scan_out``),
on unknown data in a transfer, and on any run that does not reach its
verdict. A netlist runs on the PDK's cell and SRAM models, with a 100 ps Q
delay on its flip-flops, because with zero-delay models a flip-flop behind a
deeper clock buffer would take its neighbour's new value. Run R7's final
netlist passes in 6 s, reading the same values as the RTL in all 86 register
reads, and a copy with the core reset synchronizer's reset pin at X fails.

7 Limits of the runs
====================

The points below are known gaps of the runs. No check fails on them.

* The runs ``apb_reset_release``, ``both_resets_release``,
  ``end_threshold_zero`` and ``drift_window_pending_pair`` belong to the
  second bench instance. The ``coverage`` and ``mutants`` checks play them
  in ``make ci`` and ``make signoff``, but the ``bench`` and ``gatesim``
  checks and the release check (``signoff run --release``) do not, so no
  netlist is simulated with a transfer at reset release, a write of
  ``END_THRESHOLD`` = 0 or a drift-window commit over a waiting pair. They
  catch no mutant that the first twelve runs miss.
* No run checks the decision-time bound of the pairing engine
  (specification, section 4.4). Its figures come from the arbitration of
  the engine's reads and from traces of a copy of the RTL outside the
  repository: 800 random runs of the queue, engine and record output
  (210,100 decisions) and the fifteen cases before
  ``drift_window_pending_pair`` (634 decisions), none above the bound.
  Those traces held the drift window constant, so the restart of a scan
  after a drift-window commit is not covered.
* After both resets a ``COMMIT.GO`` at release is seen only as
  ``COMMIT.BUSY`` reading 1 and then 0, because a commit of the reset
  configuration leaves the core as it was. Its effect on the core is
  tested after an APB reset alone.
* ``SNAP_STATUS`` reads in the release runs compare ``ENABLED`` alone,
  since the queue count depends on the timing of retirement.
* ``END_THRESHOLD`` is refused only with the written word 0. A word whose
  bits 16..0 are 0 and whose upper bits are set (0x0002_0000) is not
  written by any run.
* A setup phase in the third cycle after the release (S = 2) is tested
  after both resets only, and no run cuts a transfer at release with a
  second APB reset.
* The model starts the first ordinary APB transfer after an APB reset one
  ``apb_pclk`` cycle earlier than the testbench does (40 ns after the
  release against 60 ns). The model's commit timing absorbs the cycle in
  every case. Changing it would regenerate the twelve cases of the first
  instance, which stay as they are.
