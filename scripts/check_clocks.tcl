source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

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
set share [expr {100.0 * $gated / $flops}]
puts "gated flops: $gated of $flops ([format %.1f $share]%), [format %.1f [expr {100.0 * $leaf_gated / $flops}]]% behind two gates or more"
if {$share < 90} {
  puts "FAIL gated-flop share [format %.1f $share]% is under 90%"
  incr failures
}

# insertion delay and skew of each tree at each corner, once the tree is built
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} {
  source $::env(LAYER_PARASITICS_FILE)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(GRISON_SDC)
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set means {}
    foreach clock {clk_core clk_cfg} {
      set mean [mean_clock_arrival $clock $corner]
      dict set means $clock $mean
      puts "$corner $clock: mean insertion [format %.1f $mean] ps"
    }
    set apart [expr {abs([dict get $means clk_core] - [dict get $means clk_cfg])}]
    if {$apart > 50} {
      puts "FAIL $corner: clk_cfg and clk_core insertion differ by [format %.1f $apart] ps"
      incr failures
    }
    report_clock_skew -setup -scenes $corner -digits 1
  }
}

if {$failures} {
  exit 1
}
puts "check_clocks: pass"
