// Coefficient words with consecutive indices behind one clock gate
module rxdsp_lane_coef_group
  import rxdsp_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int WORDS = 1,
  parameter logic [COEF_BITS-1:0] RESET_VALUE = '0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              update_valid,
  input  logic [7:0]                        index,
  input  logic [COEF_BITS-1:0]              value,
  output logic [WORDS-1:0]                  write,
  output logic [WORDS-1:0][COEF_BITS-1:0]  word
);

  logic clock_enable;
  logic gated_clk;

  // word writes
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      write[k] = update_valid && index == 8'(FIRST + k);
    end
  end

  // The gate opens for an update of any index of the group. The index comes
  // straight from the buffer's output register, so the enable has nearly the
  // whole cycle.
  assign clock_enable = |write;

  rxdsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < WORDS; k++) begin
      if (rst) begin
        word[k] <= RESET_VALUE;
      end else if (write[k]) begin
        word[k] <= value;
      end
    end
  end

endmodule
