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

# root and unit gates stand at the clock entry, so that the unit trees start from one point
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set gate_x [expr {[$box xMax] + 6 * $dbu}]
set gate_y [$box yMin]
set unit_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cg_[a-z]+\.u_icg$} [$inst getName]]} {
    $inst setLocation $gate_x $gate_y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set gate_y [expr {$gate_y + 2 * $row_height}]
    lappend unit_gates [$inst getName]
  }
}
puts "clock: [join $unit_gates {, }] at the clk_core port"

# placement's repair buffers on the port net would drag the root gate's input back to their old places
set port_buffers {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set rounds 0
while {[llength $port_buffers] && $rounds < 4} {
  incr rounds
  puts "clock: removing $port_buffers from the clk_core port net"
  remove_buffers {*}$port_buffers
  set port_buffers {}
  foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
detailed_placement
