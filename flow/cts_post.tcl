# ----------------------------------------------------------------
# cts_post.tcl  Tree repair, balance, SRAM clocks, timing repair
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Inner clock nets are estimated as Metal4, where they route, as in
# cts_pre.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing_cmd 1

# Clock arrival at a pin at the slow corner, midway between early and late, in ns
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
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

# ================================================================
# Root fanout
# ================================================================

# The kit's fanout limit of 8 binds the tree's own buffers too. Small gated
# trees came out with one root buffer for 16 or 32 sinks: twin buffers from
# the same input take the sinks in groups of 8 along the longer side.
set index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm X]]
  if {[llength $loads] <= 8} {
    continue
  }
  set box  [$output getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? "x" : "y"}]
  set sorted {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend sorted [list [expr {$axis eq "x" ? $x : $y}] $x $y $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]

  for {set group 1} {$group < $groups} {incr group} {
    set moved [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set net   [odb::dbNet_create $block clock_twin_net_$index]
    set twin  [odb::dbInst_create $block [$inst getMaster] clock_twin_buffer_$index]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load key x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    incr index
  }
  puts "clock buffer [$inst getName]: [llength $loads] sinks in $groups groups"
}

# ================================================================
# Clock-gate outputs
# ================================================================

# The tree builder hangs each gated clock's root buffer at its sinks' centre,
# so a clock gate far from its sinks drives that wire alone. In run R1 such a
# gate (sg13g2_slgcp_1) drove 135 fF: 0.77 ns and 0.85 ns of slew. In run R4
# gates that the twin split had given two to four root buffers drove them at
# 158 to 385 ps. A buffer beside each such gate drives the wire instead. This
# runs after the twin split, which adds loads to the gate's net.
set gate_buffer_cell [[ord::get_db] findMaster sg13g2_buf_8]
set gate_reach       [expr {$::env(CLOCK_GATE_BUFFER_REACH) * $dbu}]
set index            0
foreach inst [$block getInsts] {
  if {![string match *lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set box [$gated getTermBBox]
  if {[llength [$gated getITerms]] <= 2 && [$box dx] + [$box dy] <= $gate_reach} {
    continue
  }
  set net    [odb::dbNet_create $block clock_gate_net_$index]
  set buffer [odb::dbInst_create $block $gate_buffer_cell clock_gate_buffer_$index]
  $net setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $gated
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock gate [$inst getName]: buffered, [expr {[llength [$gated getITerms]] - 1}] loads [expr {([$box dx] + [$box dy]) / $dbu}] um apart"
  incr index
}

# ================================================================
# Far loads of tree nets
# ================================================================

# The tree builder clusters sinks only on clock nets of over 200 sinks. On
# smaller gated trees, and where macros push its buffers aside, a tree net
# reached loads up to 600 um from its driver, over 200 fF routed, and 230 to
# 340 ps of slew at the slow corner (run R4). Loads farther than
# CLOCK_LOAD_REACH from their driver are grouped by place, each group of
# several loads gets a buffer at its centre, and repeaters keep every wire on
# the way within CTS_BUF_DISTANCE, the tree builder's own buffer spacing.
set load_reach [expr {$::env(CLOCK_LOAD_REACH) * $dbu}]
set group_span [expr {$::env(CLOCK_GROUP_SPAN) * $dbu}]
set ::repeater_index 0

proc driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves along the longer side until each group spans at most limit
proc place_groups {loads limit} {
  if {[llength $loads] <= 1 || [load_span $loads] <= $limit} {
    return [list $loads]
  }
  set xs   [lmap load $loads {lindex $load 1}]
  set ys   [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [place_groups [lrange $sorted $half end] $limit]]
}

# Macro outlines, shrunk by 2 um so that pins on their edges stay outside
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] + 2 * $dbu}] [expr {[$box yMin] + 2 * $dbu}] \
                                [expr {[$box xMax] - 2 * $dbu}] [expr {[$box yMax] - 2 * $dbu}]]
  }
}

