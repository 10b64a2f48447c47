.. ----------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews
.. ----------------------------------------------------------------

============================
Firetail-TRG design review
============================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each finding below gives the
failing case, its severity, the fix now in the specification and the test
or run that covers it. The runs are those of the verification plan,
section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A quiet channel sees 400, 250 and 100 counts below baseline at
       threshold 50. With the output-stage gate enabled by the registered
       hit, the first sample was lost and a one-sample pulse vanished at
       hold 0.
     - serious
     - Output-stage gate enabled by the same-cycle compare, OR the
       registered hold and a nonzero output.
     - ``directed_front_end``
   * - R2
     - Two delayed-stream contexts stayed busy for width plus P cycles, so
       only one candidate per 16 cycles (L = 32) or per 128 (L = 255) was
       kept.
     - serious
     - Running pre-trigger sums per region and one context that closes at
       the end mark.
     - ``sustained_workload``, ``sustained_l255``
   * - R3
     - Reading at the write pointer minus L put the window D samples early.
     - moderate
     - ``P = L - D`` with ``D = 7``, and the read offset derived from it.
     - ``directed_front_end`` (samples at ``t_start - P`` and
       ``t_start - P - 1``)
   * - R4
     - A write every 8 cycles on both single-port memories left the scan 7
       reads in 8 cycles.
     - moderate
     - Key halves interleaved by entry parity, two keys read per free
       cycle.
     - ``sustained_workload``, ``backpressure``
   * - R5
     - Starts every 2 cycles closed candidates faster than the classifier
       takes them, with no drop path.
     - serious
     - One holding register, drop and count when it is full.
     - ``directed_apb`` (burst, ``SNAP_DROP_BUSY``)
   * - R6
     - With Dmin 0 and Dmax 16, writing the candidate at 116 retired the
       S1 at 92 before the S2 at 108 was scanned, so the output depended on
       ``rec_ready``.
     - serious
     - Retire only against the oldest unscanned S2, drop and count on a
       full ring.
     - ``backpressure``
   * - R7
     - After 2^32 + 1,000 quiet cycles an old entry aliased to age 1,000.
     - moderate
     - Retirement against the reference time, timestamp loadable over APB.
     - ``time_wrap``
   * - R8
     - An APB reset 10 ns after the commit request left the core running on
       cleared values. A core reset during a snapshot stored a mix of counts
       and zeros.
     - serious
     - Capturing side keeps data only if the other side's level is still
       high three of its own cycles later.
     - ``core_reset``, ``apb_reset``, ``both_resets``
   * - R9
     - A commit that changed L mid-pulse summed the pulse edge and the
       pre-window samples, never the pulse body.
     - moderate
     - Such a commit ends the pulse without a candidate, counts it and
       restarts the guard.
     - ``directed_window``
   * - R10
     - An APB write just after reset release was lost while the
       synchronizer still held the registers in reset.
     - moderate
     - ``apb_pready`` low until the synchronized reset releases. A
       transfer that starts earlier waits in its access phase and is
       decoded there.
     - ``apb_reset``, ``directed_apb``, ``apb_reset_release``,
       ``both_resets_release``
   * - R11
     - L = 0 read the address being written, and L below D gave a negative
       P.
     - minor
     - Out-of-range writes complete with ``apb_pslverr`` and change
       nothing.
     - ``directed_apb``
   * - R12
     - Registers running at idle and a baseline datapath that toggles on
       every noise sample put idle power at 35 to 50% of full load.
     - serious
     - Low-activity baseline datapath, gated hold counters, gates high in
       the tree, idle ratio measured at first synthesis.
     - power-ratio script on the synthesized and routed netlists
   * - R13
     - Rows B (MX) and C (R0) back to back joined the macros' Metal4 supply
       pins VDD to VSS.
     - serious
     - Rows B and C stand 10 um apart with no cells between them.
     - floorplan check script, DRC and LVS
   * - R14
     - The cell area estimate left 6.8 um2 per non-register cell.
     - minor
     - Estimate 0.59 mm2, outline fixed from the measured area.
     - first synthesis figures in the run records
   * - R15
     - At 10 regions a row needs three delay macros, and at 12 the corridor
       closes.
     - moderate
     - The three-row floorplan serves 4 to 8 regions.
     - placement of the chosen ``REGIONS``
   * - R16
     - The baseline loop is 5.3 ns with fast adders and 7.3 ns with slow
       ones.
     - moderate
     - Synthesis keeps parallel-prefix adders in the loop.
     - placed timing of the baseline loop in the run records
   * - R17
     - The region-sum route to the delay macros is 1.9 to 2.1 mm.
     - minor
     - Two transport stages, one in each band.
     - placed timing of the transport paths

