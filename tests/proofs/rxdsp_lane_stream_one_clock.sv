// Lane stream buffers with the lane and core clocks tied, for mutant proofs
module rxdsp_lane_stream_one_clock
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   lane_rst,
  input  logic                   core_rst,
  input  logic [DEC_BITS-1:0]    dec_word,
  input  logic [RECORD_BITS-1:0] record,
  input  logic                   recenter,
  input  logic                   scan_en,
  output logic [DEC_BITS-1:0]    dec_data,
  output logic                   dec_valid,
  output logic [RECORD_BITS-1:0] err_data,
  output logic                   err_valid,
  output logic                   status_slip,
  output logic                   status_running
);

  rxdsp_lane_stream u_stream (
    .lane_clk       (clk),
    .lane_rst       (lane_rst),
    .dec_word       (dec_word),
    .record         (record),
    .record_valid   (1'b1),
    .core_clk       (clk),
    .core_rst       (core_rst),
    .recenter       (recenter),
    .scan_en        (scan_en),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .err_data       (err_data),
    .err_valid      (err_valid),
    .status_slip    (status_slip),
    .status_running (status_running)
  );

endmodule
