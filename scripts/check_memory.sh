#!/bin/sh
# usage: scripts/check_memory.sh GB
# Fails unless the machine's memory and swap together hold GB, before a stage that needs them.
need=${1:?usage: check_memory.sh GB}
[ -r /proc/meminfo ] || { echo "MEMORY FAIL cannot read /proc/meminfo"; exit 1; }
total=$(awk '/^(MemTotal|SwapTotal):/ {sum += $2} END {print int(sum / 1048576)}' /proc/meminfo)
case $total in
  ''|*[!0-9]*) echo "MEMORY FAIL unreadable /proc/meminfo"; exit 1 ;;
esac
if [ "$total" -lt "$need" ]; then
  echo "MEMORY FAIL $total GB of memory and swap, the stage needs $need GB (doc/flow.rst, Routing)"
  exit 1
fi
echo "memory: $total GB of memory and swap, $need GB needed"
