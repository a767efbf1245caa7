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

# placement or global-route parasitics, whichever the database has
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts "== $corner"
  report_worst_slack -max -corner $corner -digits 1
  report_worst_slack -min -corner $corner -digits 1
  report_tns -max -corner $corner -digits 1
}
puts "== 20 worst setup paths at slow"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "== worst setup path at slow"
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