2 Second review
===============

A second reading of the plan found the cases below. The specification
already carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With P = 8 and region sum 100 during the refill, forcing the running
       sum to zero left it at -800 for good.
     - serious
     - Clear the running sums once, add every new sample, take the delay
       output as zero until P samples are written.
     - ``directed_window``
   * - S2
     - An S2 with 8M per top region and 5M per bottom region saturated 24-bit
       array sums and lost its GAS class.
     - serious
     - Array integrals carried at 26 bits and the total at 27 through the
       classifier.
     - ``directed_apb``
   * - S3
     - A waiting S2 lost an S1 that the timestamp rule retired, giving a
       false pair.
     - serious
     - No retirement by timestamp while an unscanned S2 waits.
     - ``time_wrap``
   * - S4
     - A run of S1s filled the ring and blocked every candidate for about
       65,000 cycles.
     - serious
     - Reference time from the oldest pending pulse or the current
       timestamp, not a fixed width margin.
     - ``time_wrap``
   * - S5
     - A short positive excursion froze a channel's baseline for good.
     - moderate
     - Pulse length limit ``MAX_WIDTH`` and channel release.
     - ``directed_front_end``
   * - S6
     - A backward timestamp load left old entries that stopped pairing.
     - moderate
     - A timestamp load empties the queue and counts what it discards.
     - ``time_wrap``

3 Clock-gating review
=====================

The clock-gating change for the power ratios (commit ``08cf457``: registers
that hold still at idle take no clock, gates in two levels, the pairing
engine clocked with work) and an alternative pairing-engine gate (commit
``c2e340b``) were reviewed against the requirements and the specification
alone. The review worked each enable cycle by cycle and ran scratch
lockstep simulations of the old and new RTL. It found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the alternative engine gate, an S1 written at entry 0 of an
       empty queue is held while the engine has no work. The old engine
       loads its read tag, the new one keeps it, and read tags, sweep flags,
       window bounds and probe results differ from the old engine in 116 to
       1,942 cycles of each case. No output or control register differs.
     - low
     - The alternative was not adopted. The adopted engine gate keeps the
       engine clocked for five cycles after its last work and equals the
       old engine in every register in every cycle.
     - scratch lockstep simulation, twelve cases
   * - G2
     - A pair's second beat is taken. The transfer, which depends on the
       ``rec_ready`` port, opened the status-counter gate and, through it,
       the record-side upper gate: a port-fed enable through two gate
       levels that the specification did not list. The APB decode and read
       gates open on ``apb_psel`` and ``apb_penable`` from the ports, also
       unlisted.
     - minor
     - The counter gate opens on the offered second beat
       (``rec_valid`` and ``rec_last``, both registers). The APB setup
       phase is listed in section 5.6 as a timed exception.
     - sign-off timing of the gate enables; ``sustained_workload`` and
       ``backpressure`` snapshots
   * - G3
     - A single queue read with no access in the next two cycles. The
       specification's table opened the SRAM-control gate for an access
       or the cycle after one, but the read-return flag must clear two
       cycles after the read. The RTL was right.
     - low
     - Table row corrected to an access or the two cycles after a read.
     - bench, twelve cases
   * - G4
     - Baseline bits 19 to 12 behind their gate, for K from 2 to 9, every
       value of bits 11 to 0, a difference from -8 to +7 and upper bytes
       00, 01, 7F, FE and FF. No fault: the update is at most
       2^(11-K) and never carries into bit 12 while the gate is closed
       (2,190,984 cases checked exhaustively).
     - none
     - none needed
     - ``directed_front_end`` K sweep; scratch exhaustive check
   * - G5
     - Every other enable worked cycle by cycle: marks at a commit and at
       reset values, delay read data against the quiet count, pointer and
       timestamp upper parts across loads, the guard across an L change,
       pulse control with a start mark while disabled, queue wrap, full and
       flush, the record output under a stall, each upper gate against the
       gates below it, and the test enable of every new gate. No fault
       shown.
     - none
     - none needed
     - bench, twelve cases on the RTL of both commits

The review ran no static timing, no gate-level or scan-shift simulation and
no power figure. The scratch simulations used a behavioural model of the
clock-gate cell.

