# ----------------------------------------------------------------
# eco.tcl  Repair and incremental reroute of the routed block
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set block_start [clock seconds]
set step_start  $block_start

# Elapsed time of each step, in the log
proc step_done {name} {
  set now [clock seconds]
  puts [format "ECO step %-22s %5d s  (total %5d s)" $name \
    [expr {$now - $::step_start}] [expr {$now - $::block_start}]]
  set ::step_start $now
}

# ================================================================
# Source database
# ================================================================

read_db  $::env(ECO_SOURCE_ODB)
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set slow  [sta::find_scene slow]

# An ECO on a database that is not fully routed would leave its open nets
# to this stage's router and hide them in the figures, so it stops here.
if {![design_is_routed -verbose]} {
  utl::error FLW 1 "ECO source $::env(ECO_SOURCE_ODB) is not fully routed"
}

# ================================================================
# Procedures
# ================================================================

# Parasitics that the sign-off command extracted from the same database,
# one file a corner, so that repair sees the delays that sign-off judges
proc read_signoff_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  read_spef -corner typ  $::env(ECO_SPEF_DIR)/typ_1p20V_25C.spef
}

# Worst slew of a pin at the typical corner, where the specification sets
# the clock-pin limit
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typ -digits 4 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach token $text {
    if {[regexp {^([0-9.]+):([0-9.]+)$} $token all early late]} {
      set worst [expr {max($worst, $early, $late)}]
    }
  }
  return $worst
}

# Clock nets with a load pin above a slew at the typical corner: register
# and SRAM clock pins, clock buffers and gates. Returns net id and worst slew.
proc clock_nets_over {limit} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [net_loads $net] {
      set slew [typical_slew [sta::find_pin [$iterm getName]]]
      if {$slew > $limit && (![dict exists $nets [$net getId]] || [dict get $nets [$net getId]] < $slew)} {
        dict set nets [$net getId] $slew
      }
    }
  }
  return $nets
}

# Load of a net at the slow corner, in fF
proc net_cap {net} {
  return [expr {[[sta::find_net [$net getName]] capacitance $::slow max] * 1e15}]
}

# Slack per corner, electrical violators and clock-pin slew
proc figures {label} {
  set result {}
  foreach scene {slow fast} {
    foreach {delay check} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]
      puts [format "ECO %-6s %-4s %-5s  wns %8.3f  tns %9.3f" $label $scene $check $wns $tns]
      dict set result $scene.$check $wns
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set worst 0.0
  set over  0
  foreach pin [all_registers -clock_pins] {
    set slew  [typical_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::clock_slew_watch} {
      incr over
    }
  }
  dict set result slew   [sta::max_slew_violation_count]
  dict set result cap    [sta::max_capacitance_violation_count]
  dict set result fanout [sta::max_fanout_violation_count]
  dict set result clock  $over
  puts [format "ECO %-6s violators  slew %d  cap %d  fanout %d  clock pins over %.0f ps typical %d (worst %.1f ps)" \
    $label [dict get $result slew] [dict get $result cap] [dict get $result fanout] \
    [expr {$::clock_slew_watch * 1e3}] [dict get $result clock] [expr {$worst * 1e3}]]
  return $result
}

# Loads of a net other than its driver and antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A second buffer of the driver's own kind, driven from the same net, takes
# the half of the loads that lies farthest from the driver. A clone rather
# than a buffer in series keeps both halves at the same insertion delay.
proc split_loads {driver reason} {
  set net   [[$driver findITerm X] getNet]
  set input [[$driver findITerm A] getNet]
  set loads [net_loads $net]
  if {[llength [net_loads $input]] >= 8} {
    puts [format "ECO split %-60s left, its parent net %s has 8 loads" [$net getName] [$input getName]]
    return
  }
  lassign [$driver getLocation] driver_x driver_y

  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set axis 1
    set origin $driver_x
  } else {
    set axis 2
    set origin $driver_y
  }
  set ranked {}
  foreach iterm $loads {
    lappend ranked [list [expr {abs([lindex [$iterm getAvgXY] $axis] - $origin)}] $iterm]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set moved  [lmap item [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {lindex $item 1}]

  set x 0
  set y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $moved]}]
  set y [expr {$y / [llength $moved]}]

  set name  eco_split_[incr ::split_count]
  set clone [odb::dbInst_create $::block [$driver getMaster] ${name}_buffer]
  set split [odb::dbNet_create $::block ${name}_clock]
  $split setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm X] connect $split
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts [format "ECO split %-60s %2d loads, %2d moved to %s (%s)" \
    [$net getName] [llength $loads] [llength $moved] [$clone getName] $reason]
}

