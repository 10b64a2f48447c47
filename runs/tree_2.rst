.. ----------------------------------------------------------------
.. tree_2.rst  Clock-pin slew built into the clock-tree stage
.. ----------------------------------------------------------------

==================================================
Runs T3 and T4: clock-pin slew at the tree stage
==================================================

Run R7 missed the sign-off limit on clock-pin slew, 150 ps at the typical
corner, with 162.9 ps on two transport registers of ``u_total_marks`` on a
gated leaf. The flow's own tree left many leaf nets near or over the limit
and the ECO stage edited them after routing. The goal here is a routed block
of variant ``base``, before the ECO stage, with every clock-tree pin
(buffers, clock gates, register and SRAM clock pins) at or under 135 ps at
the typical corner and within 150 ps at the slow corner.

Trials T3 and T4 ran on a copy of run R4's flow results: the clock-tree
stage from R4's placed database, then global and detailed routing and the
finishing steps, each with the ORFS ``do-`` targets on 4 threads. The figures are
from ``make clock-report``, with placement parasitics on the tree stage's
database and with extracted parasitics on the routed one.

Clock report
============

The clock report now prints the slew at every load pin of the tree nets
that start at the clock ports, at the slow, typical and fast corners, with
the count over 135 and over 150 ps and the ten worst pins at slow and
typical, each with its driver, fanout and the half perimeter of its net.
``make clock-report`` loads the typical corner for it. Run with the flow's
corners alone (``CORNERS="slow fast"``), the script stops with "clock
report: corner typ is not loaded" and make fails.

The script also had a fault. ``extract_parasitics`` fills the database but
not the timer, so the routed figures of earlier records were timed without
wire parasitics (67,181 drivers unannotated after extraction). The script
now writes the extracted parasitics to a SPEF and reads it back. On R4's
routed block this moves the ``core_clk`` skew at the slow corner from 0.509
to 0.756 ns and its mean insertion delay from 1.277 to 1.821 ns.

Cause
=====

On R4's routed block, before the ECO stage, 61 clock-tree pins were over
150 ps at the slow corner and 30 over 150 ps at the typical corner. The
worst pins fell into four groups.

========================================================  =========  ========  =====  =========
Worst pin (R4, routed)                                    Slow (ps)  Typ (ps)  Loads  Span (um)
========================================================  =========  ========  =====  =========
``clkbuf_0_u_apb_bank.u_snapshot.snapshot_clk/A``         385.0      247.8     4      176
``u_delay_line.g_delay[3].u_delay.u_macro/A_CLK``         341.6      282.0     2      1,499
``clkbuf_3_5__f_...g_array_gate[0].u_transport_gate...``  261.7      208.5     2      354
``g_transport[0].second[0]/CLK``                          232.8      185.5     7      437
``clkbuf_leaf_287_core_clk_regs/A``                       231.7      n/a       5      772
``clkbuf_0_core_clk/A`` (from the port)                   169.6      n/a       2      567
========================================================  =========  ========  =====  =========

- Clock gates. The tree's hook buffered a far clock gate before it split
  root buffers with more than 8 sinks, so the twins landed on the gate's
  own net. The ``sg13g2_slgcp_1`` of the APB snapshot then drove four
  buffers 176 um apart, and the two queue write gates drove two each.
- SRAM clocks. Each SRAM buffer stood at its trunk tap and drove the whole
  wire to the macro, up to 1.5 mm for delay SRAM 3.
- Small gated trees. The tree builder clusters sinks only on clock nets of
  more than 200 sinks. The gated trees of 7 to 171 sinks got an H-tree
  whose leaf buffers sit at its branch points, not at their sinks. The
  transport gate's registers lie in both bands, across macro rows B and C,
  so one leaf drove seven registers 340 um away over 210 fF of routed
  wire, behind a level net of 242 fF.
- Nets beside the macros. Where the macro rows pushed the tree builder's
  buffers aside, a trunk buffer drove five leaf buffers up to 600 um away
  (``core_clk_regs``), and the clock port drove 567 um to the root buffer.

Every one of these is a long wire on ``sg13g2_buf_8``. Placement
parasitics put the long ones higher still (902 ps at the SRAM), so the
tree stage's own report shows them.

Fix
===

