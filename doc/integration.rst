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
written afresh and then checked against the database (section 1.6). The
make variables ``HANDOFF_SOURCE`` and ``HANDOFF_SPEF_DIR`` point the target
at the folders of a saved run. The ports and their budgets are in the
interfaces document, section 1.

1.1 Files
---------

The views of release 1.5 come from run F16's database. Those of release
1.4 came from run F14's, those of release 1.3 from run F13's, those of
release 1.2 from run F5's, which is equal bit for bit to run F4's of
release 1.1, and those of release 1.0 from run F1's. The sizes, times and
timing-model figures in this section are those of run F16. There ``make
handoff`` took 4 min 3 s: 25 s for each timing model, 54 to 55 s for each
SDC, 6 s for the LEF and netlists and 8 s for the check. ``make -j3
handoff`` took 1 min 25 s on run R7's database, when the target was
written, and was timed again only on run F4's (section 1.6). Run F16 ran
the target serially.

====================================  ======================================================  ==========
File                                  Contents and origin                                     Size (F16)
====================================  ======================================================  ==========
``gds/firetail_trg.gds``              layout with fill cells, the final GDS of the ECO stage  93.3 MB
``lef/firetail_trg.lef``              abstract with pin channels and antenna figures          130 kB
``lib/firetail_trg_func_CORNER.lib``  timing model of mode ``func``, one file a corner        365 kB
``netlist/firetail_trg.v``            final netlist without supply ports                      9.7 MB
``netlist/firetail_trg.pg.v``         final netlist with ``VDD`` and ``VSS``                  11.7 MB
``spef/firetail_trg_CORNER.spef``     parasitics, sign-off's extraction, one file a corner    71.9 MB
``sdc/firetail_trg_MODE.sdc``         constraints of ``func`` and ``shift`` in plain SDC      279 kB
``reports/density.txt``               layer density against the kit's rules (section 7)       2 kB
====================================  ======================================================  ==========

The abstract and the density table were first written in release 1.2.

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, the
corners of sign-off. The GDS holds the filler cells of the rows but no
density fill shapes (datatype 22), so density fill over the block is left to
the chip. The netlists leave out the fill cells, which have no signal pin,
as sign-off's own export does. For run F16 both are equal byte for byte to
that export.

1.2 Abstract
------------

