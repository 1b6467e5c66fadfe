// The decision and error-record buffers carry one word each per lane cycle
// into the core clock. The core starts reading once it sees a fill of 6 in
// both, then reads both every core cycle. An underflow seen by the core, an
// overflow seen by the lane, or recenter restarts both sides of both buffers.
module rxdsp_lane_stream
  import rxdsp_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   lane_rst,
  input  logic [DEC_BITS-1:0]    dec_word,
  input  logic [RECORD_BITS-1:0] record,
  input  logic                   record_valid,
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   recenter,
  input  logic                   scan_en,
  output logic [DEC_BITS-1:0]    dec_data,
  output logic                   dec_valid,
  output logic [RECORD_BITS-1:0] err_data,
  output logic                   err_valid,
  output logic                   status_slip,
  output logic                   status_running
);

  localparam logic [4:0] START_FILL = 5'd6;

  logic       lane_clear;
  logic       lane_run;
  logic       lane_active;
  logic       lane_write;
  logic       lane_full;
  logic       overflow;
  logic       overflow_q;
  logic       decision_full;
  logic       record_full;

  logic       core_clear;
  logic       core_run;
  logic       core_read;
  logic       overflow_seen;
  logic       start;
  logic       empty;
  logic       want_read;
  logic       underflow;
  logic       slip;
  logic       restart;
  logic [2:0] restart_count_q;
  logic       reading_q;
  logic       valid_q;
  logic       slip_q;
  logic       decision_empty;
  logic       record_empty;
  logic [4:0] decision_written;
  logic [4:0] record_written;

  // restart requests
  // A restart holds the core side for four cycles, long enough for the lane
  // side to see it through its synchronizer whatever the clock phase.
  assign restart = restart_count_q != 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      restart_count_q <= '0;
    end else if (slip | (recenter & core_run)) begin
      restart_count_q <= 3'd4;
    end else if (restart) begin
      restart_count_q <= restart_count_q - 3'd1;
    end
  end

  rxdsp_buffer_reset u_reset (
    .write_clk   (lane_clk),
    .write_reset (lane_rst),
    .write_clear (lane_clear),
    .write_run   (lane_run),
    .read_clk    (core_clk),
    .read_reset  (core_rst | restart),
    .read_clear  (core_clear),
    .read_run    (core_run)
  );

  // lane side
  // After a lane reset the handshake can let the lane side run while words
  // from before the reset are still in the pipeline, so writing waits for the
  // first word's record. That word's decisions have already passed, so the
  // decision buffer starts with the third word.
  assign lane_active = lane_run & record_valid;
  assign lane_full = decision_full | record_full;
  assign overflow = lane_active & ~overflow_q & lane_full;
  assign lane_write = lane_active & ~overflow_q & ~lane_full;

  always_ff @(posedge lane_clk) begin
    if (lane_clear) begin
      overflow_q <= 1'b0;
    end else if (overflow) begin
      overflow_q <= 1'b1;
    end
  end

  rxdsp_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_q),
    .q   (overflow_seen)
  );

  // core side
  // The read pointers are 0 whenever the start is tested, because only a
  // clear can end reading, so the written count alone is the fill.
  assign start = (decision_written >= START_FILL) & (record_written >= START_FILL);
  assign empty = decision_empty | record_empty;
  assign want_read = core_run & (reading_q | start);
  assign underflow = want_read & empty;
  assign slip = underflow | (core_run & overflow_seen);
  assign core_read = want_read & ~empty & ~overflow_seen;

  always_ff @(posedge core_clk) begin
    reading_q <= want_read & ~slip;
    valid_q <= core_read;
    slip_q <= slip;
  end

  assign dec_valid = valid_q;
  assign err_valid = valid_q;
  assign status_running = valid_q;
  assign status_slip = slip_q;

  // buffers
  rxdsp_lane_stream_buffer #(.WIDTH(DEC_BITS)) u_decision (
    .write_clk    (lane_clk),
    .write_clear  (lane_clear),
    .write_enable (lane_write),
    .write_data   (dec_word),
    .write_full   (decision_full),
    .scan_en      (scan_en),
    .read_clk     (core_clk),
    .read_clear   (core_clear),
    .read_enable  (core_read),
    .read_data    (dec_data),
    .read_empty   (decision_empty),
    .read_written (decision_written)
  );

  rxdsp_lane_stream_buffer #(.WIDTH(RECORD_BITS)) u_record (
    .write_clk    (lane_clk),
    .write_clear  (lane_clear),
    .write_enable (lane_write),
    .write_data   (record),
    .write_full   (record_full),
    .scan_en      (scan_en),
    .read_clk     (core_clk),
    .read_clear   (core_clear),
    .read_enable  (core_read),
    .read_data    (err_data),
    .read_empty   (record_empty),
    .read_written (record_written)
  );

endmodule