# Timing repair can string buffers in series on a side path: in run F1's
# ECO round it put 21 buffer_1 cells, within 15 um of each other, ahead of
# a clock gate's enable, 2.2 ns of delay that made that enable the worst
# path once routed (run E2). A chain of MIN_LENGTH or more rebuffer cells,
# each driving only the next, whose cells lie within SPAN um of each other
# is such a delay chain and is removed whole. A chain along a long wire
# (repeaters) spans more and stays.
proc chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {![chain_buffer $next]} {
    return ""
  }
  return $next
}
proc chain_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] &&
                [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc delay_chains {min_length span} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![chain_buffer $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [chain_buffer [$driver getInst]] && [chain_next [$driver getInst]] eq $inst} {
      continue
    }
    set chain [list $inst]
    while {[set next [chain_next [lindex $chain end]]] ne "" && [llength $chain] < 1000} {
      lappend chain $next
    }
    if {[llength $chain] < $min_length} {
      continue
    }
    set xs [lmap cell $chain {lindex [$cell getLocation] 0}]
    set ys [lmap cell $chain {lindex [$cell getLocation] 1}]
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1e3}]
    set load [lindex [net_loads [[[lindex $chain end] findITerm X] getNet]] 0]
    if {$extent > $span} {
      puts [format "ECO chain %-40s %3d buffers over %6.1f um to %s, kept (repeaters)" \
        [$inst getName] [llength $chain] $extent [$load getName]]
      continue
    }
    puts [format "ECO chain %-40s %3d buffers within %5.1f um to %s, all but the last removed" \
      [$inst getName] [llength $chain] $extent [$load getName]]
    lappend chains $chain
  }
  return $chains
}

# A chain is removed in the database but for its last buffer, which keeps
# driving the chain's load (run V1: with the whole chain gone, a nand4_1
# drove a clock-gate enable 300 um away at 1.26 ns of slew). The last
# buffer's input moves to the net that drives the first, and the other
# cells and their nets go. The incremental global router follows those
# edits. (The resizer's remove_buffers, tried first, stopped with GRT-0703
# inside the incremental route, and with no argument it would remove every
# buffer, the clock tree too.)
proc remove_chain {chain} {
  set input [[[lindex $chain 0] findITerm A] getNet]
  set last  [[lindex $chain end] findITerm A]
  set cells [lrange $chain 0 end-1]
  set nets  [lmap cell $cells {[$cell findITerm X] getNet}]
  $last disconnect
  $last connect $input
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $cells]
}
proc remove_delay_chains {label} {
  set count 0
  foreach chain [delay_chains $::chain_min_length $::chain_span] {
    incr count [remove_chain $chain]
  }
  puts "ECO chain $label: $count buffers removed"
  return $count
}
set chain_min_length 4
set chain_span       50.0

# ================================================================
# Figures before
# ================================================================

# Clock-net edits act only on nets with a pin over 90% of the
# specification's 150 ps at the typical corner, read with the sign-off
# extraction. The clock-tree stage owns every other clock net.
set clock_slew_limit 0.150
set clock_slew_watch [expr {0.9 * $clock_slew_limit}]
read_signoff_parasitics
set before [figures before]
set clock_named [clock_nets_over $clock_slew_watch]
dict for {id slew} $clock_named {
  puts [format "ECO named %-60s worst pin %.1f ps typical" [[odb::dbNet_getNet $block $id] getName] [expr {$slew * 1e3}]]
}
step_done "parasitics, report"

# The last round's result is measured as each round measures its source
if {$::env(ECO_ROUND) eq "measure"} {
  exit
}

