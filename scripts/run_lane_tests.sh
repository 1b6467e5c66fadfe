#!/bin/sh
# The lane's unit testbenches, in four states and from random start states.
# Fails when any run fails or its log lacks the pass line.
set -eu

cd "$(dirname "$0")/.."
out=${LANE_TESTS_OUT:-build/tb/lane}
mkdir -p "$out"

# The simulator's commands come from the tool settings unless given.
settings() {
  make -s --no-print-directory -f tools/flow.mk --eval="print-value: ; @echo \$($1)" print-value
}
[ -n "${SIM:-}" ] || SIM=$(settings SIM)
[ -n "${SIM_RANDOM_START:-}" ] || SIM_RANDOM_START=$(settings SIM_RANDOM_START)

# file lists, with the kit's model of the clock gate cell
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for bench in core buffers; do
  {
    echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo rtl/rxdsp_pkg.sv
    ls rtl/common/*.sv rtl/lane/*.sv
    echo "tests/lane/rxdsp_lane_${bench}_tb.sv"
  } > "$out/$bench.f"
done

status=0
run() {
  name=$1
  pass=$2
  shift 2
  log="$out/$name.log"
  if $SIM "$@" > "$log" 2>&1 && grep -Eq "$pass" "$log"; then
    echo "lane $name: pass"
  else
    echo "lane $name: FAIL (see $log)"
    grep -m 5 -E 'FAIL|mismatch|gate|rror' "$log" || tail -5 "$log"
    status=1
  fi
}

core_pass='^PASS: '
buffers_pass=' passed, 0 failed$'
for seed in 1 2 3; do
  run "core.seed$seed" "$core_pass" -f "$out/core.f" --top rxdsp_lane_core_tb --seed "$seed"
  run "buffers.seed$seed" "$buffers_pass" -f "$out/buffers.f" --top rxdsp_lane_buffers_tb --seed "$seed"
done
for seed in 1 2; do
  start=$(echo "$SIM_RANDOM_START" | sed "s/@SEED@/$seed/; s/@MODULE@/rxdsp_lane_core/")
  run "core.random$seed" "$core_pass" -f "$out/core.f" --top rxdsp_lane_core_tb --seed "$seed" $start
  start=$(echo "$SIM_RANDOM_START" | sed "s/@SEED@/$seed/; s/@MODULE@/rxdsp_lane_stream/")
  run "buffers.random$seed" "$buffers_pass" -f "$out/buffers.f" --top rxdsp_lane_buffers_tb --seed "$seed" $start
done
exit $status
