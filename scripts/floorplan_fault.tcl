# ----------------------------------------------------------------
# floorplan_fault.tcl  Deliberately broken copy of the placed database
# ----------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Row B's west macro in R0, so that its pins face away from band 1
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {*g_delay\[2\].u_delay.*} $name] || [string match {*u_delay\[2\]*} $name]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus LOCKED
  }
}

# Row C moved 2 um north, into the gap below row B
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] + 2000}]
    $inst setPlacementStatus LOCKED
  }
}

# Two south pins swapped
set first  [lindex [[$block findBTerm {adc_sample[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {adc_sample[1]}] getBPins] 0]
set a [lindex [$first getBoxes] 0]
set b [lindex [$second getBoxes] 0]
set a_box [list [$a xMin] [$a yMin] [$a xMax] [$a yMax] [$a getTechLayer]]
set b_box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$b getTechLayer]]
odb::dbBox_destroy $a
odb::dbBox_destroy $b
odb::dbBox_create $first  [lindex $b_box 4] {*}[lrange $b_box 0 3]
odb::dbBox_create $second [lindex $a_box 4] {*}[lrange $a_box 0 3]

# A strap on TopMetal2
set net   [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 20000 20000 40000 30000 STRIPE

write_db $::env(WORK_HOME)/floorplan_fault.odb
