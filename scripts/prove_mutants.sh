#!/bin/sh
# Equivalence proofs of the surviving mutants that no port sequence in the
# interface specification shows (runs/mutants-3). A proof that is not found
# in its budget fails, as a difference does.
cd "$(dirname "$0")/.."

stream="rtl/rxdsp_pkg.sv rtl/common/rxdsp_buffer_reset.sv rtl/common/rxdsp_clock_gate.sv rtl/common/rxdsp_sync.sv
  rtl/lane/rxdsp_lane_stream_buffer.sv rtl/lane/rxdsp_lane_stream.sv tests/proofs/rxdsp_lane_stream_one_clock.sv"
coef="rtl/rxdsp_pkg.sv rtl/common/rxdsp_buffer_reset.sv rtl/common/rxdsp_sync.sv rtl/lane/rxdsp_lane_coef_fifo.sv
  tests/proofs/rxdsp_lane_coef_fifo_one_clock.sv"

status=0
sh tools/prove_mutant.sh lane_106 rxdsp_lane_stream_one_clock tests/cases/mutants/lane_106.patch clk \
  '{lane_rst: 1, core_rst: 1}' '{scan_en: 0}' $stream || status=1

# with both resets, and with lane resets alone
sh tools/prove_mutant.sh top_96 rxdsp_lane_coef_fifo_one_clock tests/cases/mutants/top_96.patch clk \
  '{lane_rst: 1, core_rst: 1}' '{}' $coef || status=1
sh tools/prove_mutant.sh top_96_lane_resets rxdsp_lane_coef_fifo_one_clock tests/cases/mutants/top_96.patch clk \
  '{lane_rst: 1}' '{core_rst: 0}' $coef || status=1
exit $status
