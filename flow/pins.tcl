# ----------------------------------------------------------------
# pins.tcl  Port placement on the south and north edges
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_top    [expr {double([$die yMax]) / $dbu}]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Pins sit on Metal2 tracks (0.48 um) and are long enough for its minimum area
set ::pin_track 0.48
set ::pin_size  {0.20 1.00}

proc expand_ports {entry} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
    set step  [expr {$last >= $first ? 1 : -1}]
    set ports {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend ports "$base\[$bit\]"
    }
    return $ports
  }
  return [list $entry]
}

proc place_pin_at {port x y} {
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    utl::error FLW 9011 "pin list names $port, which the design does not have"
  }
  set x [expr {$::pin_track * round($x / $::pin_track)}]
  place_pin -pin_name $port -layer Metal2 -location [list $x $y] \
    -pin_size $::pin_size -force_to_die_boundary
}

# Pins spread evenly between left and right, half a pitch from each end
proc spread {ports left right y} {
  set pitch [expr {($right - $left) / [llength $ports]}]
  set index 0
  foreach port $ports {
    place_pin_at $port [expr {$left + ($index + 0.5) * $pitch}] $y
    incr index
  }
}

proc place_row {west centre east left middle right y} {
  spread $west $left $middle $y
  foreach port $centre {
    place_pin_at $port $middle $y
  }
  spread $east $middle $right $y
}

# South edge
# The concentrator's order from the committed list, with the marked pin at
# the centre and the others spread evenly on either side of it
set west   {}
set east   {}
set centre ""
set list_file [open $::env(SOUTH_PIN_ORDER)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[string index $line 0] eq "@"} {
    set centre [string range $line 1 end]
  } elseif {$centre eq ""} {
    lappend west {*}[expand_ports $line]
  } else {
    lappend east {*}[expand_ports $line]
  }
}
close $list_file

set middle [expr {$::pin_track * round(($core_left + $core_right) / 2.0 / $::pin_track)}]
set edge_y [expr {[lindex $::pin_size 1] / 2.0}]
place_row $west [list $centre] $east $core_left $middle $core_right $edge_y
set south [concat $west [list $centre] $east]

# North edge
# Test, reset and APB pins, centred on the corridor between the row A macros
set north {}
foreach entry {scan_in[0:7] scan_en test_mode core_rst_n apb_pclk apb_presetn
               apb_paddr[0:11] apb_psel apb_penable apb_pwrite apb_pwdata[0:31]
               apb_prdata[0:31] apb_pready apb_pslverr scan_out[0:7]} {
  lappend north {*}[expand_ports $entry]
}
set delay_width [expr {double([[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth]) / $dbu}]
set corridor    [expr {$core_right - $core_left - 2.0 * $delay_width}]
set corridor_centre [expr {($core_left + $core_right) / 2.0}]
spread $north [expr {$corridor_centre - 0.4 * $corridor}] [expr {$corridor_centre + 0.4 * $corridor}] \
  [expr {$die_top - [lindex $::pin_size 1] / 2.0}]

# Every port has its place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $south && $name ni $north && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 9012 "port $name has no edge"
  }
}
