# ----------------------------------------------------------------
# config.mk  Flow settings for firetail_trg
# ----------------------------------------------------------------

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# ================================================================
# Setup
# ================================================================

export DESIGN_NAME     = firetail_trg
export DESIGN_NICKNAME = firetail_trg
export PLATFORM        = ihp-sg13g2

# VERILOG_FILES and VERILOG_INCLUDE_DIRS come from design.json, by the top Makefile
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(PROJECT_DIR)/constraints/firetail_trg_flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Every stage times and repairs both corners. Synthesis maps at the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

# ================================================================
# Synthesis
# ================================================================

# ABC's area script maps for least delay and recovers area within that delay.
# It reads no clock period. Adders keep the flow's Kogge-Stone carry map,
# which the one-cycle baseline loop needs.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Front ends are mapped one channel at a time by ABC's cut-based mapper,
# which saves about 1,900 um2 a channel and holds their baseline loop.
# The rest of the block then forms a network of its own, which ABC sizes
# with the 30k wire-load model, and its pairing engine missed setup at
# placement by 0.64 ns (run A2). One unmapped front-end copy in that
# network lifts its area past 190,512 um2 to the 50k model, and placed
# setup is then no worse than with the whole block in one network (run
# A5). The copy is removed after mapping. The pairing engine's timing
# depends on ABC's mapping of the rest, which moves with any change of
# that logic or of the order of ABC's input (run A6), so it must be
# checked at placement again after one.
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl
export SYNTH_FRONT_END_MODULES = fe_channel*
export SYNTH_FRONT_END_ABC     = $(FLOW_DIR)/abc_front_end.script
export SYNTH_WIRE_LOAD_COPIES  = 1

# ================================================================
# Floorplan
# ================================================================

# Outline from the synthesized area, see floorplan_outline.tcl
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT      = 2.0
export FLOORPLAN_MARGIN_X    = 10.08
export FLOORPLAN_MARGIN_Y    = 11.34
export FLOORPLAN_BAND1_SHARE = 0.29
export FLOORPLAN_ROW_GAP     = 10.0
export FLOORPLAN_MACRO_HALO  = 8.0
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan_outline.tcl

# Outline frozen with the RTL: 308 rows give the 2:1 core that 52% starting
# utilization gives for the frozen netlist (run R2)
export FLOORPLAN_CORE_ROWS   = 308

export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Scan flops replace the plain ones before the power grid, since the swap
# crashes once the grid exists.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export SOUTH_PIN_ORDER    = $(FLOW_DIR)/south_pins.txt

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ================================================================
# Placement
# ================================================================

export PLACE_DENSITY         = 0.62

# Routed wires loaded SRAM read-data pins up to 40% over the estimate of
# placement (run R1), so electrical repair aims below the limits
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export SCAN_CHAINS_CORE      = 7

# ================================================================
# Clock tree
# ================================================================

# The kit's fanout limit of 8 binds the leaves of the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# The stock tree is all sg13g2_buf_16 (17 fF a pin) with dummy loads for
# balance. sg13g2_buf_8 and no dummy loads took the tree's power from 32.4
# to 18.5 mW at placement (slow corner, default activity), for 0.09 ns more
# skew. CTS_ARGS replaces the flow's own arguments, so all are given here.
export CTS_BUF_LIST = sg13g2_buf_8
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets \
                      -distance_between_buffers $(CTS_BUF_DISTANCE) \
                      -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                      -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# The trunk from the port to a tap in each tile of the bands and the macro
# rows is built before the tree (cts_pre.tcl), with the same number of
# CLOCK_TRUNK_CELL buffers to every tap, at double width and spacing on
# Metal4 and Metal5. A tap drives only the root of its local tree, so it is
# a CLOCK_TAP_CELL (a buf_16 there drew 21 uW a tap in run F8). SRAM clock pins leave the tree there and come back on
# an early tap, SRAM_CLOCK_LEAD ahead of the registers around each macro.
export PRE_CTS_TCL      = $(FLOW_DIR)/cts_pre.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TAP_CELL   = sg13g2_buf_4
export SRAM_CLOCK_LEAD  = 0.65

# Tiles per band (columns, rows), each with its own tap of the trunk. A
# clock gate gets a clone in each tile that holds at least
# CLOCK_GATE_CLONE_MIN of its loads.
export CLOCK_TILES          = band2 4 2 rows 2 1 band1 4 1
export CLOCK_GATE_CLONE_MIN = 4

# Register groups (below one gate or one tap) that arrive early get a
# chain of delay cells and buffers at their root, up to the given quantile
# of all arrivals. Below a gate whose enable has CLOCK_PAD_ENABLE_SLACK (ns)
# to spare beyond the chain, the chain follows the gate.
export CLOCK_DELAY_CELL        = sg13g2_dlygate4sd3_1
export CLOCK_DELAY_STEP        = 0.62
export CLOCK_PAD_CELL          = sg13g2_buf_2
export CLOCK_PAD_STEP          = 0.14
export CLOCK_BALANCE_TOLERANCE = 0.07
export CLOCK_BALANCE_QUANTILE  = 0.95
export CLOCK_PAD_ENABLE_SLACK  = 0.5

# Registers that capture the sample bus are balanced this much earlier
# (ns, slow corner), for the bus's input hold at the fast corner
export CLOCK_INPUT_LEAD = 0.25

# Leaves of the tree below the groups, balanced the same way
export CLOCK_LEAF_QUANTILE  = 0.98
export CLOCK_LEAF_TOLERANCE = 0.10

# Clock gates with more than one load, or whose loads span more than this
# (um, half perimeter), get a buffer beside them, see cts_post.tcl
export CLOCK_GATE_BUFFER_REACH = 50

# Tree loads farther than this from their driver (um) are grouped by place
# within CLOCK_GROUP_SPAN and buffered, with repeaters every CTS_BUF_DISTANCE
export CLOCK_LOAD_REACH = 150
export CLOCK_GROUP_SPAN = 100

# Port budgets follow the built tree, so timing repair waits for the SDC to
# be read again in the tree's own hook. The flow drops SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export REPAIR_SDC_FILE        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05

# ================================================================
# Routing and finishing
# ================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Fillers go in after detailed routing, so that antenna diodes that the
# router's repair adds still find room. No decap cells.
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2

# ================================================================
# Global route
# ================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_global_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ================================================================
# Detailed route
# ================================================================

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ================================================================
# Final
# ================================================================

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
