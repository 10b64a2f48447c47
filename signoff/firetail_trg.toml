# ----------------------------------------------------------------
# firetail_trg.toml  Sign-off configuration of the block
# ----------------------------------------------------------------

include = ["signoff/firetail_trg.limits.toml", "signoff/feed_points.toml"]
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

# ----------------------------------------------------------------
# Port budgets in the other mode
# ----------------------------------------------------------------

# The specification budgets the functional ports in func and the scan
# ports in shift. Paths through them exist in both modes, so each gets
# the same budget in the other mode (scan ports 40% of the core period,
# the share they have in shift).

[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------
# Scan inserted at layout
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"
