.. ----------------------------------------------------------------
.. final_5.rst  Runs F9 to F11, make signoff toward release 1.3
.. ----------------------------------------------------------------

=====================================================
Runs F9 to F11: make signoff toward release 1.3
=====================================================

Each run started ``make signoff`` in a fresh clone with an empty build
folder, on 8 threads. F9 ran commit ``18ead96`` (the flow of runs F6 to F8
with both fixes of that record). F10 ran commit ``6719209``, which moves
the balance chains of gated groups after their gate and makes the tile
taps ``sg13g2_buf_4`` (record of runs U1 and U2). F11 ran commit
``f3ec92c``, which changes the balance of the leaves and lets the ECO
stage keep its best round. F9 and F10, and F10 and F11, overlapped on the
machine, so their times are longer than a run alone.

1 Run F9
========

F9's base block met the tree targets except the register spread, as F8's
did (clock report of the base ``6_final``).

==============================================  ===============
Figure                                          F9
==============================================  ===============
Spread of register arrival, slow (ns)           0.641
Latest register arrival, slow (ns)              2.246
Worst clock-tree pin slew, slow / typical (ps)  123.4 / 85.3
Hold buffers, base / final                      67 / 81
==============================================  ===============

Its ECO stage gave the rounds below, each result as the sign-off command
extracts it (the next round's source) and, for comparison, as the flow's
own extraction reads it.

=====================================  ========  ========  ========
Setup at slow, mode func (ns)          Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source, sign-off extraction            -0.123    +0.056    +0.069
Round's estimate of its edits          +0.423    +0.354    +0.304
Result, flow's extraction              +0.258    +0.253    +0.186
Result, sign-off extraction            +0.056    +0.069    -0.025
Nets routed again                      1,986     922       1,082
=====================================  ========  ========  ========

Round 3 started below the +0.25 ns goal and edited, and its routed result
lost 0.094 ns against its source. ``make signoff`` ended with SIGNOFF FAIL:
27 checks passed and ``slack`` failed on setup at the slow corner,
-0.025 ns on paths from the pairing engine's ``low[7]`` register. Hold at
the fast corner was +0.058 ns. The closure step failed
``closure_setup_func_slow`` and passed latest arrival, slew and the hold
buffers (81 against 339), with the spread pending.

The power-ratio check on F9's final netlist read 18.66 mW idle, 30.07 mW
at partial load and 64.72 mW at full load (ratios 0.288 and 0.465), above
run F4's 18.54 and 29.79 mW at idle and partial load. The clock group drew
7.83, 13.54 and 26.60 mW.

2 Run F10
=========

F10's tree stage is equal bit for bit to trial U2's. Its base block met
the same tree targets as F9's (clock report of the base ``6_final``), and
its power on the final netlist fell below run F4's at idle and partial
load (section 4).

==============================================  ===============
Figure                                          F10
==============================================  ===============
Spread of register arrival, slow (ns)           0.653
Latest register arrival, slow (ns)              2.235
Worst clock-tree pin slew, slow / typical (ps)  118.2 / 81.2
Hold buffers, base / final                      66 / 78
==============================================  ===============

Its ECO rounds did not converge.

=====================================  ========  ========  ========
Setup at slow, mode func (ns)          Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source, sign-off extraction            -0.230    -0.122    -0.272
Round's estimate of its edits          +0.225    +0.162    +0.100
Result, flow's extraction              +0.104    -0.031    +0.027
Result, sign-off extraction            -0.122    -0.272    -0.209
Nets routed again                      2,286     1,490     1,015
=====================================  ========  ========  ========

Every failing path started at one of two registers of the pairing engine,
``low[7]`` and ``high[7]``, clocked 2.39 to 2.41 ns after the edge at the
slow corner (late), and ended at registers of the engine clocked at about
1.86 ns (early). The launch registers hang on the leaf
``clkbuf_leaf_16_u_pairing_engine.engine_clk``. Its parent,
``clkbuf_3_2__f_u_pairing_engine.engine_clk``, drives four leaves, two
chain buffers and one register clock pin. The leaf balance counted that
parent as a leaf for its register and gave it a chain of two
``sg13g2_buf_2``, and gave its child leaf a chain of its own in the same
pass, so the launch registers took both. The tree stage's timing of the
same placement shows the cost: trial U3 (below) moves ``low[7]``'s clock
from 2.412 to 2.197 ns, and the worst slack through it from +0.06 to
+0.28 ns. F9's tree had a chain on the same parent (``clock_pad_741``)
but none on the leaf itself.

``make signoff`` ended with SIGNOFF FAIL: 26 checks passed, ``slack``
failed (-0.209 ns) and ``drc`` failed on one M2.b marker (Metal2 space of
0.205 um corner to corner at 2148.48, 329.53 um, among ordinary logic
cells). The router had reported no violation, and F9's layout had passed
``drc``. The cause of that marker was not found.

3 Trial U3
==========

Trial U3 repeats the tree stage of F9's placement with F11's
``flow/cts_post.tcl`` (at 6 threads, as U1 and U2, record of runs U1 and
U2). A tree buffer counts as a leaf only when it drives register clock
pins alone, which leaves 1,251 leaves against 1,264, and a group below a
group that gets a chain in the same round waits a round (none did in U3,
in four rounds). At the tree stage U3's worst setup after repair was
-0.028 ns (U2 -0.076 ns), and its spread and latest arrival were U2's
(0.570 and 2.372 ns with placement parasitics).

4 Run F11
=========

F11's tree stage is equal bit for bit to trial U3's. Its base block, as
the clock report extracts it:

==============================================  ===============
Figure                                          F11
==============================================  ===============
Spread of register arrival, slow (ns)           0.563
Latest register arrival, slow (ns)              2.150
Worst clock-tree pin slew, slow / typical (ps)  119.2 / 81.9
Hold buffers, base / final                      62 / 73
==============================================  ===============

The base block read -0.359 ns of setup at slow as the sign-off command
extracts it (the flow's own extraction read +0.104 ns). The worst paths
ended at the enables of the back-end gate's clones
(``u_sample_path.u_back_end_gate.u_cell_clone_1`` and others), launched by
a flag of the total-sum unit at 2.16 ns and captured at the clones' clock
of about 0.76 ns. Round 1 repaired them. Its result read +0.211 ns, with
paths from the pairing engine's ``low[6]``, now clocked at 2.13 ns.

=====================================  ========  ========  ========
Setup at slow, mode func (ns)          Round 1   Round 2   Round 3
=====================================  ========  ========  ========
Source, sign-off extraction            -0.359    +0.211    +0.214
Round's estimate of its edits          +0.372    +0.461    stopped
Result, sign-off extraction            +0.211    +0.214    +0.214
Hold at fast, result                   +0.035    +0.052    +0.052
=====================================  ========  ========  ========

Round 3 stopped in its setup repair on an error of OpenROAD's resizer
(``RSZ-0074``: it could not rebuild the global route of net ``_012576_``,
driven by ``_063450_/Y``, from its own routes), and ``make signoff``
stopped with it. Commit ``a21f9fb`` lets such a round leave a mark and run
again without edits. F11 was continued from round 3 in its own clone with
that commit's ``flow/eco.tcl`` and ``flow/eco.mk`` (the round, its
measurement, the selection, GDS, the closure step with ``signoff run
--record``, then the hand-off targets and ``signoff run --release``). The
round failed the same way, ran again without edits, and the selection
chose round 3, whose result equals round 2's:

==========  ==========  =========  ==========  =========  =============
Round       Setup slow  Hold slow  Setup fast  Hold fast  Chosen
==========  ==========  =========  ==========  =========  =============
``eco1``    +0.211      +0.080     +2.841      +0.035
``eco2``    +0.214      +0.105     +2.842      +0.052
``eco3``    +0.214      +0.105     +2.842      +0.052     yes (the later)
==========  ==========  =========  ==========  =========  =============

The selection and the GDS stage then stopped once more, since the chosen
round's variant had no log folder for the GDS stage. Commit ``0a42490``
copies the chosen round's logs and reports with it, and F11 was continued
from the selection with that fix. The closure step and ``signoff run
--record`` then ran as in ``make signoff``.

``signoff`` ended with SIGNOFF FAIL: 27 checks passed and ``drc`` failed on
one M2.b marker at 2148.48, 329.53 um, the same place as in F10. The
marker is a notch of 0.205 um corner to corner in the Metal2 of net
``u_sample_path.channel_out[374]``, where the router laid a jog of 5 nm
off the track (from x 2148.480 to 2148.475 um). The jog is already in
the base block's detailed route (its ``6_final.def``), not an ECO edit.
The router reported no violation. Every other check passed: setup +0.214 ns at slow (typical
+1.992, fast +2.826; shift +2.209), hold +0.105, +0.093 and +0.052 ns at
slow, typical and fast, port skew 0.341 ns, clock-pin slew 61.0 ps at
sign-off, static drop 0.045%, mutants 26 of 30 and 17 of 20. The closure
step passed latest arrival (2.150 ns), slew (119.2 and 81.9 ps) and hold
buffers (73 against 339), read the spread (0.563 ns) as pending, and
failed ``closure_setup_func_slow`` (+0.214 ns against +0.25 ns).

Power on F11's final netlist: 17.88 mW idle, 28.96 mW at partial load and
63.88 mW at full load (ratios 0.280 and 0.453), the clock group 7.04 and
25.81 mW at idle and full load (power report, section 4).

Run times: ``make signoff`` took 1 h 31 min up to the stop in round 3, with
F10's closure beside it; the continuation took 12 min to its second stop
and 27 min from the selection to the end of the closure step.

The selection script stops when a round's log lacks any of the figures
that it compares; it was seen to do so on a log cut after its first three
lines.

After the closure step the continued run wrote the hand-off views: ``make
handoff`` passed its check (44 of 44 items) in 5 min 28 s, ``make
handoff-fault`` passed in 65 s and the trial chip route passed on the
abstract. The timing models of F11 give these figures, against release
1.2's (run F5): ``core_clk`` insertion 1.22 to 2.13 ns at slow (F5 2.36 to
3.80), 0.55 to 0.92 ns at fast (0.99 to 1.59), and ``rec_valid``
clock-to-output 2.45 ns at slow (3.33). The hand-off ``func`` SDC gives the
sign-off slack on the netlist and slow SPEF (+0.214 ns setup, +0.105 ns
hold). Its ``apb_pclk`` reference pin stands 53 ps from the mean arrival
at slow (F5 under 3 ps), which was not looked into. The integration notes
keep release 1.2's figures, since F11 is not a release run. ``signoff run
--release`` on F11's build (its own output folder) ended with SIGNOFF FAIL:
28 checks passed, among them ``record`` (19 of 19 figures equal to the
``runs/signoff.csv`` that F11 wrote in its clone), and ``drc`` failed on
the same marker. That file stays in F11's clone, and the project's
``runs/signoff.csv`` keeps run F4's figures of the releases.
