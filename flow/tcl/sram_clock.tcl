# Hangs each SRAM clock pin on the net of its own clock tree whose clock arrives nearest to the
# mean clock arrival of the registers that feed the SRAM's inputs, so that the macro is clocked
# with its data rather than at the end of the tree (run r08: SRAM clocks on the nearest leaf came
# 280 ps after their data registers' at FF, and the SRAM inputs led the hold misses).
#
# Needs: ::sram_clocks from clock.tcl ({instance root-net} pairs), a built tree, propagated clocks,
# placement parasitics, and /opt/signoff/sdc.tcl sourced (for ::clock_arrival).
# Candidates are the root net and every net of the buffered tree below it, never past a clock
# gate (which would change the macro's enable) and never after an odd number of inversions.

namespace eval ::sram_clock {
  # picoseconds of clock arrival that one micron of unbuffered wire from the net's driver costs
  variable ps_per_um 0.25
  # no candidate whose driver is farther than this from the macro's clock pin
  variable max_um 150.0
  # the corner whose arrivals are compared
  variable corner slow
}

# {net parity} for the root net and every net below it through buffers and inverters
proc ::sram_clock::tree_nets {net {parity 0}} {
  set found [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set flip [expr {[regexp {^(CKINV|INV)} $master] ? 1 - $parity : $parity}]
        lappend found {*}[tree_nets $output $flip]
      }
    }
  }
  return $found
}

proc ::sram_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock arrival in ps at an STA pin, rising and upright, at the chosen corner; "" if none
proc ::sram_clock::arrival_ps {pin clock} {
  variable corner
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# mean clock arrival in ps of the registers in the fan-in of the macro's inputs, and their count
proc ::sram_clock::target_ps {inst_name clock latency_by_pin} {
  variable corner
  set inputs {}
  foreach pin [get_pins -quiet "$inst_name/*"] {
    set lib_port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && $lib_port ne "clk"} {
      lappend inputs $pin
    }
  }
  set times {}
  set seen {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set name [get_full_name $start]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set key "$name/CLK"
    if {[dict exists $latency_by_pin $key]} {
      lappend times [dict get $latency_by_pin $key]
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

proc ::sram_clock::attach {sram_clocks clock} {
  variable ps_per_um
  variable max_um
  variable corner
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # register clock latencies of the tree as it stands, by clock pin name
  set latency_by_pin {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
      if {[dict exists $corners $corner]} {
        dict set latency_by_pin [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  if {![dict size $latency_by_pin]} {
    error "sram_clock: no register latencies of $clock at $corner"
  }
  # every choice is made on the tree as it stands, and the pins are connected after
  set choices {}
  foreach entry $sram_clocks {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set target [target_ps $name $clock $latency_by_pin]
    if {![llength $target]} {
      error "sram_clock: no clocked register feeds $name"
    }
    lassign $target target_ps registers
    set best ""
    set best_cost -1
    set root [$block findNet $root_name]
    foreach candidate [tree_nets $root] {
      lassign $candidate net parity
      if {$parity} {
        continue
      }
      set drv [driver $net]
      if {$drv eq "NULL"} {
        continue
      }
      lassign [$drv getAvgXY] found dx dy
      set um [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$um > $max_um} {
        continue
      }
      set arrival [arrival_ps [sta::find_pin "[[$drv getInst] getName]/[[$drv getMTerm] getName]"] $clock]
      if {$arrival eq ""} {
        continue
      }
      set cost [expr {abs($arrival - $target_ps) + $ps_per_um * $um}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $net $arrival $um]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "sram_clock: no net of $root_name within $max_um um of $name"
    }
    lassign $best net arrival um
    lappend choices [list $pin $net]
    set ::sram_clock::targets($name) $target_ps
    set ::sram_clock::chosen($name) $arrival
    puts [format "clock: %s clk on %s, driver at %.1f ps against %.1f ps for its %d input registers (%s), %.1f um away" \
      $name [$net getName] $arrival $target_ps $registers $corner $um]
  }
  foreach choice $choices {
    lassign $choice pin net
    $pin connect $net
  }
}

# a macro whose best net still arrives early gets a chain of buffers of its own in front of its
# clock pin, up to 50 ps before the mean arrival of its input registers. With the tree's latency
# balancing off the macros sit under one gate and their registers under three, 100 to 320 ps
# later (run r09). The 50 ps lead is the hold that the macro's inputs need at every corner, which
# its read data registers can spare.
namespace eval ::sram_clock {
  variable pad_cell BUFx4f_ASAP7_75t_L
  variable lead_ps 50.0
  # gaps smaller than this stay, since a stage costs about 16 ps at SS
  variable pad_min_ps 30.0
}

# arrival at the output of the newest buffer in front of a macro's clock pin
proc ::sram_clock::pad_arrival {label clock} {
  # arrivals at a new buffer exist only once the block is timed again
  sta::worst_slack_cmd max
  set arrival [arrival_ps [sta::find_pin "$label/Y"] $clock]
  if {$arrival eq ""} {
    error "sram_clock: no $clock arrival at $label/Y"
  }
  return $arrival
}

proc ::sram_clock::add_stages {name count} {
  variable pad_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set i 0} {$i < $count} {incr i} {
    set label "sram_clk_pad_$::sram_clock::pads"
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "$name/clk"] -location $location \
      -buffer_name $label -net_name $label
    incr ::sram_clock::pads
  }
  return $label
}

proc ::sram_clock::pad {sram_clocks clock} {
  variable pad_min_ps
  variable lead_ps
  variable targets
  variable chosen
  set ::sram_clock::pads 0
  set early {}
  foreach entry $sram_clocks {
    set name [lindex $entry 0]
    set aim($name) [expr {$targets($name) - $lead_ps}]
    if {$aim($name) - $chosen($name) > $pad_min_ps} {
      lappend early $name
    }
  }
  if {![llength $early]} {
    puts "clock: no SRAM clock more than $pad_min_ps ps before its aim"
    return
  }

  # one stage each gives the stage delay, which sizes the rest
  foreach name $early {
    set last($name) [add_stages $name 1]
  }
  estimate_parasitics -placement
  foreach name $early {
    set now [pad_arrival $last($name) $clock]
    set step [expr {max(5.0, $now - $chosen($name))}]
    set more [expr {int(($aim($name) - $now) / $step)}]
    if {$more > 0} {
      set last($name) [add_stages $name $more]
    }
  }
  estimate_parasitics -placement
  foreach name $early {
    puts [format "clock: %s clk at %.1f ps after its own buffers, its input registers at %.1f ps" \
      $name [pad_arrival $last($name) $clock] $targets($name)]
  }
  puts "clock: $::sram_clock::pads buffers in front of SRAM clock pins"
}