The LEF gives the outline (2373.84 x 1186.92 um) as one macro of class
BLOCK, the 554 signal pins as 0.2 x 1 um Metal2 shapes on the south and
north edges where the layout has them, and the supply pins ``VDD`` and
``VSS`` as 31 TopMetal1 straps each. It is written in ``make handoff`` by
``scripts/handoff_abstract.py`` (OpenROAD's Python) from the final database.

Each of Metal1 to TopMetal1 is obstructed over the bounding box of the
block's shapes, x from 10.08 to 2363.52 um over the full height, which
holds every shape of the block. The strips at the west and east edges
(10.08 and 10.32 um) hold nothing of the block and are left open. On Metal2
a channel is cut out of the obstruction for each signal pin. The channel
is the pin's shape grown by 0.24 um on both sides and past its inner end,
carried out to the edge, so it is 0.68 um wide and 1.24 um deep. A chip
wire therefore reaches each pin on Metal2 straight from outside the
outline. Every other layer stays whole over the pins. Nothing of the block
is on TopMetal2.

The margin of 0.24 um is the Metal2 spacing to wide metal over a parallel
run longer than 1 um (rule M2.e of the kit, against 0.21 um for M2.b). The
obstruction counts as wide metal, and a wire in the channel runs beside it
for the full depth of the channel. The writer reads the margin from the
layer's spacing table, so the channel follows the kit.

The choice of channels rests on what the layout holds near the two pin
edges. The table below gives the figures of run F16's final database.
Wires and via pads both count as shapes.

=========================================  ==============================  ==============================
Figure                                     South edge                      North edge
=========================================  ==============================  ==============================
Signal pins                                452, x 12.38 to 2360.54 um      102, x 811.10 to 1562.30 um
Pin pitch                                  2.40 to 6.24 um                 7.20 to 7.68 um
Edge to first row                          11.34 um                        11.34 um
Edge to nearest SRAM                       553.62 um (row C)               11.34 um (row A, beside the
                                                                           pins' corridor of 712.91 to
                                                                           1660.69 um)
Pin nets' wiring below the rows, from      Metal2 at the pin, Metal3       Metal2 at the pin, Metal3
the edge                                   0.32 um, Metal4 and Metal5      1.16 um, Metal4 10.355 um
                                           1.06 um
Other nets' first shape, from the edge     10.71 um (supply stack)         10.71 um (supply stack)
Nearest Metal2 of another net to a pin     0.28 um                         0.60 um
Pins with another net's Metal3 within      77                              8
1.24 um of the edge, over the pin
=========================================  ==============================  ==============================

The band between each edge and the rows is the fan-out of the pin nets. The
router spread them there on Metal2 to Metal5, with Metal3 from 0.32 um
off the south edge and 1.16 um off the north edge, and the nearest shape
of any other net is a supply via stack 10.71 um in.
Obstructions that followed the shapes on Metal2 would open only slivers
between these fan-out wires, which a chip route cannot use. A channel over
each pin, in contrast, holds no other net, because the nearest Metal2 of
another net is 0.28 um from a pin's side, outside the 0.24 um margin.
Over the pins on Metal3 the neighbours' jogs do pass (85 pins), so the
pins are reached on Metal2 alone, and only Metal2 is cut.

The block's TopMetal1 holds only the supply straps. Each strap is cut out
of the TopMetal1 obstruction with the layer's spacing of 1.64 um around it,
so the chip's TopVia2 from its TopMetal2 straps lands on a strap clear of
any obstruction (section 6). The strips of 1.64 um beside each strap are
too narrow for a TopMetal1 wire, so the chip cannot route TopMetal1 across
the block.

1.3 Antenna figures
-------------------

Each signal pin carries the antenna figures that a chip's antenna check
reads. An input has ``ANTENNAGATEAREA``, the gate area of every cell input
on its net inside the block. An output has ``ANTENNADIFFAREA``, the
diffusion of the buffer that drives it. Where the router's repair placed
antenna diodes (``sg13g2_antennanp``) on an input's net, their diffusion is
given as that input's ``ANTENNADIFFAREA`` too. ``make handoff`` writes the
figures into a table before the abstract: ``scripts/handoff_antenna.tcl``
lists the cell pins on each port's net in the final database, and
``scripts/handoff_antenna.py`` adds up their figures from the cell LEFs,
taking the largest figure of a cell pin as OpenROAD's antenna checker does.
A figure of zero is left out. The abstract's writer stops if the table is
missing, lacks a signal pin or holds a line that it cannot read.

The table below gives the figures of run F16's database.

=============================  =====  ===============  ============================
Pins                           Count  Figure (um2)     Cells on the net
=============================  =====  ===============  ============================
inputs, gate area              434    0.1807           ``sg13g2_buf_1``
``scan_in[7:0]``               8      0.1092           ``sg13g2_dlygate4sd3_1``
``core_clk``                   1      1.4508           ``sg13g2_buf_16``
``apb_pclk``                   1      1.4508           two ``sg13g2_buf_8``
``apb_paddr[1:0]``             2      none             no cell (the bits are unused)
inputs with diodes, diffusion  14     2.0154 a diode   14 ``sg13g2_antennanp``
outputs, diffusion             100    0.7086           ``sg13g2_buf_1``
``scan_out[7:0]``              8      1.4136           ``sg13g2_buf_4``
=============================  =====  ===============  ============================

Each of the 14 inputs with diodes has one and is also counted in the first
row. No output net has a gate besides its driver, and none has a diode.

The figures hold no metal and name no layer. The chip's check therefore
does not count the block's own wire from a pin to its first cell, which was
checked at the block's sign-off. It also takes a diode or driver as
connected on every layer, although 352 of the 552 routed port nets of run
F16 reach it through Metal3 or higher. Without diffusion, the kit allows
cumulative metal of 200 times the gate area, which is 21.8 um2 for a gate
of 0.1092 um2 (about 110 um of Metal2 at its minimum width). The chip must
run its own antenna check with the abstract on every net that reaches a
block pin. It should place a diode (``sg13g2_antennanp``) on each of its
nets into a block input that has no ``ANTENNADIFFAREA`` and carries more
metal than that, and one beside each of its own gates that a block output
drives wherever its check fails with the block's diffusion left out.

1.4 Timing models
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
table over the load. The table below gives some of these figures for run
F16 (release 1.5). Release 1.5 has a new pairing engine, and each of its
clock-gate clones serves loads of its own band only (specification,
section 7.5). Its layout and every figure of the models therefore differ
from those of release 1.4, whose ``core_clk`` insertion at the slow corner
was 1.14 to 2.18 ns.

============================================  ===========  ===========  ===========
Figure (ns)                                   slow         typical      fast
============================================  ===========  ===========  ===========
``core_clk`` insertion, earliest to latest    1.12-2.11    0.71-1.33    0.49-0.91
``apb_pclk`` insertion, earliest to latest    0.75-1.12    0.48-0.71    0.33-0.48
``rec_valid`` clock-to-output at 1 fF, rise   2.54         1.59         1.07
============================================  ===========  ===========  ===========

The earliest ``core_clk`` arrival is at an SRAM clock pin, since the SRAMs
are clocked ahead of the registers (specification, section 7.5). The
latest is at a baseline register of channel 1's front end at the slow and
typical corners and at a read data register of the delay line at the fast
corner. The figures are without derate. The port budgets count from the
mean arrival at the registers, which is 1.915 ns at the slow corner in
sign-off's timing, with the 5% derates and the ``sg13g2_buf_4`` driver at
the port. Of that, the driver gives 0.054 ns, which is why it is kept out
of the models.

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

1.5 Constraints
---------------

The project's SDC uses the sign-off command's helper ``at_mean_arrival``,
which the chip does not have. ``make handoff`` therefore reads each mode's
SDC on the layout with all three corners loaded and writes it back with
OpenSTA's ``write_sdc``. The result holds plain SDC commands only. Each port
budget names the clock pin of one register (``-reference_pin``) in place of
the mean clock arrival, and ``at_mean_arrival`` chooses that register with
the three corners loaded. The registers for run F16 are listed below.

============  ===============================================================================  =================================
Clock         Reference pin                                                                    Offset from mean (ps)
============  ===============================================================================  =================================
``core_clk``  ``u_sample_path.u_total_marks.g_transport[7].aligned[13]$_DFF_PN0_/CLK``         +1.0 slow, -1.3 typ, -1.1 fast
``apb_pclk``  ``u_apb_reset.u_sync.q$_DFF_PN0_/CLK``                                           +28.3 slow, +13.6 typ, +16.4 fast
============  ===============================================================================  =================================

The ``core_clk`` pin lies within 1.3 ps of the mean register arrival at
every corner. The ``apb_pclk`` pin lies 28.3 ps after the mean at the slow
corner, 13.6 ps after it at typical and 16.4 ps after it at fast.

Sign-off chooses a register for each corner alone, so its own constraints
name other registers near the mean. Read in OpenSTA with the hand-off
netlist and the slow SPEF, the ``func`` SDC of run F16 gives the worst
setup and hold slack that sign-off reported for that corner (+0.2770 and
+0.0511 ns). The SDC names pins inside the block, so it serves timing from
the netlist and SPEF, alone or flat in the chip with the instance path
added. A chip that uses the Liberty models does not read it.

1.6 Checks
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
views to the database, and the abstract also to the final GDS, and fails
the target on any miss. A pin's channel is computed from the pin's shape
and the spacing table of the kit's technology LEF, as in section 1.2. Its
items are listed below.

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
``lef_pin_channels``             every signal pin lies on the edge, and its channel overlaps no
                                 obstruction on the pin's layer
``lef_supply_access``            every supply strap keeps TopMetal1's spacing from every
                                 TopMetal1 obstruction
``lef_no_topmetal2``             no pin or obstruction on TopMetal2
``lef_pins_gds``                 each signal pin's shape is a pin shape of the GDS, labelled with
                                 the pin's name
``lef_channel_nets``             every GDS shape in a channel is a wire of the pin's net, or a via
                                 that touches one
``lef_shapes_covered``           every GDS shape on Metal1 to TopMetal1 (drawing, pin and fill)
                                 outside the channels and supply straps lies under an
                                 obstruction of its layer
``antenna_gate_inputs``          every input that reaches a cell has ``ANTENNAGATEAREA``, and
                                 an input that reaches none has no figure
``antenna_diff_outputs``         every output has ``ANTENNADIFFAREA``
``antenna_input_single``         a pin whose net reaches one cell input has that cell pin's
                                 gate area from the cell LEF
``antenna_input_diode``          the same for a pin with one cell input and one diode, with
                                 the diode's diffusion
``antenna_output_single``        an output driven by one cell without a diode has that cell
                                 pin's diffusion area from the cell LEF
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
typical model is cut short, the slow one loses a port and a bus bit and
gets a turned direction and a supply as a plain pin, and the fast one gets
the slow clock-to-output and voltage. The GDS is replaced, one SPEF damaged
and one removed, a helper call is added to the ``func`` SDC and the supply
of the netlist with supplies is made an input. A second copy has one port
of the netlist turned. In a third, only the abstract is damaged. The
channel of ``core_clk`` and one ``VSS`` strap are closed by obstructions,
and a 1 um gap in the Metal4 obstruction bares the block's wires there. The
fourth copy holds the abstract of release 1.1, written again from the same
database with ``write_abstract_lef -bloat_occupied_layers``. In the fifth,
the abstract loses the gate figure of one input and the diffusion figure of
one output, and three figures of the hand-counted pins are doubled. The
target passes only if the items below fail and every other item that it
lists passes. It also runs the density script of section 7 on the damaged
GDS and with Metal3 named as a layer that must be empty, and both runs must
fail.

===============================  ==================================================================
Copy                             Items that must fail
===============================  ==================================================================
views                            26 items, every ``lef_`` item but ``lef_supply_access``
netlist                          ``netlist_ports``
channels                         ``lef_pin_channels``, ``lef_supply_access``, ``lef_shapes_covered``
release 1.1 abstract             ``lef_pin_channels``, ``lef_supply_access``
antenna                          the five ``antenna_`` items
===============================  ==================================================================

In run F16, the release run of release 1.5, ``make handoff`` took 4 min
3 s and its check passed 44 of 44 items, and ``make handoff-fault`` took
52 s and passed. On run F4's database ``make -j3 handoff`` took 1 min 42 s.
The abstract takes 1.6 s to write and is 130 kB. In run F5 the abstract of
release 1.1 written again was equal byte for byte to the released one. Run
F16 did not compare the two. Written again from run F16's database, it
fails the two access items below and the five antenna items, since it
carries no figures, and every other ``lef_`` item passes.

.. code-block:: text

   FAIL  lef_pin_channels             554 closed: adc_sample[0] on Metal2, adc_sample[100] on Metal2, ...
   FAIL  lef_supply_access            62 of 62 straps under an obstruction: VDD at x 2328.88 on TopMetal1, ...
   check_handoff: 44 items, 7 failed

The check does not compare the Liberty figures with the layout beyond their
order over the corners. The antenna items read the cell LEFs and the
database themselves, apart from the table that the abstract's figures come
from, and pick the first pin in bus order whose net has the case's form.
No output net has a diode, so the check prints a note for that case and
judges no item. The check shows each channel free by geometry, and the
trial chip route of section 8 routes a chip to the pins.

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
insertion delay that the block's Liberty view gives (section 1.4).

The six SRAMs are clocked ahead of the registers around them, so that their
read data has time to reach its registers. The plan's lead is 0.5 to 0.8 ns
at the slow corner. Run F16 measured 0.580 to 0.765 ns (the clock report of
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
of each mode is the plain-SDC form of the same file (section 1.5).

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
straps adds to it. Run F16 measured the figures below at sign-off.

=========  ===========  ===========
Rail       Limit        Run F16
=========  ===========  ===========
VDD        3%           0.044%
VSS        3%           0.042%
=========  ===========  ===========

Chip TopMetal2 straps wider than 5 um that run side by side for more than
50 um must keep 5 um between them (rule TM2.bR of the kit).

7 Metal density
===============

The block is handed off without density fill. Its GDS holds no shape on
the fill datatype (22) of any layer, and the chip fills the block's area
together with its own. The SPEF files and the timing models hold no fill
either, so the coupling that the chip's fill adds to the block's nets is not
in them.

``make handoff`` measures each layer of the hand-off GDS against the kit's
density rules with ``scripts/handoff_density.py`` (KLayout) and writes the
table to ``reports/density.txt`` beside the views. A layer is counted as
the kit's density deck counts it, and the limits are the deck's, as the
table below gives. Activ and GatPoly are included because the chip fills
them as well.

==========  ===============================  ============================  ==============================
Layer       Counted (layer/datatype)         Whole block, min to max (%)   Any window, min to max (%)
==========  ===============================  ============================  ==============================
Activ       1/0, 1/20 and 1/22               35 to 55 (AFil.g, AFil.g1)    25 to 65 (AFil.g2, AFil.g3)
GatPoly     5/0 and 5/22                     at least 15 (GFil.g)          no rule
Metal1      8/0 and 8/22, less 8/24          35 to 60 (M1.j, M1.k)         25 to 75 (M1Fil.h, M1Fil.k)
Metal2 to   drawing and fill (22), less      35 to 60 (M2.j to M5.k)       25 to 75 (M2Fil.h to M5Fil.k)
Metal5      slits (24)
TopMetal1   126/0 and 126/22, less 126/24    25 to 70 (TM1.c, TM1.d)       no rule
TopMetal2   134/0 and 134/22, less 134/24    25 to 70 (TM2.c, TM2.d)       no rule
==========  ===============================  ============================  ==============================

The block's area is its outline, 2373.84 x 1186.92 um (2,817,558 um2),
since the GDS has no prBoundary shape (189/0). Windows are 800 x 800 um and
step by 400 um from the south-west corner. Where the last window stops short
of the north or east edge, one more row or column is placed flush with that
edge, as in the deck, so every window lies wholly inside the block and none
is clipped at the die edge. The block has 10 windows, with west edges at
x = 0, 400, 800, 1200 and 1573.84 um and south edges at y = 0 and
386.92 um. The layers without a window rule are windowed the same way for
information.

The figures of run F16, measured on its final GDS (the GDS of release 1.5),
are listed below in percent. Each window is named by its south-west corner
in um.

==========  =======  ==========================  ==========================  ==========================
Layer       Block    Lowest window               Highest window              Against the limits
==========  =======  ==========================  ==========================  ==========================
Activ       31.97    31.32 at (1573.84, 386.92)  33.41 at (1200, 0)          block below, windows inside
GatPoly     18.69    18.56 at (400, 386.92)      19.01 at (800, 386.92)      inside
Metal1      27.08    26.89 at (800, 386.92)      28.66 at (1200, 0)          block below, windows inside
Metal2      14.59    8.91 at (800, 386.92)       20.69 at (0, 386.92)        block and windows below
Metal3      17.58    12.51 at (800, 386.92)      24.65 at (0, 386.92)        block and windows below
Metal4      14.27    9.42 at (800, 386.92)       22.16 at (0, 386.92)        block and windows below
Metal5      8.33     6.96 at (800, 0)            12.20 at (0, 386.92)        block and windows below
TopMetal1   15.38    15.41 at (1573.84, 386.92)  16.17 at (400, 0)           block below
TopMetal2   0        0                           0                           block below
==========  =======  ==========================  ==========================  ==========================

No layer is above a maximum, which fill could not correct. On Metal2 to
Metal4 the least dense window is the one at (800, 386.92), which lies almost
wholly in the corridor between the SRAMs. On Metal5 it is the one at
(800, 0). On Metal2 to Metal5 the densest is the one at (0, 386.92) over
the western SRAMs.

The script fails the target if the GDS cannot be read, if any layer but
TopMetal2 has no shape, or if TopMetal2 has one. A density outside the
limits does not fail it, because the block is handed off without fill. On
run F16's GDS the measurement took 43 s on two threads.

8 Trial chip route
==================

The sign-off command judges the block, not how a chip connects to it, so
``make handoff-route`` routes a small chip to the abstract with OpenROAD
(``scripts/handoff_route.tcl``). The abstract is placed as a macro at
100, 100 um in a die 100 um larger on each side, with one chip pin on the
die edge straight outside each signal pin, on Metal2 and in the block's
edge order. The global and detailed routers connect the 554 nets on Metal2
to Metal5 on 4 threads. pdngen then draws TopMetal2 straps 10 um wide, each
net every 180 um at the crossings of section 6, and joins them to every
TopMetal1 supply strap by a macro grid.

The target fails on a router violation or stop, on a chip pin that the
routed wires do not join to its block pin, on a chip wire inside the
outline away from its own pin, on a chip wire closer to an obstruction of
the abstract than the layer's minimum spacing, on a warning or failed via
from pdngen, on a supply strap without a via of its own net, and on a
supply via closer to a TopMetal1 obstruction than 1.64 um. ``make
handoff-route-fault`` shows each of these failing. Release 1.1's abstract
fails because its signal pins lie inside the Metal2 obstruction and its
supply straps inside the TopMetal1 obstruction, although the detailed
router reports no violation on it. The abstracts of releases 1.2 to 1.4
passed (records of runs C1 to C3, F5, F13 and F14), and that of release
1.5 passes in run F16, in which the two targets took 24 s together.

The trial checks access and the supply connection only. Its chip has bare
pins without driver cells or antenna diodes, its layout is not run through
the kit's DRC, and the obstruction check uses each layer's minimum spacing.

9 Estimates
===========

The figures below rest on models that are estimates, and are marked so
where they are quoted.

* Power figures: zero-delay simulation of the bench's runs, the typical
  corner, without glitch power. The power report in this folder gives them.
* Timing models: section 1.4 lists how they depart from sign-off's timing.
* Parasitics: one extraction with the kit's nominal rule set, scaled by
  1.12 and 0.88 for the slow and fast corners.
