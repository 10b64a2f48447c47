# ----------------------------------------------------------------
# place_timing.tcl  Placed timing of one mode at both corners
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The mode's sign-off constraints, in place of the flow's own
set mode   $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/place_timing_$mode.txt
read_sdc $::env(PROJECT_DIR)/constraints/firetail_trg_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_file_begin $report
puts "Placed timing, mode $mode, placement parasitics, both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

foreach {corner delay} {slow max fast min} {
  puts "\n==== $corner, worst $delay endpoints ===="
  report_checks -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3
}
foreach clock {core_clk apb_pclk} {
  puts "\n==== slow, worst setup paths of $clock ===="
  report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
