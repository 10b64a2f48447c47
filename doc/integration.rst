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
handoff`` writes them into ``build/handoff`` from the final database of the
ECO stage and the parasitics that the sign-off command extracted from it in
``make closure``. Nothing of the flow is run again, and every file is
written afresh and then checked against the database (section 1.5). The
make variables ``HANDOFF_SOURCE`` and ``HANDOFF_SPEF_DIR`` point the target
at the folders of a saved run. The ports and their budgets are in the
interfaces document, section 1.

1.1 Files
---------

The views of release 1.1 come from run F4's database (those of release
1.0 came from run F1's). The sizes, times
and timing-model figures in this section were taken on run R7's database,
when the target was written. On R7's
database ``make handoff`` took 3 min 54 s: about 30 s for each timing model,
70 s for each SDC, 6 s for the LEF and netlists and 5 s for the check.
``make -j3 handoff`` took 1 min 25 s.

====================================  ======================================================  =========
File                                  Contents and origin                                     Size (R7)
====================================  ======================================================  =========
``gds/firetail_trg.gds``              layout with fill cells, the final GDS of the ECO stage  91.2 MB
``lef/firetail_trg.lef``              abstract, OpenROAD ``write_abstract_lef``               90 kB
``lib/firetail_trg_func_CORNER.lib``  timing model of mode ``func``, one file a corner        366 kB
``netlist/firetail_trg.v``            final netlist without supply ports                      9.1 MB
``netlist/firetail_trg.pg.v``         final netlist with ``VDD`` and ``VSS``                  11.1 MB
``spef/firetail_trg_CORNER.spef``     parasitics, sign-off's extraction, one file a corner    71.8 MB
``sdc/firetail_trg_MODE.sdc``         constraints of ``func`` and ``shift`` in plain SDC      284 kB
====================================  ======================================================  =========

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, the
corners of sign-off. The GDS holds the filler cells of the rows but no
density fill shapes (datatype 22), so density fill over the block is left to
the chip. The netlists leave out the fill cells, which have no signal pin,
as sign-off's own export does. For run R7 both are equal byte for byte to
that export.

1.2 Abstract
------------

The LEF gives the outline (2373.84 x 1186.92 um), each signal pin as a
Metal2 shape on the south or north edge where the layout has it, and the
supply pins ``VDD`` and ``VSS`` as 31 TopMetal1 straps each. It is written
with ``-bloat_occupied_layers``, so each layer that the block uses (Metal1
to Metal5 and TopMetal1) is one obstruction over the full core width and
die height, which covers the SRAMs and the routed core. The signal pins lie
inside the Metal2 obstruction, as OpenROAD writes them. Nothing of the
block is on TopMetal2.

The abstract carries no antenna figures. The chip should place an antenna
diode (``sg13g2_antennanp``) beside each of its gates that a block output
drives and on each net into a block input, because its own antenna check
cannot see the block's gates.

1.3 Timing models
-----------------

Each model is written by OpenSTA's ``write_timing_model`` in an OpenROAD
session that holds only that corner's cell and SRAM libraries, the routed
database and that corner's SPEF. With several corners in one session every
model would get the slow corner's clock-to-output. The constraints are those
of mode ``func`` without ``set_driving_cell``, derived at build time by
``scripts/model_sdc.py``, because ``write_timing_model`` would otherwise add
the port driver's delay to every arc. The supply ports are then written as
``pg_pin`` groups and the area as the outline.

A model holds the insertion delay of each clock port, setup and hold of each
input against its clock, and the clock-to-output delay of each output as a
table over the load. The table below gives some of these figures for run R7.

============================================  ===========  ===========  ===========
Figure (ns)                                   slow         typical      fast
============================================  ===========  ===========  ===========
``core_clk`` insertion, earliest to latest    0.96-2.24    0.62-1.41    0.42-0.95
``apb_pclk`` insertion, earliest to latest    0.99-1.16    0.63-0.75    0.42-0.50
``rec_valid`` clock-to-output at 1 fF, rise   2.49         1.55         1.02
============================================  ===========  ===========  ===========

The earliest ``core_clk`` arrival is at an SRAM clock pin, since the SRAMs
are clocked ahead of the registers (specification, section 7.5), and the
latest at the transport registers of the total-sum unit. The figures are
without derate. The port budgets count from the mean arrival at the
registers, which is 1.89 ns at the slow corner in sign-off's timing, with
the 5% derates and the ``sg13g2_buf_4`` driver at the port. Of that, the
driver gives 0.17 ns, which is why it is kept out of the models.

The models are estimates in these ways:

* ``write_timing_model`` sets the SDC's 5% derates aside and adds no clock
  uncertainty. The chip applies its own to the model.
* Setup and hold are single values, found with an ideal transition at the
  port. They do not follow the transition that the chip's driver gives.
* Only mode ``func`` has a model. Scan shift is timed from the netlist,
  SPEF and the ``shift`` SDC.
* The bounds on ``core_rst_n`` and ``apb_presetn`` appear as setup arcs
  only, since their hold checks are false paths.

