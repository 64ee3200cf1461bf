# Clock tree setup

# The platform estimates clock wires at 51 ohm/um, but the tree's trunks run
# on M5 at about 19, so the tree builder and the repair after it see the
# latency that the router will give.
set_wire_rc -clock -layer M5

# SRAM clock pins
#
# The tree builder hangs macros on a tree of their own and clocks them well
# ahead of the registers, which costs hold buffers on every SRAM input. The
# pins leave the clock net here and join the register tree after it is
# built.
set ::cmt_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::cmt_macro_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::cmt_macro_clocks] SRAM clock pins taken off the tree"
