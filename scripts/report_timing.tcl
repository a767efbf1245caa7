source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(REPORT_TREE_BUILT)] && $::env(REPORT_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(GRISON_SDC)

# wires from placement by default, from global routing, or none for a netlist
set parasitics placement
if {[info exists ::env(REPORT_PARASITICS)]} {
  set parasitics $::env(REPORT_PARASITICS)
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
  puts "== $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
puts "== 20 worst setup paths at slow"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "== worst setup path at slow"
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
