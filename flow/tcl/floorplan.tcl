# the floorplan step sets no dont-use list of its own, and its setup repair would otherwise
# reach for SLVT and the cells that the flow keeps out
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# ports of a group, pattern by pattern, in bus order
proc group_ports {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  set ordered {}
  foreach prefix $prefixes {
    set keyed {}
    foreach name [lsearch -all -inline -glob $names "$prefix*"] {
      if {[lsearch -exact $ordered $name] >= 0} {
        continue
      }
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
      }
      lappend keyed [list $base $bit $name]
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# spread ports evenly over a stretch of one edge, on the layer's tracks
proc spread_ports {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set pin_length 0.240
  if {$edge eq "north"} {
    set layer M5
    set offset 0.012
    set pitch 0.048
  } else {
    set layer M4
    set offset 0.012
    set pitch 0.048
  }
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 2 * $pitch} {
    error "[llength $names] ports do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach name $names {
    set track [expr {int(round(($from + ($index + 0.5) * $step - $offset) / $pitch))}]
    while {[info exists ::port_tracks($edge,$track)]} {
      incr track
    }
    set ::port_tracks($edge,$track) 1
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length 0.024]
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $position] -pin_size [list $pin_length 0.024]
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
      }
    }
    incr index
  }
}

set half [expr {$core_bottom + $core_height / 2}]
set quarter [expr {$core_height / 4}]

# west: row above in the south half, cu in the north half, core clock and reset between
spread_ports [group_ports {above_valid above_ready above_half above_col above_data}] west [expr {$core_bottom + 2}] [expr {$half - 4}]
spread_ports [group_ports {cu_valid cu_ready cu_first cu_desc cu_data}] west [expr {$half + 4}] [expr {$core_bottom + $core_height - 2}]
spread_ports [group_ports {rst_core_n clk_core scan_en}] west [expr {$half - 1}] [expr {$half + 1}]

# east: reconstruction in the north half, entropy coder in the south half
spread_ports [group_ports {rec_valid rec_ready rec_last rec_data}] east [expr {$half + 4}] [expr {$core_bottom + $core_height - 2}]
spread_ports [group_ports {ec_valid ec_ready ec_side ec_data}] east [expr {$core_bottom + 2}] [expr {$half - 4}]

# north: configuration in the middle third
spread_ports [group_ports {clk_cfg rst_cfg_n cfg_aw cfg_w cfg_b cfg_ar cfg_r}] north [expr {$core_left + $core_width / 3}] [expr {$core_left + 2 * $core_width / 3}]

# scan ends beside the bands that their chains cover, chain 15 (clk_cfg) at the top
set chains $::env(SCAN_CHAINS)
set band [expr {$core_height / ($chains - 1)}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  set middle [expr {$core_bottom + ($chain + 0.5) * $band}]
  spread_ports [list "scan_in\[$chain\]"] west $middle [expr {$middle + 0.2}]
  spread_ports [list "scan_out\[$chain\]"] east $middle [expr {$middle + 0.2}]
}
set top [expr {$core_bottom + $core_height - 1}]
spread_ports [list "scan_in\[[expr {$chains - 1}]\]"] west $top [expr {$top + 0.2}]
spread_ports [list "scan_out\[[expr {$chains - 1}]\]"] east $top [expr {$top + 0.2}]

# every signal port must be placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
