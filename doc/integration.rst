.. ----------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------

================================
Firetail-TRG integration notes
================================

1 Views
=======

The block is handed over as GDS, LEF, Liberty at the slow, typical and
fast corners, the final netlist, SPEF and the SDC of each mode. ``make
signoff`` builds them from a clean checkout. The ports and their budgets are
in the interfaces document, section 1.

2 Placement at the top
======================

The south edge faces the ADC concentrator, whose layout is reused, so the
block may only be mirrored about the vertical axis if the concentrator is
mirrored with it. The south pin order is the concentrator's and must not be
changed. APB, ``core_rst_n`` and the test pins are on the north edge.

3 Clocks and resets
===================

``core_clk`` enters at the centre of the south edge and is the ADC sample
clock (7.518 ns). ``apb_pclk`` (20 ns) is asynchronous to it. Both resets
are asynchronous, active low, and are synchronized inside the block. Their
minimum lengths are in the specification, section 5.2. In scan shift both
clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high.

The port budgets count from the mean clock arrival at the block's registers,
so the top's clock tree must deliver ``core_clk`` to the block's pin with the
insertion delay that the block's Liberty view gives.

4 Power
=======

The block's supply pins are its vertical TopMetal1 straps (6 um wide,
75.6 um pitch, VDD and VSS alternating). TopMetal2 is left to the chip. The
chip feeds the block where its TopMetal2 supply straps cross the block's
TopMetal1 straps of the same net, with vias at each crossing. The block's
drop is signed off with feed points at those crossings for chip straps that
run east-west, VDD and VSS alternating, each net every 180 um. A chip grid
with a coarser pitch than that raises the block's drop above what was signed
off.

The block's static drop limit is 3% of the supply per rail. That is the
block's share. The chip's own drop down to the TopMetal2 straps adds to it.

Chip TopMetal2 straps wider than 5 um that run side by side for more than
50 um must keep 5 um between them (rule TM2.bR of the kit).
