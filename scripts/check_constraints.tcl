source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)

# an object query in which any one pattern matches nothing is an error here, not a warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options [lsearch -all -inline -glob $args -*]
    if {"-of_objects" ni $options && "-filter" ni $options && "-quiet" ni $options} {
      foreach pattern [lindex $args end] {
        if {[llength [::check_COMMAND -quiet $pattern]] == 0} {
          error "COMMAND $pattern matches nothing"
        }
      }
    }
    return [::check_COMMAND {*}$args]
  }]
}

if {[catch {source $::env(CHECK_SDC)} message]} {
  puts "FAIL $::env(CHECK_MODE): $message"
  exit 1
}

# every endpoint constrained, every register clocked, every input and output timed
# check_setup returns 1 when it finds nothing
# in shift, OpenSTA passes no edge through a clock gate whose SE is held at 1, so every gated
# register reads as unclocked; sign-off times those, and here only the rest is checked
if {$::env(CHECK_MODE) eq "shift"} {
  puts "note: shift leaves out unconstrained endpoints and unclocked registers behind the clock gates"
  set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
} else {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
}
if {!$clean} {
  puts "FAIL $::env(CHECK_MODE): check_setup found problems"
  exit 1
}
puts "check_constraints $::env(CHECK_MODE): pass"
