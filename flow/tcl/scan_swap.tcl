set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its SDFH twin, with the same name, D, CLK and QN
# swapMaster refuses masters with more pins, so the flop is made anew
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# a gate whose enable is tied high after flattening (a constant from another unit) gates nothing,
# and timing passes no edge through it, so its flops go back on its input clock
set dropped 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  set tied 0
  foreach term [$enable_net getITerms] {
    if {[$term isOutputSignal] && [string match "TIEHI*" [[[$term getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set input_clock [[$inst findITerm CLK] getNet]
  set gated_clock [[$inst findITerm GCLK] getNet]
  foreach term [$gated_clock getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input_clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_clock
  if {[llength [$enable_net getITerms]] == 1} {
    set tie [[lindex [$enable_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable_net
  }
  incr dropped
}
puts "scan: $dropped clock gates with a tied-high enable removed"

# the scan enable also opens every clock gate in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates
  }
}

# a flop left without a twin would break its chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match "SDFH*" [$master getName]] && ![string match "ICG*" [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
