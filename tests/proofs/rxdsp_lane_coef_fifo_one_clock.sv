// Lane coefficient buffer with the lane and core clocks tied, for mutant proofs
module rxdsp_lane_coef_fifo_one_clock
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic [UPDATE_BITS-1:0] coef_data,
  input  logic                   coef_valid,
  output logic                   coef_ready,
  output logic                   status_reload,
  input  logic                   lane_rst,
  output logic                   lane_stopped,
  output logic                   update_valid,
  output logic [UPDATE_BITS-1:0] update_data
);

  rxdsp_lane_coef_fifo u_coef_fifo (
    .core_clk      (clk),
    .core_rst      (core_rst),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .status_reload (status_reload),
    .lane_clk      (clk),
    .lane_rst      (lane_rst),
    .lane_stopped  (lane_stopped),
    .update_valid  (update_valid),
    .update_data   (update_data)
  );

endmodule
