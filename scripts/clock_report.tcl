# ----------------------------------------------------------------
# clock_report.tcl  Clock skew, insertion delay and SRAM clock lead
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/firetail_trg_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics once the block is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
sta::find_timing_cmd 1

set scenes {slow fast}
set report [open $::env(CLOCK_REPORT_FILE) w]
proc line {text} {
  puts $text
  puts $::report $text
}

# Clock arrival at a pin, midway between early and late, in ns
proc arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins of a clock, without macros and the kit's clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

line "Clock report of [file tail $::env(CLOCK_REPORT_ODB)], $parasitics parasitics, func constraints"
line "Arrival is the rising edge at the clock pin, midway between early and late, in ns."

# ================================================================
# Insertion delay and skew per clock
# ================================================================

line ""
line [format "%-10s %-6s %7s %8s %8s %8s %8s" clock scene sinks min mean max skew]
set register_pins {}
foreach clock {core_clk apb_pclk} {
  set pins [register_clock_pins $clock]
  foreach pin $pins {
    dict set register_pins $pin $clock
  }
  foreach scene $scenes {
    set times {}
    foreach pin $pins {
      set time [arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    line [format "%-10s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $times] $low [mean $times] $high [expr {$high - $low}]]
  }
}

# ================================================================
# SRAM clock lead over the registers around each macro
# ================================================================

# The registers around an SRAM launch its inputs or capture its read data.
# Lead is their mean arrival minus the arrival at the SRAM's clock pin.
line ""
line [format "%-55s %-6s %5s %8s %8s %8s %8s" sram scene regs clock launch capture lead]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell    [get_cells [$inst getName]]
  set inputs  [get_pins -of_objects $cell -filter "direction==input"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]

  set clock_pins {}
  set data_pins  {}
  foreach pin $inputs {
    if {[arrival $pin slow] ne ""} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }

  set launch {}
  foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[dict exists $register_pins $pin]} {
      lappend launch $pin
    }
  }
  set capture {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[dict exists $register_pins $clock_pin]} {
        lappend capture $clock_pin
      }
    }
  }
  set launch  [lsort -unique $launch]
  set capture [lsort -unique $capture]

  foreach scene $scenes {
    set clock_times   [lmap pin $clock_pins {arrival $pin $scene}]
    set launch_times  [lmap pin $launch {arrival $pin $scene}]
    set capture_times [lmap pin $capture {arrival $pin $scene}]
    if {[llength $clock_pins] == 0} {
      line [format "%-55s %-6s %5d %8s" [$inst getName] $scene [expr {[llength $launch] + [llength $capture]}] unclocked]
      continue
    }
    set sram   [mean $clock_times]
    set around [mean [concat $launch_times $capture_times]]
    line [format "%-55s %-6s %5d %8.3f %8.3f %8.3f %8.3f" [$inst getName] $scene \
      [expr {[llength $launch] + [llength $capture]}] $sram \
      [mean $launch_times] [mean $capture_times] [expr {$around - $sram}]]
  }
}
close $report
