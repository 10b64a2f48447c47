# ----------------------------------------------------------------
# cts_pre.tcl  Clock trunk, tiles and gate clones
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Clock wires are estimated as Metal4. The platform's figure for clock
# wires (2.5 ohm/um) put the trunk's long Metal4 and Metal5 spans at up to
# 0.25 ns a stage, so the tree was balanced against delays that routing
# does not give.
set_wire_rc -clock -layer Metal4

set clock_net    [[$block findBTerm core_clk] getNet]
set ::trunk_cell [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set ::tap_cell   [$db findMaster $::env(CLOCK_TAP_CELL)]

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc is_gate {inst} {
  return [string match *lgcp_* [[$inst getMaster] getName]]
}

proc centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  return [list $x $y]
}

# ================================================================
# SRAM clock pins
# ================================================================

# The tree builder balances macro clock pins with the registers. The SRAMs
# must be clocked early instead, so their clock pins leave core_clk here and
# cts_post.tcl hangs them on the trunk.
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins off core_clk: [llength $::sram_clock_pins]"

# ================================================================
# Bands and tiles
# ================================================================

# Macro rows from the database: the south edge of the lowest row and the
# north edge of the middle row bound the rows between the two bands.
set macro_rows {}
set core       [$block getCoreArea]
set die_center [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_low  [$core xMin]
set corridor_high [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macro_rows [$box yMin] [$box yMax]
    if {[$box xMax] < $die_center} {
      set corridor_low [expr {max($corridor_low, [$box xMax])}]
    } else {
      set corridor_high [expr {min($corridor_high, [$box xMin])}]
    }
  }
}
set row_bottoms [lsort -integer [dict keys $macro_rows]]
if {[llength $row_bottoms] != 3} {
  utl::error FLW 9101 "expected three macro rows, found [llength $row_bottoms]"
}
set band2_top    [lindex $row_bottoms 0]
set band1_bottom [dict get $macro_rows [lindex $row_bottoms 1]]

# Each band is cut into columns and rows of tiles. The rows between the
# bands hold logic only in the corridor.
set ::tiling {}
foreach {band columns rows} $::env(CLOCK_TILES) {
  switch $band {
    band2 {set box [list [$core xMin] [$core yMin] [$core xMax] $band2_top]}
    rows  {set box [list $corridor_low $band2_top $corridor_high $band1_bottom]}
    band1 {set box [list [$core xMin] $band1_bottom [$core xMax] [$core yMax]]}
    default {utl::error FLW 9102 "unknown band $band in CLOCK_TILES"}
  }
  dict set ::tiling $band [list $box $columns $rows]
}
if {[dict size $::tiling] != 3} {
  utl::error FLW 9103 "CLOCK_TILES must name band2, rows and band1"
}

proc band_of {y} {
  foreach band {band2 rows band1} {
    lassign [dict get $::tiling $band] box
    if {$y < [lindex $box 3]} {
      return $band
    }
  }
  return band1
}

