.. ----------------------------------------------------------------
.. place_1.rst  First placement of the full design
.. ----------------------------------------------------------------

==========================
Run P1: first placement
==========================

The first synthesis of the whole RTL at ``REGIONS = 8`` went through
floorplan and global and detailed placement on commit ``1a9e5f7``. Timing
is the placement estimate at the slow corner, mode ``func``, with scan
flops, clock gates, 5% derates and the uncertainties in, ideal clocks and no
timing repair.

Synthesis and outline
=====================

The synthesized netlist holds 108,398 cells, of which 55,978 are buffers
from ABC that the flow removes before placement.

======================================  ==============
Figure                                  Value
======================================  ==============
Cells without ABC buffers               52,414
Flip-flops (all swapped to scan)        6,439
Clock gates                             68
Standard-cell area with scan flops      831,217 um2
Macro area (6 SRAMs)                    571,428 um2
Core at 52% starting utilization        2338.56 x 1156.68 um
Die                                     2358.72 x 1179.36 um
Placed utilization                      56.7%
======================================  ==============

The plan's estimate was 32,000 cells and 0.59 mm2. The front ends alone
take about 930 cells a channel, about 30,000 in all, so the estimate was
low by the front-end datapath rather than by the region count.

Timing
======

The worst paths start at the core shadow of ``K`` and end on the baseline
registers of channels 30, 0 and 25::

    Startpoint: u_commit_core.shadow[5]$_DFF_PN0_
    Endpoint: u_sample_path.u_front_end.g_channel[30].u_channel.baseline[19]$_DFFE_PN0P_
                                        -1.155   slack (VIOLATED)

About 3.9 ns of these paths is the fanout of the shared configuration bit
to all 32 channels. The baseline loop alone misses by 0.18 ns and the path
from the input register through the loop by 0.94 ns. The pulse finder's
worst slack is -0.71 ns, the pairing engine's -0.47 ns and the classifier's
-0.04 ns. Hold at the fast corner is worst at the queue memories' data
inputs (-0.263 ns), before any clock tree or hold repair.

Decision
========

The configuration fanout and the loop's serial borrow and threshold
compare are fixed in the RTL before the clock tree is built: a registered
copy of the front-end configuration per region, a carry-select baseline
update and a threshold sum precomputed beside the input register. The
queue memories' hold is left to the early SRAM clock of the plan and to hold
repair after the tree.

Not checked in this run: timing after repair, routing, and the scan chains
beyond the floorplan check's count (7 chains of 846 or 847 flops on
``core_clk`` and 513 on ``apb_pclk``).
