#!/bin/sh
# Scan shift through every chain of a routed level, in the gate-level simulator.
#   scripts/scan_shift.sh rxdsp_lane|rxdsp [CHAIN_LIST]
# SCAN_SIM holds the simulator command (make sets it from the tool settings). A chain list
# given in place of the flow's is checked against the same netlist, and SCAN_EDIT names a
# sed script that edits the copy of the lane's netlist first.
set -eu

cd "$(dirname "$0")/.."
level=${1:?level}
sim=${SCAN_SIM:?SCAN_SIM must hold the gate-level simulation command, as make scan-shift sets it}
build=${BUILD:-build}
lane_chains=$build/rxdsp_lane/scan_chains.txt
chains=${2:-$build/$level/scan_chains.txt}
out=${SCAN_OUT:-$build/scan/$level}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

# netlists
# The kit has models of the R cells only. The L and SL cells have the same functions and
# pins, so the copies name their R twins.
to_rvt() {
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t)_(L|SL) /\1_R /' "$1" > "$2"
}
to_rvt "$build/rxdsp_lane/6_final.v" "$out/rxdsp_lane.v"
if [ -n "${SCAN_EDIT:-}" ]; then
  sed -i -f "$SCAN_EDIT" "$out/rxdsp_lane.v"
fi
case $level in
  rxdsp_lane)
    netlists=$out/rxdsp_lane.v
    partitions=
    ;;
  rxdsp)
    to_rvt "$build/rxdsp/6_final.v" "$out/rxdsp.v"
    netlists="$out/rxdsp_lane.v $out/rxdsp.v views/tpram_64x64/tpram_64x64.v tests/models/fakeram7_256x32.v"
    partitions="--partition rxdsp_lane:$out/rxdsp_lane.v:$lane_chains:4"
    ;;
  *)
    echo "unknown level $level" >&2
    exit 2
    ;;
esac

# Every cell must have a model, or the simulator would stop on it later.
cat $kit/asap7sc7p5t_*.v | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u > "$out/models.txt"
cat $netlists | sed -n 's/^ *\([A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) .*/\1/p' | sort -u > "$out/cells.txt"
missing=$(comm -23 "$out/cells.txt" "$out/models.txt")
if [ -n "$missing" ]; then
  echo "cells without a model: $missing" >&2
  exit 1
fi

# bench
python3 scripts/scan_bench.py --netlist "$out/$level.v" --top "$level" --chains "$chains" \
  $partitions -o "$out"

# bench and netlists, then the cell models as libraries
{
  echo "-I $out"
  echo tests/scan/scan_shift_tb.sv
  printf '%s\n' $netlists
  for model in $kit/asap7sc7p5t_*.v; do
    echo "-v $model"
  done
} > "$out/files.f"

start=$(date +%s)
status=0
timeout ${SCAN_TIMEOUT:-900} $sim -f "$out/files.f" --top scan_shift_tb --seed 1 > "$out/scan_shift.log" 2>&1 \
  || status=$?
grep -E '^chain [ 0-9]+:' "$out/scan_shift.log" | grep -v ' 0 wrong' || true
if ! grep -E '^scan shift (passed|FAILED)' "$out/scan_shift.log"; then
  echo "scan shift of $level did not finish (exit $status)"
  tail -20 "$out/scan_shift.log"
fi
echo "scan shift of $level: $(( $(date +%s) - start )) s, log in $out/scan_shift.log"
if [ $status -ne 0 ] || ! grep -q '^scan shift passed' "$out/scan_shift.log"; then
  exit 1
fi
