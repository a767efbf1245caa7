#!/usr/bin/env bash
# usage: tests/targets/run_bad_inputs.sh [design.odb]
# Shows that scripts/check_targets.tcl fails on a database without clock gates and on one with a third
# of its cells in SLVT, each with its own message. Passes only if both spoiled copies fail as expected.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RESULTS=build/flow/results/asap7/grison_imd/base
WORK=build/targets
design=${1:-$RESULTS/3_place.odb}
[ -f "$design" ] || { echo "BAD-INPUT FAIL missing $design"; exit 1; }
command -v openroad > /dev/null || { echo "BAD-INPUT FAIL missing openroad"; exit 1; }
mkdir -p $WORK
status=0
for spoil in ungated slvt; do
  case $spoil in
    ungated) expect="FAIL gated-flop share" ;;
    slvt) expect="FAIL SLVT share" ;;
  esac
  SPOIL=$spoil SPOIL_IN=$design SPOIL_OUT=$WORK/$spoil.odb PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    openroad -no_init -exit -threads 4 tests/targets/spoil.tcl > $WORK/spoil_$spoil.log 2>&1
  if [ $? -ne 0 ] || [ ! -f $WORK/$spoil.odb ]; then
    echo "BAD-INPUT FAIL could not spoil $design ($spoil), see $WORK/spoil_$spoil.log"
    status=1
    continue
  fi
  make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/$WORK \
    NUM_CORES=4 run RUN_SCRIPT=$PWD/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_$spoil \
    CHECK_ODB=$PWD/$WORK/$spoil.odb CHECK_UTIL_MIN=0 CHECK_UTIL_MAX=100 > $WORK/check_$spoil.log 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "^$expect" $WORK/check_$spoil.log; then
    echo "bad input $spoil: check_targets failed as it should: $(grep "^$expect" $WORK/check_$spoil.log)"
  else
    echo "BAD-INPUT FAIL check_targets did not fail with '$expect' on the $spoil copy (exit $code), see $WORK/check_$spoil.log"
    status=1
  fi
done
exit $status
