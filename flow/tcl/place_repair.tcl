# setup repair on placement parasitics, ahead of legalization
# SLVT cells are held back from synthesis and every other repair, so that they go only to the
# paths that still fail here (at most 28% of cells). Databases floorplanned without the SLVT
# library get its LEF here.
if {[llength [get_lib_cells -quiet */*_ASAP7_75t_SL]] == 0} {
  error "place_repair: no SLVT cells in the liberty files (ASAP7_USE_VT)"
}
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

set others [lsearch -all -inline -not $::env(DONT_USE_CELLS) *_SL]
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $others
repair_timing_helper -setup
set_dont_use $::env(DONT_USE_CELLS)

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "place_repair: %d SLVT cells of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
