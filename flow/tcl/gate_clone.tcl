# Splits each clock gate below the root by the tiles that its sinks occupy. A copy of the gate,
# with the same clock, enable and test enable, is placed at the mean place of each tile's sinks,
# so that every gated branch starts next to its registers and only the root gate's net crosses
# the die. Run r10 drew one tree for every gate across its whole fan-out: 10.4 tree buffers and
# 2.8 repair buffers on a mean clock path of 791 um, three gates deep, 1,030 ps at SS.
#
# GRISON_GATE_TILE sets the tile edge in um (0 leaves every gate whole, at the mean place of its sinks).
# A tile with fewer than GRISON_GATE_MIN_SINKS sinks joins the nearest larger group.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_um [expr {[info exists ::env(GRISON_GATE_TILE)] ? $::env(GRISON_GATE_TILE) : 100}]
set min_sinks [expr {[info exists ::env(GRISON_GATE_MIN_SINKS)] ? $::env(GRISON_GATE_MIN_SINKS) : 8}]
set core [$block getCoreArea]

proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set count [llength $places]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# gates below the root, found by master and output net
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "u_cg_core.u_icg"} {
    continue
  }
  lappend gates $inst
}

# leaf gates first, so that the unit gates group the leaf gates where they end up
set leaf_gates {}
set unit_gates {}
foreach gate $gates {
  if {[string match u_cg_* [$gate getName]]} {
    lappend unit_gates $gate
  } else {
    lappend leaf_gates $gate
  }
}
set gates [concat $leaf_gates $unit_gates]

set copies 0
set split 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    error "gate_clone: [$gate getName] drives no net"
  }
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    error "gate_clone: [$gate getName] drives no pin"
  }

  # sinks by tile, unless they lie within one tile's span anyway
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set tiles [dict create]
  foreach iterm $sinks {
    lassign [sink_place $iterm] x y
    if {$tile_um > 0 && $span > $tile_um} {
      set key [expr {int(($x - [$core xMin]) / ($tile_um * $dbu))}],[expr {int(($y - [$core yMin]) / ($tile_um * $dbu))}]
    } else {
      set key 0,0
    }
    dict lappend tiles $key $iterm
  }

  # small tiles join the nearest kept group
  set groups [dict create]
  set strays {}
  dict for {key members} $tiles {
    if {[llength $members] >= $min_sinks} {
      dict set groups $key $members
    } else {
      lappend strays {*}$members
    }
  }
  if {[dict size $groups] == 0} {
    dict set groups 0,0 $strays
    set strays {}
  }
  set centres [dict create]
  dict for {key members} $groups {
    set places {}
    foreach iterm $members {
      lappend places [sink_place $iterm]
    }
    dict set centres $key [mean_place $places]
  }
  foreach iterm $strays {
    lassign [sink_place $iterm] x y
    set best ""
    set best_distance 0
    dict for {key centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    dict lappend groups $best $iterm
  }

  # the largest group keeps the gate, each other group gets a copy on a net of its own
  set sizes {}
  dict for {key members} $groups {
    lappend sizes [list [llength $members] $key]
  }
  set number 0
  foreach size [lsort -decreasing -integer -index 0 $sizes] {
    set key [lindex $size 1]
    set members [dict get $groups $key]
    set places {}
    foreach iterm $members {
      lappend places [sink_place $iterm]
    }
    lassign [mean_place $places] x y
    if {$number == 0} {
      set inst $gate
    } else {
      set name "[$gate getName]_tile$number"
      set inst [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_tile$number"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr number
  }
  if {$number > 1} {
    incr split
  }
}
global_connect

# the enables now reach several copies across the die
estimate_parasitics -placement
repair_design
puts [format "gate_clone: %d gates below the root, %d split into %d copies (tile %s um, at least %d sinks)" \
  [llength $gates] $split $copies $tile_um $min_sinks]
