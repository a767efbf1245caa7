set block [ord::get_db_block]

# SRAM clock pins leave the tree builder, which would give them a macro tree of their own
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock: [llength $::sram_clocks] SRAM clock pins held back from the tree"
