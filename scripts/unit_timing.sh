#!/bin/sh
# usage: scripts/unit_timing.sh MODULE [PERIOD_PS]
# Synthesizes one unit alone as the flow maps it (Yosys without its own ABC pass, then ABC's
# area script with a delay target, ASAP7 LVT and RVT at SS) and reports its setup paths with
# no wires, grouped by the register they end on. Inputs arrive 50 ps after the clock, as from
# a neighbour's register, and outputs are due at the clock edge. The figures leave out
# placement, wires, scan and clock skew, which took 300 to 700 ps more in placed runs, so they
# rank paths and show what a change gained; they are not the block's timing. Nothing is
# buffered either, so a net of high fanout reads far slower than the flow would make it.
set -eu
cd "$(dirname "$0")/.."
[ $# -ge 1 ] || { echo "usage: scripts/unit_timing.sh MODULE [PERIOD_PS]"; exit 2; }
top=$1
period=${2:-1000}
: "${FLOW_HOME:=/opt/orfs/flow}"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
out=build/unit_timing/$top
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

libs=""
for vt in LVT RVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | grep -v FAKE | head -1)
    [ -n "$lib" ] || { echo "unit_timing: no $group $vt SS library in $lib_dir"; exit 1; }
    libs="$libs $lib"
  done
done
lib_args=""
for lib in $libs; do
  lib_args="$lib_args -liberty $lib"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"

TMPDIR=/tmp yosys -q -l $out/synth.log -p "
  read_slang $files --top $top
  hierarchy -check -top $top
  synth -top $top -flatten -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  opt -purge
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01
  splitnets
  rename -wire t:\$_DFF*
  dfflibmap $lib_args $dont_use
  opt
  setundef -zero
  abc -script $FLOW_HOME/scripts/abc_area.script $lib_args $dont_use -D $period
  opt_clean -purge
  tee -q -o $out/stat.txt stat $lib_args
  write_verilog -noattr $out/netlist.v
" > /dev/null 2>&1 || { echo "unit_timing: synthesis of $top failed (see $out/synth.log)"; exit 1; }

cat > $out/sta.tcl <<TCL
foreach lib {$libs} {
  read_liberty \$lib
}
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 50 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
report_worst_slack -max -digits 1
report_tns -digits 1
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
set text [sta::redirect_string_end]
set count [dict create]
set worst [dict create]
foreach line [split \$text "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} \$line -> endpoint slack]} {
    continue
  }
  regsub {/[A-Z]+$} \$endpoint {} register
  regsub {\\\$_[A-Z_]+$} \$register {} register
  regsub -all {\[[0-9]+\]} \$register {} register
  dict incr count \$register
  if {![dict exists \$worst \$register] || \$slack < [dict get \$worst \$register]} {
    dict set worst \$register \$slack
  }
}
puts "violating endpoints by register (worst slack, count):"
foreach register [lsort -command {apply {{a b} {upvar worst w; expr {[dict get \$w \$a] < [dict get \$w \$b] ? -1 : 1}}}} [dict keys \$count]] {
  puts [format "  %8.1f %6d  %s" [dict get \$worst \$register] [dict get \$count \$register] \$register]
}
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout}
TCL
sta -no_init -no_splash -exit $out/sta.tcl > $out/timing.txt 2>&1 || { echo "unit_timing: sta failed (see $out/timing.txt)"; exit 1; }
grep -q "^worst slack" $out/timing.txt || { echo "unit_timing: no slack in $out/timing.txt"; exit 1; }
awk '/Chip area|cells$/' $out/stat.txt | tail -2
sed -n '1,60p' $out/timing.txt
