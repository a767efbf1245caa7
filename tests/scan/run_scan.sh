#!/usr/bin/env bash
# usage: tests/scan/run_scan.sh [design.odb | netlist.v]
set -u
cd "$(dirname "$0")/../.."

BUILD=build/scan
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
MODELS="$KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v
        $KIT/asap7sc7p5t_OA_RVT_TT_201020.v $KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v
        $KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $KIT/empty.v"
MACROS="tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x128.sv"
RESULTS=build/flow/results/asap7/grison_imd/base

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

design=${1:-}
if [ -z "$design" ]; then
  for candidate in $RESULTS/6_final.odb $RESULTS/3_place.odb; do
    if [ -f "$candidate" ]; then
      design=$candidate
      break
    fi
  done
  [ -n "$design" ] || fail "no 6_final.odb or 3_place.odb in $RESULTS"
fi
[ -f "$design" ] || fail "missing $design"
for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in $MODELS $MACROS tests/scan/scan_tb.sv tests/scan/scan_flop.sv tests/scan/scan_chains.py tests/scan/write_netlist.tcl; do
  [ -f "$file" ] || fail "missing $file"
done

tag=$(basename "$design")
work=$BUILD/${tag%.*}
rm -rf "$work"
mkdir -p "$work"
echo "scan: $design"
start=$SECONDS

case $design in
  *.odb)
    SCAN_DB=$design SCAN_NETLIST=$work/written.v \
      openroad -no_init -exit -threads 4 tests/scan/write_netlist.tcl > $work/write.log 2>&1 \
      || fail "write_verilog, see $work/write.log"
    source=$work/written.v
    ;;
  *.v) source=$design ;;
  *) fail "$design is neither a database nor a netlist" ;;
esac

python3 tests/scan/scan_chains.py "$source" $work/scan_chains.svh | tee $work/chains.log
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains traced badly, see $work/chains.log"

# flops behind the delay of scan_flop.sv; the kit's models are RVT only, with the same function in every flavor
sed -E -e 's/^ SDFHx[123]_ASAP7_75t_(L|R|SL) / scan_sdfh /' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  "$source" > $work/netlist.v || fail "cannot read $source"

# at -O0 the model builds in about 25 minutes instead of 70, and shifts in 200 s instead of 80
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --x-initial unique \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  --top-module scan_tb -Mdir $work/obj -o Vscan +incdir+$work \
  $MODELS $MACROS tests/scan/scan_flop.sv $work/netlist.v tests/scan/scan_tb.sv > $work/build.log 2>&1 \
  || fail "build, see $work/build.log"
echo "scan: built in $((SECONDS - start)) s"

$work/obj/Vscan +verilator+rand+reset+2 +verilator+seed+7 > $work/sim.log 2>&1
status=$?
grep -v -e '^- ' -e '\$finish' $work/sim.log
echo "scan: done in $((SECONDS - start)) s"
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' $work/sim.log || ! grep -q '^SCAN PASS' $work/sim.log; then
  grep -q 'SCAN FAIL' $work/sim.log || echo "SCAN FAIL simulation ended without a verdict"
  exit 1
fi
