# ----------------------------------------------------------------
# eco.mk  ECO stage on the finished block, in two rounds
# ----------------------------------------------------------------

# Each round reads a finished database and the parasitics that the
# sign-off command extracts from it, repairs it, routes the nets that its
# edits changed and writes 5_2_route.odb of its own variant; the flow's
# fill and finish stages continue from there. The first round reads the
# base flow's block, the second reads the first's finished block, so that
# it judges the first round's wires as sign-off extracts them (run F1: the
# first round's edits, judged with estimated wires, lost 0.34 ns in
# routing and extraction). Sign-off and the hand-off views read the second
# round's variant.
ECO_VARIANT := eco
ECO_FIRST   := eco1
ECO_SOURCE  ?= $(RESULTS)
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/firetail_trg/$(ECO_VARIANT)
ECO_FIRST_RESULTS := $(WORK)/results/ihp-sg13g2/firetail_trg/$(ECO_FIRST)

.PHONY: eco eco-parasitics eco-round eco-first eco-first-parasitics eco-first-round

eco: eco-round
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(PYTHON_EXE) flow/final_picture.py $(ECO_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(WORK)/layout.png

# One round: variant $(1) reads the finished block in $(2), with the
# parasitics in $(3). The typical corner joins it for the clock-pin slew
# rule.
eco_round = $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  CORNERS="slow fast typ" \
	  ECO_SOURCE_ODB=$(abspath $(2))/6_final.odb \
	  ECO_SOURCE_SDC=$(abspath $(2))/6_final.sdc \
	  ECO_SPEF_DIR=$(abspath $(3))

# Parasitics of variant $(1) as the sign-off command extracts them, at
# every corner, into $(2)
eco_extract = signoff run signoff/firetail_trg.toml --only parasitics -D work=$(WORK) -D variant=$(1) \
	  -j 4 --out $(2)

# First round, on the base flow's block, finished without a GDS
eco-first-parasitics:
	$(call eco_extract,$(VARIANT),$(WORK)/signoff_base)

eco-first-round: eco-first-parasitics
	$(call eco_round,$(ECO_FIRST),$(ECO_SOURCE),$(WORK)/signoff_base/parasitics)

eco-first: eco-first-round
	$(ORFS) FLOW_VARIANT=$(ECO_FIRST) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_FIRST) do-finish

# Second round, on the first round's finished block
eco-parasitics: eco-first
	$(call eco_extract,$(ECO_FIRST),$(WORK)/signoff_$(ECO_FIRST))

eco-round: eco-parasitics
	$(call eco_round,$(ECO_VARIANT),$(ECO_FIRST_RESULTS),$(WORK)/signoff_$(ECO_FIRST)/parasitics)