# A later round whose source already meets the sign-off margins (setup
# at the slow corner, hold at the fast one, zero elsewhere), with no slew
# or capacitance violator and no clock net named, makes no edit: it passes
# the source on without its fill cells, which the flow's fill stage places
# again.
set setup_goal $::env(ECO_SETUP_GOAL)
set hold_goal  $::env(ECO_HOLD_GOAL)
set met [expr {[dict get $before slow.setup] >= $setup_goal && [dict get $before slow.hold] >= 0 &&
               [dict get $before fast.setup] >= 0 && [dict get $before fast.hold] >= $hold_goal &&
               [dict get $before slew] == 0 && [dict get $before cap] == 0 &&
               [dict size $clock_named] == 0}]
set passed [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS)}]
if {($::env(ECO_ROUND) > 1 && $met) || $passed} {
  if {$passed} {
    puts "ECO round $::env(ECO_ROUND): the round's repair stopped in an earlier run, no edit"
  } else {
    puts "ECO round $::env(ECO_ROUND): the source meets timing and the electrical rules, no edit"
  }
  remove_fillers
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/5_1_grt.sdc
  exit
}

# ================================================================
# Edit start
# ================================================================

remove_fillers

# Cells and connections before the edits, to find the nets that need new
# wires once the edits are placed
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# The global router follows every edit from here, so that only the nets
# that the edits touch get new guides
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Edited nets get placement estimates, and every other net keeps its
# extracted parasitics
est::set_parasitics_src placement
step_done "edit start"

# ================================================================
# Clock-gate outputs
# ================================================================

# A clock gate is a weak driver: on a long GCLK net its own delay and slew
# make the whole gated branch late. A buffer beside the gate drives the net.
set gate_load_limit 40.0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net  [[$inst findITerm GCLK] getNet]
  set load [net_cap $net]
  if {$load <= $gate_load_limit || ![dict exists $clock_named [$net getId]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
    -buffer_name eco_gate_buffer -net_name eco_gate_clock]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer findITerm A] getNet] setSigType CLOCK
  puts [format "ECO gate  %-60s GCLK load %6.1f fF, driven by %s" [$inst getName] $load [$buffer getName]]
}
step_done "clock-gate outputs"

# ================================================================
# Clock fanout
# ================================================================

# Clock buffers over the library's fanout limit of 8, which the fanout
# check names
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set fanout [llength [net_loads $net]]
  if {$fanout > 8} {
    split_loads [$driver getInst] "fanout $fanout"
  }
}
step_done "clock fanout"

# ================================================================
# Clock-pin slew
# ================================================================

# Named leaf nets get a buffer_16 driver first, then a split where the
# loads are spread, or a repeater halfway where they sit together (an
# SRAM's two clock pins at the end of a long wire). Later rounds look
# again only at the nets that the first edits made.
set slow_nets $clock_named
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    set slow_nets [dict filter [clock_nets_over $clock_slew_watch] script {id slew} {
      expr {[dict exists $clock_named $id] || ![dict exists $nets_before [[odb::dbNet_getNet $block $id] getName]]}
    }]
  }
  if {[dict size $slow_nets] == 0} {
    break
  }
  dict for {id slew} $slow_nets {
    set net    [odb::dbNet_getNet $block $id]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set loads  [net_loads $net]
    set reason [format "round %d, pin slew %.0f ps typical" $round [expr {$slew * 1e3}]]
    if {![string match sg13g2_buf_* $master]} {
      puts [format "ECO slew  %-60s %s, driver %s left as it is" [$net getName] $reason $master]
    } elseif {$master ne "sg13g2_buf_16"} {
      replace_cell [sta::find_instance [$driver getName]] sg13g2_buf_16
      puts [format "ECO slew  %-60s %s, %s now sg13g2_buf_16" [$net getName] $reason [$driver getName]]
    } elseif {[llength $loads] > 2} {
      split_loads $driver $reason
    } else {
      # Diodes that antenna repair hung on the old route would pull the new
      # wire back along it. They go, and antenna repair after routing adds
      # what the new route needs.
      foreach iterm [$net getITerms] {
        if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      lassign [$driver getLocation] x y
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + ($load_x - $x) / (2.0 * [llength $loads])}]
        set y [expr {$y + ($load_y - $y) / (2.0 * [llength $loads])}]
      }
      set buffer [insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_16 \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
        -buffer_name eco_clock_repeater -net_name eco_clock_repeat]
      set buffer [sta::sta_to_db_inst $buffer]
      [[$buffer findITerm A] getNet] setSigType CLOCK
      puts [format "ECO slew  %-60s %s, repeater %s halfway" [$net getName] $reason [$buffer getName]]
    }
  }
}
step_done "clock-pin slew"

