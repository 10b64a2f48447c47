# ----------------------------------------------------------------
# cts_pre.tcl  SRAM clock pins taken off the tree
# ----------------------------------------------------------------

# The tree builder balances macro clock pins with the registers. The SRAMs
# must be clocked early instead, so their clock pins leave core_clk here and
# cts_post.tcl hangs them on an early tap of the finished tree.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins off core_clk: [llength $::sram_clock_pins]"
