.. ----------------------------------------------------------------
.. final_8.rst  Runs F15, U4 and F16: release 1.5
.. ----------------------------------------------------------------

===================================
Runs F15, U4 and F16: release 1.5
===================================

Release 1.5 mends a fault of the pairing engine. While a decided pair
waited for the record output, its retire limit followed the start of its
S2 and the current ``DRIFT_MAX``. A commit that lowered ``DRIFT_MAX``
below the pair's drift made the pair's S1 retirable, and once the ring
wrapped, the S1 read for the pair record found a later candidate in its
place. The head of the ring now stops at a decided pair's S1 entry until
the pair record enters the record output (``head_at_pair`` in the pairing
engine; specification, sections 4.3 and 4.4). Run F15 laid out that RTL
and passed sign-off, but its clock tree missed the latest-register target,
which led to a change of the clock-gate clones (trial U4) and to run F16,
the release.

1 Bench run
===========

The run ``drift_window_pending_pair`` on the second bench instance
(verification plan, section 2) holds the fault: three pairs at a drift of
150 wait under a stall, a commit sets the window to 20 to 90 while the
third is decided, and 300 S1s wrap the ring before ``rec_ready`` rises. On
a scratch copy of the RTL with release 1.4's pairing engine the bench
printed:

.. code-block:: text

   BENCH FAIL read 044: got 00000105, expected 00000104 under mask ffffffff (op 23 at cycle 6926)
   BENCH FAIL read 050: got 0000002d, expected 0000002e under mask ffffffff (op 24 at cycle 6936)
   record 2 expected 0008009600000509 0014009c40000fa0 (S2_START 00000509 DRIFT 00096 ...)
   record 2 got      000bee5e00000509 0014009c40000bb8 (S2_START 00000509 DRIFT 3ee5e ...)
   BENCH FAIL record 2 differs (core cycle 7304, 54915.231 ns)
   BENCH FAIL 5 errors

The bench counts records from 0, so record 2 is the third pair. Its S1
fields are those of a later S1 (S1_AREA 3000 against 4000), and the
candidate and full-drop counts read 261 and 45 against 260 and 46, since
the old engine freed the S1's entry one write early. On the mended RTL the
run passes (7,796 cycles, 3 records), and ``signoff run --only
lock,design,bench,coverage,mutants`` passes with coverage 99.5% of lines
and 98.9% of branches and mutants 26 of 30 and 17 of 20, the same seven
survivors. The new run catches no further mutant.

2 Run F15
=========

F15 is ``make signoff`` of commit ``3990a3a`` from a fresh clone with an
empty build folder and an empty home folder, on 8 threads, with the machine
otherwise lightly loaded. It took 1 h 43 min. The starting utilization is
52.07% of the frozen core (F14 52.15%). The base block read +0.183 ns setup
at slow and +0.009 ns hold at fast by the flow's own extraction, and
-0.277 ns setup with the parasitics of the ``signoff`` command, from which
the ECO stage works.

=====================================  ========  ========  ========
Setup at slow, flow constraints (ns)   Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source                                 -0.277    -0.146    +0.395
Round's estimate of its edits          +0.394    +0.451    no edit
Result                                 -0.146    +0.395    +0.395
Hold at fast, result                   +0.039    +0.052    +0.052
Nets changed                           1,975     776       0
=====================================  ========  ========  ========

Round 3's source met every goal, so it made no edit, and the selection
took it. ``signoff`` ended with SIGNOFF PASS, 28 checks passed: setup
+0.395 ns at slow (typical +2.026, fast +2.867; shift +2.089), hold
+0.075, +0.116 and +0.052 ns at slow, typical and fast, port skew
0.368 ns, 66,230 placed cells. ``make handoff`` and its fault runs passed,
and ``signoff run --release`` on its build gave SIGNOFF PASS, 29 checks.

The closure step failed one item that F14 had met:

.. code-block:: text

   PENDING  closure_clock_spread_slow    1.022 ns <= 0.500 ns
   FAIL     closure_clock_latest_slow    2.589 ns <= 2.500 ns
   PASS     closure_clock_slew_typ       81.8 ps <= 135.0 ps
   PASS     closure_clock_slew_slow      120.3 ps <= 150.0 ps
   PASS     closure_hold_buffers         87 <= 339
   PASS     closure_setup_func_slow      0.395 ns >= 0.250 ns
   PASS     closure_hold_fast            0.052 ns >= 0.035 ns

The latest pins were two transport registers of the total sum in band 1,
clocked through six repeaters that ran from a gate clone in band 2 along
the corridor and back (base block, extracted, slow):

.. code-block:: text

   g_transport[1].second[0]/CLK                     2.589  drv clock_repeater_58  at (488.6, 846.7)
   clock_repeater_53/A                              1.752  drv clkbuf_3_7_0_..._transport_gate.gated_clk_clone_1
   ..._transport_gate.u_cell_clone_1/CLK            1.199                         at (504.5, 540.5)

The transport gate had 2 loads in that band 1 tile, below the clone
minimum of 4, and the clone step sent them to the nearest kept clone by
distance alone, which stood across the macro rows. The next latest pins,
transport and region-sum registers at 2.27 to 2.33 ns, sat behind gates
whose groups mixed the corridor with band 2, and their trees ran up and
down the corridor. The same held at the tree stage with placement
parasitics: latest 2.740 ns, spread 0.962 ns.

