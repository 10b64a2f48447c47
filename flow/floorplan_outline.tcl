# ----------------------------------------------------------------
# floorplan_outline.tcl  Die and core from the synthesized area
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
# Buffers from ABC are left out, since the floorplan removes them. Flip-flops
# count at the area of their scan twins, which replace them before placement.
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[dict exists $::scan_twin $name]} {
    set twin [$db findMaster [dict get $::scan_twin $name]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
}

# Outline
# The die is 2:1 and the core holds the cells and macros at the starting
# utilization. The core starts on the site and row grid, which the tracks
# share, and has a whole number of rows.
set site_width  0.48
set row_height  3.78
set margin_x    $::env(FLOORPLAN_MARGIN_X)
set margin_y    $::env(FLOORPLAN_MARGIN_Y)
set aspect      $::env(FLOORPLAN_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]

# Core height h from h * (aspect * (h + 2 margin_y) - 2 margin_x) = target
set a [expr {$aspect}]
set b [expr {2.0 * $aspect * $margin_y - 2.0 * $margin_x}]
set c [expr {-$core_target}]
set core_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
if {[info exists ::env(FLOORPLAN_CORE_ROWS)] && $::env(FLOORPLAN_CORE_ROWS) ne ""} {
  set core_height [expr {$::env(FLOORPLAN_CORE_ROWS) * $row_height}]
}
set core_height [expr {$row_height * ceil($core_height / $row_height - 1e-6)}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set die_width   [expr {0.01 * round(100.0 * $aspect * $die_height)}]
set core_width  [expr {$site_width * floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $report [format "synthesized_cells     %d" $cell_count]
puts $report [format "cell_area_um2         %.1f" $cell_area]
puts $report [format "macro_area_um2        %.1f" $macro_area]
puts $report [format "die_um                %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um               %.2f x %.2f" $core_width $core_height]
puts $report [format "start_utilization     %.4f" $utilization]
close $report
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA), utilization [format %.3f $utilization]"
