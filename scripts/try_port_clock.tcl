# Runs a post-tree script (TRY_POST_CTS, by default flow/tcl/post_cts.tcl) on a clock-tree
# snapshot taken before it (4_1_pre_repair_hold_setup.odb, written with CTS_SNAPSHOTS=1), without
# its timing repair, and reports the registers on port paths against their clock's mean arrival at
# both corners (flow/tcl/port_clock.tcl) and the worst slack. Run through the flow's "run" target:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run \
#     RUN_SCRIPT=scripts/try_port_clock.tcl REPORT_ODB=<snapshot>
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source [file join [file dirname [info script]] .. flow tcl setup.tcl]
set ::env(SIGNOFF_MODE) flow
source $::env(GRISON_SDC)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. flow tcl port_clock.tcl]

# what clock.tcl held back before the tree, as the snapshot shows it
set block [ord::get_db_block]
set ::sram_clocks {}
set ::wake_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst findITerm clk] getNet] ne "NULL"} {
      error "[$inst getName] clk is connected: not a snapshot from before the post-tree script"
    }
    # every macro is clocked by the root gate's output in the RTL
    lappend ::sram_clocks [list [$inst getName] gclk_core]
  } elseif {[string match u_wake/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend ::wake_registers [$inst getName]
  }
}

set ::env(GRISON_POST_CTS_REPAIR) none
set script [expr {[info exists ::env(TRY_POST_CTS)] ? $::env(TRY_POST_CTS) : [file join [file dirname [info script]] .. flow tcl post_cts.tcl]}]
source $script

foreach corner {slow fast} {
  set ::port_clock::corner $corner
  set means [::port_clock::means]
  set registers [::port_clock::registers]
  lassign [::port_clock::survey $registers $means] early late worst
  set over 0
  foreach entry [concat $early $late] {
    lassign $entry name clock ps mean
    if {abs($ps - $mean) > 50.0} {
      incr over
    }
  }
  puts [format "try_port_clock: %s: %d port registers, worst %.1f ps from the mean, %d over 50 ps, means %s" \
    $corner [llength $registers] $worst $over $means]
  ::port_clock::report $registers $means
}
report_worst_slack -max
report_worst_slack -min
