# Holds the registers on port paths to their clock's mean arrival. Sign-off wants them within 5%
# of the period (50 ps for clk_core) of the mean at every corner, since the port budgets count
# from the mean. The tree builder balances gated and free branches coarsely: on r17's tree the
# input-port registers were clocked 117 ps before the reference register, and on trial r17h's
# routed database 105 of 451 port registers lay over 50 ps from the mean (runs/r17h-signoff.rst).
#
# A port register is a flop that an input port reaches, or that reaches an output port, through
# enabled timing arcs, scan ports aside. A register that arrives more than ::port_clock::tolerance_ps
# early gets buffers in front of its clock pin, shared by the early registers on the same clock
# net, until it lies within the tolerance. One that arrives late moves to the net of its own gated
# branch (never past a clock gate, never after an inversion) whose driver arrives nearest the
# mean; a register whose whole branch below its gate is late stays, and is listed.
#
# Needs: a built tree, propagated clocks, parasitics, and /opt/signoff/sdc.tcl sourced.
#
# Tried on run r22's tree before its repair (scripts/try_port_clock.tcl, placement parasitics):
# 556 port registers, 7 early and 186 late by more than 20 ps at SS, worst 89.8 ps from the mean
# and 144 over 50 ps (6 at FF). The step moved 108 late registers up their branches and found no
# earlier net for 78; after it the worst was 188.9 ps at SS (160 over 50 ps) and 92.6 ps at FF
# (107 over), because a moved register hangs at the far end of a trunk net and loads it, so that
# the net's other sinks arrive later too. The late half needs a buffer of its own at each late
# group, fed from an earlier net, rather than a move; until then the flow does not call this
# step (grt_repair.tcl names it only on request). On r23's tree a variant that moved a register
# only to a net whose driver lay within 40 um, charged 0.25 ps/um, moved 220 and left the worst
# at 201.5 ps against 109.0: the moves pile onto the same few nets, which the estimate ignores.

namespace eval ::port_clock {
  # picoseconds from the mean that a register may keep; the rest of the 50 ps is left to routing
  variable tolerance_ps 20.0
  variable cell BUFx4f_ASAP7_75t_L
  variable corner slow
  # rounds of buffering; each adds at most one stage in front of every early group
  variable rounds 12
  # the parasitics that arrivals are read with: placement after the tree, global_routing after routing
  variable parasitics placement
  # clock ports, and inputs that are no port path in functional mode
  variable skip_ports {clk_core clk_cfg scan_en scan_in*}
}

