set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# clock port behind a clock pin, through gates, buffers and inverters
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[string match "ICG*" $cell]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set input [$driver findITerm A]
      } else {
        error "clock net $name is driven by $cell"
      }
      set root [clock_root [$input getNet]]
    }
  }
  set root_of($name) $root
  return $root
}

# scan flops by clock domain, with their places
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk_core {
      lappend core_flops $entry
    }
    clk_cfg {
      lappend cfg_flops $entry
    }
    default {
      error "scan flop [$inst getName] is clocked by neither clk_core nor clk_cfg"
    }
  }
}

# chain order inside a band: west to east in 2 um columns, snaking up and down
proc snake {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set column [expr {int(floor($x / 2.0))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# first net of a chain, behind the port buffer if there is one
proc chain_head {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# hand the last flop's output to the port, through its buffer if there is one
proc chain_tail {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set buffer ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
          set buffer $driver
        }
      }
    }
  }
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $old
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  }
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie
  }
}

proc stitch {chain entries} {
  set block [ord::get_db_block]
  set previous [chain_head "scan_in\[$chain\]"]
  foreach entry $entries {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName] is already stitched"
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  chain_tail "scan_out\[$chain\]" $previous
}

# clk_cfg flops take the last chain, clk_core flops the others in bands of equal count
set core_chains [expr {$chains - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
if {$total < $core_chains || [llength $cfg_flops] == 0} {
  error "scan: $total clk_core and [llength $cfg_flops] clk_cfg flops cannot fill $chains chains"
}
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members [snake [lrange $core_flops $first $last]]
  stitch $chain $members
  lappend lengths [llength $members]
}
stitch $core_chains [snake $cfg_flops]
lappend lengths [llength $cfg_flops]
puts "scan: chain lengths $lengths"

# port buffers and repair cells from this stage join the supplies
global_connect
