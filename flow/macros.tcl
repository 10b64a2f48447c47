# ----------------------------------------------------------------
# macros.tcl  SRAM rows from the core size
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set row_height  3.78

# Instances of one master, ordered by their index: the one on the wrapper
# instance itself (u_delay[2]) or on the generate block around it
# (g_delay[2].u_delay)
proc instances_of {master_name inst_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set path  [string map {\\ {}} [$inst getName]]
    set index   ""
    set on_path 0
    foreach level [split $path .] {
      regexp {\[(\d+)\]$} $level -> index
      if {[regexp "^${inst_name}(\\\[\\d+\\\])?\$" $level]} {
        set on_path 1
        break
      }
    }
    if {!$on_path || $index eq ""} {
      utl::error FLW 9021 "[$inst getName] is a $master_name without an index on $inst_name"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    utl::error FLW 9022 "expected $count $master_name, found [llength $found]"
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

set delay [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist u_delay 4]
set queue [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist u_queue 2]

set delay_width  [expr {double([[[lindex $delay 0] getMaster] getWidth]) / $dbu}]
set delay_height [expr {double([[[lindex $delay 0] getMaster] getHeight]) / $dbu}]
set queue_width  [expr {double([[[lindex $queue 0] getMaster] getWidth]) / $dbu}]
set queue_height [expr {double([[[lindex $queue 0] getMaster] getHeight]) / $dbu}]

# Bands
# Band 1 (between rows A and B) takes its share of the height that the
# macros leave, in whole rows; band 2 on the south edge takes the rest.
set row_gap $::env(FLOORPLAN_ROW_GAP)
set free    [expr {$core_top - $core_bottom - 2.0 * $delay_height - $row_gap - $queue_height}]
set band1   [expr {$row_height * round($::env(FLOORPLAN_BAND1_SHARE) * $free / $row_height)}]

set row_a [expr {$core_top - $delay_height}]
set row_b [expr {$row_a - $band1 - $delay_height}]
set row_c [expr {$row_b - $row_gap - $queue_height}]

# Row A on the north edge, pins down to band 1
place_at [lindex $delay 0] $core_left                          $row_a R0
place_at [lindex $delay 1] [expr {$core_right - $delay_width}] $row_a R0

# Row B, mirrored so that its pins face band 1
place_at [lindex $delay 2] $core_left                          $row_b MX
place_at [lindex $delay 3] [expr {$core_right - $delay_width}] $row_b MX

# Row C, back to back with row B across the gap, pins down to band 2
place_at [lindex $queue 0] $core_left                          $row_c R0
place_at [lindex $queue 1] [expr {$core_right - $queue_width}] $row_c R0

puts [format "Macro rows: A %.2f, B %.2f, C %.2f um; band 1 %.2f um, band 2 %.2f um" \
        $row_a $row_b $row_c $band1 [expr {$row_c - $core_bottom}]]
