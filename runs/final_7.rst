.. ----------------------------------------------------------------
.. final_7.rst  Run F14: release 1.4
.. ----------------------------------------------------------------

=========================
Run F14: release 1.4
=========================

Release 1.4 mends two faults at the ports. An APB transfer whose setup
phase fell in the release cycles of the APB reset synchronizer completed
with ``apb_pready`` high and no effect: the APB bank decoded a transfer
only on a setup edge with ``pready`` high, so the decode registers still
held their reset values when its access phase ended. The bank now also
decodes a transfer on the edge at which its access phase waits for
``pready``, which happens only on the first edge after the synchronized
reset releases. A write of END_THRESHOLD = 0 made every pulse close LONG,
and since no total lies below 0 the finder never re-armed. That write now
completes with ``apb_pslverr``. The flow no longer routes the net of runs
F10 and F11 again (specification, section 7.7), so the layout of F14 is
new from synthesis on.

1 Bench runs
============

Three runs on a second instance of the bench (verification plan, section
2) hold the two faults. On a scratch copy of the RTL with release 1.3's
APB bank, each of them fails. The first lines of each, as the bench
printed them:

.. code-block:: text

   apb_reset_release
   BENCH FAIL read 014: got 0001ffff, expected 00001234 under mask ffffffff (op 17 at cycle 394)
   BENCH FAIL read at release + 0 000: got 00000000, expected 46540001 under mask ffffffff (op 19 at cycle 614)
   BENCH FAIL read at release + 0 010: got 00000000, expected 0fff0004 under mask ffffffff (op 21 at cycle 874)
   BENCH FAIL read 008: got 00000000, expected 00000001 under mask ffffffff (op 24 at cycle 1135)

   both_resets_release
   BENCH FAIL read 014: got 0001ffff, expected 00001234 under mask ffffffff (op 18 at cycle 254)
   BENCH FAIL write at release + 0 01c = 0000000f: apb_pslverr 0, expected 1 (core cycle 837, 6300.000 ns)
   BENCH FAIL read at release + 1 000: got 00000000, expected 46540001 under mask ffffffff (op 48 at cycle 1054)

   end_threshold_zero
   BENCH FAIL write 018 = 00000000: apb_pslverr 0, expected 1 (core cycle 169, 1280.000 ns)
   BENCH FAIL read 044: got 00000001, expected 00000006 under mask ffffffff (op 23 at cycle 1526)
   BENCH FAIL 0 of 3 records arrived (core cycle 1795, 13502.328 ns)

With the limit of ten errors raised on the scratch copy, every reset
section of both release runs failed (30 and 18 errors), and the twelve
runs of the first instance passed on the old bank. On the mended RTL
``signoff run --only lock,design,bench,coverage,mutants`` passes: coverage
99.5% of lines and 98.9% of branches, mutants 26 of 30 and 17 of 20, the
same seven survivors. The three new runs catch no further mutant.

2 Synthesis
===========

The APB bank's change adds a few gates, but the synthesized block grew by
4,246 um2 (1,394,946 to 1,399,192 um2 with macros), and 3,940 um2 of that
lies in the front ends, whose RTL did not change. ABC now maps 31 of the
32 channels at 10,851 um2 each against 10,716 um2 before, and channel 0 at
10,702 um2 against 10,929 um2. The front ends are mapped one channel at a
time (record of runs A0 to A6), and the order and names of their cells come
from the synthesis of the whole design, so a change anywhere moves their
mapping. The starting utilization rose from 51.97% to 52.15% of the frozen
core, and the floorplan check fails its item ``start_utilization``. A CI
run of commit ``01f309c`` stopped there, and the miss now stands in the
open items, where the check reads it as OPEN. Mapping the front ends from
a design of their own would make their area independent of the rest; it
was not tried, and its area is not known.

3 Base block
============

F14 ran commit ``68cf5f0`` in a fresh clone with an empty build folder and
an empty home folder, on 8 threads, sharing the machine with a CI run, the
bench runs above and timing queries. ``make signoff`` took 3 h 5 min: 75
min to the base GDS, 84 min for the three ECO rounds and 27 min for the
project's checks and ``signoff run --record``. Setup at the tree stage was
-0.037 ns and after global-route repair -0.140 ns by the flow's
estimates. The detailed route ended with 0 violations, and the base block
read +0.368 ns setup at slow and -0.005 ns hold at fast by the flow's own
extraction. Its clock figures:

==============================================  ===============  ===============
Figure                                          F13              F14
==============================================  ===============  ===============
Spread of register arrival, slow (ns)           0.563            0.604
Earliest / latest register arrival, slow (ns)   n/a / 2.150      1.585 / 2.188
Worst clock-tree pin slew, slow / typical (ps)  119.2 / 81.9     120.1 / 83.2
SRAM clock lead, slow (ns)                      0.60 to 0.67     0.62 to 0.77
Hold buffers, base / final                      62 / 73          39 / 49
==============================================  ===============  ===============

