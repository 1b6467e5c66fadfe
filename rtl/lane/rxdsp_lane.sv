// Lane partition: datapath, elastic buffers, clock roots and reset synchronizers
module rxdsp_lane
  import rxdsp_pkg::*;
(
  input  logic                        lane_clk,
  input  logic [WORD_BITS-1:0]        sample,
  input  logic                        sample_odd,
  output logic [PE_BITS-1:0]          pe,
  output logic                        trim_valid,
  output logic [5:0]                  trim_index,
  output logic [COEF_BITS-1:0]        trim_value,
  input  logic                        lane_rst_n,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  output logic [DEC_BITS-1:0]         dec_data,
  output logic                        dec_valid,
  output logic [RECORD_BITS-1:0]      err_data,
  output logic                        err_valid,
  input  logic [UPDATE_BITS-1:0]      coef_data,
  input  logic                        coef_valid,
  output logic                        coef_ready,
  input  logic                        recenter,
  output logic                        status_slip,
  output logic                        status_reload,
  output logic                        status_running,
  input  logic                        scan_clk,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic                   lane_clock;
  logic                   core_clock;
  logic                   lane_rst;
  logic                   core_rst;
  logic                   coef_rst;
  logic                   update_valid;
  logic [UPDATE_BITS-1:0] update_data;
  logic [DEC_BITS-1:0]    dec_word;
  logic [RECORD_BITS-1:0] record;
  logic                   record_valid;

  // clock roots
  rxdsp_clock_mux u_lane_clock_mux (
    .functional_clk (lane_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (lane_clock)
  );

  rxdsp_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_clock)
  );

  // resets
  rxdsp_reset_sync u_lane_reset_sync (
    .clk         (lane_clock),
    .rst_n_async (lane_rst_n),
    .rst         (lane_rst)
  );

  rxdsp_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  // datapath
  rxdsp_lane_core u_core (
    .clk          (lane_clock),
    .rst          (lane_rst),
    .coef_rst     (coef_rst),
    .scan_en      (scan_en),
    .sample       (sample),
    .sample_odd   (sample_odd),
    .pe           (pe),
    .trim_valid   (trim_valid),
    .trim_index   (trim_index),
    .trim_value   (trim_value),
    .update_valid (update_valid),
    .update_data  (update_data),
    .waiting      (),
    .dec_word     (dec_word),
    .record       (record),
    .record_valid (record_valid)
  );

  // elastic buffers
  rxdsp_lane_stream u_stream (
    .lane_clk       (lane_clock),
    .lane_rst       (lane_rst),
    .dec_word       (dec_word),
    .record         (record),
    .record_valid   (record_valid),
    .core_clk       (core_clock),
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

  rxdsp_lane_coef_fifo u_coef_fifo (
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .status_reload (status_reload),
    .lane_clk      (lane_clock),
    .lane_rst      (lane_rst),
    .lane_stopped  (coef_rst),
    .update_valid  (update_valid),
    .update_data   (update_data)
  );

  // Chains are stitched in the layout, so the RTL leaves scan_in unread. scan_en
  // only holds the clock gates open in shift.
  assign scan_out = '0;

endmodule