The kit has slow, typical and fast views of both SRAMs
(``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C`` in
``libs.ref/sg13g2_sram/lib``), so no model rests on a typical view alone.
The fast SRAM views are characterized at -55 C against the cells' -40 C,
as in the flow and at sign-off. The SPEF files come from one extraction with
the kit's rule set, with capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one (their ``C_UNIT``).

1.4 Constraints
---------------

The project's SDC uses the sign-off command's helper ``at_mean_arrival``,
which the chip does not have. ``make handoff`` therefore reads each mode's
SDC on the layout with all three corners loaded and writes it back with
OpenSTA's ``write_sdc``. The result holds plain SDC commands only. Each port
budget names the clock pin of one register near the mean clock arrival
(``-reference_pin``), chosen so that it is near the mean at every corner.
The registers for run R7 are listed below.

============  ===========================================================================  ==============================
Clock         Reference pin                                                                Offset from mean (ps)
============  ===========================================================================  ==============================
``core_clk``  ``u_sample_path.u_front_end.g_channel[10].u_channel.out[11]$_DFF_PN0_/CLK``  +0.5 slow, -1.1 typ, -0.6 fast
``apb_pclk``  ``u_apb_bank.u_snapshot.snapshot[16]$_DFF_PN0_/CLK``                         +0.6 slow, +2.2 typ, -2.3 fast
============  ===========================================================================  ==============================

Sign-off chooses a register for each corner alone, so its own constraints
name other registers near the mean. Read in OpenSTA with the hand-off
netlist and the slow SPEF, the ``func`` SDC of run R7 gives the worst setup
and hold slack that sign-off reported for that corner (+0.165 and
+0.068 ns). The SDC names pins inside the block, so it serves timing from
the netlist and SPEF, alone or flat in the chip with the instance path
added. A chip that uses the Liberty models does not read it.

1.5 Checks
----------

The sign-off command judges three of the views. Its DRC and LVS read the
GDS and require it to be the database's, its equivalence, RTL and gate-level
simulation checks read its own export of the netlist, and the SPEF files are
those that its parasitics check covers. It does not judge a block's LEF or
Liberty at the block's own level. At the chip, its ``macros`` check compares
the pins of the LEF, the Liberty and the model of a block that is declared a
macro, and the Liberty is not judged against the layout (sign-off command
help, topic levels).

``scripts/check_handoff.py`` runs at the end of ``make handoff``, holds the
views to the database and fails the target on any miss. Its items are
listed below.

===============================  ==============================================================
Item                             Passes when
===============================  ==============================================================
``views_present``                every view is there and not empty
``gds_source``                   the GDS equals the source folder's final GDS
``lef_macro``, ``lef_size``      one macro, of class BLOCK, with the database's outline
``lef_signal_pins``              the signal pins are the database's ports
``lef_directions``               each pin has its port's direction
``lef_pin_shapes``               each pin has its database layer and shape
``lef_pin_edges``                each pin lies on the edge that the database gives it
``lef_south_order``              the south pins, west to east, follow ``flow/south_pins.txt``
``lef_supply_pins``              ``VDD`` and ``VSS`` have the database's TopMetal1 straps
``lef_obstructions``             Metal1 to Metal5 obstructions cover the core and every SRAM
``lef_no_topmetal2``             no pin or obstruction on TopMetal2
``netlist_ports``                names, directions and bus widths as in the database
``netlist_pg_ports``             the same, with ``VDD`` and ``VSS`` as inout ports
``liberty_read_CORNER``          OpenSTA reads the model without a warning
``liberty_ports_CORNER``         ports, directions and bus widths equal the netlist's
``liberty_supplies_CORNER``      the supplies are ``pg_pin`` groups of the right type
``liberty_conditions_CORNER``    nominal voltage and temperature are the corner's
``liberty_clock_to_output``      every clock-to-output arc is slower at slow than at typical,
                                 and at typical than at fast
``spef_CORNER``                  design name and ports as in the database
``sdc_plain_MODE``               every command is a plain SDC command
``sdc_reads_MODE``               OpenSTA reads it on the hand-off netlist without a warning
===============================  ==============================================================

``make handoff-fault`` damages a copy of the views. The LEF gets another
class and outline, a renamed pin, a turned direction, two south pins
swapped, a pin moved off its edge and one onto Metal3, a supply strap and
the Metal4 obstruction removed and a TopMetal2 obstruction added. The
typical model is cut short, the slow one loses a port and a bus bit and gets
a turned direction and a supply as a plain pin, and the fast one gets the
slow clock-to-output and voltage. The GDS is replaced, one SPEF damaged and
one removed, a helper call is added to the ``func`` SDC and the supply of
the netlist with supplies is made an input. A second copy has one port of
the netlist turned. The target passes only if each of these 23 items fails
and the untouched items that it lists pass. On run R7 it passed.

The check does not compare the Liberty figures with the layout beyond their
order over the corners, and nothing here routes a chip to the abstract's
pins inside its obstructions.

2 Placement at the top
======================

The south edge faces the ADC concentrator, whose layout is reused, so the
block may only be mirrored about the vertical axis if the concentrator is
mirrored with it. The south pin order is the concentrator's and must not be
changed.

