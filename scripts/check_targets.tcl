source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CHECK_ODB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# stage: a clock tree shows as the tree's buffers, a final database as fill
set tree_buffers 0
set fill 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} {
    incr tree_buffers
  }
  if {[[$inst getMaster] isFiller]} {
    incr fill
  }
}
set stage [expr {$fill ? "final" : $tree_buffers ? "clock tree" : "placement"}]
puts "database $database: $stage ($tree_buffers clock tree buffers, $fill fill cells)"

# gated share: flops with a clock gate between them and their clock port
proc gates_above {net} {
  global gates_of
  set name [$net getName]
  if {[info exists gates_of($name)]} {
    return $gates_of($name)
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      set gates [expr {1 + [gates_above [[$driver findITerm CLK] getNet]]}]
    } else {
      set gates [gates_above [[$driver findITerm A] getNet]]
    }
  }
  set gates_of($name) $gates
  return $gates
}
set flops 0
set gated 0
set leaf_gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} {
    continue
  }
  incr flops
  set gates [gates_above [[$inst findITerm CLK] getNet]]
  if {$gates > 0} {
    incr gated
  }
  if {$gates > 1} {
    incr leaf_gated
  }
}
if {$flops == 0} {
  fail "no flops found"
} else {
  set share [expr {100.0 * $gated / $flops}]
  puts "gated flops: $gated of $flops ([format %.1f $share]%), [format %.1f [expr {100.0 * $leaf_gated / $flops}]]% behind two gates or more"
  if {$share < 90} {
    fail "gated-flop share [format %.1f $share]% is under 90%"
  }
}

# cell mix and area: taps and fill are left out of the cell count, fill also out of the area
set counted 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    dict incr left_out [$master getName]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr left_out [$master getName]
    continue
  }
  incr counted
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
dict for {name count} $left_out {
  puts "left out of the cell count: $count $name"
}
if {$counted == 0} {
  fail "no standard cells found"
} else {
  set slvt_share [expr {100.0 * $slvt / $counted}]
  puts "SLVT cells: $slvt of $counted ([format %.1f $slvt_share]%)"
  if {$slvt_share > 28} {
    fail "SLVT share [format %.1f $slvt_share]% is over 28%"
  }
}

# utilization: standard cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization [format %.1f $utilization]% (cells and taps [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"
set lowest $::env(CHECK_UTIL_MIN)
set highest $::env(CHECK_UTIL_MAX)
if {$utilization < $lowest || $utilization > $highest} {
  fail "utilization [format %.1f $utilization]% is outside $lowest to $highest%"
}

# insertion delay and skew of each tree at each corner
if {$stage eq "placement"} {
  puts "skipped: clock skew and insertion delay, because the database has no clock tree"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(GRISON_SDC)
  set spef [file rootname $database].spef
  if {$stage eq "final" && [file exists $spef]} {
    read_spef $spef
    puts "parasitics: $spef"
  } else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
  }
  foreach corner {slow fast} {
    # report_clock_skew -clocks fails in this OpenROAD, so the report of all clocks is split by clock
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    set skews [dict create]
    set section ""
    foreach line [split $text "\n"] {
      regexp {^Clock (\S+)} $line -> section
      if {[regexp {(-?[0-9.]+)\s+setup skew} $line -> skew]} {
        dict set skews $section $skew
      }
    }
    set means {}
    foreach clock {clk_core clk_cfg} {
      set mean [mean_clock_arrival $clock $corner]
      dict set means $clock $mean
      if {![dict exists $skews $clock]} {
        puts $text
        fail "$corner $clock: no skew in the clock skew report"
        continue
      }
      puts "$corner $clock: mean insertion [format %.1f $mean] ps, setup skew [dict get $skews $clock] ps"
    }
    set apart [expr {abs([dict get $means clk_core] - [dict get $means clk_cfg])}]
    puts "$corner: clk_core and clk_cfg insertion [format %.1f $apart] ps apart"
    if {$apart > 50} {
      fail "$corner: clk_cfg and clk_core insertion differ by [format %.1f $apart] ps, over 50 ps"
    }
  }
}

if {[llength $failures]} {
  puts "check_targets: [llength $failures] failures on the $stage database"
  exit 1
}
if {$stage eq "placement"} {
  puts "check_targets: pass, judged on placement only"
} else {
  puts "check_targets: pass on the $stage database"
}
