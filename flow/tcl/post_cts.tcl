set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the buffered tree that grew from a net and clock flops directly
proc register_leaves {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
      set flops 1
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return [lsort -unique $leaves]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# each SRAM clock pin hangs on the register leaf of its own clock net whose driver is nearest,
# never behind another gate, which would change its enable
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best [$block findNet $root_name]
  set best_distance -1
  foreach leaf [register_leaves $best] {
    set place [driver_location $leaf]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "clock: $name clk on [$best getName], [expr {$best_distance / double($dbu)}] um from its driver"
}

# clk_cfg reaches its flops as late as clk_core, so that crossings keep their hold margin
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set cfg_arrival [mean_clock_arrival clk_cfg slow]
puts "clock: mean arrival at slow, clk_core $core_arrival ps, clk_cfg $cfg_arrival ps"
set port_net [[$block findBTerm clk_cfg] getNet]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set added 0
while {$core_arrival - $cfg_arrival > 12 && $added < 40} {
  set name "clk_cfg_delay_$added"
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$port_net getName] -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 2}]] -buffer_name $name -net_name $name
  incr added
  estimate_parasitics -placement
  set cfg_arrival [mean_clock_arrival clk_cfg slow]
}
puts "clock: $added delay buffers on clk_cfg, mean arrival $cfg_arrival ps against $core_arrival ps"
if {abs($core_arrival - $cfg_arrival) > 50} {
  error "clk_cfg and clk_core insertion still differ by [expr {$core_arrival - $cfg_arrival}] ps"
}

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(GRISON_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
