# ----------------------------------------------------------------
# route_post.tcl  Nets routed again after the detailed route
# ----------------------------------------------------------------

# Not hooked into the flow: the layout of the current netlist needs no net
# routed again. It runs at commit af9342e (release 1.3), where
# flow/config.mk sets POST_DETAIL_ROUTE_TCL to flow/route_post.tcl.
#
# Hook after the flow's detailed route and its antenna repair (the
# detailed-route stage's design is open, its router arguments in the
# global all_args; the hook runs inside a procedure). Each net named in route_again.txt loses its wire and is
# routed again by the incremental global and detailed router, with every
# other wire kept. The stage then checks antennas and that every net is
# routed, as for the first route.
#
# Why: the detailed router can leave a jog a few nanometres off its track
# that it does not report and that the kit's rule deck marks. In runs F10
# and F11 the sign-off DRC marked one Metal2 notch (rule M2.b, 0.205 um)
# in net u_sample_path.channel_out[374] at (2148.48, 329.53) um: a wire at
# x = 2148.475 um beside its via at x = 2148.480 um, laid by the base
# block's detailed route; the router reported no violation. Routed again
# alone on the same block, the net stays on its track (run J1).
#
# A listed net that the block does not hold stops the stage: the list
# names nets of this netlist, and a name that no longer matches would
# leave the fault in place without a word.

set again_dir  [file dirname [file normalize [info script]]]
set again_file [file join $again_dir route_again.txt]
set again_block [ord::get_db_block]
set again_nets {}
set again_fh [open $again_file r]
foreach line [split [read $again_fh] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  # Names as the netlist writes them; the database escapes brackets
  set net [$again_block findNet [regsub -all {([][])} $line {\\\1}]]
  if {$net eq "NULL"} {
    close $again_fh
    utl::error FLW 31 "route_again.txt names net $line, which the block does not hold"
  }
  if {[$net getWire] eq "NULL"} {
    close $again_fh
    utl::error FLW 32 "route_again.txt names net $line, which has no wire"
  }
  lappend again_nets $net
}
close $again_fh

if {[llength $again_nets] > 0} {
  # The stage has erased the global-route stage's variables, so its
  # layer settings are read from their files beside this script
  source [file join $again_dir fastroute.tcl]
  source [file join $again_dir route_global_pre.tcl]
  global_route -start_incremental
  foreach net $again_nets {
    puts "Route again  [$net getName]: wire removed"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  foreach net $again_nets {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 33 "net [$net getName] was not routed again"
    }
  }
  puts "Route again  [llength $again_nets] nets routed again"
}
