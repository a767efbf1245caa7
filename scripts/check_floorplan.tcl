read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# outline
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
puts "core [format %.3f [expr {$core_right - $core_left}]] x [format %.3f [expr {$core_top - $core_bottom}]] um, width to height [format %.3f $ratio]"
if {abs($ratio - 1.5) > 0.02} {
  fail "outline is [format %.3f $ratio] to 1, not 3 to 2"
}

# utilization: standard cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
if {$utilization < $::env(CHECK_UTIL_MIN) || $utilization > $::env(CHECK_UTIL_MAX)} {
  fail "utilization [format %.1f $utilization]% is outside $::env(CHECK_UTIL_MIN) to $::env(CHECK_UTIL_MAX)%"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts "SLVT [format %.1f $slvt_share]% of $cells cells"
if {$slvt_share >= 28} {
  fail "SLVT share [format %.1f $slvt_share]% is not under 28%"
}

# macros: placed, inside the core, apart, in their column and orientation
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pattern*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro under $pattern, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}
set macros {}
foreach {pattern orient} {u_line_ram MY u_cu_ram MY u_rec_best_ram R0 u_rec_cand_ram R0 u_lvl_best_ram R0 u_lvl_cand_ram R0} {
  set inst [macro $pattern]
  if {$inst eq ""} {
    continue
  }
  dict set macros $pattern $inst
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$pattern is not fixed in place ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$pattern is [$inst getOrient], not $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$pattern leaves the core"
  }
  if {[$box xMin] % [[[ord::get_db] getTech] getManufacturingGrid] || [$box yMin] % [[[ord::get_db] getTech] getManufacturingGrid]} {
    fail "$pattern is off the manufacturing grid"
  }
}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [[dict get $macros [lindex $names $i]] getBBox]
    set b [[dict get $macros [lindex $names $j]] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[lindex $names $i] overlaps [lindex $names $j]"
    }
  }
}

# columns: stacked macros abut, the east pairs sit flush with the core edges
proc abuts {lower upper} {
  set macros [uplevel #0 {set macros}]
  if {![dict exists $macros $lower] || ![dict exists $macros $upper]} {
    return
  }
  set a [[dict get $macros $lower] getBBox]
  set b [[dict get $macros $upper] getBBox]
  if {[$a xMin] != [$b xMin] || [$a yMax] != [$b yMin]} {
    fail "$upper does not abut $lower from above"
  }
}
abuts u_line_ram u_cu_ram
abuts u_rec_cand_ram u_rec_best_ram
abuts u_lvl_best_ram u_lvl_cand_ram
if {[dict exists $macros u_rec_best_ram] && [[[dict get $macros u_rec_best_ram] getBBox] yMax] != [$core yMax]} {
  fail "u_rec_best_ram is not flush with the north core edge"
}
if {[dict exists $macros u_lvl_best_ram] && [[[dict get $macros u_lvl_best_ram] getBBox] yMin] != [$core yMin]} {
  fail "u_lvl_best_ram is not flush with the south core edge"
}
foreach west {u_line_ram u_cu_ram} {
  foreach east {u_rec_best_ram u_rec_cand_ram u_lvl_best_ram u_lvl_cand_ram} {
    if {[dict exists $macros $west] && [dict exists $macros $east] &&
        [[[dict get $macros $west] getBBox] xMax] >= [[[dict get $macros $east] getBBox] xMin]} {
      fail "$west is not west of $east"
    }
  }
}

# pin-side channel and halos: no row within the halo, and none shorter than 14 um
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set channel [expr {round($::env(PIN_CHANNEL) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    fail "row [$row getName] is [um [$box dx]] um long, under the 14 um that taps need"
  }
  dict for {name inst} $macros {
    set m [$inst getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax]} {
      fail "row [$row getName] enters the halo of $name"
    }
  }
}
foreach west {u_line_ram u_cu_ram} {
  if {![dict exists $macros $west]} {
    continue
  }
  set m [[dict get $macros $west] getBBox]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || [string match "*$west*" [$other getName]]} {
      continue
    }
    set o [$other getBBox]
    if {[$o xMin] < [$m xMax] + $channel && [$o xMax] > [$m xMax] && [$o yMin] < [$m yMax] && [$o yMax] > [$m yMin]} {
      fail "[$other getName] blocks the pin channel of $west"
    }
  }
}

# ports: side, half and layer of each group
proc port_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
foreach {pattern edge half layer} {
  cu_* west north M4  above_* west south M4  clk_core west any M4  rst_core_n west any M4  scan_en west any M4  scan_in* west any M4
  rec_* east north M4  ec_* east south M4  scan_out* east any M4
  cfg_* north any M5  clk_cfg north any M5  rst_cfg_n north any M5
} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set place [port_place $bterm]
    if {$place eq ""} {
      fail "port [$bterm getName] is not placed"
      continue
    }
    lassign $place port_layer x y
    set side [expr {$x < 1 ? "west" : $x > $die_right - 1 ? "east" : $y > $die_top - 1 ? "north" : "south"}]
    if {$side ne $edge || $port_layer ne $layer} {
      fail "port [$bterm getName] is on the $side edge on $port_layer, not the $edge edge on $layer"
    }
    if {($half eq "north" && $y < $core_middle) || ($half eq "south" && $y > $core_middle)} {
      fail "port [$bterm getName] is not in the $half half of its edge"
    }
  }
  if {$count == 0} {
    fail "no port matches $pattern"
  }
}

# every port on a net of its own name, since write_verilog names a port's net after the port
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "port [$bterm getName] has no net"
  } elseif {[$net getName] ne [$bterm getName]} {
    fail "port [$bterm getName] is on net [$net getName]"
  }
}

# supplies: every cell on VDD and VSS, the block pins on M9
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply $name is missing"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$name block pins are on [lsort -unique $layers], not M9 alone"
  }
  # cells are not legal yet after global placement, so only the grid itself is traced
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail "$name grid: $message"
  }
}

# routing layers of the flow
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}

# scan chains: from scan_in to scan_out through SI, each in one clock domain
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [[$driver findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $cell]} {
      return [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return ""
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $cell] && [reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  while {$net ne "NULL"} {
    set scan_input [next_scan_input $net]
    if {$scan_input eq ""} {
      break
    }
    set inst [$scan_input getInst]
    lappend domains [clock_of $inst]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$length > $scan_total} {
      fail "chain $chain loops"
      break
    }
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    fail "chain $chain spans clock domains $domains"
  }
  if {$domains eq "clk_core"} {
    lappend core_lengths $length
  }
  incr chained $length
  puts "chain $chain: $length flops on $domains"
}
if {$chained != $scan_total} {
  fail "$chained of $scan_total scan flops are on a chain"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk_core chains are unbalanced: $core_lengths"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
