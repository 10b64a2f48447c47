.. ----------------------------------------------------------------
.. power_6.rst  Runs U1 and U2, clock power of chains and taps
.. ----------------------------------------------------------------

==========================================================
Runs U1 and U2: clock power of the balance chains and taps
==========================================================

Runs U1 and U2 repeat only the tree stage on run F9's placement (commit
``18ead96``, equal to run F8's) at 6 threads, each with one change to
``flow/cts_post.tcl`` or ``flow/cts_pre.tcl``. Run F9's own tree stage is
the control. Power is measured by the power-ratio script on each tree
stage's netlist without parasitics, so the figures compare the three
databases with one another and not with a routed block.

Cause
=====

Run F8's routed block drew 18.81 mW at idle and 30.21 mW at partial load
(round 2 of its ECO stage, flow extraction), above run F4's 18.54 and
29.79 mW, while its full-load power fell from 65.71 to 64.87 mW. A sum of
the power-ratio script's instance table by cell name showed where the
clock power went at idle:

============================================  =====  ===========
Cells (run F8, idle)                          Count  Power (mW)
============================================  =====  ===========
Tree builder's buffers (``clkbuf_*``)         1,860  3.512
Trunk (``clock_trunk_*``, ``sg13g2_buf_16``)  37     1.337
Chain buffers (``sg13g2_buf_2``)              1,228  1.070
Repeaters                                     86     0.771
Taps (``sg13g2_buf_16``)                      17     0.363
Clock gates, first copies                     185    0.304
Clock-gate clones                             149    0.212
Chain delay cells                             23     0.148
============================================  =====  ===========

The chains that the gate-level balance puts at a gated group's root stood
ahead of the gate's clock input, so they toggled whenever the gate's own
clock ran, also with the gate closed. The chains that end at a clock gate
drew 0.63 mW at idle, those that end at a tap 0.28 mW. Each tap drove the
root of its local tree only (about 9 fF) with an ``sg13g2_buf_16``, at
21 uW a tap.

Changes
=======

U1 puts every chain of a gated group after its gate, between the gate's
output and its tree. U2 keeps a chain ahead of the gate where the gate's
enable has less than 0.5 ns of setup slack beyond the chain's delay
(specification, section 7.5), and makes the taps ``sg13g2_buf_4``. Of the
392 chains that U2's three balance rounds put at clock gates, 9 stayed
ahead of their gate.

Results
=======

The table gives standard-cell power in mW at the typical corner, the tree
stage's setup slack at the slow corner after its repair, and the clock
report of the tree stage (placement parasitics).

=====================================  ========  ========  ========
Figure                                 F9 tree   U1        U2
=====================================  ========  ========  ========
Idle                                   15.78     15.29     15.02
Partial load                           25.96     25.15     24.92
Sustained load                         56.54     55.96     55.82
Clock group (OpenSTA), idle            6.44      5.94      5.67
Clock group (OpenSTA), sustained       22.58     22.00     21.86
Setup WNS after the tree's repair      -0.015    -0.042    -0.076
Register arrival spread, slow (ns)     0.685     n/a       0.570
Latest register arrival, slow (ns)     2.510     n/a       2.372
=====================================  ========  ========  ========

U1's timing repair ended with its worst endpoint at the enable of a
record-side gate clone, whose clock the chain no longer delayed. U2's
repair ended at the pairing engine, as the control's did. U2's change was taken into the
flow (commit ``6719209``) and run F10 builds it from an empty build
folder. The clock report was not run on U1, and neither trial was routed.
