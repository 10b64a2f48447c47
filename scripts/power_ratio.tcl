# ----------------------------------------------------------------
# power_ratio.tcl  Power of one bench run at the typical corner
# ----------------------------------------------------------------

# ================================================================
# Design
# ================================================================

foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}

read_verilog $::env(POWER_NETLIST)
link_design firetail_trg

read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# ================================================================
# Activity of the window
# ================================================================

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# ================================================================
# Power
# ================================================================

report_power -digits 4

set scene [sta::cmd_scene]

# design groups: total, sequential, combinational, clock, macro, pad
set groups [open $::env(POWER_OUT)/groups.txt w]
puts $groups [sta::design_power $scene]
close $groups

set instances [open $::env(POWER_OUT)/instances.tsv w]
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $instances "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $instances

puts "POWER REPORT DONE"
