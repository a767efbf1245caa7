source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
# func mode only: with scan_en held at 1 (shift), OpenSTA passes no rising edge through a clock
# gate held open, so registers behind gates would go untimed; sign-off times shift mode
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
  spef {
    # the routed database's extraction, read once for each corner, as sign-off reads it
    set spef [file rootname $::env(REPORT_ODB)].spef
    if {![file exists $spef]} {
      puts "FAIL no $spef beside the database"
      exit 1
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  none {
  }
  default {
    puts "FAIL unknown REPORT_PARASITICS $parasitics"
    exit 1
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

# violating endpoints by register, with bit indices dropped, and by the pin they end on
proc by_register {delay scene} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
  set text [sta::redirect_string_end]
  set count [dict create]
  set ::worst [dict create]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> endpoint pin slack]} {
      continue
    }
    dict incr pins $pin
    regsub -all {\[[0-9]+\]} $endpoint {} register
    regsub {\$_[A-Z_]+$} $register {} register
    dict incr count $register
    if {![dict exists $::worst $register] || $slack < [dict get $::worst $register]} {
      dict set ::worst $register $slack
    }
  }
  set registers [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $count]]
  puts "[llength $registers] registers, [::tcl::mathop::+ 0 {*}[dict values $count]] endpoints, by pin: $pins"
  foreach register [lrange $registers 0 39] {
    puts [format "%8.1f %6d  %s" [dict get $::worst $register] [dict get $count $register] $register]
  }
}
puts "== violating setup endpoints at slow by register"
by_register max slow
puts "== violating hold endpoints at fast by register"
by_register min fast
puts "== violating hold endpoints at slow by register"
by_register min slow
puts "== worst hold path at fast"
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1