4 Clock-tree and closure cases
==============================

The clock tree designed from its trunk for release 1.3 (specification,
section 7.5) and the margins that the closure step now judges brought the
cases below into this table. Each names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - An RTL change for area or for an earlier enable redraws the
       mutants, and the mutants check sits at its bar (26 of 30). The last
       gating change took the draw to 24 of 30.
     - serious
     - Any RTL change runs ``signoff run --only mutants`` on that RTL
       before any flow run, and is kept only if the bar holds.
     - mutant run on the changed RTL (area record)
   * - K2
     - The gate levels on one tap arrive apart: registers that no gate
       stops sit about 1 ns ahead of those behind two gates, which the
       whole-clock spread alone does not show where.
     - moderate
     - Each group below a gate or a tap is delayed to the same target at
       the tree stage (specification, section 7.5).
     - ``make clock-report``: arrivals per band, per gate level and
       band by level
   * - K3
     - The ECO stage aimed at zero slack and its later rounds made no edit
       once the slack was not negative, so sign-off settled near zero
       (run F4: +0.100 ns) whatever margin the tree gave.
     - moderate
     - Repair margin 0.45 ns and the no-edit test at the sign-off goal
       (+0.25 ns setup at slow, +0.035 ns hold at fast).
     - closure step: ``closure_setup_func_slow`` and
       ``closure_hold_fast`` fail below the goal
   * - K4
     - Tree targets (spread, latest arrival, clock-pin slew before the
       ECO stage, hold buffers) that no check judges can slip unseen.
     - moderate
     - The closure step of ``make signoff`` judges each against its
       target, or reads its open row in ``signoff/pending``.
     - ``make closure-fault``: every item shown failing on a doctored
       copy
   * - K5
     - A tree change that saves power at full load only lowers the
       denominator of the power ratios and raises them.
     - low
     - Idle and partial-load power are reported in mW against run F4's
       (18.54 and 29.79 mW), not only as ratios. Run F9 showed the case:
       64.72 mW at full load against F4's 65.71, and 18.66 and 30.07 mW
       at idle and partial load.
     - power report of the release run; record of runs U1 and U2
   * - K6
     - A balance chain ahead of a clock gate's clock input keeps toggling
       while the gate is closed (0.63 mW at idle in run F8).
     - moderate
     - The chain follows the gate unless the gate's enable lacks the
       slack for it (specification, section 7.5).
     - power census of the release run (balance-chain rows above and
       below the gates)
   * - K7
     - A tree buffer that drives a register beside other leaves is
       balanced as a leaf, and its chain delays the leaves below it, which
       get chains of their own (run F10: the pairing engine's launch
       registers 0.3 ns late, setup -0.209 ns).
     - serious
     - Only buffers that drive register pins alone are leaves, and a group
       below a group that gets a chain waits a round.
     - clock report of the base block (latest arrival); trial U3
   * - K8
     - An ECO round loses more in routing than its repair gained, and the
       last round's loss is signed off (run F9: +0.069 to -0.025 ns).
     - serious
     - The last round's result is extracted and timed, and the best round
       by the sign-off extraction is signed off.
     - ``make eco`` (selection table in the log); record of runs F9 to
       F11
   * - K9
     - The detailed router lays a wire a few nanometres off its track
       beside the net's own via, reports no violation, and keeps it
       through every later route; the kit's rule deck marks a notch
       (runs F10 and F11: Metal2, rule M2.b, 0.205 um).
     - serious
     - The sign-off DRC judges every layout. A net that it marks is
       routed again after the first detailed route by the step kept
       outside the flow (specification, section 7.7), which run F13
       used and run F14 did not need.
     - sign-off ``drc`` of the release run; run J1 (``drc`` on F11's
       layout with the net routed again)
   * - K10
     - A tile with fewer than 4 loads of a clock gate sent them to the
       nearest clone by distance alone, across a macro row. In run F15 two
       transport registers in band 1 hung on a clone in band 2 behind six
       repeaters (2.589 ns at slow, target 2.5 ns), and groups that mixed
       the corridor with band 2 ran their trees up and down the corridor.
     - moderate
     - Such loads join the nearest clone of their own band, and a band
       without a kept tile gets one clone for its loads (specification,
       section 7.5).
     - closure step of ``make signoff`` (latest register clock and
       spread); trial U4 at the tree stage; run F16
