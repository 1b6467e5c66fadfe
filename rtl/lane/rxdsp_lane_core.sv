// Lane datapath: calibration, equalization, decisions and phase error.
// One sample word enters every lane cycle and passes twelve register stages
// to the phase error output. The decisions leave after stage 9 and the error
// record after stage 11. The coefficient registers are written only by
// updates from the coefficient buffer, on gated clocks.
module rxdsp_lane_core
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic coef_rst,
  input  logic scan_en,
  input  logic [WORD_BITS-1:0] sample,
  input  logic sample_odd,
  output logic [PE_BITS-1:0] pe,
  output logic trim_valid,
  output logic [5:0] trim_index,
  output logic [COEF_BITS-1:0] trim_value,
  input  logic update_valid,
  input  logic [UPDATE_BITS-1:0] update_data,
  output logic waiting,
  output logic [DEC_BITS-1:0] dec_word,
  output logic [RECORD_BITS-1:0] record,
  output logic record_valid
);

  // coefficients
  logic [SUBCONVERTERS-1:0][COEF_BITS-1:0] offset;
  logic [SUBCONVERTERS-1:0][COEF_BITS-1:0] skew;
  logic [FFE_TAPS-1:0][COEF_BITS-1:0] tap;
  logic [COEF_BITS-1:0] dfe_tap;
  logic [COEF_BITS-1:0] level;
  logic [3:0][2:0][9:0] bound;
  logic [3:0][2:0] unreachable;

  rxdsp_lane_coef u_coef (
    .clk(clk),
    .rst(rst),
    .coef_rst(coef_rst),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update_data(update_data),
    .offset(offset),
    .skew(skew),
    .tap(tap),
    .dfe_tap(dfe_tap),
    .level(level),
    .bound(bound),
    .unreachable(unreachable),
    .waiting(waiting),
    .trim_valid(trim_valid),
    .trim_index(trim_index),
    .trim_value(trim_value)
  );

  // word valid and record position
  localparam int POSITION_STAGES = 10;

  logic [6:0] valid;
  logic [POSITION_STAGES:1][4:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      position[1] <= 5'(SAMPLES - 1);
    end else begin
      valid <= {valid[5:0], 1'b1};
      position[1] <= (position[1] == 5'(SAMPLES - 1)) ? '0 : position[1] + 5'd1;
    end
    for (int s = 2; s <= POSITION_STAGES; s++) begin
      position[s] <= position[s - 1];
    end
  end

  // stages 1 to 4
  logic [SAMPLES-1:0][9:0] corrected;
  logic [9:0] corrected_next;
  logic corrected_odd;

  rxdsp_lane_front u_front (
    .clk(clk),
    .sample(sample),
    .sample_odd(sample_odd),
    .offset(offset),
    .skew(skew),
    .corrected(corrected),
    .corrected_next(corrected_next),
    .corrected_odd(corrected_odd)
  );

  // corrected samples to stage 9
  logic [9:5][SAMPLES-1:0][9:0] delayed;
  logic [9:5] delayed_odd;
  logic [1:0][9:0] delayed_before;

  always_ff @(posedge clk) begin
    delayed[5] <= corrected;
    delayed_odd[5] <= corrected_odd;
    for (int s = 6; s <= 9; s++) begin
      delayed[s] <= delayed[s - 1];
      delayed_odd[s] <= delayed_odd[s - 1];
    end
    delayed_before[1] <= delayed[9][SAMPLES - 1];
    delayed_before[0] <= delayed[9][SAMPLES - 2];
  end

  // stages 5 and 6
  logic [SAMPLES-1:0][7:0] symbol_map;
  logic [9:0] equalized_at_position;

  rxdsp_lane_ffe u_ffe (
    .clk(clk),
    .corrected(corrected),
    .corrected_next(corrected_next),
    .corrected_before(delayed[5][SAMPLES-1:SAMPLES-2]),
    .tap(tap),
    .bound(bound),
    .unreachable(unreachable),
    .position(position[5]),
    .symbol_map(symbol_map),
    .equalized_at_position(equalized_at_position)
  );

  // stages 7 to 9
  logic [1:0] decision_before;

  rxdsp_lane_dfe u_dfe (
    .clk(clk),
    .rst(rst),
    .word_valid(valid[6]),
    .symbol_map(symbol_map),
    .decision(dec_word),
    .decision_before(decision_before)
  );

  // stages 10 to 12
  // A buffer reset holds pe at 0 from its first cycle, one cycle before the
  // wait flag follows it.
  rxdsp_lane_phase u_phase (
    .clk(clk),
    .rst(rst),
    .hold(waiting || coef_rst),
    .corrected(delayed[9]),
    .corrected_before(delayed_before[1]),
    .decision(dec_word),
    .decision_before(decision_before),
    .pe(pe)
  );

  // record fields at the position
  // The four samples around the position are taken from an aligned group
  // of eight, which needs half the selectors of four separate ones. The
  // tables are padded to 32 entries so that no index can leave them.
  localparam int TABLE = 32;

  logic [9:0] window [TABLE];
  logic [1:0] symbol [TABLE];
  logic [9:0] group [8];
  logic [10:7][9:0] equalized_delayed;
  logic [3:0][9:0] window_at_position;
  logic [1:0] symbol_at_position;
  logic [1:0] symbol_before_position;
  logic odd_at_position;

  always_comb begin
    for (int i = 0; i < TABLE; i++) begin
      window[i] = '0;
      symbol[i] = '0;
    end
    window[0] = delayed_before[0];
    window[1] = delayed_before[1];
    for (int k = 0; k < SAMPLES; k++) begin
      window[k + 2] = delayed[9][k];
    end
    window[SAMPLES + 2] = delayed[8][0];
    symbol[0] = decision_before;
    for (int k = 0; k < SAMPLES; k++) begin
      symbol[k + 1] = dec_word[2 * k +: 2];
    end
    for (int i = 0; i < 8; i++) begin
      group[i] = window[5'({position[9][4:2], 2'b00} + i)];
    end
  end

  always_ff @(posedge clk) begin
    equalized_delayed[7] <= equalized_at_position;
    for (int s = 8; s <= 10; s++) begin
      equalized_delayed[s] <= equalized_delayed[s - 1];
    end
    for (int j = 0; j < 4; j++) begin
      window_at_position[j] <= group[3'(position[9][1:0]) + 3'(j)];
    end
    symbol_before_position <= symbol[position[9]];
    symbol_at_position <= symbol[position[9] + 5'd1];
    odd_at_position <= delayed_odd[9];
  end

  // slicer error and record
  logic signed [2:0] value_before;
  logic signed [2:0] value_at;
  logic signed [11:0] slicer_error;
  logic [5:0] subconverter;

  assign value_before = {symbol_before_position, 1'b1} - 3'd4;
  assign value_at = {symbol_at_position, 1'b1} - 3'd4;
  assign slicer_error = 12'($signed(equalized_delayed[10])) - 12'($signed(dfe_tap)) * 12'(value_before) - 12'($signed({1'b0, level})) * 12'(value_at);
  assign subconverter = odd_at_position ? position[10] + 6'(SAMPLES) : 6'(position[10]);

  always_ff @(posedge clk) begin
    record <= {subconverter, slicer_error, symbol_at_position, symbol_before_position, window_at_position[3], window_at_position[2], window_at_position[1], window_at_position[0]};
  end

  // first record after a lane reset
  // A reset of nine cycles or more leaves position 24 in stages 2 to 10, so
  // the first 0 at stage 10 belongs to the first word. The flag rises with
  // that word's record and stays high until the next lane reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (position[POSITION_STAGES] == 5'd0) begin
      record_valid <= 1'b1;
    end
  end

endmodule
