set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# macro pins land on M4 tracks only at multiples of 48 nm, and rows are 270 nm, so macros move in steps of 2.16 um
set macro_step 2.160

# the one macro instance whose name holds a wrapper's name
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# west column, mirrored so that the pins face east
set line_ram [find_macro u_line_ram]
set cu_ram [find_macro u_cu_ram]
set west_x [snap [expr {$core_left + $::env(PORT_STRIP)}] $site_width]
set stack [expr {[height_of $line_ram] + [height_of $cu_ram]}]
set west_y [expr {$core_bottom + [snap [expr {($core_top - $core_bottom - $stack) / 2}] $macro_step]}]
place_macro -macro_name [$line_ram getName] -location [list $west_x $west_y] -orientation MY
place_macro -macro_name [$cu_ram getName] -location [list $west_x [expr {$west_y + [height_of $line_ram]}]] -orientation MY

# east column, pins facing west, one pair flush with each edge
set rec_best [find_macro u_rec_best_ram]
set rec_cand [find_macro u_rec_cand_ram]
set lvl_best [find_macro u_lvl_best_ram]
set lvl_cand [find_macro u_lvl_cand_ram]
set width [expr {[[$rec_best getMaster] getWidth] / double($dbu)}]
set east_x [snap [expr {$core_right - $::env(PORT_STRIP) - $width}] $site_width]
place_macro -macro_name [$rec_best getName] -location [list $east_x [expr {$core_top - [height_of $rec_best]}]] -orientation R0
place_macro -macro_name [$rec_cand getName] -location [list $east_x [expr {$core_top - [height_of $rec_best] - [height_of $rec_cand]}]] -orientation R0
place_macro -macro_name [$lvl_best getName] -location [list $east_x $core_bottom] -orientation R0
place_macro -macro_name [$lvl_cand getName] -location [list $east_x [expr {$core_bottom + [height_of $lvl_best]}]] -orientation R0

foreach inst [list $line_ram $cu_ram $rec_best $rec_cand $lvl_best $lvl_cand] {
  $inst setPlacementStatus FIRM
}
