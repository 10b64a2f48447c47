# ----------------------------------------------------------------
# firetail_trg.toml  Sign-off configuration of the block
# ----------------------------------------------------------------

include = "signoff/firetail_trg.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------
# Build results
# ----------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/firetail_trg/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/firetail_trg/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/firetail_trg/base/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/firetail_trg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/firetail_trg_shift.sdc"]

# ----------------------------------------------------------------
# Memories
# ----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------

[power]
workload = "test=sustained_workload"
mode     = "func"
