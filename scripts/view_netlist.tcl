source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# taps, fillers and decaps (the platform's fill list holds the decaps) have no Liberty model and no
# logic, so the SoC's timing, equivalence and simulation tools would meet them as unknown cells
set dropped [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]
set netlist $::env(VIEWS_DIR)/$design.v
write_verilog -remove_cells $dropped $netlist.tmp

# expected ports and cells
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set expected 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $dropped} {
    incr removed
  } else {
    incr expected
  }
}

# ports and cells written
set written {}
set cells [dict create]
set module 0
set ended 0
set in [open $netlist.tmp]
while {[gets $in line] >= 0} {
  if {[regexp {^ (input|output|inout) (\[(\d+):(\d+)\] )?(\S+);$} $line -> direction range msb lsb name]} {
    if {$range eq ""} {
      lappend written $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend written "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^ ([A-Za-z]\w*) \S} $line -> master] && $master ni {wire assign}} {
    dict incr cells $master
  } elseif {[string match "module $design (*" $line]} {
    incr module
  } elseif {$line eq "endmodule"} {
    set ended 1
  }
}
close $in

# checks
if {$module != 1 || !$ended} {
  error "$netlist.tmp: no complete module $design"
}
if {[lsort $written] ne [lsort $ports]} {
  error "$netlist.tmp: ports differ from the database's [llength $ports] signal ports"
}
set count [tcl::mathop::+ 0 {*}[dict values $cells]]
if {$count != $expected} {
  error "$netlist.tmp: $count cells written, $expected expected"
}
foreach master [dict keys $cells] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    error "$netlist.tmp: $master has no Liberty model"
  }
}

file rename -force $netlist.tmp $netlist
puts "netlist $netlist: [llength $ports] ports, $count cells, $removed taps, fillers and decaps left out"