proc tile_of {x y} {
  set band [band_of $y]
  lassign [dict get $::tiling $band] box columns rows
  lassign $box x0 y0 x1 y1
  set column [expr {min($columns - 1, max(0, int(($x - $x0) * $columns / ($x1 - $x0))))}]
  set row    [expr {min($rows - 1, max(0, int(($y - $y0) * $rows / ($y1 - $y0))))}]
  return ${band}_${column}_$row
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# ================================================================
# Clock-gate clones
# ================================================================

# A gate whose loads lie in several tiles gets a clone in each tile that
# holds at least CLOCK_GATE_CLONE_MIN of them, and loads of the other tiles
# join the nearest of their own band. A band where no tile holds that many
# keeps its loads in one group of its own. Each gate then stands at the
# centre of its own loads, so that no gated clock leaves its band or
# crosses a macro row. Gates that
# drive registers are cloned first, then the gates above them, whose loads
# are by then the clones. Clones share the gate's clock, enable and test
# enable.
set clone_minimum $::env(CLOCK_GATE_CLONE_MIN)
set ::clone_count 0
set ::moved_count 0

proc gate_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc drives_gates {inst} {
  foreach iterm [gate_loads $inst] {
    if {[is_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc clone_gate {inst minimum} {
  set block [ord::get_db_block]
  set tiles {}
  foreach iterm [gate_loads $inst] {
    lassign [iterm_xy $iterm] x y
    dict lappend tiles [tile_of $x $y] [list $x $y $iterm]
  }
  if {[dict size $tiles] == 0} {
    return
  }

  # Tiles that keep a gate, and the loads that join the nearest of them
  set kept   {}
  set joined {}
  dict for {tile loads} $tiles {
    if {[llength $loads] >= $minimum} {
      dict set kept $tile $loads
    } else {
      lappend joined {*}$loads
    }
  }
  # A joined load crossing a macro row took 0.6 ns more clock in run F15
  set centres {}
  dict for {tile loads} $kept {
    dict set centres $tile [centroid $loads]
  }
  foreach load $joined {
    lassign $load x y
    set band [band_of $y]
    set best ""
    dict for {tile centre} $centres {
      if {[lindex [split $tile _] 0] ne $band} {
        continue
      }
      lassign $centre cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tile]
      }
    }
    if {$best eq ""} {
      dict lappend kept ${band}_joined $load
    } else {
      dict lappend kept [lindex $best 1] $load
    }
  }

  # The original keeps the group nearest to it
  lassign [$inst getLocation] gate_x gate_y
  set first ""
  dict for {tile loads} $kept {
    lassign [centroid $loads] cx cy
    set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
    if {$first eq "" || $distance < [lindex $first 0]} {
      set first [list $distance $tile]
    }
  }
  set gated [[$inst findITerm GCLK] getNet]
  set index 0
  dict for {tile loads} $kept {
    if {$tile eq [lindex $first 1]} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
      set net  [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach load $loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr index
      incr ::clone_count
    }
    lassign [centroid $loads] cx cy
    if {[tile_of $gate_x $gate_y] ne $tile || $gate ne $inst} {
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      if {$gate eq $inst} {
        incr ::moved_count
      }
    }
  }
  if {$index > 0} {
    puts "clock gate [$inst getName]: [expr {$index + 1}] gates in [join [dict keys $kept] { }]"
  }
}

proc clock_port {inst} {
  set net    [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [clock_port [$driver getInst]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [clock_port $inst] eq "core_clk"} {
    lappend gates $inst
  }
}
# An upper gate drives few loads, so every tile with one of its gates
# below gets a clone of it
foreach pass {lower upper} {
  foreach inst $gates {
    if {[drives_gates $inst] == ($pass eq "upper")} {
      clone_gate $inst [expr {$pass eq "upper" ? 1 : $clone_minimum}]
    }
  }
}
puts "clock-gate clones: $::clone_count, gates moved to their loads: $::moved_count"

# ================================================================
# Trunk and tile taps
# ================================================================

# Registers that capture the sample bus. They are clocked CLOCK_INPUT_LEAD
# ahead of the others (cts_post.tcl), so that the bus's zero minimum input
# delay meets their hold without a delay cell at each of its 384 bits.
set ::input_registers {}
foreach pin [get_fanout -from [get_ports {adc_sample[*]}] -endpoints_only -flat] {
  dict set ::input_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
puts "sample-bus registers: [dict size $::input_registers]"

# Sinks left on core_clk by tile: gates, sample-bus registers and other
# registers that no gate stops
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [iterm_xy $iterm] x y
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    set kind gates
  } elseif {[dict exists $::input_registers [$inst getName]]} {
    set kind inputs
  } else {
    set kind regs
  }
  dict lappend sinks [tile_of $x $y] [list $x $y $iterm $kind]
}

set ::trunk_nets {}
set ::trunk_count 0
proc trunk_buffer {input x y} {
  set block  [ord::get_db_block]
  set name   clock_trunk_$::trunk_count
  set buffer [odb::dbInst_create $block $::trunk_cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets $output
  incr ::trunk_count
  return $output
}

# Binary tree over the tile points, a buffer at the centre of each subset,
# split along the longer side. Every path has depth + 1 buffers.
proc htree {input points depth} {
  lassign [centroid [lmap point $points {lrange $point 1 2}]] x y
  set output [trunk_buffer $input $x $y]
  if {$depth == 0} {
    return [list [list [lindex $points 0 0] $output]]
  }
  if {[llength $points] == 1} {
    return [htree $output $points [expr {$depth - 1}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [htree $output [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                 [htree $output [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# The port drives the root buffer alone
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y   [expr {[$port_box yMax] + [um 15]}]
set root_net [odb::dbNet_create $block clock_trunk_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set root_buffer [odb::dbInst_create $block $::trunk_cell clock_trunk_root]
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm X] connect $root_net
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
lappend ::trunk_nets $clock_net $root_net

# Tile points at the centre of each tile's sinks, and each band's tree depth
set band_points {}
set band_depth  {}
dict for {tile items} $sinks {
  lassign [centroid $items] x y
  dict lappend band_points [band_of $y] [list $tile $x $y]
}
set deepest 0
dict for {band points} $band_points {
  set depth [expr {int(ceil(log([llength $points]) / log(2)))}]
  dict set band_depth $band $depth
  set deepest [expr {max($deepest, $depth)}]
}

# Each band's branch runs up the corridor from the root to the centre of its
# tiles, with one buffer for each level that its tree lacks against the
# deepest band, spread evenly. So every tile tap is the same number of
# buffers from the port, whatever its distance.
set tile_nets {}
dict for {band points} $band_points {
  lassign [centroid [lmap point $points {lrange $point 1 2}]] center_x center_y
  set center_x [expr {min(max($center_x, $corridor_low + [um 20]), $corridor_high - [um 20])}]
  set extra    [expr {$deepest - [dict get $band_depth $band]}]
  set net      $root_net
  for {set stage 1} {$stage <= $extra} {incr stage} {
    set y   [expr {$root_y + ($center_y - $root_y) * $stage / ($extra + 1)}]
    set net [trunk_buffer $net $center_x $y]
  }
  foreach leaf [htree $net $points [dict get $band_depth $band]] {
    lassign $leaf tile net
    dict set tile_nets $tile $net
  }
  puts [format "trunk %-6s %d tiles, tree depth %d, %d corridor buffers" $band [llength $points] [dict get $band_depth $band] $extra]
}

# The last buffer of each tile's branch drives the tile's gates itself. The
# registers that no gate stops hang on a tap buffer of their own, so that
# they can be delayed to meet the gated ones, with the tree builder's tree
# below it.
# A leaf buffer drives the tile's register taps and as many gates as the
# library's fanout limit of 8 leaves room for, and twins beside it from the
# same input take the rest, 8 each.
set ::tap_nets {}
dict for {tile items} $sinks {
  set leaf   [dict get $tile_nets $tile]
  set driver [[$leaf getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set gates [lsearch -all -inline -index 3 $items gates]
  set taps  0
  foreach kind {regs inputs} {
    if {[llength [lsearch -all -index 3 $items $kind]] > 0} {
      incr taps
    }
  }
  set first 0
  set size  [expr {8 - $taps}]
  while {$first < [llength $gates]} {
    if {$first == 0} {
      set net $leaf
    } else {
      set net [trunk_buffer [[$driver findITerm A] getNet] $x [expr {$y + [um 4] * $first / 8}]]
    }
    set members [lrange $gates $first [expr {$first + $size - 1}]]
    incr first $size
    set size 8
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach kind {regs inputs} offset {10 20} {
    set registers [lsearch -all -inline -index 3 $items $kind]
    if {[llength $registers] == 0} {
      continue
    }
    set name   clock_tap_${tile}_$kind
    set buffer [odb::dbInst_create $block $::tap_cell $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x + [um $offset]}] $y
    $buffer setPlacementStatus PLACED
    foreach member $registers {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::tap_nets $net
  }
  puts [format "tile %-12s %4d registers %4d sample-bus registers %3d gates" $tile \
    [llength [lsearch -all -index 3 $items regs]] [llength [lsearch -all -index 3 $items inputs]] \
    [llength [lsearch -all -index 3 $items gates]]]
}

# ================================================================
# Non-default rule on the trunk
# ================================================================

# Double width and spacing on Metal4 and Metal5
set width   [expr {2 * [[[$db getTech] findLayer Metal4] getWidth] / double($dbu)}]
set spacing [expr {2 * [[[$db getTech] findLayer Metal4] getSpacing] / double($dbu)}]
create_ndr -name clock_trunk -width "Metal4 $width Metal5 $width" -spacing "Metal4 $spacing Metal5 $spacing"
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets with rule clock_trunk: [llength $::trunk_nets] (width $width um, spacing $spacing um)"

# ================================================================
# Nets for the tree builder
# ================================================================

# With -clk_nets the tree builder builds below the tile taps and the gates
# only, and leaves the trunk as it is. It takes the names as one string.
set clk_nets [lmap net $::tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend clk_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clk_nets [[[$block findBTerm apb_pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clk_nets " "]]]
puts "tree builder nets: [llength $clk_nets]"
