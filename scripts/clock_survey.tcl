# Clock arrivals of a database with its tree built: for each clock the spread of its registers'
# arrivals at both corners (the signoff SDC helper's own measure), 50 ps bins at slow, the arrival at
# the root gate and the core reset register, and the count of clock cells by name. Run through the
# flow's 'run' target with REPORT_ODB and REPORT_PARASITICS (placement, global_route or spef).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(GRISON_SDC)
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  spef { foreach c {slow fast} { read_spef -corner $c [file rootname $::env(REPORT_ODB)].spef } }
  default {
    puts "FAIL unknown REPORT_PARASITICS $::env(REPORT_PARASITICS)"
    exit 1
  }
}
source /opt/signoff/sdc.tcl
proc ps {s} { return [format %.1f [expr {$s * 1e12}]] }
foreach clock {clk_core clk_cfg} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins { if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] } }
    set times [lsort -real $times]
    set n [llength $times]
    set q {}
    foreach f {0 0.01 0.1 0.5 0.9 0.99 1} { lappend q [ps [lindex $times [expr {min($n - 1, int($f * $n))}]]] }
    puts "$clock $corner: $n registers, mean [ps [dict get $means $corner]] ps; min 1% 10% 50% 90% 99% max: $q"
  }
  # histogram of 50 ps bins at slow
  set bins [dict create]
  dict for {pin corners} $pins {
    set t [expr {int([dict get $corners slow] * 1e12 / 50) * 50}]
    dict incr bins $t
  }
  puts "$clock slow bins: [lsort -integer -index 0 -stride 2 $bins]"
}
foreach name {u_cg_core.u_icg/CLK u_cg_core.u_icg/GCLK rst_core$_DFF_P_/CLK} {
  set pin [sta::find_pin $name]
  if {$pin eq ""} { puts "$name: no such pin"; continue }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $found { dict for {corner t} $corners { puts "$name $clock $corner [ps $t] ps" } }
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(delaybuf|clk_cfg_delay|clk_wake_delay|clkbuf|clkload|wire|hold|sram_clock)} [$inst getName] -> kind]} { dict incr counts $kind }
}
puts "clock cells by name: $counts"
