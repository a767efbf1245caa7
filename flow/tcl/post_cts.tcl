set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each SRAM clock pin hangs on the net of its own clock tree whose arrival is nearest its data
# registers' (sram_clock.tcl), never behind another gate, which would change its enable
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] sram_clock.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::sram_clock::attach $::sram_clocks clk_core
estimate_parasitics -placement
::sram_clock::pad $::sram_clocks clk_core

# clk_cfg reaches its flops as late as clk_core, so that crossings keep their hold margin
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
puts "clock: mean arrival at slow, clk_core $core_arrival ps, clk_cfg $cfg_arrival ps"
set port_net [[$block findBTerm clk_cfg] getNet]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 2}]]

# a chain of buffers behind the port: the first one gives the delay of a stage, which sizes the rest
proc add_cfg_delay {count location} {
  set port_net [[[ord::get_db_block] findBTerm clk_cfg] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set name "clk_cfg_delay_$::cfg_delays"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$port_net getName] -location $location -buffer_name $name -net_name $name
    incr ::cfg_delays
  }
  estimate_parasitics -placement
  return [mean_clock_arrival clk_cfg slow]
}
set ::cfg_delays 0
# the first buffer also unloads the port's driver, so the stage delay is read from the second
if {$core_arrival - $cfg_arrival > 40} {
  set before [add_cfg_delay 1 $location]
  set cfg_arrival [add_cfg_delay 1 $location]
  set step [expr {max(5.0, $cfg_arrival - $before)}]
  set more [expr {int(($core_arrival - $cfg_arrival) / $step)}]
  if {$more > 0} {
    set cfg_arrival [add_cfg_delay $more $location]
  }
}
while {$core_arrival - $cfg_arrival > 12 && $::cfg_delays < 150} {
  set cfg_arrival [add_cfg_delay 1 $location]
}
set added $::cfg_delays
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
puts "clock: $added delay buffers on clk_cfg, mean arrival $cfg_arrival ps against $core_arrival ps"
if {abs($core_arrival - $cfg_arrival) > 50} {
  error "clk_cfg and clk_core insertion still differ by [expr {$core_arrival - $cfg_arrival}] ps"
}

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(GRISON_SDC)
estimate_parasitics -placement
# GRISON_POST_CTS_REPAIR names what is repaired here: "setup hold" by default, "hold", or "none" for a pass
# that must reach routing before timing is worked on
set repair {setup hold}
if {[info exists ::env(GRISON_POST_CTS_REPAIR)]} {
  set repair $::env(GRISON_POST_CTS_REPAIR)
}
puts "post_cts: repairing [expr {$repair eq {none} ? {nothing} : $repair}]"
if {"setup" in $repair && "hold" in $repair} {
  repair_timing_helper
} elseif {"hold" in $repair} {
  repair_timing_helper -hold
} elseif {"setup" in $repair} {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