Every signal pin is a Metal2 shape on the block's edge, on the 0.48 um
Metal2 track grid. The pins are placed as the table below gives. The width
and direction of each port are in the interfaces document, section 1.

=========  ==========================================================================
Edge       Pins, from west to east
=========  ==========================================================================
south      ``adc_sample[0..191]`` (channels 0 to 15), ``rec_data[0..63]``,
           ``rec_valid``, ``rec_last``, ``rec_ready``, ``core_clk``,
           ``adc_sample[192..383]`` (channels 16 to 31)
north      ``scan_in[0..7]``, ``scan_en``, ``test_mode``, ``core_rst_n``,
           ``apb_pclk``, ``apb_presetn``, ``apb_paddr[0..11]``, ``apb_psel``,
           ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0..31]``,
           ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``,
           ``scan_out[0..7]``, spread over the corridor between the row A SRAMs
=========  ==========================================================================

The LEF abstract gives each pin's exact position. The check of the hand-off
views holds the south order of the LEF to the project's pin-order file
(``flow/south_pins.txt``), which is the concentrator's order.

3 Clocks and resets
===================

``core_clk`` enters at the centre of the south edge and is the ADC sample
clock (7.518 ns). ``apb_pclk`` (20 ns) is asynchronous to it. In scan shift
both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high.

The port budgets count from the mean clock arrival at the block's registers,
so the top's clock tree must deliver ``core_clk`` to the block's pin with the
insertion delay that the block's Liberty view gives (section 1.3).

The six SRAMs are clocked ahead of the registers around them, so that their
read data has time to reach its registers. The plan's lead is 0.5 to 0.8 ns
at the slow corner. Run F4 measured 0.66 to 0.78 ns (the clock report of
the final database). The lead is internal and needs nothing of the chip.

Both resets are asynchronous, active low, and are synchronized inside the
block by two stages. The chip must hold each reset low for at least the
length below, with the named clock running.

==================  ==========================  =====================================
Reset               Minimum length              Domain that it clears
==================  ==========================  =====================================
``core_rst_n``      4 cycles of ``core_clk``    core (specification, section 5.2)
``apb_presetn``     4 cycles of ``apb_pclk``    APB side and configuration
==================  ==========================  =====================================

While a domain is in reset, and for the two release cycles of its
synchronizer, ``rec_valid`` or ``apb_pready`` is low. In mode ``shift``, and
whenever ``test_mode`` is high, the raw reset port drives the registers.

4 Constraints
=============

The block is signed off in two modes, with the SDC below. The hand-off SDC
of each mode is the plain-SDC form of the same file (section 1.4).

=========  ======================================  ====================================================
Mode       Constraints                             Case analysis and use
=========  ======================================  ====================================================
``func``   ``constraints/firetail_trg_func.sdc``   ``test_mode`` 0, ``scan_en`` 0; normal operation
``shift``  ``constraints/firetail_trg_shift.sdc``  ``test_mode`` 1, ``scan_en`` 1; scan shift at 25 MHz
=========  ======================================  ====================================================

The eight scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Their
lengths are in the flow's scan-chain report. The chip ties ``scan_en`` and
``test_mode`` low in operation.

5 SRAM test pins
================

The SRAMs' BIST ports are tied inside the block. ``A_BIST_EN`` and
``B_BIST_EN`` are 0, with every other BIST input tied to 0, so the SRAMs
cannot be tested through their BIST multiplexers from the chip. ``A_DLY``
and ``B_DLY`` are tied to 1, as the SRAM datasheet asks. No SRAM pin reaches
the block's edge, and the SRAMs are tested only through the function (the
delay lines and the queue).

6 Power
=======

The block's supply pins are its vertical TopMetal1 straps (6 um wide,
75.6 um pitch, VDD and VSS alternating, 31 of each). TopMetal2 is left to
the chip. The chip feeds the block where its TopMetal2 supply straps cross
the block's TopMetal1 straps of the same net, with vias at each crossing.
The block's drop is signed off with feed points at those crossings for chip
straps that run east-west, VDD and VSS alternating, each net every 180 um.
A chip grid with a coarser pitch than that raises the block's drop above
what was signed off.

The static drop limit of the specification is 3% of the supply per rail,
and it is the block's share. The chip's own drop down to the TopMetal2
straps adds to it. Run F4 measured the figures below at sign-off.

=========  ===========  ===========
Rail       Limit        Run F4
=========  ===========  ===========
VDD        3%           0.056%
VSS        3%           0.100%
=========  ===========  ===========

Chip TopMetal2 straps wider than 5 um that run side by side for more than
50 um must keep 5 um between them (rule TM2.bR of the kit).

7 Estimates
===========

The figures below rest on models that are estimates, and are marked so
where they are quoted.

* Power figures: zero-delay simulation of the bench's runs, the typical
  corner, without glitch power. The power report in this folder gives them.
* Timing models: section 1.3 lists how they depart from sign-off's timing.
* Parasitics: one extraction with the kit's nominal rule set, scaled by
  1.12 and 0.88 for the slow and fast corners.