3 Trial U4
==========

The clone step now sends such loads to the nearest kept clone of their own
band, and a band with no kept tile gets one clone for its loads
(specification, section 7.5; design review, case K10). U4 ran the tree
stage alone on F15's placement with that change, and the clock report read
its result with placement parasitics:

=============================================  ========  ========
Tree stage on F15's placement, slow            F15       U4
=============================================  ========  ========
Latest register arrival (ns)                   2.740     2.360
Earliest register arrival (ns)                 1.777     1.753
Spread (ns)                                    0.962     0.607
Tree buffers other than trunk and leaves       2,000     1,338
Trunk buffers                                  284       222
Clock-gate clones                              155       165
Hold buffers of the tree stage                 43        28
=============================================  ========  ========

The change went into commit ``3bdd73b``, laid out by run F16.

4 Run F16
=========

F16 is ``make signoff`` of commit ``3bdd73b`` from a fresh clone with an
empty build folder and an empty home folder, on 8 threads, followed by
``make handoff``, ``make handoff-fault``, ``make handoff-route``, ``make
handoff-route-fault`` and ``signoff run --release``, each run once without
a stop. ``make signoff`` took 1 h 34 min. Synthesis and placement are
those of F15 (the same RTL and flow up to the tree), and the tree stage
made the same 165 clones as U4. The base block read +0.141 ns setup at
slow and 0.000 ns hold at fast by the flow's own extraction, and -0.214 ns
setup and -0.003 ns hold at fast with the parasitics of the ``signoff``
command. Its clock figures:

==============================================  ===============  ===============  ===============
Figure, base block, slow unless stated          F14              F15              F16
==============================================  ===============  ===============  ===============
Spread of register arrival (ns)                 0.604            1.022            0.602
Earliest / latest register arrival (ns)         1.585 / 2.188    1.568 / 2.589    1.541 / 2.143
Worst clock-tree pin slew, slow / typical (ps)  120.1 / 83.2     120.3 / 81.8     121.5 / 81.7
SRAM clock lead (ns)                            0.62 to 0.77     0.55 to 0.71     0.58 to 0.76
Hold buffers, base / final                      39 / 49          66 / 87          41 / 52
==============================================  ===============  ===============  ===============

The ECO stage's first round changed 2,036 nets and ended at +0.277 ns
setup at slow and +0.046 ns hold at fast (its estimate +0.381 ns). That
met both goals, so rounds 2 and 3 made no edit:

.. code-block:: text

   round    setup slow  hold slow setup fast  hold fast  slew   cap
   eco1          0.277      0.051      2.849      0.046     0     0
   eco2          0.277      0.051      2.849      0.046     0     0
   eco3          0.277      0.051      2.849      0.046     0     0  <- eco

``signoff`` ended with SIGNOFF PASS, 28 checks passed (lock, frozen,
rebuilt, levels, faults and record not applicable in the clone). Setup
+0.277 ns at slow (typical +1.968, fast +2.827; shift +2.087), hold +0.051,
+0.096 and +0.046 ns at slow, typical and fast, port skew 0.340 ns,
clock-pin slew 48.6 ps, static drop 0.044% on VDD and 0.042% on VSS,
gatesim 24 of 24, mutants 26 of 30 and 17 of 20, 65,523 placed cells and
1,004,675 um2 of standard cells. The worst setup path runs inside the
pairing engine from ``flag_entry[2]`` to ``cur_payload[31]``. The closure
step reads one open item:

.. code-block:: text

   PENDING  closure_clock_spread_slow    0.602 ns <= 0.500 ns
   PASS     closure_clock_latest_slow    2.143 ns <= 2.500 ns
   PASS     closure_clock_slew_typ       81.7 ps <= 135.0 ps
   PASS     closure_clock_slew_slow      121.5 ps <= 150.0 ps
   PASS     closure_hold_buffers         52 <= 339
   PASS     closure_setup_func_slow      0.277 ns >= 0.250 ns
   PASS     closure_hold_fast            0.046 ns >= 0.035 ns

``make signoff`` exits non-zero because the project's power-ratio check
fails: 17.65 mW at idle, 28.61 mW at partial load and 63.41 mW at full
load on the final netlist at the typical corner (ratios 0.278 and 0.451).
The floorplan check reads its starting utilization, 52.07%, as open. The
scan flush of all 8 chains and the four-state reset check of the RTL and
of the final netlist pass.

``make handoff`` (4 min 3 s) passed its check, 44 of 44 items, ``make
handoff-fault`` (52 s) saw every damaged copy fail, ``make handoff-route``
(8 s) passed its 9 checks and ``make handoff-route-fault`` (16 s) saw every bad input fail.
``signoff run --release`` on F16's build, with its own output folder,
ended with SIGNOFF PASS, 29 checks passed, its record check 19 of 19
against the ``runs/signoff.csv`` that F16 wrote (11 min 56 s). Commit
``3bdd73b`` is release 1.5.

``signoff run --release`` of commit ``f51f5b5``, which adds the documents
and records of this release, from a fresh clone on F16's build and with
its own output folder, ended with SIGNOFF PASS as well, 29 checks passed,
record 19 of 19 (12 min 13 s). A CI run of the same commit (``.ci/run``
from a fresh clone with an empty home folder) passed in 9 min 52 s.