The tree stays ``sg13g2_buf_8`` with the same clustering settings, and the
tree's hook repairs it where the tree builder leaves long wires (trial T3):

- the twin split runs first, and every clock gate with more than one load,
  or loads more than 50 um apart, gets a buffer beside it;
- every tree net, from the clock ports down, has its loads farther than
  150 um from the driver (``CLOCK_LOAD_REACH``) grouped by place within
  100 um (``CLOCK_GROUP_SPAN``); a group of several loads gets a buffer at
  its centre, and repeaters keep each wire on the way within 200 um, the
  tree builder's own buffer distance;
- each SRAM buffer stands beside the macro's clock pins and is fed from its
  tap through repeaters. The tap is still chosen by timing, with the
  repeaters in place, for a lead of 0.65 ns.

At the tree stage T3 left 3 pins over 150 ps at the slow corner, all on
star nets of 8 loads that had routed at 133 ps in R4. Routed, it left 13
pins over 150 ps at slow and 6 at typical, at up to 237 ps. Every one was
on a wire between the two bands, from y = 542 um under macro row C to
y = 829 um over row B, at an x inside the macros. T3 had placed its
repeaters on the straight line, over the macros, where no cell can stand,
so the legalizer moved them to the macro edges, and the router took the
wire round through the corridor rather than over the macros (Metal1 to
Metal4 are blocked there and Metal5 carries the macro grid). Two such nets
with pins at x = 471 to 569 um were routed out to x = 878 and 885 um, so a
hop of 290 um of half perimeter became about 870 um of wire.

Trial T4 leads such wires round the macros itself. The path from driver to
load runs up the corridor 20 um inside the macro rows' inner edges when a
straight leg would cross a macro, the reach test measures that path, and
the repeaters stand along it every 200 um.

Results
=======

The table compares R4's flow results with T3 and T4 on the same placement.
Slew is the clock report's, on the routed block with extracted parasitics.
Power is OpenSTA's for the clock group at the slow corner with default
activity, on the tree stage's database, as a comparison between the runs
only. Setup and hold are the flow's own final timing.

======================================  =============  =============  =============
Figure                                  R4 (before)    T3             T4
======================================  =============  =============  =============
Worst pin slew, slow (ps)               385.0          237.1          134.7
Worst pin slew, typical (ps)            282.0          190.6          94.5
Pins over 135 / 150 ps, slow            74 / 61        17 / 13        0 / 0
Pins over 135 / 150 ps, typical         38 / 30        8 / 6          0 / 0
Worst pin slew at the tree stage (ps)   902.5 slow     159.4 slow     159.4 slow
Tree pins                               8,461          8,717          8,740
Tree buffers (``sg13g2_buf_8``)         1,780          2,036          2,059
Clock-group power, tree stage (mW)      18.6           20.6           20.9
``core_clk`` skew, slow (ns)            0.756          1.162          1.458
``core_clk`` mean insertion, slow (ns)  1.821          2.211          2.197
SRAM clock lead, slow (ns)              0.77 to 1.06   0.51 to 0.82   0.64 to 0.75
Hold buffers after the tree             6              655            753
Setup after global-route repair (ns)    -0.141         -0.123         -0.595
Setup, flow's final timing (ns)         +0.036         +0.181         -0.241
Hold slow / fast, final timing (ns)     +0.120/+0.006  -0.019/-0.046  +0.054/+0.009
======================================  =============  =============  =============

T4 meets the goal: on the routed block no clock-tree pin is over 134.7 ps
at the slow corner or over 94.5 ps at the typical corner, and the SRAM
clock lead stays within 0.5 to 0.8 ns. The worst pins are now the star nets
of the ``commit_core`` and ``snapshot_core`` trees, where one buffer drives
eight others over 390 to 440 um. T4's settings are the flow's.

The cost is skew and setup. The gated trees of ``u_total_marks`` clock
registers in both bands (the transport stages of the region sums), and
their branches across the bands now run about 870 um through the corridor
with four or five repeaters. The ``core_clk`` skew at the slow corner rose
from 0.756 to 1.458 ns, the tree's repair added 753 hold buffers, and the
flow's final setup is -0.241 ns (TNS -0.342 ns) where R4's was +0.036 ns.
The ECO stage repairs setup on the routed block, but whether it closes
this was not run. A clone of each such clock gate in each band, so that the
tree builder balances the crossing high in ``core_clk``, would remove the
long gated branches; it was not tried.

