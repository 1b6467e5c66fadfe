// One 16-word lane-to-core buffer with Gray pointers each way
module rxdsp_lane_stream_buffer #(
  parameter int WIDTH = 50
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             scan_en,
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic [4:0]       read_written
);

  logic [WIDTH-1:0] words [16];

  logic [4:0] write_count_q;
  logic [4:0] write_count_next;
  logic [4:0] write_gray_q;
  logic [4:0] write_gray_seen;
  logic [4:0] write_count_seen;

  logic [4:0] read_count_q;
  logic [4:0] read_count_next;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_seen;

  logic [WIDTH-1:0] read_data_q;

  // write side
  assign write_count_next = write_count_q + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_count_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_count_q <= write_count_next;
      write_gray_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // storage, one clock gate a word
  // A word's gate opens only in the cycle that writes it, so the word needs no
  // enable. The words have no reset, because the pointers alone decide what
  // is read, so their gates take none either.
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic clock_enable;
    logic gated_clk;
    logic [WIDTH-1:0] storage_q;

    assign clock_enable = write_enable & (write_count_q[3:0] == 4'(i));

    rxdsp_clock_gate u_clock_gate (
      .clk       (write_clk),
      .enable    (clock_enable),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      storage_q <= write_data;
    end

    assign words[i] = storage_q;
  end

  rxdsp_sync #(.WIDTH(5)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  assign write_full = write_gray_q == {~read_gray_seen[4:3], read_gray_seen[2:0]};

  // read side
  assign read_count_next = read_count_q + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_count_q <= '0;
      read_gray_q <= '0;
    end else if (read_enable) begin
      read_count_q <= read_count_next;
      read_gray_q <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // A word is read at least two read cycles after it was written, because
  // its pointer passes the synchronizer first, so this mux needs no
  // synchronizer of its own.
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data_q <= words[read_count_q[3:0]];
    end
  end

  assign read_data = read_data_q;

  rxdsp_sync #(.WIDTH(5)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_count_seen[i] = ^(write_gray_seen >> i);
    end
  end

  assign read_empty = read_gray_q == write_gray_seen;
  assign read_written = write_count_seen;

endmodule