proc crosses_macro {x low high} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $high > $y0 && $low < $y1} {
      return 1
    }
  }
  return 0
}

# Corner points of a clock wire from (x0, y0) to (x1, y1). Signal routing
# cannot cross a macro (Metal1 to Metal4 are blocked and Metal5 carries the
# macro grid), so a wire between the bands is led up the corridor beside the
# macro rows, 20 um from their inner edges. In run T3 repeaters placed on the
# straight line between the bands routed around the macros at up to 237 ps.
proc wire_path {x0 y0 x1 y1} {
  set low  [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach x [list $x1 $x0] {
    if {![crosses_macro $x $low $high]} {
      return [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
    }
  }
  set margin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best   {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$high <= $by0 || $low >= $by1} {
      continue
    }
    foreach x [list [expr {$bx1 + $margin}] [expr {$bx0 - $margin}]] {
      if {[crosses_macro $x $low $high]} {
        continue
      }
      set detour [expr {abs($x - $x0) + abs($x - $x1)}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $x]
      }
    }
  }
  set x [lindex $best 1]
  return [list $x0 $y0 $x $y0 $x $y1 $x1 $y1]
}

proc path_length {points} {
  set length 0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Point at a distance along a path
proc path_point {points distance} {
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set fraction [expr {double($distance) / $step}]
      return [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}

# Buffers along the wire from (x0, y0) to (x1, y1), driven from net; returns
# the last net and the new cells. With end_buffer the last one stands at
# (x1, y1).
proc repeater_line {net x0 y0 x1 y1 end_buffer} {
  set block    [ord::get_db_block]
  set master   [[ord::get_db] findMaster sg13g2_buf_8]
  set spacing  [expr {$::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]
  set path     [wire_path $x0 $y0 $x1 $y1]
  set distance [path_length $path]
  set stages   [expr {int(ceil(double($distance) / $spacing))}]
  set count    [expr {$end_buffer ? max($stages, 1) : $stages - 1}]
  set cells    {}
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {$end_buffer ? double($i) / $count : double($i) / ($count + 1)}]
    set buffer   [odb::dbInst_create $block $master clock_repeater_$::repeater_index]
    set output   [odb::dbNet_create $block clock_repeater_net_$::repeater_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[path_point $path [expr {$distance * $fraction}]]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set net $output
    incr ::repeater_index
  }
  return [list $net $cells]
}

set queue {}
foreach port {core_clk apb_pclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen     {}
set repaired 0
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  set driver [$net getFirstOutput]
  if {$net in $::trunk_nets || [$net getName] eq "apb_pclk"} {
    set far_exempt 1
  } else {
    set far_exempt 0
  }

  lassign [driver_xy $net] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[path_length [wire_path $driver_x $driver_y $x $y]] > $load_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  set gate_driver [expr {$driver ne "NULL" && [string match *lgcp_* [[[$driver getInst] getMaster] getName]]}]
  if {[llength $far] > 0 && !$gate_driver && !$far_exempt} {
    foreach group [place_groups $far $group_span] {
      set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      lassign [repeater_line $net $driver_x $driver_y $center_x $center_y [expr {[llength $group] > 1}]] last cells
      if {[llength $cells] == 0} {
        continue
      }
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $last
      }
      incr repaired
    }
  }

  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $name] || [string match *lgcp_* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "far load groups buffered: $repaired, with $::repeater_index buffers"

estimate_parasitics -placement
sta::find_timing_cmd 1

# ================================================================
# Gate levels balanced at each tap
# ================================================================

# Registers sit behind none, one or two clock gates, and each gate's own
# tree is built alone, so the groups arrive at different times. Each group
# is the set of registers below one gate or one tap's register net. A group
# that arrives early gets a chain of buffers at its root, so that its mean
# arrival comes within CLOCK_BALANCE_TOLERANCE of the target, which is the
# CLOCK_BALANCE_QUANTILE of all register arrivals. On a tap's register net
# this chain is the delay that stands for the gates' own.
set pad_cell [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set ::pad_index 0

proc group_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match *lgcp_* $name] || [string match clock_tap_* [$inst getName]]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A group or leaf of sample-bus registers only is balanced CLOCK_INPUT_LEAD
# ahead of the target
proc note_inputs {key inst} {
  set input [dict exists $::input_registers [$inst getName]]
  if {![dict exists $::all_inputs $key]} {
    dict set ::all_inputs $key $input
  } elseif {!$input} {
    dict set ::all_inputs $key 0
  }
}

proc lead_of {key} {
  return [expr {[dict get $::all_inputs $key] ? $::env(CLOCK_INPUT_LEAD) : 0.0}]
}

proc register_groups {} {
  set groups {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match *lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set root [group_root [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$root eq ""} {
      continue
    }
    dict lappend groups $root [slow_arrival $pin]
    note_inputs $root $inst
  }
  return $groups
}
set ::all_inputs {}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Chain of cells at a root: delay cells for the coarse part, then buffers.
# Each cell drives one input only, so the chain adds no slew to the tree
# below. At a clock gate the chain goes after the gate, so that it stops with
# the gate (ahead of the gates it drew 0.63 mW at idle in run F8), unless the
# gate's enable lacks CLOCK_PAD_ENABLE_SLACK beyond the chain's delay. The
# chain ahead of the gate gives the enable the time that it needs.
proc pad_root {driver early} {
  set coarse [expr {int(floor($early / $::env(CLOCK_DELAY_STEP)))}]
  set fine   [expr {int(round(($early - $coarse * $::env(CLOCK_DELAY_STEP)) / $::env(CLOCK_PAD_STEP)))}]
  set masters [concat [lrepeat $coarse $::delay_master] [lrepeat $fine $::pad_master]]
  if {[llength $masters] == 0} {
    set masters [list $::pad_master]
  }
  set inst [$driver getInst]
  if {![string match *lgcp_* [[$inst getMaster] getName]]} {
    pad_chain [$inst findITerm A] $masters
  } elseif {[enable_slack $inst] > $early + $::env(CLOCK_PAD_ENABLE_SLACK)} {
    pad_output $driver $masters
    incr ::pads_after
  } else {
    pad_chain [$inst findITerm CLK] $masters
    incr ::pads_ahead
  }
  return [llength $masters]
}

proc enable_slack {gate} {
  set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
  if {$slack eq "INF"} {
    return 1e9
  }
  return $slack
}
set ::pads_after 0
set ::pads_ahead 0

proc pad_chain {input masters} {
  set block [ord::get_db_block]
  set net   [$input getNet]
  lassign [[$input getInst] getLocation] x y
  $input disconnect
  foreach master $masters {
    set buffer [odb::dbInst_create $block $master clock_pad_$::pad_index]
    set output [odb::dbNet_create $block clock_pad_net_$::pad_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::pad_index
  }
  $input connect $net
}

proc pad_output {output masters} {
  set block [ord::get_db_block]
  set loads [$output getNet]
  lassign [[$output getInst] getLocation] x y
  set net [odb::dbNet_create $block clock_pad_gate_$::pad_index]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  set count [llength $masters]
  foreach master $masters {
    set buffer [odb::dbInst_create $block $master clock_pad_$::pad_index]
    [$buffer findITerm A] connect $net
    incr count -1
    if {$count == 0} {
      set net $loads
    } else {
      set net [odb::dbNet_create $block clock_pad_net_$::pad_index]
      $net setSigType CLOCK
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::pad_index
  }
}

set ::pad_master  $pad_cell
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set step      $::env(CLOCK_PAD_STEP)
set groups [register_groups]
set target [quantile [concat {*}[dict values $groups]] $::env(CLOCK_BALANCE_QUANTILE)]
puts [format "%-70s %5s %7s %7s %7s" "group before balance" regs min mean max]
dict for {root times} $groups {
  puts [format "%-70s %5d %7.3f %7.3f %7.3f" [[$root getInst] getName] [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
# Group roots above a root on its clock path
proc group_ancestors {root} {
  set inst  [$root getInst]
  set input [expr {[string match *lgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set net   [[$inst findITerm $input] getNet]
  set above {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match *lgcp_* $name]} {
      lappend above $driver
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $above
}

# A chain at a gate delays every group below that gate too, so a group
# whose gate stack gets a chain in the same round waits for the next round
# and is measured again. In run F10 groups and leaves padded together below
# one another put the pairing engine's launch registers 0.3 ns late.
for {set round 1} {$round <= 4} {incr round} {
  if {$round > 1} {
    set groups [register_groups]
  }
  set early_roots {}
  dict for {root times} $groups {
    set early [expr {$target - [lead_of $root] - [mean $times]}]
    if {$early > $tolerance} {
      dict set early_roots $root $early
    }
  }
  set padded   0
  set deferred 0
  dict for {root early} $early_roots {
    set nested 0
    foreach above [group_ancestors $root] {
      if {[dict exists $early_roots $above]} {
        set nested 1
        break
      }
    }
    if {$nested} {
      incr deferred
      continue
    }
    incr padded [pad_root $root $early]
  }
  puts [format "balance round %d: target %.3f ns, %d groups, %d pad buffers, %d groups deferred, gates with the chain after %d, ahead %d" \
    $round $target [dict size $groups] $padded $deferred $::pads_after $::pads_ahead]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  if {$padded == 0} {
    break
  }
}

# Leaves of the tree builder that still arrive early against the latest
# registers get a chain of their own
# A tree buffer that drives buffers beside its registers is no leaf: a
# chain there would delay the leaves below it as well
proc drives_registers_only {driver} {
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1|slgcp_\d+|lgcp_\d+)$} [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc leaf_groups {} {
  set leaves {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match *lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$leaf getMaster] getName]] || \
        [string match clock_tap_* [$leaf getName]] || ![drives_registers_only $driver]} {
      continue
    }
    dict lappend leaves $driver [slow_arrival $pin]
    note_inputs $driver $inst
  }
  return $leaves
}

set leaves      [leaf_groups]
set leaf_target [quantile [concat {*}[dict values $leaves]] $::env(CLOCK_LEAF_QUANTILE)]
set padded 0
set count  0
dict for {driver times} $leaves {
  set early [expr {$leaf_target - [lead_of $driver] - [mean $times]}]
  if {$early > $::env(CLOCK_LEAF_TOLERANCE)} {
    incr padded [pad_root $driver $early]
    incr count
  }
}
puts [format "leaf balance: target %.3f ns, %d of %d leaves, %d pad cells" $leaf_target $count [dict size $leaves] $padded]
estimate_parasitics -placement
sta::find_timing_cmd 1

puts [format "%-70s %5s %7s %7s %7s" group regs min mean max]
dict for {root times} [register_groups] {
  puts [format "%-70s %5d %7.3f %7.3f %7.3f" [[$root getInst] getName] [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# ================================================================
# Taps on the core_clk trunk
# ================================================================

# A tap is a buffered tree net that feeds buffers only, reached from the port
# through buffers alone, so that no clock gate can stop an SRAM clock.
set taps  {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue] > 0} {
  set net    [lindex $queue 0]
  set queue  [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  set loads  [lsearch -all -inline -not [$net getITerms] $driver]
  set sinks  0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    } else {
      incr sinks
    }
  }
  if {$driver eq "NULL" || $sinks > 0 || [llength $loads] >= 8} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [$driver getAvgXY] found x y
  dict set taps [$net getName] [list $net [slow_arrival $pin] $x $y [llength $loads]]
}
puts "core_clk trunk taps: [dict size $taps]"

# ================================================================
# Early SRAM clocks
# ================================================================

# Each SRAM gets its own buffer, driven from the tap that brings its clock
# SRAM_CLOCK_LEAD ahead of the mean arrival at the registers that launch its
# inputs and capture its read data. The buffer stands beside the macro's
# clock pins and repeaters carry the clock from the tap, so that no wire on
# the way is longer than CTS_BUF_DISTANCE. In run R4 the buffer stood at the
# tap and drove up to 1.5 mm of wire, at 342 ps of slew at the slow corner.
set lead        $::env(SRAM_CLOCK_LEAD)
set buffer_cell [[ord::get_db] findMaster sg13g2_buf_8]

set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set register_pins $pin 1
  }
}

set macros {}
foreach pin $::sram_clock_pins {
  dict lappend macros [lindex $pin 0] [lindex $pin 1]
}

set index   0
set results {}
dict for {name mterms} $macros {
  set macro [$block findInst $name]
  set cell  [get_cells $name]

  # Registers around the macro
  set registers {}
  foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat] {
    if {[dict exists $register_pins $pin]} {
      lappend registers $pin
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[dict exists $register_pins $clock_pin]} {
        lappend registers $clock_pin
      }
    }
  }
  set registers [lsort -unique $registers]
  set target    [expr {[mean [lmap pin $registers {slow_arrival $pin}]] - $lead}]

  set net    [odb::dbNet_create $block sram_clock_$index]
  set buffer [odb::dbInst_create $block $buffer_cell sram_clock_buffer_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach mterm $mterms {
    [$macro findITerm $mterm] connect $net
    lassign [[$macro findITerm $mterm] getAvgXY] found x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input     [odb::dbNet_create $block sram_clock_input_$index]
  $input setSigType CLOCK
  [$buffer findITerm A] connect $input
  set clock_pin [get_pins $name/[lindex $mterms 0]]

  # Taps ranked by expected arrival, then the best few tried by timing
  set ranked {}
  dict for {tap_name tap} $taps {
    lassign $tap tap_net arrival tap_x tap_y tap_loads
    if {$arrival eq "" || $tap_loads >= 8} {
      continue
    }
    set distance [expr {[path_length [wire_path $tap_x $tap_y $x $y]] / double($dbu)}]
    set expected [expr {$arrival + 0.15 + 0.0007 * $distance}]
    lappend ranked [list [expr {abs($expected - $target)}] $tap_name]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set tap_name [lindex $candidate 1]
    lassign [dict get $taps $tap_name] tap_net arrival tap_x tap_y
    set mark $::repeater_index
    lassign [repeater_line $tap_net $tap_x $tap_y $x $y 0] last cells
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $last
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set arrival [slow_arrival $clock_pin]
    set around  [mean [lmap pin $registers {slow_arrival $pin}]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    foreach cell $cells {
      set output [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    set ::repeater_index $mark
    set miss [expr {abs($around - $arrival - $lead)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $tap_name $arrival $around]
    }
  }
  lassign $best miss tap_name arrival around
  lassign [dict get $taps $tap_name] tap_net tap_arrival tap_x tap_y tap_loads
  lassign [repeater_line $tap_net $tap_x $tap_y $x $y 0] last cells
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $last
  odb::dbNet_destroy $input
  dict set taps $tap_name [list $tap_net $tap_arrival $tap_x $tap_y [expr {$tap_loads + 1}]]
  lappend results [format "%-55s %-28s %7.3f %7.3f %7.3f" $name $tap_name $arrival $around [expr {$around - $arrival}]]
  incr index
}

estimate_parasitics -placement
puts [format "%-55s %-28s %7s %7s %7s" sram tap clock around lead]
foreach line $results {
  puts $line
}

# ================================================================
# Timing repair on the built tree
# ================================================================

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate clones share their enable nets, which now reach across the
# tiles (run T8: a context-gate enable at 2.7 ns of slew after routing)
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
