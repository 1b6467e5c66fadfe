// Self-checking testbench of the configuration decoder, LMS engine and histograms
`timescale 1ps/1ps

module rxdsp_ctrl_tb;
  import rxdsp_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #470 clk = ~clk;

  // Configuration streams
  logic [31:0] cfg_in_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b1;
  bit          out_stall = 1'b0;

  // Lane side
  logic [3:0][RECORD_BITS-1:0] err_data = '0;
  logic [3:0]                  err_valid = '0;
  logic [3:0][UPDATE_BITS-1:0] coef_data;
  logic [3:0]                  coef_valid;
  logic [3:0]                  coef_ready;
  logic [3:0]                  ready_hold = '0;
  bit   [3:0]                  ready_stall = '0;
  logic [3:0]                  recenter;
  logic [3:0]                  status_slip = '0;
  logic [3:0]                  status_reload = '0;
  logic [3:0]                  status_running = 4'b1111;
  logic [3:0]                  locked = '0;
  logic                        aligned = 1'b0;

  // Units
  logic        adapt_enable;
  logic        hist_enable;
  logic        align_enable;
  logic [19:0] mu;
  logic [4:0]  adapt_mask;
  logic [49:0] marker;
  logic [49:0] mask;
  logic [19:0] marker_period;
  logic        align_restart;
  logic [15:0] register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_defined;
  logic [31:0] register_read_data;
  logic        lms_start;
  logic [3:0]  lms_op;
  logic [1:0]  lms_lane;
  logic [7:0]  lms_index;
  logic [7:0]  lms_value;
  logic        lms_done;
  logic [31:0] lms_read_data;
  logic        lms_init_busy;
  logic        hist_start;
  logic [1:0]  hist_lane;
  logic [7:0]  hist_bin;
  logic        hist_clear;
  logic        hist_done;
  logic [31:0] hist_read_data;
  logic        hist_init_busy;
  logic [3:0][11:0] err_error;

  for (genvar lane = 0; lane < 4; lane++) begin : g_error
    assign err_error[lane] = err_data[lane][55:44];
  end

  rxdsp_cfg_regs u_cfg_regs (
    .clk (clk), .rst (rst),
    .address (register_address), .write (register_write), .write_data (register_write_data),
    .address_defined (register_defined), .read_data (register_read_data),
    .status_slip (status_slip), .status_reload (status_reload), .status_running (status_running),
    .locked (locked), .aligned (aligned),
    .adapt_enable (adapt_enable), .hist_enable (hist_enable), .align_enable (align_enable),
    .mu (mu), .adapt_mask (adapt_mask), .marker (marker), .mask (mask),
    .marker_period (marker_period), .align_restart (align_restart), .recenter (recenter)
  );

  rxdsp_cfg u_cfg (
    .clk (clk), .rst (rst),
    .cfg_in_data (cfg_in_data), .cfg_in_valid (cfg_in_valid), .cfg_in_ready (cfg_in_ready),
    .cfg_out_data (cfg_out_data), .cfg_out_valid (cfg_out_valid), .cfg_out_ready (cfg_out_ready),
    .register_address (register_address), .register_write (register_write),
    .register_write_data (register_write_data), .register_defined (register_defined),
    .register_read_data (register_read_data),
    .lms_start (lms_start), .lms_op (lms_op), .lms_lane (lms_lane), .lms_index (lms_index),
    .lms_value (lms_value), .lms_done (lms_done), .lms_read_data (lms_read_data),
    .lms_init_busy (lms_init_busy),
    .hist_start (hist_start), .hist_lane (hist_lane), .hist_bin (hist_bin),
    .hist_clear (hist_clear), .hist_done (hist_done), .hist_read_data (hist_read_data),
    .hist_init_busy (hist_init_busy)
  );

  rxdsp_lms u_lms (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .err_data (err_data), .err_valid (err_valid), .status_reload (status_reload),
    .coef_ready (coef_ready), .coef_data (coef_data), .coef_valid (coef_valid),
    .adapt_enable (adapt_enable), .adapt_mask (adapt_mask), .mu (mu),
    .config_start (lms_start), .config_op (lms_op), .config_lane (lms_lane),
    .config_index (lms_index), .config_value (lms_value), .config_done (lms_done),
    .config_read_data (lms_read_data), .init_busy (lms_init_busy)
  );

  rxdsp_hist u_hist (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .err_error (err_error), .err_valid (err_valid), .hist_enable (hist_enable),
    .config_start (hist_start), .config_lane (hist_lane), .config_bin (hist_bin),
    .config_clear (hist_clear), .config_done (hist_done), .config_read_data (hist_read_data),
    .init_busy (hist_init_busy)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Lane model: coefficient buffer with optional stalls, reload wait flag
  int got_index[4][$];
  int got_value[4][$];

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ready_stall[lane]) begin
        coef_ready[lane] <= ~ready_hold[lane] & ($urandom_range(0, 2) == 0);
      end else begin
        coef_ready[lane] <= ~ready_hold[lane];
      end
    end
    if (out_stall) begin
      cfg_out_ready <= 1'($urandom_range(0, 1));
    end else begin
      cfg_out_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (coef_valid[lane] & coef_ready[lane]) begin
        got_index[lane].push_back(int'(coef_data[lane][15:8]));
        got_value[lane].push_back(int'(coef_data[lane][7:0]));
        if (coef_data[lane][15:8] == 8'd255) begin
          status_reload[lane] <= 1'b0;
        end
      end
    end
  end

  // Stream monitors
  int ready_in_init = 0;
  int held_changed = 0;
  int restarts = 0;
  logic [3:0] recenter_seen = '0;
  logic [31:0] last_out_data;
  logic        last_out_stalled = 1'b0;

  always @(posedge clk) begin
    if (last_out_stalled & (~cfg_out_valid | (cfg_out_data != last_out_data))) begin
      held_changed++;
    end
    last_out_stalled <= cfg_out_valid & ~cfg_out_ready;
    last_out_data <= cfg_out_data;
    if (align_restart) begin
      restarts++;
    end
    if (rst) begin
      recenter_seen <= '0;
    end else begin
      recenter_seen <= recenter_seen | recenter;
    end
  end

  // No control output or RAM enable unknown once reset has been seen
  int unknown_controls = 0;
  bit reset_seen = 1'b0;
  logic [3:0] lms_ram_enable;
  logic [3:0] hist_ram_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_enable
    assign lms_ram_enable[lane] = u_lms.g_ram[lane].ram_enable;
    assign hist_ram_enable[lane] = u_hist.g_bank[lane].u_bank.ram_enable;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen & (rst | lms_init_busy | hist_init_busy) & cfg_in_ready) begin
      ready_in_init++;
    end
    if (reset_seen & $isunknown({cfg_in_ready, cfg_out_valid, coef_valid, recenter, align_restart, lms_ram_enable, hist_ram_enable})) begin
      unknown_controls++;
    end
  end

  // Packet helpers, which look at handshakes in the middle of the cycle
  task automatic send_word(input logic [31:0] word);
    @(negedge clk);
    cfg_in_data <= word;
    cfg_in_valid <= 1'b1;
    #1;
    while (!cfg_in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_in_valid <= 1'b0;
  endtask

  task automatic get_word(output logic [31:0] word);
    int guard;
    guard = 0;
    @(negedge clk);
    while (!(cfg_out_valid & cfg_out_ready)) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        $display("FAIL %0t: no response", $time);
        $fatal(1);
      end
    end
    word = cfg_out_data;
  endtask

  function automatic logic [31:0] header(input int op, input int lane, input int tag, input int address);
    return {4'(op), 2'(lane), 2'b00, 8'(tag), 16'(address)};
  endfunction

  // One packet, its response header, and its data word when status is 0
  task automatic transact(input logic [31:0] head, input logic [31:0] data, input bit with_data,
                          output logic [1:0] status, output logic [31:0] result);
    logic [31:0] response;
    send_word(head);
    if (with_data) begin
      send_word(data);
    end
    get_word(response);
    status = response[25:24];
    check({response[31:26], response[23:0]} == {head[31:26], head[23:0]}, $sformatf("response header %h for %h", response, head));
    result = 'x;
    if ((status == 2'd0) & ((head[31:28] == 4'd2) | (head[31:28] == 4'd4) | (head[31:28] == 4'd7))) begin
      get_word(result);
    end
  endtask

  task automatic reg_write(input int address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] result;
    transact(header(1, 0, 8'h11, address), value, 1'b1, status, result);
    check(status == 2'd0, $sformatf("register write %h status %0d", address, status));
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    logic [1:0] status;
    transact(header(2, 0, 8'h22, address), 'x, 1'b0, status, value);
    check(status == 2'd0, $sformatf("register read %h status %0d", address, status));
  endtask

  task automatic coef_write(input int lane, input int index, input int value);
    logic [1:0] status;
    logic [31:0] result;
    transact(header(3, lane, 8'h33, index), 32'(value), 1'b1, status, result);
    check(status == 2'd0, $sformatf("coefficient write status %0d", status));
  endtask

  task automatic coef_read(input int lane, input int index, output logic [31:0] value);
    logic [1:0] status;
    transact(header(4, lane, 8'h44, index), 'x, 1'b0, status, value);
    check(status == 2'd0, $sformatf("coefficient read status %0d", status));
  endtask

  task automatic hist_read(input int lane, input int bin, input bit clear, output logic [31:0] value);
    logic [1:0] status;
    transact(header(7, lane, 8'h77, {clear, 8'(bin)}), 'x, 1'b0, status, value);
    check(status == 2'd0, $sformatf("histogram read status %0d", status));
  endtask

  task automatic expect_status(input logic [31:0] head, input logic [31:0] data, input bit with_data, input int expected, input string what);
    logic [1:0] status;
    logic [31:0] result;
    transact(head, data, with_data, status, result);
    check(status == 2'(expected), $sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Error record
  function automatic logic [RECORD_BITS-1:0] record(input int n, input int e, input int dq, input int dq1,
                                                   input int yp1, input int y0, input int ym1, input int ym2);
    return {6'(n), 12'(e), 2'(dq), 2'(dq1), 10'(yp1), 10'(y0), 10'(ym1), 10'(ym2)};
  endfunction

  // Record sources, one per lane, running beside the packet traffic
  int records_left[4] = '{0, 0, 0, 0};
  logic [RECORD_BITS-1:0] record_value[4];

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      err_valid[lane] <= records_left[lane] > 0;
      err_data[lane] <= record_value[lane];
      if (records_left[lane] > 0) begin
        records_left[lane]--;
      end
    end
  end

  task automatic start_records(input int lane, input logic [RECORD_BITS-1:0] value, input int count);
    @(negedge clk);
    record_value[lane] = value;
    records_left[lane] = count;
  endtask

  task automatic wait_records(input int lane);
    while (records_left[lane] > 0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic drive_records(input int lane, input logic [RECORD_BITS-1:0] value, input int count);
    start_records(lane, value, count);
    wait_records(lane);
  endtask

  // Reload order of one lane
  function automatic bit reload_order_ok(input int lane, input int first, input int values[256]);
    int expected[$];
    for (int i = 0; i < 50; i++)
      expected.push_back(i);
    for (int i = 100; i < 150; i++)
      expected.push_back(i);
    for (int i = 150; i < 150 + FFE_TAPS; i++)
      expected.push_back(i);
    expected.push_back(154);
    expected.push_back(155);
    expected.push_back(255);
    for (int i = 50; i < 100; i++)
      expected.push_back(i);
    if (got_index[lane].size() < first + expected.size()) begin
      $display("lane %0d: %0d sends, expected %0d", lane, got_index[lane].size() - first, expected.size());
      return 0;
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (got_index[lane][first + i] != expected[i]) begin
        $display("lane %0d: send %0d index %0d, expected %0d", lane, i, got_index[lane][first + i], expected[i]);
        return 0;
      end
      if (got_value[lane][first + i] != values[expected[i]]) begin
        $display("lane %0d: index %0d value %0d, expected %0d", lane, expected[i], got_value[lane][first + i], values[expected[i]]);
        return 0;
      end
    end
    return 1;
  endfunction

  // Accumulator bits 31:24 as the engine should hold them
  int shadow[4][256];

  // Values shared by the tests
  logic [31:0] value;
  logic [31:0] other;
  int start;
  int total;
  int cleared;
  int saved[256];

  task automatic test_reset_and_reload();
    // Reset at its minimum length, then initialization and reload of every lane
    ready_stall[1] = 1'b1;
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    status_reload <= 4'b1111;
    start = 0;
    while (!cfg_in_ready) begin
      @(posedge clk);
      start++;
    end
    check(start >= 256, $sformatf("cfg_in_ready rose %0d cycles after reset", start));
    check(ready_in_init == 0, "cfg_in_ready high in reset or initialization");
    wait (status_reload == 4'b0000);
    wait_cycles(1000);
    for (int lane = 0; lane < 4; lane++) begin
      check(reload_order_ok(lane, 0, shadow[lane]), $sformatf("reload after core reset, lane %0d", lane));
    end
    ready_stall[1] = 1'b0;
    out_stall = 1'b1;
  endtask

  task automatic test_registers();
    // Registers
    reg_read(12'h000, value);
    check(value == 32'h5258_0001, $sformatf("ID %h", value));
    reg_read(12'h002, value);
    check(value == 32'h0008_8888, $sformatf("MU reset %h", value));
    reg_read(12'h003, value);
    check(value == 32'h1F, $sformatf("ADAPT_MASK reset %h", value));
    reg_read(12'h008, value);
    check(value == 32'd3200, $sformatf("MARKER_PERIOD reset %h", value));
    reg_write(12'h001, 32'hFFFF_FFFD);
    reg_read(12'h001, value);
    check(value == 32'h5, $sformatf("CONTROL %h", value));
    reg_write(12'h001, 32'h0);
    reg_write(12'h005, 32'hFFFF_FFFF);
    reg_read(12'h005, value);
    check(value == 32'h3_FFFF, $sformatf("MARKER_HI %h", value));
    reg_write(12'h004, 32'h1234_5678);
    reg_write(12'h007, 32'h0000_0003);
    reg_write(12'h008, 32'd4000);
    wait_cycles(2);
    check(marker == {18'h3_FFFF, 32'h1234_5678}, "marker bus");
    check(mask == 50'h3_0000_0000, "mask bus");
    check(marker_period == 20'd4000, "period bus");
    check(restarts == 4, $sformatf("%0d alignment restarts for 4 marker writes", restarts));
    reg_write(12'h009, 32'h5);
    wait_cycles(2);
    check(recenter_seen == 4'b0101, $sformatf("recenter %b", recenter_seen));
    reg_read(12'h009, value);
    check(value == 32'h0, "RECENTER reads 0");
    reg_write(12'h000, 32'h0);
    reg_read(12'h000, value);
    check(value == 32'h5258_0001, "ID ignores writes");
    repeat (3) begin
      @(negedge clk);
      status_slip[2] <= 1'b1;
      @(negedge clk);
      status_slip[2] <= 1'b0;
    end
    reg_read(12'h012, value);
    check(value == 32'd3, $sformatf("SLIPS2 %0d", value));
    reg_read(12'h010, value);
    check(value == 32'd0, $sformatf("SLIPS0 %0d", value));
    locked <= 4'b1010;
    aligned <= 1'b1;
    status_running <= 4'b0110;
    reg_read(12'h00A, value);
    check(value == 32'h0000_601A, $sformatf("STATUS %h", value));
  endtask

  task automatic test_status_codes();
    // Status codes
    expect_status(header(0, 0, 1, 0), 'x, 1'b0, 1, "op 0");
    expect_status(header(8, 0, 2, 0), 'x, 1'b0, 1, "op 8");
    expect_status(header(15, 3, 3, 0), 'x, 1'b0, 1, "op 15");
    expect_status(header(2, 0, 4, 0) | 32'h0100_0000, 'x, 1'b0, 1, "reserved bits");
    expect_status(header(2, 0, 5, 12'h00B), 'x, 1'b0, 1, "register 0x00B");
    expect_status(header(2, 0, 6, 12'h014), 'x, 1'b0, 1, "register 0x014");
    expect_status(header(4, 1, 7, 156), 'x, 1'b0, 1, "coefficient 156");
    expect_status(header(5, 1, 8, 1), 'x, 1'b0, 1, "save address 1");
    expect_status(header(6, 1, 9, 16'h8000), 'x, 1'b0, 1, "restore address 0x8000");
    expect_status(header(7, 1, 10, 16'h0200), 'x, 1'b0, 1, "histogram address 0x200");
    expect_status(header(1, 0, 11, 12'h001) | 32'h0200_0000, 32'h7, 1'b1, 1, "write with reserved bits");
    expect_status(header(3, 2, 12, 200), 32'h55, 1'b1, 1, "coefficient write 200");
    reg_read(12'h001, value);
    check(value == 32'h0, "malformed write changed CONTROL");
    coef_read(2, 150, value);
    check(value == 32'h0, "malformed write changed an accumulator");
  endtask

  task automatic test_truncation();
    // Truncation: data 64 cycles after the header is taken, 65 is not
    begin
      logic [31:0] response;
      send_word(header(1, 0, 8'h5A, 12'h001));
      repeat (63) @(posedge clk);
      send_word(32'h2);
      get_word(response);
      check(response[25:24] == 2'd0, $sformatf("data at 64 cycles: status %0d", response[25:24]));
      reg_read(12'h001, value);
      check(value == 32'h2, "data at 64 cycles written");
      send_word(header(1, 0, 8'h5B, 12'h001));
      repeat (64) @(posedge clk);
      #1;
      check(!cfg_in_ready, "cfg_in_ready low after 64 cycles");
      get_word(response);
      check(response == (header(1, 0, 8'h5B, 12'h001) | 32'h0200_0000), $sformatf("truncated response %h", response));
      reg_read(12'h001, value);
      check(value == 32'h2, "truncated packet changed CONTROL");
      reg_write(12'h001, 32'h0);
    end
  endtask

  task automatic test_coefficient_access();
    // Coefficient write and read
    coef_write(2, 10, 8'h85);
    shadow[2][10] = 8'h85;
    coef_read(2, 10, value);
    check(value == 32'h8500_0000, $sformatf("coefficient read %h", value));
    check(got_index[2][$] == 10 && got_value[2][$] == 8'h85, "coefficient write sent");

    // Coefficient write with the lane buffer full, sent when it frees
    start = got_index[2].size();
    ready_hold[2] = 1'b1;
    coef_write(2, 11, 8'h22);
    shadow[2][11] = 8'h22;
    wait_cycles(20);
    check(got_index[2].size() == start, "send while full");
    ready_hold[2] = 1'b0;
    wait_cycles(20);
    check(got_index[2].size() == start + 1 && got_index[2][$] == 11 && got_value[2][$] == 8'h22, "deferred send");
  endtask

  task automatic test_lane_reload();
    // Reload after a lane reset, with stalls, and a write during it sent after it
    start = got_index[3].size();
    ready_stall[3] = 1'b1;
    @(negedge clk);
    status_reload[3] <= 1'b1;
    wait_cycles(40);
    coef_write(3, 120, 8'h44);
    shadow[3][120] = 8'h44;
    wait (status_reload[3] == 1'b0);
    wait_cycles(1200);
    ready_stall[3] = 1'b0;
    check(reload_order_ok(3, start, shadow[3]), "reload after lane reset");
    check(got_index[3][$] == 120 && got_value[3][$] == 8'h44, "write during reload sent after it");
    check(got_index[3].size() == start + 154 + FFE_TAPS, $sformatf("%0d sends for a reload and a write", got_index[3].size() - start));
    for (int lane = 0; lane < 3; lane++) begin
      check(got_index[lane].size() < 170 + 3, $sformatf("lane %0d reloaded with lane 3", lane));
    end

    // Lane reset in the middle of a reload: status_reload falls while the
    // buffer is in reset and rises after it, and the reload starts over
    @(negedge clk);
    status_reload[2] <= 1'b1;
    wait_cycles(200);
    @(negedge clk);
    ready_hold[2] = 1'b1;
    status_reload[2] <= 1'b0;
    wait_cycles(20);
    start = got_index[2].size();
    @(negedge clk);
    status_reload[2] <= 1'b1;
    ready_hold[2] = 1'b0;
    wait_cycles(2);
    wait (status_reload[2] == 1'b0);
    wait_cycles(400);
    check(reload_order_ok(2, start, shadow[2]), "reload restarted by a lane reset");
    check(got_index[2].size() == start + 153 + FFE_TAPS, $sformatf("%0d sends after a restart", got_index[2].size() - start));
  endtask

  task automatic test_save_restore();
    // Save and restore, with stalls
    coef_write(1, 0, 8'h11);
    shadow[1][0] = 8'h11;
    coef_write(1, 77, 8'hE2);
    shadow[1][77] = 8'hE2;
    coef_write(1, 151, 8'h33);
    shadow[1][151] = 8'h33;
    coef_write(1, 155, 8'h44);
    shadow[1][155] = 8'h44;
    saved = shadow[1];
    expect_status(header(5, 1, 8'h55, 0), 'x, 1'b0, 0, "save");
    coef_write(1, 0, 8'h01);
    coef_write(1, 77, 8'h02);
    coef_write(1, 151, 8'h03);
    coef_write(1, 155, 8'h04);
    coef_write(1, 140, 8'h05);
    ready_stall[1] = 1'b1;
    start = got_index[1].size();
    expect_status(header(6, 1, 8'h66, 0), 'x, 1'b0, 0, "restore");
    ready_stall[1] = 1'b0;
    check(got_index[1].size() == start + 156, $sformatf("restore sent %0d", got_index[1].size() - start));
    begin
      bit ok;
      ok = 1;
      for (int i = 0; i < 156; i++) begin
        if (got_index[1][start + i] != i || got_value[1][start + i] != saved[i]) begin
          ok = 0;
        end
      end
      check(ok, "restore order and values");
    end
    coef_read(1, 77, value);
    check(value == 32'hE200_0000, $sformatf("restored 77: %h", value));
    coef_read(1, 140, value);
    check(value == 32'h0, $sformatf("restored 140: %h", value));
    coef_read(1, 151, value);
    check(value == 32'h3300_0000, $sformatf("restored 151: %h", value));
  endtask

  task automatic test_adaptation();
    // LMS updates at MU 0: one LSB per update
    reg_write(12'h002, 32'h0);
    reg_write(12'h001, 32'h1);
    start = got_index[0].size();
    drive_records(0, record(5, 10, 3, 3, 100, 50, -20, 7), 3 * 33);
    wait_cycles(60);
    begin
      // offset, gain, skew, pre-cursor tap and DFE tap; the main tap is held
      static int order[5] = '{5, 55, 105, 150, 154};
      static int step[5] = '{1, -1, 1, -1, 1};
      bit ok;
      ok = got_index[0].size() == start + 15;
      for (int k = 0; k < 3 && ok; k++) begin
        for (int u = 0; u < 5; u++) begin
          if (got_index[0][start + 5 * k + u] != order[u] || got_value[0][start + 5 * k + u] != ((step[u] * (k + 1)) & 255)) begin
            ok = 0;
          end
        end
      end
      check(ok, $sformatf("LMS sends: %0d", got_index[0].size() - start));
    end
    coef_read(0, 55, value);
    check(value == 32'hFD00_0000, $sformatf("gain 5 after 3 updates: %h", value));
    coef_read(0, 151, value);
    check(value == 32'h4000_0000, $sformatf("main tap: %h", value));

    // Skew 0 held, DFE and tap signs with negative error
    start = got_index[0].size();
    drive_records(0, record(0, -10, 0, 0, -100, -50, 20, -7), 33);
    wait_cycles(60);
    check(got_index[0].size() == start + 4, $sformatf("record of sub-converter 0 gave %0d sends", got_index[0].size() - start));
    coef_read(0, 100, value);
    check(value == 32'h0, "skew 0 adapted");
    coef_read(0, 154, value);
    check(value == 32'h0400_0000, $sformatf("DFE tap %h", value));

    // Saturation at the top of bits 31:24, no send when they do not change
    coef_write(0, 5, 8'h7F);
    start = got_index[0].size();
    drive_records(0, record(5, 10, 3, 3, 100, 50, -20, 7), 33);
    wait_cycles(60);
    coef_read(0, 5, value);
    check(value == 32'h7FFF_FFFF, $sformatf("saturated offset %h", value));
    check(got_index[0].size() == start + 4, "send of an unchanged value");

    // Updates refused by a full buffer are not made
    ready_hold[0] = 1'b1;
    drive_records(0, record(6, 10, 3, 3, 100, 50, -20, 7), 33);
    wait_cycles(60);
    ready_hold[0] = 1'b0;
    coef_read(0, 6, value);
    check(value == 32'h0, $sformatf("update made while full: %h", value));

    // Coefficient write meets an update on the same accumulator
    start_records(0, record(7, 10, 3, 3, 100, 50, -20, 7), 33);
    wait_cycles(32);
    coef_write(0, 7, 8'h40);
    wait_records(0);
    wait_cycles(60);
    coef_read(0, 7, value);
    check(value == 32'h4000_0000 || value == 32'h4100_0000, $sformatf("write and update %h", value));
    reg_write(12'h001, 32'h0);
  endtask

  task automatic test_histograms();
    // Histogram counts
    reg_write(12'h001, 32'h2);
    drive_records(1, record(3, 3, 2, 2, 0, 0, 0, 0), 300);
    wait_cycles(10);
    hist_read(1, 131, 1'b0, value);
    check(value == 32'd100, $sformatf("bin 131: %0d", value));
    hist_read(1, 131, 1'b1, value);
    check(value == 32'd100, $sformatf("bin 131 cleared: %0d", value));
    hist_read(1, 131, 1'b0, value);
    check(value == 32'd0, $sformatf("bin 131 after clear: %0d", value));

    // Read-and-clear against same-bin samples
    total = 0;
    start_records(1, record(3, 3, 2, 2, 0, 0, 0, 0), 3 * 400);
    for (int k = 0; k < 12; k++) begin
      wait_cycles($urandom_range(10, 60));
      hist_read(1, 131, 1'b1, value);
      total += value;
    end
    wait_records(1);
    wait_cycles(10);
    hist_read(1, 131, 1'b0, value);
    total += value;
    check(total == 400, $sformatf("samples over read-and-clear: %0d of 400", total));

    // Every clear in each phase of the sample pipeline
    for (int offset = 0; offset < 6; offset++) begin
      hist_read(1, 131, 1'b1, value);
      cleared = 0;
      start_records(1, record(3, 3, 2, 2, 0, 0, 0, 0), 30);
      wait_cycles(offset + 8);
      hist_read(1, 131, 1'b1, value);
      cleared = value;
      wait_records(1);
      wait_cycles(10);
      hist_read(1, 131, 1'b1, value);
      check(cleared + value == 10, $sformatf("clear at offset %0d: %0d + %0d", offset, cleared, value));
    end

    // Saturation of a bin preset near all ones
    u_hist.g_bank[2].u_bank.u_ram.u_ram.mem[200] = 32'hFFFF_FFFE;
    drive_records(2, record(3, 72, 2, 2, 0, 0, 0, 0), 9);
    wait_cycles(10);
    hist_read(2, 200, 1'b0, value);
    check(value == 32'hFFFF_FFFF, $sformatf("saturated bin %h", value));

    // Bins at the error limits
    drive_records(3, record(3, 2047, 2, 2, 0, 0, 0, 0), 3);
    drive_records(3, record(3, -2048, 2, 2, 0, 0, 0, 0), 3);
    drive_records(3, record(3, -128, 2, 2, 0, 0, 0, 0), 3);
    wait_cycles(10);
    hist_read(3, 255, 1'b0, value);
    hist_read(3, 0, 1'b0, other);
    check(value == 32'd1 && other == 32'd2, $sformatf("limit bins %0d %0d", value, other));
    reg_write(12'h001, 32'h0);
  endtask

  task automatic test_core_reset();
    // Core reset in the middle of a save, then an access in the first ready cycle
    out_stall = 1'b0;
    reg_write(12'h001, 32'h3);
    start_records(0, record(5, 10, 3, 3, 100, 50, -20, 7), 200);
    send_word(header(5, 0, 8'h99, 0));
    wait_cycles(50);
    @(negedge clk);
    rst <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      got_index[lane].delete();
      got_value[lane].delete();
    end
    wait_cycles(16);
    @(negedge clk);
    rst <= 1'b0;
    status_reload <= 4'b1111;
    cfg_in_data <= header(2, 0, 8'hA5, 12'h001);
    cfg_in_valid <= 1'b1;
    #1;
    check(!cfg_out_valid, "response left after reset");
    start = 0;
    while (!cfg_in_ready) begin
      @(negedge clk);
      start++;
    end
    check(start >= 256, $sformatf("cfg_in_ready rose %0d cycles after the second reset", start));
    @(negedge clk);
    cfg_in_valid <= 1'b0;
    get_word(value);
    check(value == (header(2, 0, 8'hA5, 12'h001)), $sformatf("first access after reset %h", value));
    get_word(value);
    check(value == 32'h0, $sformatf("CONTROL after reset %h", value));
    wait_records(0);
    wait (status_reload == 4'b0000);
    wait_cycles(300);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 256; i++)
        shadow[lane][i] = 0;
      shadow[lane][151] = 64;
      shadow[lane][155] = 32;
      check(reload_order_ok(lane, 0, shadow[lane]), $sformatf("reload after second core reset, lane %0d", lane));
    end
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 256; i++)
        shadow[lane][i] = 0;
      shadow[lane][151] = 64;
      shadow[lane][155] = 32;
    end

    test_reset_and_reload();
    test_registers();
    test_status_codes();
    test_truncation();
    test_coefficient_access();
    test_lane_reload();
    test_save_restore();
    test_adaptation();
    test_histograms();
    test_core_reset();

    check(held_changed == 0, "response changed while held");
    check(unknown_controls == 0, $sformatf("%0d cycles with an unknown control output", unknown_controls));
    check(ready_in_init == 0, "cfg_in_ready high in reset or initialization");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "testbench failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
