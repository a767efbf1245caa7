source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)

set in [open $::env(GRISON_SDC)]
set lines [split [read $in] \n]
close $in

# the flow's SDC takes its mode from the environment and the tree's state from the session, so the
# copy fixes both in their place and keeps every other line, the reasons of the exceptions with them
set first [lsearch -exact $lines "set mode func"]
set last [lsearch -glob $lines "set tree_built *"]
if {$first < 0 || $last < $first} {
  error "$::env(GRISON_SDC): no mode and tree selection to fix"
}
set lines [lreplace $lines $first $last "set mode $mode" "set tree_built 1"]
if {[lsearch -glob $lines {*::env(*}] >= 0 || [lsearch -glob $lines {*::clock_tree_built*}] >= 0} {
  error "$::env(GRISON_SDC): the copy still reads the environment or the session"
}

set sdc $::env(VIEWS_DIR)/${design}_$mode.sdc
set out [open $sdc.tmp w]
puts -nonewline $out [join $lines \n]
close $out

# the copy must read on the block and build propagated clocks
source $sdc.tmp
set clocks [all_clocks]
if {![llength $clocks]} {
  error "$sdc.tmp: no clock"
}
foreach clock $clocks {
  if {![$clock is_propagated]} {
    error "$sdc.tmp: [get_name $clock] is not propagated"
  }
  puts "[get_name $clock]: period [format %g [get_property $clock period]], propagated"
}

file rename -force $sdc.tmp $sdc
puts "constraints $sdc: mode $mode, clock tree built"
