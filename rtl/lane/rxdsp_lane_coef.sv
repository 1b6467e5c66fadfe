// Lane coefficient registers, slicer thresholds, reload wait and gain trims.
// The coefficients sit in groups of at most ten words, each behind a clock
// gate that opens only for an update of its own indices or a lane reset. The
// thresholds have a gate of their own, which opens in the cycle after the DFE
// tap or the data level is written and in the first cycle after a reset. The
// wait flag and the trim port registers keep the free clock.
module rxdsp_lane_coef
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic coef_rst,
  input  logic scan_en,
  input  logic update_valid,
  input  logic [UPDATE_BITS-1:0] update_data,
  output logic [SUBCONVERTERS-1:0][COEF_BITS-1:0] offset,
  output logic [SUBCONVERTERS-1:0][COEF_BITS-1:0] skew,
  output logic [FFE_TAPS-1:0][COEF_BITS-1:0] tap,
  output logic [COEF_BITS-1:0] dfe_tap,
  output logic [COEF_BITS-1:0] level,
  output logic [3:0][2:0][9:0] bound,
  output logic [3:0][2:0] unreachable,
  output logic waiting,
  output logic trim_valid,
  output logic [5:0] trim_index,
  output logic [COEF_BITS-1:0] trim_value
);

  logic [7:0] index;
  logic [COEF_BITS-1:0] value;
  logic gain_update;

  assign index = update_data[15:8];
  assign value = update_data[7:0];
  assign gain_update = update_valid && index >= 8'(INDEX_GAIN) && index < 8'(INDEX_SKEW);

  // offsets and skews, ten words to a gate
  localparam int GROUP_WORDS = 10;
  localparam int SUBCONVERTER_GROUPS = SUBCONVERTERS / GROUP_WORDS;

  for (genvar g = 0; g < SUBCONVERTER_GROUPS; g++) begin : g_offset
    rxdsp_lane_coef_group #(
      .FIRST (INDEX_OFFSET + GROUP_WORDS * g),
      .WORDS (GROUP_WORDS)
    ) u_group (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .update_valid (update_valid),
      .index        (index),
      .value        (value),
      .write        (),
      .word         (offset[GROUP_WORDS * g +: GROUP_WORDS])
    );
  end

  for (genvar g = 0; g < SUBCONVERTER_GROUPS; g++) begin : g_skew
    rxdsp_lane_coef_group #(
      .FIRST (INDEX_SKEW + GROUP_WORDS * g),
      .WORDS (GROUP_WORDS)
    ) u_group (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .update_valid (update_valid),
      .index        (index),
      .value        (value),
      .write        (),
      .word         (skew[GROUP_WORDS * g +: GROUP_WORDS])
    );
  end

  // equalizer taps, a gate each
  for (genvar j = 0; j < FFE_TAPS; j++) begin : g_tap
    rxdsp_lane_coef_group #(
      .FIRST       (INDEX_TAP + j),
      .WORDS       (1),
      .RESET_VALUE ((j == 1) ? MAIN_TAP_RESET : '0)
    ) u_group (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .update_valid (update_valid),
      .index        (index),
      .value        (value),
      .write        (),
      .word         (tap[j])
    );
  end

  // DFE tap and data level
  logic dfe_write;
  logic level_write;

  rxdsp_lane_coef_group #(
    .FIRST (INDEX_DFE),
    .WORDS (1)
  ) u_dfe_tap (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .update_valid (update_valid),
    .index        (index),
    .value        (value),
    .write        (dfe_write),
    .word         (dfe_tap)
  );

  rxdsp_lane_coef_group #(
    .FIRST       (INDEX_LEVEL),
    .WORDS       (1),
    .RESET_VALUE (LEVEL_RESET)
  ) u_level (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .update_valid (update_valid),
    .index        (index),
    .value        (value),
    .write        (level_write),
    .word         (level)
  );

  // reload wait
  always_ff @(posedge clk) begin
    if (rst || coef_rst) begin
      waiting <= 1'b1;
    end else if (update_valid && index == 8'(INDEX_DONE)) begin
      waiting <= 1'b0;
    end
  end

  // gain trims to the AFE
  always_ff @(posedge clk) begin
    if (rst) begin
      trim_valid <= 1'b0;
      trim_index <= '0;
      trim_value <= '0;
    end else begin
      trim_valid <= gain_update && !waiting;
      if (gain_update && !waiting) begin
        trim_index <= 6'(index - INDEX_GAIN);
        trim_value <= value;
      end
    end
  end

  // threshold load
  // The thresholds are computed from the DFE tap and data level registers,
  // so they must be clocked in the cycle after either is written, not in the
  // cycle of the update. A reset sets the flag, which covers the first cycle
  // after it.
  logic threshold_load;
  logic threshold_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_load <= 1'b1;
    end else begin
      threshold_load <= dfe_write | level_write;
    end
  end

  rxdsp_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  // slicer thresholds
  // Each threshold is kept as the least equalized sample above it, clamped
  // to the 10-bit range of that sample, and a flag for thresholds that no
  // sample exceeds. The slicer then compares 10 bits instead of 11. The
  // values lag the DFE tap and data level by one cycle.
  always_ff @(posedge threshold_clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 3; l++) begin
        logic signed [11:0] above;
        above = 12'($signed(dfe_tap) * (2 * p - 3) + (2 * l - 2) * $signed({3'b000, level}) + 1);
        unreachable[p][l] <= above > 511;
        if (above > 511) begin
          bound[p][l] <= 10'sd511;
        end else if (above < -512) begin
          bound[p][l] <= -10'sd512;
        end else begin
          bound[p][l] <= 10'(above);
        end
      end
    end
  end

endmodule
