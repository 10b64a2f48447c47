# ----------------------------------------------------------------
# scan_replace.tcl  Swap flip-flops for their scan twins
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/scan_cells.tcl

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every register has a twin. Clock gates and SRAMs are left as they are.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match sg13g2_*lgcp_* $name] || [dict exists $::scan_twin $name]} {
    continue
  }
  if {[$master isSequential]} {
    utl::error FLW 9001 "[$inst getName] ($name) has no scan twin"
  }
}

# The kit's scan flops have two more pins, so odb refuses swapMaster. Each
# flop is rebuilt under its own name on its own nets instead. Scan inputs stay
# open until the chains are stitched after global placement.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $::scan_twin $name]} {
    continue
  }
  set twin      [$db findMaster [dict get $::scan_twin $name]]
  set inst_name [$inst getName]
  set nets      {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr count
}
puts "Scan replace: $count flip-flops"
