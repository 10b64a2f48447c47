.. ----------------------------------------------------------------
.. power.rst  Standard-cell power in the three workloads
.. ----------------------------------------------------------------

============================
Firetail-TRG power report
============================

1 Method
========

The figures are the block's standard-cell power in the testbench's
workloads ``idle``, ``partial`` and ``sustained_workload``, computed by
``make power-ratio`` on the final routed netlist of run F4 (commit
``ede889c``) with the flow's extracted parasitics of that layout. The
netlist is simulated in each workload, its switching activity is taken
over the workload's steady span, and OpenSTA reports power at the typical
corner (1.20 V, 25 C) with the typical cell and SRAM libraries. The rule
for the spans is in the specification, section 8. The SRAMs are reported
apart and do not count in the ratios.

The spans of run F4 are below.

======================  =============  ===========================================
Workload                Span (cycles)  Span ends
======================  =============  ===========================================
``idle``                390 to 1800    at the first APB operation after the commit
``partial``             390 to 3488    after the last input pulse
``sustained_workload``  394 to 3730    at the second throughput snapshot
======================  =============  ===========================================

2 Results
=========

The table gives power by kind of cell in each workload.

=======================  ===========  ===========  ===========
Group (mW)               idle         partial      sustained
=======================  ===========  ===========  ===========
Clock tree and gates     7.48         13.04        26.89
Registers and latches    5.59         10.64        27.48
Logic                    5.46         6.11         11.33
Standard cells           18.54        29.79        65.71
SRAMs (apart)            31.65        31.78        35.37
=======================  ===========  ===========  ===========

The table below gives the same standard-cell power by unit. Logic is
charged to the nearest register that it feeds, and the clock tree and the
clock gates form a row of their own.

=============================  ===========  ===========  ===========
Unit (mW)                      idle         partial      sustained
=============================  ===========  ===========  ===========
Front ends                     10.39        10.64        17.57
Clock tree and gates           7.48         13.04        26.89
Pulse finder                   0.00         1.02         5.53
Pairing engine                 0.04         2.14         4.94
Total and marks                0.00         0.52         2.94
Region summer                  0.00         0.36         2.37
Classifier                     0.04         0.33         2.15
Delay line                     0.28         1.18         1.43
Candidate queue                0.02         0.18         1.01
Record output                  0.02         0.09         0.48
Everything else                0.26         0.29         0.40
Standard cells                 18.54        29.79        65.71
=============================  ===========  ===========  ===========

"Everything else" holds the timestamp, the commit and snapshot units, the
APB bank, the status counters, the reset synchronizers, the upper gates
and the output ports.

3 Ratios
========

Idle and partial-load power are compared with the sustained workload,
which is full load.

==================  =========  =========  =========
Ratio               Limit      Run F4     Verdict
==================  =========  =========  =========
Idle / full load    0.20       0.282      miss
Partial / full      0.40       0.453      miss
==================  =========  =========  =========

Both ratios miss. At idle the front ends draw 10.4 mW and the clock tree
7.5 mW. The front ends' share is the lower bits of the input registers and
baselines, which the specification keeps running in every cycle (section
5.6), with their logic. The tree's share at idle is the tree above the
clock gates and the branches to those registers. The power census of run
R7 put the floor that this always-running set gives, with its logic and
tree, at 0.26 of full load. At partial load the pulse train keeps the back
end and the pairing engine clocked in a tenth of the cycles, which adds
11 mW over idle. Both items stand in the open items with these figures.

4 Clock tree of the main line
=============================

The main line builds ``core_clk`` from a designed trunk, clones the clock
gates per tile and balances the gate levels with delay chains
(specification, section 7.5). Run F16, which built release 1.5 (commit
``3bdd73b``), was measured as in section 1, over the same spans. In its
tree, a clock gate's loads in a tile that holds fewer than 4 of them join
the nearest clone in their own band. The table gives the clock tree and
gates by part, F16 against F4, in mW.

===========================================  ========  ========  =========  =========
Part (mW)                                    F4 idle   F16 idle  F4 full    F16 full
===========================================  ========  ========  =========  =========
Trunk (``clock_trunk_*``)                    n/a       1.360     n/a        1.360
Tile taps                                    n/a       0.127     n/a        0.127
Balance chains                               n/a       0.514     n/a        2.560
Tree builder's buffers                       5.213     3.445     21.672     18.094
Twin and gate buffers                        0.000     0.010     0.107      0.423
Repeaters                                    1.738     0.710     3.893      0.962
SRAM clock buffers                           0.071     0.072     0.071      0.072
Clock gates                                  0.292     0.287     0.982      0.909
Clock-gate clones                            n/a       0.216     n/a        0.785
``apb_pclk`` tree and gates                  0.169     0.126     0.170      0.127
Clock tree and gates                         7.484     6.867     26.894     25.417
===========================================  ========  ========  =========  =========

