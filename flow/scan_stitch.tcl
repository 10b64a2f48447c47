# ----------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched in placement order
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Netlist tracing
# ================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# Clock port that reaches a clock pin through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The buffer between a port and the logic, from the port buffering step
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      return [[lindex $loads 0] getInst]
    }
    return "NULL"
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    return [$driver getInst]
  }
  return "NULL"
}

# A new buffer at the port, for a scan input that drove nothing and a scan
# output that was tied low
proc new_port_buffer {bterm} {
  set block  [ord::get_db_block]
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}_buffer"]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc chain_head {bterm} {
  set buffer [port_buffer $bterm]
  if {$buffer eq "NULL"} {
    set buffer [new_port_buffer $bterm]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm X] connect [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
  }
  return [[$buffer findITerm X] getNet]
}

proc chain_tail {bterm net} {
  set buffer [port_buffer $bterm]
  if {$buffer eq "NULL"} {
    set tie [driver_of [$bterm getNet]]
    if {$tie ne "NULL"} {
      $tie disconnect
      remove_dangling_tie [$tie getInst]
    }
    set buffer [new_port_buffer $bterm]
    [$buffer findITerm X] connect [$bterm getNet]
  } else {
    set pin [$buffer findITerm A]
    set old [$pin getNet]
    $pin disconnect
    if {$old ne "NULL"} {
      set driver [driver_of $old]
      if {[llength [$old getITerms]] == 1 && $driver ne "NULL"} {
        $driver disconnect
        remove_dangling_tie [$driver getInst]
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  [$buffer findITerm A] connect $net
}

proc remove_dangling_tie {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# A synchronizer's first stage takes its D from another clock domain, or
# from a tie cell in a reset synchronizer
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set name   [[$source getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      return 1
    }
    if {[$source findITerm SCD] ne "NULL"} {
      return [expr {[clock_port [$source findITerm CLK]] ne $domain}]
    }
    if {![is_buffer $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ================================================================
# Registers by clock domain
# ================================================================

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set box    [$inst getBBox]
  set entry  [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set domain [clock_port [$inst findITerm CLK]]
  switch -- $domain {
    core_clk { lappend core_flops $entry }
    apb_pclk { lappend apb_flops  $entry }
    default  { utl::error FLW 9031 "[$inst getName] is clocked from '$domain', not a clock port" }
  }
}

# ================================================================
# Chain order
# ================================================================

# Serpentine from north to south over bands of the given height, west to
# east and back, so that neighbours in a chain are neighbours on the die.
proc serpentine {flops band} {
  set rows {}
  foreach entry $flops {
    dict lappend rows [expr {-int([lindex $entry 2] / $band)}] $entry
  }
  set order {}
  set east 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Split into strips of equal count, west to east
proc strips {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set total  [llength $sorted]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

set band  [expr {20 * $dbu}]
set core_chains $::env(SCAN_CHAINS_CORE)
set chains {}
foreach strip [strips $core_flops $core_chains] {
  lappend chains [list core_clk [serpentine $strip $band]]
}
lappend chains [list apb_pclk [serpentine $apb_flops $band]]

# ================================================================
# Stitching
# ================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set insts {}
  foreach entry $order {
    lappend insts [lindex $entry 0]
  }

  # No chain ends on a synchronizer's first stage
  set last [expr {[llength $insts] - 1}]
  while {$last >= 0 && [first_stage [lindex $insts $last] $domain]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 9032 "chain $index has only synchronizer first stages"
  }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

  set net [chain_head [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set net [$q getNet]
  }
  chain_tail [$block findBTerm "scan_out\[$index\]"] $net

  puts $report [format "chain %d  %-8s  %5d flops  first %s  last %s" $index $domain \
                  [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}
close $report
puts "Scan chains: $index stitched, [llength $core_flops] core and [llength $apb_flops] APB flops"
