# ----------------------------------------------------------------
# final_timing.tcl  Extracted timing per corner, flow and func
# ----------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]

proc corner_summary {report title} {
  puts $report "==== $title ===="
  foreach scene {slow fast} {
    foreach {delay check} {max setup min hold} {
      set line [format "%-5s %-5s  wns %8.3f  tns %10.3f" $scene $check \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]]
      puts $report $line
      puts $line
    }
  }
}

# Constraints of the flow, with the test pins free
corner_summary $report "flow constraints"

# Functional mode, as sign-off reads it
read_sdc $::env(PROJECT_DIR)/constraints/firetail_trg_func.sdc
set_propagated_clock [all_clocks]
corner_summary $report "func constraints"

close $report
