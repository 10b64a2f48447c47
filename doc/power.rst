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

4 History
=========

Three changes aimed at the causes that the power census of run R7 found
(runs folder, records of the census and of runs G1, G2 and Q1). Each was
measured on a routed netlist with extracted parasitics, without the ECO
stage, except F1 and F4, which are final layouts.

======  ===========================================  ======  =======  ======
Run     Change                                       Idle    Partial  Full
======  ===========================================  ======  =======  ======
R7      frozen RTL                                   0.415   0.585    60.76
G1      registers that hold still at idle gated      0.299   0.511    60.94
G2      G1, gates in two levels, engine on work      0.275   0.444    63.01
Q1      G1, alternative engine gate (not adopted)    0.301   0.436    60.88
F1      G2 with the review's fix, final layout       0.282   0.453    65.70
F4      F1's RTL, ECO stage in three rounds          0.282   0.453    65.71
======  ===========================================  ======  =======  ======

Full load is in mW. F1's clock tree is built to meet the clock-pin slew
limit in its own stage (specification, section 7.5) and draws 2.6 mW more
than G2's at full load, 1.2 mW more at idle.

5 Estimates
===========

Every figure here is an estimate in these ways. The activity comes from a
simulation without cell delays, so glitch power is left out. Power is taken
at the typical corner only. The SRAM figures use the kit's typical SRAM
models.
