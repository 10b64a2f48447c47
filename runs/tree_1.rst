.. ----------------------------------------------------------------
.. tree_1.rst  Clock-tree trials on one placement
.. ----------------------------------------------------------------

=====================================
Runs T1 and T2: clock-tree trials
=====================================

Both trials ran the clock-tree stage alone (``make stage-do-cts``, 4
threads) on the placed database of run R3 (commit ``2470a1f``, the frozen
RTL), to judge the tree before a full run. Figures are from the stage's own
repair and the clock report script on the resulting database, with placement
parasitics.

Cause
=====

Run R1 missed hold by 0.287 ns on ``g_transport[5].second`` to
``g_transport[5].aligned``. The capture clock passed the clock gate
``g_array_gate[1].u_aligned_gate``, an ``sg13g2_slgcp_1`` that drove 135 fF
of wire to its tree's root buffer: 0.77 ns of delay and 0.85 ns of slew, so
that branch arrived about 1 ns after the rest. The tree builder puts a gated
tree's root buffer at its sinks' centre, and leaves the gate to drive the
wire. The same run also had three gated roots at fanout 16 against the limit
of 8.

On R1 the tree held about 1,760 ``sg13g2_buf_16`` (17 fF a pin) and 767 dummy
loads, and at idle it was 15.2 of 32.2 mW of standard-cell power.

Trials
======

T1 adds to the tree's hook a buffer beside every clock gate whose sinks
span more than 50 um, and twin buffers for any root over 8 sinks. T2 adds
``sg13g2_buf_8`` as the only tree buffer and no dummy loads.

==============================  ===========  ===========
Figure (slow corner)            T1           T2
==============================  ===========  ===========
core_clk skew (ns)              0.396        0.487
core_clk mean insertion (ns)    1.858        1.935
core_clk skew, fast (ns)        0.299        0.283
apb_pclk skew (ns)              0.186        0.135
SRAM clock lead (ns)            0.75-0.83    0.73-0.83
Clock cells                     2,553        1,765
of them sg13g2_buf_16           1,816        0
Clock-group power (mW)          32.4         18.5
Hold buffers after the tree     502          512
WNS after repair (ns)           -0.007       -0.016
==============================  ===========  ===========

Power is OpenSTA's at the slow corner with default activity, as a
comparison between the two only. Run R1's tree had 0.58 ns of skew at this
stage on another placement.

Decision
========

T2's settings went into the flow (commit ``703534b``): the tree's power
falls by 43% for 0.09 ns more skew, and the hold repair needed is the same.
The far clock gate was buffered in both; its branch no longer trails.
Run R4 is the full run with them.