proc ::port_clock::registers {} {
  variable skip_ports
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  set found {}
  foreach inst [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] {
    dict set found [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
    dict set found [get_full_name $inst] 1
  }
  set registers {}
  foreach name [dict keys $found] {
    # the wake registers run on an early branch of their own (post_cts.tcl), listed in
    # signoff/grison_imd.toml as offset registers
    if {[string match u_wake/* $name]} {
      continue
    }
    set master [[db_inst $name] getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $name
    }
  }
  return [lsort $registers]
}

# the database's instance for a timer's name, which the database keeps with escaped brackets
proc ::port_clock::db_inst {name} {
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "port_clock: no instance $name in the database"
  }
  return $inst
}

# clock arrival in ps at an instance's clock pin: {clock ps} at the chosen corner, or {}
proc ::port_clock::arrival {name} {
  variable corner
  set pin [sta::find_pin "$name/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    if {[dict exists $corners $corner]} {
      return [list $clock [expr {[dict get $corners $corner] * 1e12}]]
    }
  }
  return {}
}

proc ::port_clock::driver_arrival {net clock} {
  set driver [::sram_clock::driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  sta::worst_slack_cmd max
  return [::sram_clock::arrival_ps [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock]
}

# the nets above a register's clock net through buffers only, nearest first: {net ...}
proc ::port_clock::branch_above {net} {
  set found {}
  while {1} {
    set driver [::sram_clock::driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    lappend found $input
    set net $input
  }
  return $found
}

proc ::port_clock::means {} {
  variable corner
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    set mean [mean_clock_arrival $name $corner]
    if {$mean != 0.0} {
      dict set means $name $mean
    }
  }
  return $means
}

# off: {name clock arrival mean} of each register beyond the tolerance, early or late
proc ::port_clock::survey {registers means} {
  variable tolerance_ps
  # arrivals exist only once the block is timed again after a change
  sta::worst_slack_cmd max
  set early {}
  set late {}
  set worst 0.0
  foreach name $registers {
    set found [arrival $name]
    if {![llength $found]} {
      continue
    }
    lassign $found clock ps
    if {![dict exists $means $clock]} {
      continue
    }
    set mean [dict get $means $clock]
    set off [expr {$ps - $mean}]
    set worst [expr {max($worst, abs($off))}]
    if {$off < -$tolerance_ps} {
      lappend early [list $name $clock $ps $mean]
    } elseif {$off > $tolerance_ps} {
      lappend late [list $name $clock $ps $mean]
    }
  }
  return [list $early $late $worst]
}

proc ::port_clock::run {} {
  variable cell
  variable rounds
  variable tolerance_ps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [registers]
  set means [means]
  lassign [survey $registers $means] early late worst
  puts [format "port_clock: %d port registers, %d early and %d late by more than %.0f ps, worst %.1f ps from the mean" \
    [llength $registers] [llength $early] [llength $late] $tolerance_ps $worst]

  # late registers: up their own branch to the net whose driver arrives nearest the mean
  set moved 0
  set stuck {}
  foreach entry $late {
    lassign $entry name clock ps mean
    set pin [[db_inst $name] findITerm CLK]
    set best ""
    set best_off [expr {$ps - $mean}]
    foreach net [branch_above [$pin getNet]] {
      set at [driver_arrival $net $clock]
      if {$at eq ""} {
        continue
      }
      if {abs($at - $mean) < abs($best_off)} {
        set best $net
        set best_off [expr {$at - $mean}]
      }
    }
    if {$best eq ""} {
      lappend stuck $name
      continue
    }
    $pin connect $best
    incr moved
  }
  estimate_parasitics -$::port_clock::parasitics
  puts "port_clock: $moved late registers moved up their branches, [llength $stuck] without an earlier net below their gate"

  # early registers: a buffer a round in front of each group on one clock net
  set ::port_clock::buffers 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [survey $registers $means] early late worst
    if {![llength $early]} {
      break
    }
    set groups {}
    foreach entry $early {
      set name [lindex $entry 0]
      set net [[[db_inst $name] findITerm CLK] getNet]
      dict lappend groups [$net getName] $name
    }
    dict for {net names} $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach name $names {
        set box [[db_inst $name] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        lappend pins [sta::find_pin "$name/CLK"]
      }
      set count [llength $names]
      set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
      set label "port_clk_delay_$::port_clock::buffers"
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $label -net_name $label
      incr ::port_clock::buffers
    }
    estimate_parasitics -$::port_clock::parasitics
  }
  lassign [survey $registers $means] early late worst
  puts [format "port_clock: %d buffers in front of early registers; now %d early and %d late by more than %.0f ps, worst %.1f ps" \
    $::port_clock::buffers [llength $early] [llength $late] $tolerance_ps $worst]
  foreach entry [concat $early $late] {
    lassign $entry name clock ps mean
    puts [format "port_clock: %s on %s at %.1f ps against a mean of %.1f ps" $name $clock $ps $mean]
  }
}

# one line for each register beyond the tolerance: its offset, place, clock net and the drivers
# above it up to the first clock gate, with their arrivals
proc ::port_clock::report {registers means} {
  variable corner
  set ::sram_clock::corner $corner
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [survey $registers $means] early late worst
  foreach entry [concat $early $late] {
    lassign $entry name clock ps mean
    set inst [db_inst $name]
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set above {}
    set level $net
    while {[llength $above] < 8} {
      set driver [::sram_clock::driver $level]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      set at [::sram_clock::arrival_ps [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"] $clock]
      lappend above [format "%s %s %.0f" [$driver_inst getName] $master $at]
      if {[string match ICG* $master] || [$driver_inst findITerm A] eq "NULL"} {
        break
      }
      set level [[$driver_inst findITerm A] getNet]
      if {$level eq "NULL"} {
        break
      }
    }
    puts [format "port_clock: %s %s %+.1f ps at (%.1f, %.1f) on %s (%d pins), above: %s" $corner $name \
      [expr {$ps - $mean}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] \
      [llength [$net getITerms]] [join $above ", "]]
  }
}