The parts come from ``make power-census`` on each final netlist (its table
of parts above and below the gates). F4's tree had no trunk, taps or
chains of its own: its delay buffers are among the tree builder's. Each
part is the sum of the census's rounded figures, so the parts of F16 at
full load add up to 2 uW more than its total.

The trunk's 37 ``sg13g2_buf_16`` and their wires draw 1.36 mW in every
workload. Their nets carry the non-default rule of double width and
spacing, whose share of that figure was not measured apart (no run with
the trunk on the default rule was made). The tree builder's buffers,
which F4's tree used for its whole height, draw 3.45 mW at idle against
5.21 mW, and the repeaters 0.71 mW against 1.74 mW, since the trunk now
carries the clock across the bands. The clock-gate clones add 0.22 mW
at idle and 0.79 mW at full load. The balance chains draw 0.51 mW
at idle. Behind a clock gate they now follow the gate and stop with it
(record of runs U1 and U2). In run F9, with every chain ahead of its gate
and ``sg13g2_buf_16`` taps, the clock group drew 7.83 mW at idle and the
standard cells 18.66 mW, above F4's 18.54 mW.

============================  =======  =======  =======  =======  =======  =======  =======
Standard cells (mW)           F4       F9       F10      F11      F13      F14      F16
============================  =======  =======  =======  =======  =======  =======  =======
Idle                          18.54    18.66    17.87    17.88    17.88    17.88    17.65
Partial load                  29.79    30.07    29.01    28.96    28.96    28.84    28.61
Full load                     65.71    64.72    64.17    63.88    63.88    63.79    63.41
Clock group, idle             7.48     7.83     7.04     7.04     7.04     6.83     6.87
Clock group, full load        26.89    26.60    25.84    25.81    25.81    25.60    25.42
Idle / full load              0.282    0.288    0.278    0.280    0.280    0.280    0.278
Partial / full load           0.453    0.465    0.452    0.453    0.453    0.452    0.451
============================  =======  =======  =======  =======  =======  =======  =======

Idle and partial-load power of F10, F11, F13, F14 and F16 lie below F4's.
Both ratios still miss their limits, for the causes of section 3.

5 History
=========

Three changes aimed at the causes that the power census of run R7 found
(runs folder, records of the census and of runs G1, G2 and Q1). Each was
measured on a routed netlist with extracted parasitics, without the ECO
stage, except F1, F4, F9 to F11, F13, F14 and F16, which are final
layouts.

======  ===========================================  ======  =======  ======
Run     Change                                       Idle    Partial  Full
======  ===========================================  ======  =======  ======
R7      frozen RTL                                   0.415   0.585    60.76
G1      registers that hold still at idle gated      0.299   0.511    60.94
G2      G1, gates in two levels, engine on work      0.275   0.444    63.01
Q1      G1, alternative engine gate (not adopted)    0.301   0.436    60.88
F1      G2 with the review's fix, final layout       0.282   0.453    65.70
F4      F1's RTL, ECO stage in three rounds          0.282   0.453    65.71
F9      trunk, clones, chains ahead of the gates     0.288   0.465    64.72
F10     F9, chains after the gates, buf_4 taps       0.278   0.452    64.17
F11     F10, leaf rule, best ECO round               0.280   0.453    63.88
F13     F11 with one net routed again, release 1.3   0.280   0.453    63.88
F14     APB bank mended, new layout, release 1.4     0.280   0.452    63.79
F16     pairing engine, clones in band, release 1.5  0.278   0.451    63.41
======  ===========================================  ======  =======  ======

Full load is in mW. F9 to F13 are the main line's flow of section 4 on
the same RTL, with the front ends mapped apart in synthesis, and F14 and
F16 the same flow on the RTL of releases 1.4 and 1.5. F1's clock
tree is built to meet the clock-pin slew limit in its own stage
(specification, section 7.5) and draws 2.6 mW more than G2's at full load,
1.2 mW more at idle.

6 Estimates
===========

Every figure here is an estimate in these ways. The activity comes from a
simulation without cell delays, so glitch power is left out. Power is taken
at the typical corner only. The SRAM figures use the kit's typical SRAM
models.
