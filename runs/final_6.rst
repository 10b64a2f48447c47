.. ----------------------------------------------------------------
.. final_6.rst  Runs J1, J2, F12 and F13: the Metal2 notch and release 1.3
.. ----------------------------------------------------------------

=================================================================
Runs J1, J2, F12 and F13: the Metal2 notch and release 1.3
=================================================================

Run F11 (record of runs F9 to F11) failed only the sign-off DRC, on one
Metal2 notch (rule M2.b, 0.205 um) at (2148.48, 329.53) um in net
``u_sample_path.channel_out[374]``. Its detailed route laid a Metal2 wire
at x = 2148.475 um from y = 329.41 to 329.70 um beside the net's own
``Via1_YY`` at x = 2148.480 um, joined by a 5 nm piece; run F10 had the
same wire. The router reported no violation, and its later routes (the
antenna repair and the three ECO rounds) kept the wire.

Off-track pieces as such are common and lawful: F11's base block holds
about 3,300 places where a net's wire and its own via or wire on the same
layer lie less than 0.1 um apart off the track, and run F4's block, which
passed ``drc``, about 2,700. A search for such pieces would not find this
one fault, and a search that finds it is the kit's rule deck, which the
sign-off command runs. So the fix is a scripted step that routes named
nets again: ``flow/route_post.tcl``, run after the detailed-route stage's
first route and antenna repair, removes the wire of each net in
``flow/route_again.txt`` and routes it again with the incremental global
and detailed router, every other wire kept (specification, section 7.7).

1 Run J1
========

J1 routed the net again on copies of F11's databases, with the step's
first version driven by a short script at 8 threads (no flow stage):

- on F11's base ``5_2_route.odb``: 9 min 46 s; the net's new Metal2 runs
  on its track (x = 2148.480 um), with no piece at 2148.475 um;
- on F11's chosen ECO result (``5_route.odb`` of variant ``eco``): 9 min
  45 s, the same route for the net; the flow's fill and final stages and
  its GDS stage then ran on the result, and ``signoff run --only drc``
  with its own output folder gave PASS, 3 of 3 items, 549 s.

The router read back each database with about 3,030 violations of its own
rules (3,034 on the base block, 3,048 on the ECO result), none of them
reported when it wrote the database, and cleared them in its third
iteration; the ECO rounds' routes do the same. The sign-off DRC of the
result is the judge.

A list that names a net the block does not hold stops the step
(``FLW-0031``), seen on F11's base block with a list of one unknown name.

2 Run F12
=========

F12 started ``make signoff`` of commit ``945c26d`` in a fresh clone with
an empty build folder and stopped after 45 min in the detailed-route
stage: the step read the global router's layer settings through a
variable that the stage had erased (``PRE_GLOBAL_ROUTE_TCL``). Run J2
(below) also found that the step runs inside a procedure, where the
stage's router arguments must be read as a global. Commit ``af9342e``
fixes both.

3 Run J2
========

J2 ran the fixed step on a copy of F11's base ``5_2_route.odb`` inside the
flow's own ``run`` target, with the stage's variables erased as the
detailed-route stage erases them and the hook called through the flow's
``source_step_tcl``, as in the stage: the net was routed again (523 s),
every net routed, and the new route of the net is J1's.

4 Run F13, release 1.3
======================

F13 ran commit ``af9342e`` in a fresh clone with an empty build folder and
an empty home folder, on 8 threads: ``make signoff`` (2 h 31 min), ``make
handoff`` (5 min 58 s), ``make handoff-fault`` (1 min 27 s), ``make
handoff-route`` (14 s), ``make handoff-route-fault`` (29 s) and ``signoff
run --release`` with its own output folder, one script without a stop.

Up to the tree stage F13 is equal bit for bit to F11 (``4_cts.odb``). The
detailed-route stage took 34 min 55 s, of which the step of section 7.7
took 400 s. Inside the stage the router began the second route with one
violation of its own and ended with none, and the net's Metal2 runs on its
track. The base block's clock figures equal F11's:

