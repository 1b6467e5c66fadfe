// Lane elastic buffers and their resets between two drifting clocks
module rxdsp_lane_buffers_tb;
  import rxdsp_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real PERIOD = 941.0;
  localparam int RESET_CYCLES = 16;
  localparam logic [15:0] DONE_UPDATE = 16'hFF00;

  // clocks
  // lane_lead counts the lane cycles gained on the core clock since time 0.
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;
  real  lane_period = PERIOD;
  real  lane_lead = 0.0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #($urandom_range(940) * 1.0 + 0.3);
    forever begin
      #(lane_period / 2.0);
      lane_clk = 1'b1;
      #(lane_period / 2.0);
      lane_clk = 1'b0;
      lane_lead = lane_lead + (PERIOD - lane_period) / PERIOD;
    end
  end

  // design under test
  logic                   lane_rst_n = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   lane_rst;
  logic                   core_rst;
  logic [DEC_BITS-1:0]    dec_word;
  logic [RECORD_BITS-1:0] record;
  logic                   recenter = 1'b0;
  logic                   scan_en = 1'b0;
  logic [DEC_BITS-1:0]    dec_data;
  logic                   dec_valid;
  logic [RECORD_BITS-1:0] err_data;
  logic                   err_valid;
  logic                   status_slip;
  logic                   status_running;
  logic [15:0]            coef_data = '0;
  logic                   coef_valid = 1'b0;
  logic                   coef_ready;
  logic                   status_reload;
  logic                   lane_stopped;
  logic                   update_valid;
  logic [15:0]            update_data;

  rxdsp_reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .rst_n_async (lane_rst_n),
    .rst         (lane_rst)
  );

  rxdsp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rxdsp_lane_stream u_stream (
    .lane_clk       (lane_clk),
    .lane_rst       (lane_rst),
    .dec_word       (dec_word),
    .record         (record),
    .record_valid   (1'b1),
    .core_clk       (core_clk),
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
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .status_reload (status_reload),
    .lane_clk      (lane_clk),
    .lane_rst      (lane_rst),
    .lane_stopped  (lane_stopped),
    .update_valid  (update_valid),
    .update_data   (update_data)
  );

  // result counting
  int checks = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("%t FAIL %s", $realtime, message);
      end
    end
  endfunction

  // storage word gates
  // The gate of word i must pass an edge exactly when the lane side writes
  // and its write pointer is at i. Which gates are due is taken at each
  // rising lane edge, and the edges that they passed are compared at the
  // falling edge.
  wire [15:0] decision_gate_clk;
  wire [15:0] record_gate_clk;
  int         decision_gate_edges [16];
  int         record_gate_edges [16];
  bit [15:0]  decision_gate_due = '0;
  bit [15:0]  record_gate_due = '0;
  bit         gates_armed = 1'b0;

  for (genvar i = 0; i < 16; i++) begin : g_word_gate
    assign decision_gate_clk[i] = u_stream.u_decision.g_word[i].gated_clk;
    assign record_gate_clk[i] = u_stream.u_record.g_word[i].gated_clk;

    always @(posedge decision_gate_clk[i]) begin
      decision_gate_edges[i]++;
    end

    always @(posedge record_gate_clk[i]) begin
      record_gate_edges[i]++;
    end
  end

  always @(posedge lane_clk) begin
    for (int i = 0; i < 16; i++) begin
      decision_gate_due[i] = u_stream.lane_write && u_stream.u_decision.write_count_q[3:0] == 4'(i);
      record_gate_due[i] = u_stream.lane_write && u_stream.u_record.write_count_q[3:0] == 4'(i);
    end
    gates_armed = checking;
  end

  always @(negedge lane_clk) begin
    if (gates_armed) begin
      for (int i = 0; i < 16; i++) begin
        check(decision_gate_edges[i] == int'(decision_gate_due[i]),
              $sformatf("decision word %0d gate passed %0d edges, expected %0d", i, decision_gate_edges[i], decision_gate_due[i]));
        check(record_gate_edges[i] == int'(record_gate_due[i]),
              $sformatf("record word %0d gate passed %0d edges, expected %0d", i, record_gate_edges[i], record_gate_due[i]));
      end
    end
    for (int i = 0; i < 16; i++) begin
      decision_gate_edges[i] = 0;
      record_gate_edges[i] = 0;
    end
  end

  // lane words
  // Every lane cycle offers the lane cycle count, so the core side can tell
  // the order of the words and the fill at which it started.
  logic [31:0] lane_count = '0;

  always @(posedge lane_clk) begin
    lane_count <= lane_count + 32'd1;
  end

  assign dec_word = {lane_count[24:0], ~lane_count[24:0]};
  assign record = {lane_count[30:0], ~lane_count[30:0]};

  // stream checker
  logic [31:0] count_at_read = '0;
  logic [31:0] last_read = '0;
  bit          checking = 1'b0;
  bit          was_valid = 1'b0;
  bit          stop_allowed = 1'b1;
  bit          stop_seen = 1'b0;
  real         start_lead = 0.0;
  int          starts = 0;
  int          slips = 0;
  real         slip_wander = 0.0;

  always @(posedge core_clk) begin
    logic [31:0] word;
    word = {7'd0, dec_data[49:25]};
    if (!checking) begin
      was_valid = 1'b0;
    end else begin
      check(!$isunknown({dec_valid, err_valid, status_slip, status_running, coef_ready, status_reload}),
            "core side control output unknown");
      check(dec_valid == err_valid && dec_valid == status_running, "valid flags differ");

      if (status_slip) begin
        slips++;
        slip_wander = lane_lead - start_lead;
        stop_allowed = 1'b1;
        $display("%t slip at %0.2f words of wander", $realtime, slip_wander);
      end

      if (dec_valid) begin
        check(dec_data[24:0] == ~dec_data[49:25], "decision word corrupt");
        check(err_data[61:31] == ~err_data[30:0], "record corrupt");
        check(err_data[55:31] == dec_data[49:25], "decision and record differ");
        if (was_valid) begin
          check(word[24:0] == last_read[24:0] + 25'd1,
                $sformatf("read %0d after %0d", word, last_read));
        end else begin
          starts++;
          start_lead = lane_lead;
          stop_allowed = 1'b0;
          check((count_at_read[24:0] - word[24:0]) inside {25'd8, 25'd9},
                $sformatf("true fill %0d at first read", count_at_read[24:0] - word[24:0]));
        end
        last_read = word;
      end else if (was_valid) begin
        check(stop_allowed, "reading stopped without a restart");
        stop_allowed = 1'b0;
        stop_seen = 1'b1;
      end
    end

    was_valid = checking && dec_valid;
    count_at_read <= lane_count;
  end

  // coefficient driver
  // Updates carry a sequence number in bits 13:0 and the reset epoch in
  // which they were accepted. Updates accepted before a reset ended may be
  // lost, later ones must all arrive in order.
  typedef struct {
    logic [15:0] data;
    int          epoch;
  } update_t;

  update_t     expected[$];
  int          epoch = 0;
  int          coef_rate = 50;
  bit          coef_enable = 1'b0;
  bit          send_done = 1'b0;
  bit          send_one = 1'b0;
  logic [13:0] sequence_number = '0;
  int          accepted = 0;
  int          delivered = 0;
  int          done_accepted = 0;

  always @(posedge core_clk) begin
    if (coef_valid && coef_ready) begin
      expected.push_back('{coef_data, epoch});
      accepted++;
      if (coef_data == DONE_UPDATE) begin
        done_accepted++;
      end
    end
    if (!coef_valid || coef_ready) begin
      if (send_done) begin
        coef_valid <= 1'b1;
        coef_data <= DONE_UPDATE;
        send_done = 1'b0;
      end else if (send_one || (coef_enable && ($urandom_range(99) < coef_rate))) begin
        coef_valid <= 1'b1;
        coef_data <= {2'b00, sequence_number};
        sequence_number = sequence_number + 14'd1;
        send_one = 1'b0;
      end else begin
        coef_valid <= 1'b0;
      end
    end
  end

  // coefficient monitor
  // An update already in the lane side's output register can still be
  // delivered in the first cycle of a lane reset, never later in it.
  logic lane_rst_before = 1'b0;

  always @(posedge lane_clk) begin
    if (checking) begin
      check(!$isunknown({update_valid, lane_stopped}), "lane side control output unknown");
      check(!(update_valid && lane_rst && lane_rst_before), "update delivered after the first cycle of a lane reset");
    end
    lane_rst_before <= lane_rst;
    if (checking && update_valid) begin
      delivered++;
      while (expected.size() > 0 && expected[0].data != update_data) begin
        check(expected[0].epoch < epoch, $sformatf("update %h lost", expected[0].data));
        void'(expected.pop_front());
      end
      check(expected.size() > 0, $sformatf("update %h not sent", update_data));
      if (expected.size() > 0) begin
        void'(expected.pop_front());
      end
    end
  end

  // reset checker
  // From 8 cycles after a reset pin falls until it rises, the coefficient
  // buffer must refuse updates, and status_reload stays low until the buffer
  // runs again.
  int lane_reset_age = -1;
  int core_reset_age = -1;

  always @(posedge core_clk) begin
    core_reset_age = core_rst_n ? -1 : core_reset_age + 1;
    lane_reset_age = lane_rst_n ? -1 : lane_reset_age + 1;
    if (core_reset_age >= 8 || lane_reset_age >= 8) begin
      check(!coef_ready, "coef_ready high during reset");
      check(!status_reload, "status_reload high during reset");
      check(!dec_valid, "reading during reset");
      check(lane_stopped, "lane side running during reset");
    end
  end

  // stimulus tasks
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wander_to(input real target);
    while (lane_lead < target - 0.005) begin
      lane_period = PERIOD * 0.99;
      @(posedge lane_clk);
    end
    while (lane_lead > target + 0.005) begin
      lane_period = PERIOD * 1.01;
      @(posedge lane_clk);
    end
    lane_period = PERIOD;
  endtask

  task automatic wait_running();
    int timeout;
    timeout = 200;
    while (!dec_valid && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
    end
    check(dec_valid, "buffers did not start");
  endtask

  task automatic reset_pulse(input bit lane, input bit core);
    #($urandom_range(940) * 1.0);
    stop_allowed = 1'b1;
    if (lane) begin
      lane_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    #(RESET_CYCLES * PERIOD);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    epoch++;
  endtask

  task automatic reload();
    int timeout;
    int done_before;
    done_before = done_accepted;
    check(status_reload, "no reload pending after reset");
    send_done = 1'b1;
    timeout = 200;
    while (done_accepted == done_before && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
    end
    @(posedge core_clk);
    check(!status_reload, "status_reload still high after index 255");
  endtask

  task automatic recenter_pulse();
    @(posedge core_clk);
    #1;
    stop_allowed = 1'b1;
    recenter = 1'b1;
    @(posedge core_clk);
    #1;
    recenter = 1'b0;
  endtask

  // test sequence
  initial begin
    int slips_before;
    int starts_before;
    $timeformat(-9, 2, " ns", 10);

    // start with both resets
    core_cycles(2);
    reset_pulse(1'b1, 1'b1);
    checking = 1'b1;
    coef_enable = 1'b1;
    wait_running();
    reload();
    core_cycles(100);
    check(slips == 0, "slip at start");

    // phase wander inside the tolerance
    starts_before = starts;
    for (int i = 0; i < 3; i++) begin
      wander_to(start_lead + 5.0);
      core_cycles(50);
      wander_to(start_lead - 5.0);
      core_cycles(50);
    end
    wander_to(start_lead);
    check(slips == 0, "slip inside the tolerance");
    check(starts == starts_before, "restart inside the tolerance");

    // overflow past the tolerance
    slips_before = slips;
    wander_to(start_lead + 9.0);
    core_cycles(20);
    check(slips == slips_before + 1, "no single overflow slip");
    check(slip_wander > 5.0 && slip_wander < 8.0, "overflow slip outside 5 to 8 words");
    wait_running();
    core_cycles(50);

    // underflow past the tolerance
    slips_before = slips;
    wander_to(start_lead - 9.0);
    core_cycles(20);
    check(slips == slips_before + 1, "no single underflow slip");
    check(slip_wander < -5.0 && slip_wander > -8.0, "underflow slip outside 5 to 8 words");
    wait_running();
    core_cycles(50);

    // recenter
    slips_before = slips;
    starts_before = starts;
    wander_to(start_lead + 3.0);
    recenter_pulse();
    wait_running();
    core_cycles(50);
    check(slips == slips_before, "recenter reported a slip");
    check(starts == starts_before + 1, "recenter did not restart");
    check(!status_reload, "recenter started a reload");

    // each reset alone and both, mid-traffic, at the minimum length
    // The lane clock drifts slowly so the resets meet every phase.
    coef_rate = 100;
    lane_period = PERIOD - 0.37;
    for (int i = 0; i < 12; i++) begin
      slips_before = slips;
      starts_before = starts;
      core_cycles(40 + $urandom_range(30));
      reset_pulse(i % 3 != 1, i % 3 != 0);
      wait_running();
      reload();
      core_cycles(60);
      check(slips == slips_before, "reset reported a slip");
      check(starts == starts_before + 1, "reset did not restart the buffers");
    end
    lane_period = PERIOD;

    // a lane reset in each cycle of an update's path
    // One update is sent alone, and the lane reset pin falls from six core
    // cycles before the update is offered to six after it. With the three
    // cycles of the reset synchronizer this starts the reset in every cycle
    // from before the core side writes the update, through the pointer's
    // crossing, to the cycle in which the lane delivers it and the one after.
    // The reset is at its minimum length, and updates offered from its end on
    // must all arrive.
    coef_enable = 1'b0;
    lane_period = PERIOD - 0.37;
    for (int shift = -6; shift <= 6; shift++) begin
      starts_before = starts;
      core_cycles(30);
      check(expected.size() == 0, "updates pending before the reset sweep");
      stop_allowed = 1'b1;
      if (shift < 0) begin
        lane_rst_n = 1'b0;
        core_cycles(-shift);
        send_one = 1'b1;
        core_cycles(RESET_CYCLES + shift);
      end else begin
        send_one = 1'b1;
        core_cycles(shift);
        lane_rst_n = 1'b0;
        core_cycles(RESET_CYCLES);
      end
      #1;
      lane_rst_n = 1'b1;
      epoch++;
      wait_running();
      reload();
      send_one = 1'b1;
      core_cycles(40);
      check(starts == starts_before + 1, "lane reset did not restart the buffers");
    end
    lane_period = PERIOD;

    // drain and finish
    coef_enable = 1'b0;
    core_cycles(40);
    check(expected.size() == 0, $sformatf("%0d updates not delivered", expected.size()));
    check(stop_seen, "no restart seen");
    $display("%0d updates accepted, %0d delivered, %0d starts, %0d slips",
             accepted, delivered, starts, slips);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "buffer test failed");
    end
    $finish;
  end

  initial begin
    #(50_000_000.0);
    $fatal(1, "buffer test timed out");
  end

  // coefficient buffer starts
  // Each side may start only after it has seen the other side's hold low
  // through its two-flop synchronizer. Values are taken just after each edge,
  // and a start needs a low hold in one of the three edges before it.
  logic [2:0] lane_hold_at_core = '1;
  logic [2:0] core_hold_at_lane = '1;
  logic       core_run_before = 1'b0;
  logic       lane_run_before = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (checking && u_coef_fifo.u_reset.write_run_q === 1'b1 && core_run_before !== 1'b1)
      check(lane_hold_at_core != 3'b111, "coefficient buffer's core side started while its lane side held");
    core_run_before = u_coef_fifo.u_reset.write_run_q;
    lane_hold_at_core = {lane_hold_at_core[1:0], u_coef_fifo.u_reset.read_hold_q !== 1'b0};
  end

  always @(posedge lane_clk) begin
    #1;
    if (checking && u_coef_fifo.u_reset.read_run_q === 1'b1 && lane_run_before !== 1'b1)
      check(core_hold_at_lane != 3'b111, "coefficient buffer's lane side started while its core side held");
    lane_run_before = u_coef_fifo.u_reset.read_run_q;
    core_hold_at_lane = {core_hold_at_lane[1:0], u_coef_fifo.u_reset.write_hold_q !== 1'b0};
  end

endmodule
