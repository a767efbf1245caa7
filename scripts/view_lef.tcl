read_db $::env(VIEWS_ODB)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# every layer that the block occupies is obstructed over the whole outline, pins included
set lef $::env(VIEWS_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp

set in [open $lef.tmp]
set text [read $in]
close $in

# outline
if {![regexp "\nMACRO $design\n" $text] || ![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  error "$lef.tmp: no MACRO $design with a SIZE"
}
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {abs($width - [$die dx] / double($micron)) > 0.001 || abs($height - [$die dy] / double($micron)) > 0.001} {
  error "$lef.tmp: SIZE $width BY $height differs from the die"
}

# pins on the database's layers, supplies on the top one
set top 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set start [string first "\n  PIN $name\n" $text]
  set end [string first "\n  END $name\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "$lef.tmp: no pin $name"
  }
  set pin [string range $text $start $end]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  if {![llength $layers]} {
    error "$lef.tmp: port $name has no pin shape in the database"
  }
  foreach layer [lsort -unique $layers] {
    if {![string match "*LAYER $layer ;*" $pin]} {
      error "$lef.tmp: pin $name has no shape on $layer"
    }
  }
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    if {![string match "*USE $type ;*" $pin]} {
      error "$lef.tmp: pin $name is not USE $type"
    }
    puts "$name: [regexp -all {\sRECT\s} $pin] shapes on [lsort -unique $layers] ([llength $layers] in the database)"
  }
}

# obstructions on every routing layer up to the highest pin
set start [string first "\n  OBS\n" $text]
set obstructions [string range $text $start [string first "\n  END\n" $text $start]]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top && ($start < 0 || ![string match "*LAYER [$layer getName] ;*" $obstructions])} {
    error "$lef.tmp: no obstruction on [$layer getName]"
  }
}

file rename -force $lef.tmp $lef
puts "abstract $lef: [llength [$block getBTerms]] pins, obstructions up to routing level $top"