# ================================================================
# Electrical repair
# ================================================================

# OpenSTA should read the SRAMs' bus-level max_capacitance. An SRAM output
# over the specification's limit that its check does not list gets the
# limit set on the pin, so that the repair below sees it.
set sram_cap_limit 64.0
set sram_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sram_outputs $iterm
    }
  }
}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set listed [sta::redirect_string_end]
set over    0
set missing 0
foreach iterm $sram_outputs {
  if {[net_cap [$iterm getNet]] <= $sram_cap_limit} {
    continue
  }
  incr over
  set pin [sta::find_pin [$iterm getName]]
  if {[string first "[get_full_name $pin] " $listed] < 0} {
    set_max_capacitance [expr {$sram_cap_limit / 1e3}] $pin
    incr missing
  }
}
puts "ECO sram  $over outputs over $sram_cap_limit fF, $missing of them without the limit in OpenSTA"

# The block is routed again after the edits, so every SRAM output above 60%
# of its limit gets a buffer at the pin (runs R4 and R5 left one each at
# 67 and 68 fF, from 80% and 70%).
# The resizer leaves nets that a macro drives.
set sram_margin 0.60
foreach iterm $sram_outputs {
  set net  [$iterm getNet]
  set load [net_cap $net]
  if {$load <= $sram_margin * $sram_cap_limit} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - 2000}]
  } else {
    set y [expr {[$box yMax] + 2000}]
  }
  set buffer [insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] \
    -buffer_name eco_sram_buffer -net_name eco_sram_out]
  puts [format "ECO sram  %-60s load %5.1f fF, buffered by %s" \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $load [[sta::sta_to_db_inst $buffer] getName]]
}

# SRAM pins at the end of nets that span more than SRAM_REACH get a driver
# or receiver of their own beside the macro. Run R6 left a read output at
# 69 fF on a net of 254 um and a data input at 0.608 ns of slew on one of
# 377 um, both under the load rule above when the ECO read them.
set sram_reach 150.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set span [$net getTermBBox]
    if {([$span dx] + [$span dy]) / 1e3 <= $sram_reach} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
      set y [expr {[$box yMin] - 2000}]
    } else {
      set y [expr {[$box yMax] + 2000}]
    }
    set location [list [expr {$x / 1e3}] [expr {$y / 1e3}]]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_4 \
        -location $location -buffer_name eco_sram_buffer -net_name eco_sram_out
    } elseif {[$iterm isInputSignal]} {
      insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sg13g2_buf_4 \
        -location $location -buffer_name eco_sram_receiver -net_name eco_sram_in
    } else {
      continue
    }
    puts [format "ECO sram  %-60s net spans %6.1f um, local buffer" $pin_name \
      [expr {([$span dx] + [$span dy]) / 1e3}]]
  }
}

# Rerouting took an SRAM data input from within its limit to 24% over it
# in run R4, and to 3% over from a 20% margin in run R5
repair_design -slew_margin 30 -cap_margin 30
step_done "electrical repair"

# ================================================================
# Timing repair
# ================================================================

remove_delay_chains "before repair"

# Run R4's worst path crossed the die on a scan flop's Q and a hold buffer,
# both of the smallest size, at 1.2 and 1.5 ns of slew, and run R5's on
# the same pair. Such nets move when the block is routed again, so weak
# drivers of heavy nets within 1 ns of setup slack go up a size before the
# timing repair below.
set stronger {sg13g2_buf_1 {X sg13g2_buf_4} sg13g2_buf_2 {X sg13g2_buf_4} sg13g2_sdfrbpq_1 {Q sg13g2_sdfrbpq_2}}
set upsized  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $stronger $master]} {
    continue
  }
  lassign [dict get $stronger $master] output bigger
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set load [net_cap $net]
  set pin  [get_pins [$inst getName]/$output]
  if {$load < 60.0 || [get_property $pin slack_max] > 1.0} {
    continue
  }
  replace_cell [get_cells [$inst getName]] $bigger
  dict set upsized [$inst getName] 1
  puts [format "ECO weak  %-60s %-18s %6.1f fF, now %s" [$inst getName] $master $load $bigger]
}