==============================================  ===============
Figure                                          F13
==============================================  ===============
Spread of register arrival, slow (ns)           0.563
Latest register arrival, slow (ns)              2.150
Worst clock-tree pin slew, slow / typical (ps)  119.2 / 81.9
Hold buffers, base / final                      62 / 73
==============================================  ===============

Its ECO rounds went as below, each result as the sign-off command extracts
it.

=====================================  ========  ========  ========
Setup at slow, mode func (ns)          Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source, sign-off extraction            -0.359    +0.215    +0.132
Round's estimate of its edits          +0.454    +0.457    stopped
Result, sign-off extraction            +0.215    +0.132    +0.132
Hold at fast, result                   +0.033    +0.053    +0.053
Nets changed                           1,865     882       none
=====================================  ========  ========  ========

Round 2 lost 0.325 ns between its estimate and its routed result, and
round 3 stopped in its setup repair on ``RSZ-0074`` at the same net as in
F11 (``_012576_``, driven by ``_063450_/Y``) and ran again without edits.
The selection passed over round 1, whose hold at the fast corner
(+0.033 ns) missed the +0.035 ns goal, and chose round 3, equal to
round 2:

.. code-block:: text

   round    setup slow  hold slow setup fast  hold fast  slew   cap
   eco1          0.215      0.089      2.837      0.033     0     0
   eco2          0.132      0.105      2.837      0.053     0     0
   eco3          0.132      0.105      2.837      0.053     0     0  <- eco

``signoff`` ended with SIGNOFF PASS, 28 checks passed (lock, frozen,
rebuilt, levels, faults and record not applicable in the clone), ``drc``
3 of 3 items. Setup +0.132 ns at slow (typical +1.985, fast +2.821; shift
+2.209), hold +0.105, +0.094 and +0.053 ns at slow, typical and fast, port
skew 0.341 ns, clock-pin slew 61.0 ps, static drop 0.045%, mutants 26 of 30
and 17 of 20, 65,159 cells and 1,003,891 um2 of standard cells. ``make
signoff`` itself exits non-zero, as in every release run, because the
project's power-ratio check fails (0.280 and 0.453) and the closure step
reads two open items:

.. code-block:: text

   PENDING  closure_clock_spread_slow    0.563 ns <= 0.500 ns
   PASS     closure_clock_latest_slow    2.150 ns <= 2.500 ns
   PASS     closure_clock_slew_typ       81.9 ps <= 135.0 ps
   PASS     closure_clock_slew_slow      119.2 ps <= 150.0 ps
   PASS     closure_hold_buffers         73 <= 339
   PENDING  closure_setup_func_slow      0.132 ns >= 0.250 ns
   PASS     closure_hold_fast            0.053 ns >= 0.035 ns

The worst setup path runs from the pairing engine's ``low[7]`` to
``unscanned[8]`` through 6.5 ns of logic, with 0.32 ns of clock skew
against it: ``low[7]`` is clocked at 2.176 ns through the engine gate and
three tree levels, ``unscanned[8]`` at 1.856 ns through a gate clone of
another tile. The path passes ``_063450_/Y``, the driver on which the
resizer stopped in round 3, behind a ``sg13g2_nand4_1`` of 0.62 ns.

Power on F13's final netlist equals F11's to within 2 uW in every part:
17.88 mW idle, 28.96 mW at partial load and 63.88 mW at full load (ratios
0.280 and 0.453), the clock group 7.04 and 25.81 mW (power report,
section 4). The hand-off check passed 44 of 44 items, the fault copies
failed as required, and the trial chip route passed its 9 checks.
``signoff run --release`` on F13's build, with its own output folder,
ended with SIGNOFF PASS, 29 checks passed, its record check 19 of 19
against the ``runs/signoff.csv`` that F13 wrote (16 min 14 s). Commit
``af9342e`` is release 1.3.
