source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# with both corners loaded, write_timing_model gives the fast model the slow corner's clock to output,
# which hides hold misses at the top
if {[llength $::env(CORNERS)] != 1} {
  error "CORNERS = $::env(CORNERS): a timing model is written with one corner loaded"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

read_spef $::env(VIEWS_DIR)/$design.spef
puts "parasitics from $::env(VIEWS_DIR)/$design.spef"

# write_timing_model adds a clock port's driving cell to every arc of the model,
# so the functional view's constraints are read without one on the clock ports
set in [open $::env(VIEWS_DIR)/${design}_func.sdc]
set text [read $in]
close $in
if {[regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
  error "${design}_func.sdc: no set_driving_cell on \[all_inputs\] to take off the clock ports"
}
set sdc $::env(OBJECTS_DIR)/${design}_model.sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out
source $sdc

set corner [dict get {slow ss fast ff} $::env(CORNERS)]
set lib $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib.tmp

set in [open $lib.tmp]
set text [read $in]
close $in

# a pin for every port, a clock pin for every clock
if {![regexp [string map [list NAME $design] {\n *cell \("NAME"\) \{}] $text]} {
  error "$lib.tmp: no cell $design"
}
set pins [dict create]
foreach {match name} [regexp -all -inline {\n *pin\("([^"]+)"\) \{} $text] {
  dict set pins $name 1
}
foreach bterm [$block getBTerms] {
  if {![dict exists $pins [$bterm getName]]} {
    error "$lib.tmp: no pin [$bterm getName]"
  }
}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {![regexp [string map [list NAME $name] {pin\("NAME"\) \{[^{}]*\n *clock : true;}] $text]} {
      error "$lib.tmp: $name is not a clock pin"
    }
  }
}
set arcs [regexp -all {\n *timing\(\) \{} $text]
if {!$arcs} {
  error "$lib.tmp: no timing arcs"
}

file rename -force $lib.tmp $lib
puts "timing model $lib: [dict size $pins] pins, $arcs timing groups, corner $::env(CORNERS)"
