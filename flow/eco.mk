# ----------------------------------------------------------------
# eco.mk  ECO stage on the finished block, in rounds
# ----------------------------------------------------------------

# Each round reads a finished database and the parasitics that the
# sign-off command extracts from it, repairs it, routes the nets that its
# edits changed and writes 5_2_route.odb of its own variant; the flow's
# fill and finish stages continue from there. The first round reads the
# base flow's block and each later round the finished block of the round
# before, so that it judges the earlier round's wires as sign-off extracts
# them (run F1: the first round's edits, judged with estimated wires, lost
# 0.34 ns in routing and extraction). A later round whose source meets
# timing makes no edit. The last round's result is measured the same way,
# and the best of the three results by the sign-off extraction becomes
# variant eco, which sign-off and the hand-off views read. In run F9 the
# third round took setup at the slow corner from +0.069 to -0.025 ns.
ECO_VARIANT := eco

# Sign-off margins that the rounds aim at: setup at the slow corner in mode
# func and hold at the fast corner. A round repairs setup to the goal plus
# the loss that routing and extraction cost the first round (run F1).
ECO_SETUP_GOAL   ?= 0.25
ECO_HOLD_GOAL    ?= 0.035
ECO_SETUP_MARGIN ?= 0.45
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/firetail_trg/$(ECO_VARIANT)
eco_results  = $(WORK)/results/ihp-sg13g2/firetail_trg/$(1)

.PHONY: eco eco-1 eco-2 eco-3 eco-measure eco-select

eco: eco-select
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(PYTHON_EXE) flow/final_picture.py $(ECO_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $(WORK)/layout.png

# Round $(1) of variant $(2) on the finished block of variant $(3): the
# sign-off command's extraction of the source, the round itself (the
# typical corner joins it for the clock-pin slew rule), then the flow's
# fill and finish stages
define eco_round
	signoff run signoff/firetail_trg.toml --only parasitics -D work=$(WORK) -D variant=$(3) \
	  -j 4 --out $(WORK)/signoff_$(3)
	$(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  CORNERS="slow fast typ" ECO_ROUND=$(1) ECO_SETUP_GOAL=$(ECO_SETUP_GOAL) \
	  ECO_HOLD_GOAL=$(ECO_HOLD_GOAL) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SOURCE_ODB=$(abspath $(call eco_results,$(3)))/6_final.odb \
	  ECO_SOURCE_SDC=$(abspath $(call eco_results,$(3)))/6_final.sdc \
	  ECO_SPEF_DIR=$(abspath $(WORK)/signoff_$(3)/parasitics) || \
	{ test -f $(call eco_results,$(2))/eco_repair_stopped && \
	  $(ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_0_eco_pass \
	  CORNERS="slow fast typ" ECO_ROUND=$(1) ECO_PASS=1 ECO_SETUP_GOAL=$(ECO_SETUP_GOAL) \
	  ECO_HOLD_GOAL=$(ECO_HOLD_GOAL) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SOURCE_ODB=$(abspath $(call eco_results,$(3)))/6_final.odb \
	  ECO_SOURCE_SDC=$(abspath $(call eco_results,$(3)))/6_final.sdc \
	  ECO_SPEF_DIR=$(abspath $(WORK)/signoff_$(3)/parasitics); }
	$(ORFS) FLOW_VARIANT=$(2) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) FLOW_VARIANT=$(2) do-finish
endef

eco-1:
	$(call eco_round,1,eco1,$(VARIANT))

eco-2: eco-1
	$(call eco_round,2,eco2,eco1)

eco-3: eco-2
	$(call eco_round,3,eco3,eco2)

eco-measure: eco-3
	signoff run signoff/firetail_trg.toml --only parasitics -D work=$(WORK) -D variant=eco3 \
	  -j 4 --out $(WORK)/signoff_eco3
	$(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_9_measure \
	  CORNERS="slow fast typ" ECO_ROUND=measure ECO_SETUP_GOAL=$(ECO_SETUP_GOAL) \
	  ECO_HOLD_GOAL=$(ECO_HOLD_GOAL) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SOURCE_ODB=$(abspath $(call eco_results,eco3))/6_final.odb \
	  ECO_SOURCE_SDC=$(abspath $(call eco_results,eco3))/6_final.sdc \
	  ECO_SPEF_DIR=$(abspath $(WORK)/signoff_eco3/parasitics)

# Each round's log opens with its source's figures
ECO_LOGS := $(WORK)/logs/ihp-sg13g2/firetail_trg

eco-select: eco-measure
	$(PYTHON) flow/eco_select.py --hold-goal $(ECO_HOLD_GOAL) \
	  --round eco1 $(ECO_LOGS)/eco2/5_0_eco.log --round eco2 $(ECO_LOGS)/eco3/5_0_eco.log \
	  --round eco3 $(ECO_LOGS)/eco3/5_9_measure.log \
	  --results $(dir $(ECO_RESULTS)) --variant $(ECO_VARIANT) \
	  --logs $(ECO_LOGS) --reports $(WORK)/reports/ihp-sg13g2/firetail_trg
