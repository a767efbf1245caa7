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

# the wake registers drive the root gate's enable, so post_cts.tcl clocks them on an early branch
set ::wake_registers {}
foreach inst [$block getInsts] {
  if {[string match u_wake/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend ::wake_registers [$inst getName]
    [$inst findITerm CLK] disconnect
  }
}
puts "clock: [llength $::wake_registers] wake registers held back from the tree"

# the root gate stands at the clock entry, and every gate below it beside its registers
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root [$block findInst u_cg_core.u_icg]
if {$root eq "NULL"} {
  error "clock: no root gate u_cg_core.u_icg"
}
$root setLocation [expr {[$box xMax] + 6 * $dbu}] [$box yMin]

# the root and unit gates drive the die's trunk, so they take the stronger LVT gate
set strong [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[regexp {^u_cg_[a-z]+\.u_icg$} [$inst getName]]} {
    $inst swapMaster $strong
  }
}
source [file join [file dirname [info script]] gate_clone.tcl]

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

# the tree builder moves clock gates towards the middle of their sinks: on r17's placement it took
# the root gate from beside the port (x = 6.3 um) to the die's centre (x = 201.3 um), so that the
# port net crossed half the die ungated and the gate was clocked 179 ps after the port (r17h record,
# Clock arrivals). FIRM holds it at the clock entry through the tree and the repairs after it.
$root setPlacementStatus FIRM