Not checked
===========

Neither trial went on to the ECO stage or sign-off. Setup and hold of the
routed blocks were timed only by the flow. The port-skew part of the
sign-off command's ``clocks`` check was not run, and the power ratios were
not measured again.

Trial T4 on the gated RTL
=========================

The RTL of run G2 has 185 clock gates in two levels, where the upper gate
of a unit drives the gates below it (specification, section Clock gating).
With T4's hook and settings, the tree stage of run F1a on this RTL buffered
249 far-load groups with 367 repeaters, and its timing repair started from
4,880 setup violations, down to -9.0 ns on ``u_apb_bank.write_enable[*]``
and ``u_apb_bank.prdata[*]``. F1a was stopped there.

The tree stage was built again on the placed database of the CI run of the
same RTL, with ``make stage-do-4_1_cts`` on 4 threads. Run D1 used T4's hook,
stopped before ``repair_timing``, and printed the same "far load groups
buffered: 249, with 367 buffers" as F1a. D1 also saved the database just
before its hook (tree built and placed), and run D2 ran R7's hook on that
database in an OpenROAD session of its own, with the same placement
constraints, again without ``repair_timing``. Run D3 repeated D1 with
corrected constraints (below) and ran the hook's timing repair. Each tree
was then read by ``make clock-report`` with placement parasitics.

Cause
-----

The failing paths are not clock paths. D1's worst path, with the
constraints that the tree stage had loaded, is an APB input bounded to one
core period::

   Startpoint: apb_paddr[9] (input port clocked by apb_pclk)
   Endpoint: u_apb_bank.write_enable[4]$_DFF_PN0_
   Path Group: path delay
                             11.000   12.374 v input external delay
                                      16.162   data arrival time
                              7.518    7.518   max_delay
                                      -9.007   slack (VIOLATED)

From the floorplan stage on (``2_1_floorplan.sdc`` and every later stage)
the constraints hold these two exceptions, and the same pair from
``core_clk``, where the synthesized constraints still give each one a
``-to`` list of capture pins::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {apb_pclk}] 7.5180
   set_false_path -hold\
       -from [get_clocks {apb_pclk}]

Since commit 54cc20c the crossing bounds name the ``D`` pins of their
capture registers. The scan swap at floorplan destroys every flip-flop and
creates it again under the same name. OpenSTA drops the pins of the
destroyed instances from the exceptions and keeps each exception without its
``-to``. Every path from either clock is then bounded to 7.518 ns without
clock latency and has no hold check, and the tree stage reported "worst
slack min INF". The tree's hook reads the constraints again, which adds the
correct bounds but leaves the broadened ones in place. The floorplan
constraints of runs R2, R3 and R5 to R7 bound the crossings from clock to
clock, which survives the swap.

