#!/usr/bin/env bash
# usage: tests/power/run_power.sh [design.odb]
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

BUILD=build/power
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell
MODELS="$KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v
        $KIT/asap7sc7p5t_OA_RVT_TT_201020.v $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v
        $KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $KIT/empty.v"
MACROS="tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x128.sv tests/power/power_ram_128x64.sv tests/power/power_ram_256x128.sv"
CELLS="tests/power/power_sdfh.sv tests/power/power_icg.sv"
BENCH="tb/imd_tb_harness.sv tb/grison_imd_tb.sv"
SOURCES="tests/power/power.vlt tests/power/power_main.cpp tests/power/power_print.h"
RESULTS=${RESULTS:-build/flow/results/asap7/grison_imd/base}
LIMIT=${POWER_RATIO_MAX:-15}

fail() {
  echo "POWER FAIL $*"
  exit 1
}

design=${1:-}
if [ -z "$design" ]; then
  if [ -f $RESULTS/6_final.odb ]; then
    design=$RESULTS/6_final.odb
  else
    design=$(ls -t $RESULTS/4_cts.odb $RESULTS/3_place.odb 2> /dev/null | head -1)
  fi
  [ -n "$design" ] || fail "no 6_final.odb, 4_cts.odb or 3_place.odb in $RESULTS"
fi
[ -f "$design" ] || fail "missing $design"
design=$(realpath "$design")
for tool in openroad verilator make; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in $MODELS $MACROS $CELLS $BENCH $SOURCES tests/power/power.tcl tests/scan/write_netlist.tcl; do
  [ -f "$file" ] || fail "missing $file"
done

tag=$(basename "$design")
work=$BUILD/${tag%.*}
mkdir -p $work
echo "power: $design"
start=$SECONDS

# netlist, written again only when the database changes
if [ ! -f $work/netlist.v ] || [ "$design" -nt $work/netlist.v ] || [ "$(cat $work/source 2> /dev/null)" != "$design" ]; then
  rm -rf $work/obj
  SCAN_DB=$design SCAN_NETLIST=$work/written.v \
    openroad -no_init -exit -threads 4 tests/scan/write_netlist.tcl > $work/write.log 2>&1 \
    || fail "write_verilog, see $work/write.log"
  # the kit's models are RVT only, with the same function in every flavor
  sed -E -e 's/^ SDFHx[123]_ASAP7_75t_(L|R|SL) / power_sdfh /' -e 's/^ ICGx[0-9]+_ASAP7_75t_(L|R|SL) / power_icg /' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
    -e 's/^ fakeram7_128x64 / power_ram_128x64 /' -e 's/^ fakeram_256x128 / power_ram_256x128 /' \
    $work/written.v > $work/netlist.v || fail "cannot rewrite $work/written.v"

  # inner nets are not recorded, which keeps the model within memory
  wires=$(grep -n '^ wire ' $work/netlist.v | sed -n '1s/:.*//p;$s/:.*//p' | paste -sd-)
  [ -n "$wires" ] || fail "no wires in $work/netlist.v"
  printf '`verilator_config\ntracing_off -file "*netlist.v" -lines %s\n' "$wires" > $work/wires.vlt
  echo "$design" > $work/source
fi

# model, built again only when an input is newer; the precompiled header is left out, because gcc
# can't use it behind the -include of power_print.h and then stops on the missing header
model=$work/obj/Vgrison_imd_tb
rebuild=0
for file in $work/netlist.v $MACROS $CELLS $BENCH $SOURCES; do
  [ -x $model ] && [ $model -nt $file ] || rebuild=1
done
if [ $rebuild -eq 1 ]; then
  # at -O2 one unit of r08's 600,000-cell model needed 19 GB of compiler memory; -O0, as in tests/scan,
  # cuts that, at the price of a slower simulation
  verilator --cc --exe --build --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS VK_PCH_I_FAST= -MAKEFLAGS VK_PCH_I_SLOW= \
    -CFLAGS -DVL_PRINTF=power_print -CFLAGS "-include $PWD/tests/power/power_print.h" \
    --top-module grison_imd_tb -Mdir $work/obj -o Vgrison_imd_tb \
    $MODELS $MACROS $CELLS $work/netlist.v $BENCH \
    tests/power/power.vlt $work/wires.vlt tests/power/power_main.cpp > $work/build.log 2>&1 \
    || fail "build, see $work/build.log"
  echo "power: built in $((SECONDS - start)) s"
fi

# workload on the netlist, with the activity of each window, simulated again only for a new model
if [ ! -f $work/sim.log ] || [ $model -nt $work/sim.log ]; then
  rm -f $work/*.saif $work/sim.log
  $model +test=workload +power_dir=$work +verilator+rand+reset+2 +verilator+seed+7 > $work/sim.running 2>&1
  status=$?
  echo "power: simulated in $((SECONDS - start)) s"
  [ $status -eq 0 ] || fail "simulation exited with $status, see $work/sim.running"
  mv $work/sim.running $work/sim.log
fi
grep -e '^FIGURE' -e '^POWER' -e '^BENCH' $work/sim.log
grep -q '^BENCH PASS' $work/sim.log || fail "the workload does not pass on the netlist, see $work/sim.log"
for window in load idle; do
  for file in $work/$window.saif $work/${window}_probe.saif; do
    [ -s $file ] || fail "no activity file $file"
  done
done

# the windows must be the bench's own
figure() {
  sed -n "s/^FIGURE $1 //p" $work/sim.log
}
opened() {
  sed -n "s/^POWER $1 window $2 at \([0-9]*\) ps/\1/p" $work/sim.log
}
for check in "load opens load_start_ns" "load closes load_end_ns" "idle opens idle_start_ns" "idle closes idle_end_ns"; do
  set -- $check
  ps=$(opened $1 $2)
  ns=$(figure $3)
  [ -n "$ps" ] && [ -n "$ns" ] || fail "no time for $3"
  [ $((ps / 1000 - ns)) -ge -1 ] && [ $((ps / 1000 - ns)) -le 1 ] || fail "$1 window $2 at $ps ps, the bench gives $3 $ns"
done

# power of each window at the sign-off power corner
POWER_DB=$design POWER_DIR=$work POWER_RATIO_MAX=$LIMIT \
  openroad -no_init -exit -threads 4 tests/power/power.tcl 2>&1 | tee $work/power.log
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "power analysis, see $work/power.log"
grep -q '^POWER PASS' $work/power.log || fail "no verdict in $work/power.log"
