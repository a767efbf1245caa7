# Registers on port paths against their clock's mean arrival at both corners, on a database whose
# tree is built (REPORT_ODB), with placement parasitics. Run through the flow's "run" target:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run \
#     RUN_SCRIPT=scripts/report_port_clock.tcl REPORT_ODB=<database>
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(GRISON_SDC)
source /opt/signoff/sdc.tcl
set flow_tcl [file join [file dirname [info script]] .. flow tcl]
source [file join $flow_tcl sram_clock.tcl]
source [file join $flow_tcl port_clock.tcl]
estimate_parasitics -placement

foreach corner {slow fast} {
  set ::port_clock::corner $corner
  set means [::port_clock::means]
  set registers [::port_clock::registers]
  if {![llength $registers] || ![dict size $means]} {
    puts "FAIL no port registers or no clock arrivals"
    exit 1
  }
  lassign [::port_clock::survey $registers $means] early late worst
  set over 0
  foreach entry [concat $early $late] {
    lassign $entry name clock ps mean
    if {abs($ps - $mean) > 50.0} {
      incr over
    }
  }
  puts [format "report_port_clock: %s: %d port registers, %d early and %d late by more than %.0f ps, worst %.1f ps from the mean, %d over 50 ps, means %s" \
    $corner [llength $registers] [llength $early] [llength $late] $::port_clock::tolerance_ps $worst $over $means]
  ::port_clock::report $registers $means
}
