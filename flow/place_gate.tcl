# ----------------------------------------------------------------
# place_gate.tcl  Constraints, macros and supplies of the placed block
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT  $text"
}

# ================================================================
# Constraints
# ================================================================

# Every object that the constraints name must exist
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    fault "constraint: $line"
  }
}

# Every endpoint is timed and every register clocked
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {^Warning|unconstrained|no clock|loop} $line]} {
    fault "timing: $line"
  }
}

# Output ports are endpoints too
foreach port [all_outputs] {
  if {[get_property $port slack_max] eq "INF"} {
    fault "timing: output [get_full_name $port] is unconstrained"
  }
}

# ================================================================
# Macros
# ================================================================

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fault "macro $name is off the 5 nm manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name is turned to [$inst getOrient], which its symmetry does not allow"
  }
}
foreach a $macros {
  foreach b $macros {
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$a getId] < [$b getId] && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]
        && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fault "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fault "placement: $message"
}

# ================================================================
# Supplies
# ================================================================

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open
      if {$open <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "supply $net: $message"
  }
}

puts "[llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