The tree does not cause the failure. D2, with R7's hook on the same
database, ends at -8.873 ns with 2,658 violating endpoints, against -9.007 ns
and 4,885 for D1 (F1a's repair counted 4,880). The counts differ because
the port budgets start from the mean clock arrival, which T4's tree makes
0.44 ns later.

Insertion delay
---------------

Most of the insertion delay comes from the tree builder. It balances the
gated trees against the ungated registers, and with two gate levels it
inserted 132 delay buffers on ``core_clk``, where R7 (69 gates) had 50::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 132 delay buffers

They stand in chains at about 0.1 ns a stage, 13 of them (``delaybuf_119``
to ``delaybuf_131``) ahead of the tree of the ungated registers and 9 behind
the root buffer. Before either hook, the registers' clock arrives between
2.296 and 3.223 ns at the slow corner (mean 2.741 ns, skew 0.927 ns). The
figures of about 0.8 and 1.3 ns for R7's tree belong to R7's own RTL. On
this RTL, R7's hook puts the SRAM clocks at 1.79 to 2.01 ns and the
registers around them at 2.60 to 2.80 ns.

T4's hook adds 0.45 ns to the mean arrival and 1.12 ns to the latest one.
Its repeaters form 256 lines, counting the SRAM feeds. Of these, 221 start
on the tree builder's nets, 27 on its delay-buffer nets, 2 on the clock
ports' nets, 1 on a clock-gate buffer's net and 5 on repeater nets that the
hook had just made (one of them an SRAM tap). 162 lines have one repeater,
72 have two and 22 have three to six. The pass ends, with no loop. The two repeaters on the ``core_clk`` port net, on 530 um
of path to the root buffer, delay every sink by 0.19 ns, and 23 of the 131
lower gates are fed through a repeater. The latest register,
``u_sample_path.u_total_marks.g_transport[7].aligned[2]`` at 4.343 ns, has
16 repeaters on its clock path. Ten of them are in the aligned gate's own
tree, which crosses between the bands in lines of three and five repeaters
at about 195 um each. This is the cost that T4 already showed on the older
RTL, added to the tree builder's deeper balancing.

Fix
---

A scan swap that removes every exception from the clocks and reads the
constraints again (``REPAIR_SDC_FILE``) after it has rebuilt the flops was
tried on a branch (commit e0fcb5f). On the synthesized database, the
constraints written after the swap are then identical to those of
synthesis. Without the change they hold the four broadened exceptions,
which is how the fault was shown. The main line took the other way out:
its constraints went back to the clock-wide crossing bounds of run R7,
which name clocks only and survive the swap, so the swap is unchanged.

D3 shows the fix on the same placed database. Its ``3_place.sdc`` was
replaced with the synthesized constraints, which is what a floorplan with
the fix writes, since the two differ in those four exceptions only. The
hook's repair then starts from "Found 845 endpoints with setup violations"
at -2.528 ns and ends at -0.346 ns (TNS -0.375 ns, 2 endpoints). Hold repair
inserts 788 buffers and ends at +0.050 ns. The worst path before and after
repair is the enable of the record-side upper gate (``u_record_side_gate``),
launched by ``u_commit_core.shadow[124]`` at a clock arrival of 3.553 ns and
checked at the gate's own clock, 1.501 ns, because an upper gate hangs high
in the tree. With R7's hook, read afresh with the written constraints, that
path is at -2.399 ns before repair, with 522 violating endpoints.

The table compares the two hooks on the same placed database at the tree
stage, at the slow corner unless named, from the clock report. D3's clock
figures are identical to D1's, since repair does not change the tree.

=============================================  ===============  ===============
Figure                                         R7 hook (D2)     T4 hook (D1/D3)
=============================================  ===============  ===============
Tree pins                                      8,940            9,336
``core_clk`` arrival min / mean / max (ns)     2.296 / 2.747    2.756 / 3.187
                                               / 3.233          / 4.343
``core_clk`` skew, slow / fast (ns)            0.937 / 0.444    1.587 / 0.715
``apb_pclk`` mean arrival / skew (ns)          1.180 / 0.139    1.308 / 0.399
SRAM clock arrival (ns)                        1.79 to 2.01     2.38 to 2.66
SRAM clock lead, slow (ns)                     0.785 to 0.843   0.653 to 0.788
SRAM clock lead, fast (ns)                     0.165 to 0.387   0.283 to 0.345
Worst pin slew, slow / typical (ps)            1308.4 / 1256.8  146.9 / 103.6
Pins over 135 / 150 ps, slow                   121 / 64         15 / 0
Pins over 135 / 150 ps, typical                41 / 29          0 / 0
Setup before repair, stage's constraints (ns)  -8.873 (2,658)   -9.007 (4,885)
Setup before repair, fixed constraints (ns)    -2.399 (522)     -2.528 (845)
Setup / hold after the stage's repair (ns)     not run          -0.346 / +0.050
=============================================  ===============  ===============

R7's hook misses the slew limit on this RTL by far. Its worst pins are the
clock pins of delay SRAM 0, whose buffer at the tap drives a net of
1,840 um half perimeter. T4's hook meets the goal of the tree stage, and
its SRAM leads stay inside 0.5 to 0.8 ns, where R7's reach 0.843 ns.

Not checked
-----------

No tree on this RTL went to global or detailed routing, the ECO stage or
sign-off. R7's hook was not run with timing repair on the corrected
constraints. The floorplan and placement stages were not run again with the
fix, so the placed database keeps the placement repair that was made under
the broadened bounds. The upper gates' enable paths (-0.346 ns after the
tree stage) and the 788 hold buffers are left for the next run.
