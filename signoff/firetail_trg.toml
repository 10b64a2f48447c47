# ----------------------------------------------------------------
# firetail_trg.toml  Sign-off configuration of the block
# ----------------------------------------------------------------

include = ["signoff/firetail_trg.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"

# ----------------------------------------------------------------
# Build results
# ----------------------------------------------------------------

# Build folder and flow variant of the layout: the ECO stage's result on
# the flow's synthesized netlist
[vars]
work    = "build/flow"
variant = "eco"

[files]
synth = "$work/results/ihp-sg13g2/firetail_trg/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/firetail_trg/$variant/6_final.odb"
gds   = "$work/results/ihp-sg13g2/firetail_trg/$variant/6_final.gds"

# ----------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------

# The kit's extra rule sets are left out, as at a release of a block of
# over 10,000 cells. On run R1 five of the six finished with no marker; the
# latch-up set had not finished after 80 minutes on one core.
[decks]
extra_rules = false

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
# Second bench
# ----------------------------------------------------------------

# The main bench holds the command's twelve runs, so these cases run on a
# second instance of the same bench.
[[extra_bench]]
top      = "firetail_trg_tb"
files    = ["tb/firetail_trg_tb.sv"]
plusargs = ["+test=apb_reset_release", "+test=both_resets_release", "+test=end_threshold_zero",
            "+test=drift_window_pending_pair"]

# ----------------------------------------------------------------
# Scan inserted at layout
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "accesses are 32-bit words and the byte offset is ignored (interfaces, section 1.2)"

# ----------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.q", "u_core_reset.u_sync.sync_stage1"]
reason = "asynchronous core reset, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_apb_reset.u_sync.q", "u_apb_reset.u_sync.sync_stage1"]
reason = "asynchronous APB reset, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bank.u_commit.request", "u_commit_core.acknowledge",
          "u_apb_bank.u_snapshot.request", "u_snapshot_core.acknowledge"]
reason = "levels of the four-phase commit and snapshot handshakes, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bank.asymmetry", "u_apb_bank.channel_threshold", "u_apb_bank.control_enable",
          "u_apb_bank.control_load_time", "u_apb_bank.drift_max", "u_apb_bank.drift_min",
          "u_apb_bank.end_threshold", "u_apb_bank.hold", "u_apb_bank.k", "u_apb_bank.lookback",
          "u_apb_bank.max_width", "u_apb_bank.prompt", "u_apb_bank.ratio",
          "u_apb_bank.start_threshold", "u_apb_bank.time_load"]
reason = "configuration held stable while the commit request is high; the core's staging register loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_core.hold"]
reason = "snapshot held stable while the acknowledge is high; the APB side captures on the synchronized acknowledge"