# Edited nets carry placement estimates, and the block is routed again. In
# run R4 the running-sum path came out 0.17 ns below this repair's figure,
# and in run F1 the first round lost 0.34 ns to extraction, so setup aims
# ECO_SETUP_MARGIN above zero, the sign-off goal and that loss.
set setup_margin $::env(ECO_SETUP_MARGIN)

# The resizer can stop on its own global routes (RSZ-0074 in run F11's
# third round), with the block half edited. The round then leaves a mark
# and stops, and eco.mk runs it again without edits.
proc repair_setup {args} {
  if {[catch {repair_timing -setup -setup_margin $::setup_margin -verbose {*}$args} message]} {
    set mark [open $::env(RESULTS_DIR)/eco_repair_stopped w]
    puts $mark $message
    close $mark
    utl::error FLW 2 "ECO round $::env(ECO_ROUND): setup repair stopped: $message"
  }
}
file delete -force $::env(RESULTS_DIR)/eco_repair_stopped

repair_timing -hold -hold_margin 0.05 -verbose
repair_setup

# Delay chains that this repair strung are removed, and the paths through
# them repaired again without new buffers
if {[remove_delay_chains "after repair"] > 0} {
  repair_timing -hold -hold_margin 0.05 -verbose
  repair_setup -skip_buffering
}

# Endpoints that hold repair leaves (RSZ-0064) get a delay cell at the pin
# where the setup slack can pay for it
set delay_cell sg13g2_dlygate4sd3_1
set delay_count 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] < 1.0} {
    puts "ECO hold  [get_full_name $pin] left, setup slack [get_property $pin slack_max]"
    continue
  }
  insert_buffer -load_pins $pin -buffer_cell $delay_cell \
    -buffer_name eco_hold_delay -net_name eco_hold
  incr delay_count
  puts "ECO hold  [get_full_name $pin] delay cell added"
}
step_done "timing repair"

# ================================================================
# Legalization
# ================================================================

# Cells that the edits left alone are locked, so that legalization moves
# only new and resized cells and every other wire stays valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO legalization  [llength $locked] cells locked"
step_done "legalization"

# ================================================================
# Changed nets
# ================================================================

# A net needs a new wire where its pins changed (new, removed or resized
# cells, split nets) or a cell on it moved. Every other net keeps its wire.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}

# The clock trunk's nets, on their non-default rule, are routed again in
# every round that routes at all. In run F7 the incremental router left
# eight of them open where it had routed around them, with no violation
# reported.
if {[dict size $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set changed [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets  [dict size $changed] changed, $destroyed wires removed, [expr {[llength [$block getNets]] - [dict size $changed]}] nets kept"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set edited [figures edited]
step_done "global route"

# ================================================================
# Detailed route
# ================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5]

# The router can stop on a pin of an untouched net that it finds no access
# point for (DRT-1231), or on an untouched wire that it reads back as
# non-orthogonal (DRT-1010). The nets that its messages name lose their
# wires too, and the route is run again.
proc route_changed {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [split $text \n] {
      if {![regexp {ERROR DRT-(1010|1231)} $line]} {
        continue
      }
      if {[regexp {on net (\S+)} $line all name] && [set net [$::block findNet $name]] ne "NULL"} {
        dict set nets [$net getName] $net
      }
      foreach {all inst_name term_name} [regexp -all -inline {([^ /()]+)/([^ /().,]+)} $line] {
        set inst [$::block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    set removed 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO route  wire of $name removed after $message"
        incr removed
      }
    }
    if {$removed == 0} {
      error $message
    }
  }
  error "ECO route stopped three times"
}

# A round with no changed net keeps every wire
if {[dict size $changed] > 0} {
  route_changed
}
step_done "detailed route"

# ================================================================
# Antennas
# ================================================================

# Only rerouted nets can break an antenna rule. The router's own repair
# adds diodes to those and routes them again, as the flow's stage does.
for {set round 1} {[dict size $changed] > 0 && $round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} {
    break
  }
  if {![repair_antennas]} {
    break
  }
  route_changed
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
step_done "antennas"

if {![design_is_routed -verbose]} {
  utl::error FLW 2 "ECO result is not fully routed"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/5_1_grt.sdc
puts [format "ECO block time %d s" [expr {[clock seconds] - $block_start}]]
