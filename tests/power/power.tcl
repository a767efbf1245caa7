set work $::env(POWER_DIR)
set limit $::env(POWER_RATIO_MAX)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set failures 0
proc fail {message} {
  puts "POWER FAIL $message"
  incr ::failures
}

# typical corner, as the sign-off power check
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {LVT RVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(POWER_DB)]]
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} {
    set tree_built 1
    break
  }
}

# the SAIF reader takes no slash in an instance name, so every instance gets a plain one for this session
set index 0
set renamed [dict create]
foreach inst [$block getInsts] {
  dict set renamed [string map {\\ {}} [$inst getName]] "power_cell_[incr index]"
  if {![$inst rename "power_cell_$index"]} {
    puts "POWER FAIL cannot rename [$inst getName]"
    exit 1
  }
}

# every cell but taps and fill needs its typical view
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {![$master isFiller] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![llength [get_lib_cells -quiet */$name]]} {
    fail "no typical Liberty for $name"
  }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $tree_built
source flow/sdc/grison_imd.sdc

# parasitics: extracted on the final database, estimated from placement before it
set spef [file rootname $::env(POWER_DB)].spef
if {[file exists $spef] && $stage eq "6_final"} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  source flow/tcl/setup.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# activity of one window at the ports, flop outputs and clocks, clock gates and SRAM pins
proc read_window {name} {
  global work block renamed
  set activity [dict create]
  set duration {}
  foreach kind {probe window} file [list $work/${name}_probe.saif $work/$name.saif] {
    set channel [open $file]
    set scopes {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^\(DURATION (\d+)\)$} $line -> time]} {
        lappend duration $time
      } elseif {[regexp {^\s*\((INSTANCE \S+|NET)$} $line -> scope]} {
        lappend scopes $scope
      } elseif {[regexp {^\s*\)$} $line]} {
        set scopes [lrange $scopes 0 end-1]
      } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$} $line -> pin high toggles]} {
        set pin [string map {\\ {}} $pin]
        if {[lrange $scopes end-1 end] eq {{INSTANCE dut} NET}} {
          set key [list {} $pin]
        } elseif {[lindex $scopes end-2] eq "INSTANCE dut" && [lindex $scopes end] eq "NET"} {
          set key [list [string map {\\ {}} [lindex [lindex $scopes end-1] 1]] $pin]
        } else {
          continue
        }
        if {$kind eq "probe"} {
          dict set activity $key [list 0 $toggles]
        } elseif {![dict exists $activity $key]} {
          fail "$name: $key is in the window file only"
        } else {
          dict set activity $key [list $high [expr {$toggles - [lindex [dict get $activity $key] 1]}]]
        }
      }
    }
    close $channel
  }
  if {[llength $duration] != 2} {
    fail "$name: no duration in the activity files"
    return 0
  }
  set length [expr {[lindex $duration 1] - [lindex $duration 0]}]

  # the window file counts from the start of the simulation, so its duration and T0 come from the probe's
  set saif [open $work/${name}_pins.saif w]
  puts $saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $length)"
  puts $saif "(INSTANCE grison_imd"
  set pins 0
  set broken 0
  set seen [dict create]
  dict for {key value} $activity {
    lassign $key cell pin
    lassign $value high toggles
    if {$high > $length || $toggles < 0} {
      if {[incr broken] == 1} {
        puts "$name: $key is high for $high ps with $toggles toggles in a window of $length ps"
      }
      continue
    }
    set line "([string map {[ \\[ ] \\]} $pin] (T0 [expr {$length - $high}]) (T1 $high) (TC $toggles))"
    if {$cell eq ""} {
      puts $saif "(NET $line)"
    } elseif {[dict exists $renamed $cell]} {
      puts $saif "(INSTANCE [dict get $renamed $cell] (NET $line))"
      dict set seen $cell 1
    } else {
      fail "$name: no instance $cell in the database"
      continue
    }
    incr pins
  }
  puts $saif "))"
  close $saif
  if {$broken} {
    fail "$name: $broken pins have more high time or fewer toggles than their window allows"
  }
  puts "$name window: [format %.1f [expr {$length / 1000.0}]] ns, activity of $pins pins on [dict size $seen] cells and the ports"
  return $pins
}

# standard-cell power: the design's total less the SRAM macros
proc window_power {name} {
  global work block
  set written [read_window $name]
  sta::redirect_string_begin
  read_saif -scope grison_imd $work/${name}_pins.saif
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated != $written} {
    fail "$name: the timer took the activity of [expr {[info exists annotated] ? $annotated : 0}] of $written pins"
  }
  report_activity_annotation
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  set macros 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]}]
    }
  }
  report_power
  set cells [expr {$total - $macros}]
  puts "$name: total [format %.3f [expr {$total * 1e3}]] mW, SRAM macros [format %.3f [expr {$macros * 1e3}]] mW, standard cells [format %.3f [expr {$cells * 1e3}]] mW"
  return $cells
}

set load [window_power load]
set idle [window_power idle]
if {$load <= 0} {
  fail "full-load standard-cell power is [format %.3g $load] W"
  exit 1
}
set ratio [expr {100.0 * $idle / $load}]
puts "FIGURE idle_power_ratio_pct [format %.2f $ratio]"
if {$ratio > $limit} {
  fail "idle standard-cell power is [format %.2f $ratio]% of full load, over $limit%"
}
if {$failures} {
  exit 1
}
puts "POWER PASS idle at [format %.2f $ratio]% of full load"
