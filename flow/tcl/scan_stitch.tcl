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

# clock nets from the port down to a flop's clock net: one entry for each gate passed, buffers add none
proc clock_path {net} {
  global path_of
  set name [$net getName]
  if {[info exists path_of($name)]} {
    return $path_of($name)
  }
  set path [list $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {[string match "ICG*" $cell]} {
      set path [concat [clock_path [[$driver findITerm CLK] getNet]] [list $name]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set path [clock_path [[$driver findITerm A] getNet]]
    }
  }
  set path_of($name) $path
  return $path
}

# chain order inside a band: west to east in columns of the given width, snaking up and down
proc snake {entries {width 2.0}} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set column [expr {int(floor($x / $width))}]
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

# clk_core flops in clock-branch order: unit branch by unit branch, and inside each the leaf
# branches (the nets behind each gate) one after another, so that a shift path crosses from one
# gated branch to another only where a branch ends; the tree's skew between branches then
# reaches few scan inputs
set leaf_members [dict create]
set leaf_unit [dict create]
set wake_flops {}
foreach entry $core_flops {
  if {[string match u_wake/* [[lindex $entry 2] getName]]} {
    lappend wake_flops $entry
    continue
  }
  set path [clock_path [[[lindex $entry 2] findITerm CLK] getNet]]
  set leaf [join $path /]
  dict lappend leaf_members $leaf $entry
  dict set leaf_unit $leaf [lindex $path [expr {min(2, [llength $path] - 1)}]]
}
set unit_leaves [dict create]
dict for {leaf members} $leaf_members {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members {
    set sum_x [expr {$sum_x + [lindex $entry 0]}]
    set sum_y [expr {$sum_y + [lindex $entry 1]}]
  }
  set count [llength $members]
  dict lappend unit_leaves [dict get $leaf_unit $leaf] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
}
# a leaf branch is walked in snaking columns as wide as its flops' spacing, so that a sparse
# branch is not crossed top to bottom every 2 um
proc walk {entries} {
  set x_low 1e9
  set x_high -1e9
  set y_low 1e9
  set y_high -1e9
  foreach entry $entries {
    lassign $entry x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set spacing [expr {sqrt(max(1.0, ($x_high - $x_low) * ($y_high - $y_low)) / [llength $entries])}]
  set order [snake $entries [expr {min(40.0, max(2.0, 1.4 * $spacing))}]]
  if {[llength $order] > 6000} {
    return $order
  }
  # a branch of up to 6,000 flops: from the snake's first flop, always on to the nearest one left
  set left [lrange $order 1 end]
  set path [list [lindex $order 0]]
  while {[llength $left]} {
    set here [lindex $path end]
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $left {
      set gap [distance $here $entry]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $path
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# inside a unit, the next leaf branch is the one whose centre is nearest to the last flop so far,
# entered from its nearer end
set ordered {}
foreach unit [lsort [dict keys $unit_leaves]] {
  set left [lsort -real -index 0 [dict get $unit_leaves $unit]]
  set here [expr {[llength $ordered] ? [lindex $ordered end] : [lindex $left 0]}]
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach centre $left {
      set gap [distance $here $centre]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set path [walk [dict get $leaf_members [lindex $left $best 2]]]
    if {[distance $here [lindex $path end]] < [distance $here [lindex $path 0]]} {
      set path [lreverse $path]
    }
    lappend ordered {*}$path
    set here [lindex $path end]
    set left [lreplace $left $best $best]
  }
}
puts "scan: [llength $ordered] clk_core flops on [dict size $leaf_members] leaf branches under [dict size $unit_leaves] unit branches"

# the tree clocks the wake registers about 350 ps ahead of the rest (post_cts.tcl), so they end
# the last clk_core chain: the shift path into them then gains that lead as hold margin, where a
# path out of them into a flop at the mean arrival would need it as hold delay
if {[llength $wake_flops] == 0} {
  error "scan: no u_wake scan flops"
}
set wake_order [walk $wake_flops]
if {[distance [lindex $ordered end] [lindex $wake_order end]] < [distance [lindex $ordered end] [lindex $wake_order 0]]} {
  set wake_order [lreverse $wake_order]
}
lappend ordered {*}$wake_order
puts "scan: [llength $wake_flops] wake registers end chain [expr {$chains - 2}]"

# clk_cfg flops take the last chain, clk_core flops the others in runs of equal count
set core_chains [expr {$chains - 1}]
set core_flops $ordered
set total [llength $core_flops]
if {$total < $core_chains || [llength $cfg_flops] == 0} {
  error "scan: $total clk_core and [llength $cfg_flops] clk_cfg flops cannot fill $chains chains"
}
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members [lrange $core_flops $first $last]
  stitch $chain $members
  lappend lengths [llength $members]
}
set crossings 0
for {set index 1} {$index < $total} {incr index} {
  if {$index % ($total / $core_chains) != 0
      && [clock_path [[[lindex $core_flops $index 2] findITerm CLK] getNet]]
         ne [clock_path [[[lindex $core_flops [expr {$index - 1}] 2] findITerm CLK] getNet]]} {
    incr crossings
  }
}
set length 0.0
for {set index 1} {$index < $total} {incr index} {
  set length [expr {$length + [distance [lindex $core_flops $index] [lindex $core_flops [expr {$index - 1}]]]}]
}
puts "scan: about $crossings shift paths cross from one leaf branch to another"
puts "scan: clk_core flops [format %.0f $length] um apart along the chains, place to place"
stitch $core_chains [snake $cfg_flops]
lappend lengths [llength $cfg_flops]
puts "scan: chain lengths $lengths"

# scan ports that the placer's repair left without a buffer get one (port_buffers.tcl)
source [file join [file dirname [info script]] port_buffers.tcl]
set added [buffer_bare_ports {scan_in* scan_out*}]
puts "scan: [llength $added] scan ports without a buffer got one: $added"

# port buffers and repair cells from this stage join the supplies
global_connect
