# Tries flow/tcl/sram_clock.tcl on a clock-tree snapshot taken before the post-tree script
# (4_1_pre_repair_hold_setup.odb, written with CTS_SNAPSHOTS=1), whose SRAM clock pins are still
# held back, and reports each macro's worst hold slack at FF into its pins and setup slack at SS
# into and out of it. Run through the flow's "run" target:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run \
#     RUN_SCRIPT=scripts/try_sram_clock.tcl REPORT_ODB=<snapshot>
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(GRISON_SDC)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. flow tcl sram_clock.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst findITerm clk] getNet] ne "NULL"} {
    error "[$inst getName] clk is connected: not a snapshot from before the post-tree script"
  }
  # every macro is clocked by the root gate's output in the RTL (grison_imd.sv)
  lappend ::sram_clocks [list [$inst getName] gclk_core]
}
if {[llength $::sram_clocks] != 6} {
  error "found [llength $::sram_clocks] macros with a free clock pin, not 6"
}

::sram_clock::attach $::sram_clocks clk_core
estimate_parasitics -placement

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  # the slack property is in the session's unit, ps
  return [format %.1f [get_property [lindex $ends 0] slack]]
}
foreach entry $::sram_clocks {
  set name [lindex $entry 0]
  set inputs [get_pins "$name/*"]
  puts [format "sram_clock: %-24s hold into %s ps (fast), setup into %s ps, setup out of %s ps (slow)" $name \
    [worst -path_delay min -to $inputs -corner fast] \
    [worst -path_delay max -to $inputs -corner slow] \
    [worst -path_delay max -from [get_pins "$name/clk"] -corner slow]]
}