No trunk buffer drives more than 8 loads (37 buffers); in F13 two drove 9.

4 ECO rounds
============

Each figure is the ECO stage's timing of the block with the parasitics that
the ``signoff`` command extracted from it, in the flow's constraints.

=====================================  ========  ========  ========
Setup at slow, flow constraints (ns)   Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source                                 +0.055    -0.152    +0.101
Round's estimate of its edits          +0.451    +0.451    +0.451
Result                                 -0.152    +0.101    +0.371
Hold at fast, result                   +0.051    +0.050    +0.050
Nets changed                           1,940     751       683
=====================================  ========  ========  ========

Round 1 lost 0.60 ns between its estimate and its routed result. Its
electrical repair split a fanout of the tree that holds the clock gates
open during reset with a ``sg13g2_buf_1`` (``fanout26452``, 0.90 ns at a
slew of 1.09 ns), and the clock-gating check of a record-side gate clone
failed:

.. code-block:: text

   Startpoint: u_core_reset.u_sync.q$_DFF_PN0_
   Endpoint: u_record_side_gate.u_cell_clone_3
             (rising clock gating-check end-point clocked by core_clk)
        8    0.173    1.085    0.904    6.727 ^ fanout26452/X (sg13g2_buf_1)
                                        -0.152   slack (VIOLATED)

Round 2 found the buffer weak for its load (173.4 fF) and upsized it to
``sg13g2_buf_4``, with 19 other drivers that it found weak. Its result was limited
by the ``scan_en`` tree to the APB read-data registers (+0.101 ns), a path
that the flow's constraints bound to one core period and that neither
sign-off mode times, since both hold ``scan_en`` constant. Round 3 ended
at +0.371 ns, and the selection took it:

.. code-block:: text

   round    setup slow  hold slow setup fast  hold fast  slew   cap
   eco1         -0.152      0.130      2.847      0.051     0     0
   eco2          0.101      0.129      2.849      0.050     0     0
   eco3          0.371      0.129      2.849      0.050     0     0  <- eco

5 Sign-off
==========

``signoff`` ended with SIGNOFF PASS, 28 checks passed (lock, frozen,
rebuilt, levels, faults and record not applicable in the clone), ``drc``
3 of 3 items with no net routed again. Setup +0.421 ns at slow (typical
+2.018, fast +2.852; shift +1.926), hold +0.129, +0.083 and +0.050 ns at
slow, typical and fast, port skew 0.330 ns, clock-pin slew 50.2 ps, static
drop 0.037% on VDD and 0.048% on VSS, gatesim 24 of 24, mutants 26 of 30
and 17 of 20, 65,876 placed cells and 1,007,926 um2 of standard cells. The
worst setup path runs inside the pairing engine from ``flag_entry[1]`` to
``cur_key[49]``. ``make signoff`` exits non-zero because the project's
power-ratio check fails, the floorplan check fails its starting
utilization (section 2) and the closure step reads one open item:

.. code-block:: text

   PENDING  closure_clock_spread_slow    0.604 ns <= 0.500 ns
   PASS     closure_clock_latest_slow    2.188 ns <= 2.500 ns
   PASS     closure_clock_slew_typ       83.2 ps <= 135.0 ps
   PASS     closure_clock_slew_slow      120.1 ps <= 150.0 ps
   PASS     closure_hold_buffers         49 <= 339
   PASS     closure_setup_func_slow      0.421 ns >= 0.250 ns
   PASS     closure_hold_fast            0.050 ns >= 0.035 ns

The setup goal of the ECO stage, open since run F9, is met, and its open
item is closed. The scan flush of all 8 chains and the four-state reset
check of the RTL and of the final netlist pass.

Power on F14's final netlist at the typical corner is 17.88 mW at idle,
28.84 mW at partial load and 63.79 mW at full load (ratios 0.280 and
0.452), the clock tree and gates 6.83 and 25.60 mW (power report, section
4).

``make handoff`` (5 min 22 s) passed its check, 44 of 44 items, ``make
handoff-fault`` (78 s) saw every damaged copy fail, ``make handoff-route``
(9 s) passed its 9 checks and ``make handoff-route-fault`` (22 s) saw every
bad input fail.
``signoff run --release`` on F14's build, with its own output folder,
ended with SIGNOFF PASS, 29 checks passed, its record check 19 of 19
against the ``runs/signoff.csv`` that F14 wrote (14 min 52 s). Commit
``68cf5f0`` is release 1.4.

The configuration of commit ``604d528``, which adds the second bench
instance, was checked on F14's build with ``signoff run --release`` from a
fresh clone of that commit and its own output folder: SIGNOFF PASS, 29
checks passed, record 19 of 19, gatesim 24 of 24 (the first instance's
twelve runs on both netlists), 13 min 52 s. A CI run of commit ``9ac84cd``
(``.ci/run`` from a fresh clone with an empty home folder) passed in
11 min 16 s.
