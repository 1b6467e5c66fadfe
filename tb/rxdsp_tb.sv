// Self-checking top-level testbench of rxdsp
module rxdsp_tb;

  import rxdsp_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int INIT_CYCLES = 256;
  localparam int INIT_CYCLES_MAX = 270;
  localparam int DRIVE_PS = 50;

  // reset-to-output bounds in edges, and the reload words ahead of index 255
  localparam int CORE_OUTPUT_EDGES = 5;
  localparam int LANE_OUTPUT_EDGES = 5;
  localparam int CORE_PE_EDGES = 10;
  localparam int RELOAD_WORDS = 104;
  localparam int RECORD_INTERVAL = 33;
  localparam int SAVE_CYCLES = 1000;
  localparam int ADAPT_CYCLES = 40000;
  localparam int WANDER_FAST_PS = 188;
  localparam int SCAN_PERIOD_PS = 10000;

  // Response bounds per op in core cycles, from the last word taken on cfg_in
  // to the first cycle of the response header on cfg_out (index 0 unused)
  localparam int RESPONSE_CYCLES[8] = '{0, 3, 3, 12, 12, SAVE_CYCLES, SAVE_CYCLES, 12};

  // Reload bound in core cycles, from the first core edge with both resets
  // released to the reload's last gain trim at the AFE. Every coefficient
  // access to the lane in a reload takes one slot of four cycles, and every
  // save or restore 156 slots. After a core reset the RAM initialization
  // comes first.
  localparam int RELOAD_CYCLES = 660;
  localparam int RELOAD_SLOT_CYCLES = 4;

  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h001;
  localparam int REG_MU = 'h002;
  localparam int REG_ADAPT_MASK = 'h003;
  localparam int REG_MARKER_LO = 'h004;
  localparam int REG_MARKER_HI = 'h005;
  localparam int REG_MASK_LO = 'h006;
  localparam int REG_MASK_HI = 'h007;
  localparam int REG_MARKER_PERIOD = 'h008;
  localparam int REG_RECENTER = 'h009;
  localparam int REG_STATUS = 'h00A;
  localparam int REG_SLIPS = 'h010;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_COEF_WRITE = 3;
  localparam int OP_COEF_READ = 4;
  localparam int OP_SAVE = 5;
  localparam int OP_RESTORE = 6;
  localparam int OP_HIST = 7;

  localparam int CONTROL_ADAPT = 1;
  localparam int CONTROL_HIST = 2;
  localparam int CONTROL_ALIGN = 4;

  // Clocks and resets
  int period_ps;
  int core_period_ps;
  bit scan_on = 1'b0;
  logic core_clk;
  logic core_rst_n;
  logic lane_rst_n[LANES];
  longint core_cycle;
  longint core_reset_cycle = 0;

  // Lane sources and AFE
  int skew_ps[LANES];
  bit late_fall[LANES];
  int start_ps[LANES];
  int wander_target_ps[LANES];
  int wander_rate_ps[LANES];
  logic lane_clk[LANES];
  logic [55:0] symbols[LANES];
  logic odd[LANES];
  longint edge_count[LANES];
  longint launched[LANES];
  int wander_ps[LANES];

  int amplitude;
  int postcursor;
  int afe_offset[LANES][50];
  int afe_gain[LANES][50];
  int afe_skew[LANES][50];
  logic [149:0] afe_sample[LANES];
  logic afe_sample_odd[LANES];

  // Samples from the AFE, or from the datapath vectors or one constant sample in its place
  bit vector_on[LANES];
  logic [149:0] vector_sample[LANES];
  logic vector_odd[LANES];
  bit level_on[LANES];
  logic [5:0] level_sample[LANES];
  logic [149:0] sample[LANES];
  logic sample_odd[LANES];

  // Lane outputs
  logic [7:0] pe[LANES];
  logic trim_valid[LANES];
  logic [5:0] trim_index[LANES];
  logic [7:0] trim_value[LANES];

  // Core ports
  logic [199:0] dec_data;
  logic dec_valid;
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [71:0] scan_out;

  // Checking state
  bit judge;
  bit check_enable;
  bit check_hold;
  bit aligned;
  int alignments;
  int drops;
  longint valid_cycles;
  longint cycles_since_first;
  string test_name;
  string test_names[$];
  string running_test = "";
  int test_serial = 0;
  bit test_done;
  bit set_up = 1'b0;

  // Clock generation on absolute times, so that rounding never accumulates
  task automatic wait_until_ps(longint target_ps);
    if (target_ps > $time)
      #(target_ps - $time);
  endtask

  initial begin
    longint edge_ps;
    core_clk = 1'b0;
    core_cycle = 0;
    wait (period_ps > 0);
    edge_ps = period_ps;
    forever begin
      wait_until_ps(edge_ps);
      core_clk = 1'b1;
      core_cycle++;
      wait_until_ps(edge_ps + core_period_ps / 2);
      core_clk = 1'b0;
      edge_ps += core_period_ps;
    end
  end

  // Lanes
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    rxdsp_lane_source u_source (
      .lane             (n),
      .period_ps        (period_ps),
      .skew_ps          (skew_ps[n]),
      .start_ps         (start_ps[n]),
      .late_fall        (late_fall[n]),
      .wander_target_ps (wander_target_ps[n]),
      .wander_rate_ps   (wander_rate_ps[n]),
      .lane_clk         (lane_clk[n]),
      .symbols          (symbols[n]),
      .odd              (odd[n]),
      .edge_count       (edge_count[n]),
      .launched_symbol  (launched[n]),
      .wander_ps        (wander_ps[n])
    );

    rxdsp_afe_model u_afe (
      .lane_clk            (lane_clk[n]),
      .symbols             (symbols[n]),
      .odd                 (odd[n]),
      .amplitude           (amplitude),
      .postcursor          (postcursor),
      .trim_valid          (trim_valid[n]),
      .trim_index          (trim_index[n]),
      .trim_value          (trim_value[n]),
      .sample              (afe_sample[n]),
      .sample_odd          (afe_sample_odd[n])
    );

    assign sample[n] = vector_on[n] ? vector_sample[n] : level_on[n] ? {SAMPLES{level_sample[n]}} : afe_sample[n];
    assign sample_odd[n] = vector_on[n] ? vector_odd[n] : afe_sample_odd[n];
  end

  rxdsp dut (
    .lane0_clk          (lane_clk[0] & ~scan_on),
    .lane0_sample       (sample[0]),
    .lane0_sample_odd   (sample_odd[0]),
    .lane0_pe           (pe[0]),
    .lane0_trim_valid   (trim_valid[0]),
    .lane0_trim_index   (trim_index[0]),
    .lane0_trim_value   (trim_value[0]),
    .lane0_rst_n        (lane_rst_n[0]),
    .lane1_clk          (lane_clk[1] & ~scan_on),
    .lane1_sample       (sample[1]),
    .lane1_sample_odd   (sample_odd[1]),
    .lane1_pe           (pe[1]),
    .lane1_trim_valid   (trim_valid[1]),
    .lane1_trim_index   (trim_index[1]),
    .lane1_trim_value   (trim_value[1]),
    .lane1_rst_n        (lane_rst_n[1]),
    .lane2_clk          (lane_clk[2] & ~scan_on),
    .lane2_sample       (sample[2]),
    .lane2_sample_odd   (sample_odd[2]),
    .lane2_pe           (pe[2]),
    .lane2_trim_valid   (trim_valid[2]),
    .lane2_trim_index   (trim_index[2]),
    .lane2_trim_value   (trim_value[2]),
    .lane2_rst_n        (lane_rst_n[2]),
    .lane3_clk          (lane_clk[3] & ~scan_on),
    .lane3_sample       (sample[3]),
    .lane3_sample_odd   (sample_odd[3]),
    .lane3_pe           (pe[3]),
    .lane3_trim_valid   (trim_valid[3]),
    .lane3_trim_index   (trim_index[3]),
    .lane3_trim_value   (trim_value[3]),
    .lane3_rst_n        (lane_rst_n[3]),
    .core_clk           (core_clk & ~scan_on),
    .core_rst_n         (core_rst_n),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .scan_clk           (core_clk & scan_on),
    .scan_mode          (scan_on),
    .scan_en            (1'b0),
    .scan_in            (72'd0),
    .scan_out           (scan_out)
  );

  rxdsp_dec_checker u_dec_checker (
    .core_clk           (core_clk),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .enable             (check_enable),
    .hold               (check_hold),
    .launched           (launched),
    .aligned            (aligned),
    .alignments         (alignments),
    .drops              (drops),
    .valid_cycles       (valid_cycles),
    .cycles_since_first (cycles_since_first)
  );

  // Core-side outputs known once reset has acted
  always @(posedge core_clk) begin
    if (judge) begin
      if ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid) || $isunknown(dec_valid))
        fail("core control output unknown");
      if (dec_valid === 1'b0 && dec_data !== '0)
        fail($sformatf("dec_data %h while dec_valid is 0", dec_data));
      if (core_rst_n === 1'b0 && core_cycle > core_reset_cycle + CORE_OUTPUT_EDGES) begin
        if (cfg_in_ready !== 1'b0)
          fail("cfg_in_ready high during core reset");
        if (dec_valid !== 1'b0)
          fail("dec_valid high during core reset");
      end
    end
  end

  // Responses
  logic [31:0] responses[$];
  int out_ready_percent = 100;

  always @(posedge core_clk) begin
    if (judge && cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1)
      responses.push_back(cfg_out_data);
  end

  // Ready changes just after the edge that takes it, as a flop would drive it. A
  // delay here would cost the simulator an evaluation in every core cycle.
  initial
    cfg_out_ready = 1'b1;

  always @(posedge core_clk)
    cfg_out_ready <= ($urandom_range(99) < out_ready_percent);

  // Response and reload times
  // The decoder holds cfg_in_ready low from a packet's last word until its
  // response has moved, so one packet at a time is timed. A truncated packet
  // is answered from the header, and its time is not counted.
  int response_count[8];
  int response_max[8];
  int truncated_count;
  int packet_state;
  int packet_op;
  logic [31:0] packet_header;
  longint packet_cycle;

  // reloads per lane
  bit reload_reset_seen[LANES] = '{LANES{1'b1}};
  bit reload_open[LANES];
  bit reload_after_core[LANES];
  longint reload_start[LANES];
  int reload_accesses[LANES];
  int reload_slots[LANES];
  int reload_count[LANES];
  int reload_max[LANES];
  int reload_core_count[LANES];
  int reload_core_max[LANES];
  int reload_accesses_max[LANES];
  int reload_slots_max[LANES];
  int reload_base_max[LANES];
  int reload_longest_slots[LANES];
  bit reload_core_seen[LANES] = '{LANES{1'b1}};

  function automatic void clear_timing();
    for (int op = 0; op < 8; op++) begin
      response_count[op] = 0;
      response_max[op] = 0;
    end
    truncated_count = 0;
    for (int n = 0; n < LANES; n++) begin
      reload_count[n] = 0;
      reload_max[n] = 0;
      reload_core_count[n] = 0;
      reload_core_max[n] = 0;
      reload_accesses_max[n] = 0;
      reload_slots_max[n] = 0;
      reload_base_max[n] = 0;
      reload_longest_slots[n] = 0;
    end
  endfunction

  // slots that an access takes in its lane's share of the engine
  function automatic int access_slots(logic [31:0] word);
    int op;
    op = int'(word[31:28]);
    if (word[25:24] != 2'd0)
      return 0;
    if ((op == OP_COEF_WRITE || op == OP_COEF_READ) && word[15:0] <= 16'd155)
      return 1;
    if ((op == OP_SAVE || op == OP_RESTORE) && word[15:0] == 16'd0)
      return 156;
    return 0;
  endfunction

  function automatic void packet_taken(logic [31:0] header_word);
    int slots;
    slots = access_slots(header_word);
    if (slots > 0 && reload_open[header_word[27:26]]) begin
      reload_accesses[header_word[27:26]]++;
      reload_slots[header_word[27:26]] += slots;
    end
  endfunction

  // A save or restore that was under way when the reload started takes the
  // rest of its slots ahead of the reload, so it counts as inside.
  function automatic void packet_answered();
    int lane;
    lane = int'(packet_header[27:26]);
    if (access_slots(packet_header) > 0 && reload_open[lane] && packet_cycle < reload_start[lane]) begin
      reload_accesses[lane]++;
      reload_slots[lane] += access_slots(packet_header);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      packet_state = 0;
    end else begin
      if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) begin
        if (packet_state == 0) begin
          packet_op = int'(cfg_in_data[31:28]);
          packet_header = cfg_in_data;
          packet_cycle = core_cycle;
          packet_state = has_data(packet_op) ? 1 : 2;
          if (!has_data(packet_op))
            packet_taken(cfg_in_data);
        end else if (packet_state == 1) begin
          packet_cycle = core_cycle;
          packet_state = 2;
          packet_taken(packet_header);
        end
      end
      if (cfg_out_valid === 1'b1 && packet_state != 0) begin
        if (packet_state == 2)
          packet_answered();
        if (packet_state == 1) begin
          truncated_count++;
        end else if (packet_op >= 1 && packet_op <= 7) begin
          response_count[packet_op]++;
          if (core_cycle - packet_cycle > response_max[packet_op])
            response_max[packet_op] = int'(core_cycle - packet_cycle);
          if (core_cycle - packet_cycle > RESPONSE_CYCLES[packet_op])
            fail($sformatf("op %0d response header %0d cycles after the last word, bound %0d", packet_op,
                           core_cycle - packet_cycle, RESPONSE_CYCLES[packet_op]));
        end
        packet_state = 0;
      end
    end
  end

  // A reload is timed from the first core edge at which the core and the lane
  // are both out of reset, which is a few cycles ahead of the rise of
  // status_reload (the reset synchronizers and the buffer's reset handshake),
  // to the lane edge that carries trim 49 to the AFE. Nothing but the reload
  // sends to a lane while it reloads, and the gains go last in index order.
  always @(negedge core_rst_n) begin
    for (int n = 0; n < LANES; n++) begin
      reload_core_seen[n] = 1'b1;
      reload_reset_seen[n] = 1'b1;
      reload_open[n] = 1'b0;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_reload
    always @(negedge lane_rst_n[n]) begin
      reload_reset_seen[n] = 1'b1;
      reload_open[n] = 1'b0;
    end

    always @(posedge core_clk) begin
      if (reload_reset_seen[n] && core_rst_n === 1'b1 && lane_rst_n[n] === 1'b1) begin
        reload_reset_seen[n] = 1'b0;
        reload_open[n] = 1'b1;
        reload_after_core[n] = reload_core_seen[n];
        reload_core_seen[n] = 1'b0;
        reload_start[n] = core_cycle;
        reload_accesses[n] = 0;
        reload_slots[n] = 0;
      end
    end

    always @(posedge lane_clk[n]) begin
      if (reload_open[n] && trim_valid[n] === 1'b1 && trim_index[n] == 6'd49) begin
        automatic int length = int'(core_cycle - reload_start[n]);
        automatic int base = length - RELOAD_SLOT_CYCLES * reload_slots[n] -
                             (reload_after_core[n] ? INIT_CYCLES_MAX : 0);
        reload_open[n] = 1'b0;
        if (reload_after_core[n]) begin
          reload_core_count[n]++;
          if (length > reload_core_max[n])
            reload_core_max[n] = length;
        end else begin
          reload_count[n]++;
          if (length > reload_max[n]) begin
            reload_max[n] = length;
            reload_longest_slots[n] = reload_slots[n];
          end
        end
        if (base > reload_base_max[n])
          reload_base_max[n] = base;
        if (reload_accesses[n] > reload_accesses_max[n]) begin
          reload_accesses_max[n] = reload_accesses[n];
          reload_slots_max[n] = reload_slots[n];
        end
        if (base > RELOAD_CYCLES)
          fail($sformatf("lane %0d reload of %0d cycles with %0d accesses, bound %0d", n, length,
                         reload_accesses[n], length - base + RELOAD_CYCLES));
      end
    end
  end

  function automatic void print_timing();
    for (int op = 1; op < 8; op++)
      $display("NOTE response cycles op %0d: %0d packets, max %0d", op, response_count[op], response_max[op]);
    $display("NOTE response cycles truncated: %0d packets", truncated_count);
    for (int n = 0; n < LANES; n++)
      $display("NOTE reload cycles lane %0d: %0d after lane reset, max %0d with %0d slots; %0d after core reset, max %0d; most accesses %0d in %0d slots; max less slots and initialization %0d",
               n, reload_count[n], reload_max[n], reload_longest_slots[n], reload_core_count[n], reload_core_max[n],
               reload_accesses_max[n], reload_slots_max[n], reload_base_max[n]);
  endfunction

  // Trims and phase error per lane
  int trim_count[LANES];
  int trim_last_index[LANES];
  int trim_last_value[LANES];
  int trim_expect[LANES][50];
  int trim_previous[LANES][50];
  bit trim_value_check;
  longint lane_edges[LANES];

  // Edges in which pe must be 0 and no trim may leave: from the reset's bound
  // until the lane can have read index 255 of its reload
  longint quiet_from[LANES];
  longint quiet_until[LANES];
  int quiet_holds[LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_monitor
    always @(posedge lane_clk[n]) begin
      lane_edges[n] = lane_edges[n] + 1;
      if (judge) begin
        if ($isunknown(trim_valid[n]) || $isunknown(pe[n]))
          fail($sformatf("lane %0d trim_valid or pe unknown", n));
        if (trim_valid[n] === 1'b1) begin
          trim_count[n]++;
          trim_last_index[n] = int'(trim_index[n]);
          trim_last_value[n] = int'($signed(trim_value[n]));
          if (trim_index[n] >= 6'd50)
            fail($sformatf("lane %0d trim index %0d out of range", n, trim_index[n]));
          else if (trim_value_check &&
                   int'($signed(trim_value[n])) != trim_expect[n][trim_index[n]] &&
                   int'($signed(trim_value[n])) != trim_previous[n][trim_index[n]])
            fail($sformatf("lane %0d trim %0d value %0d, accumulator holds %0d", n, trim_index[n],
                           $signed(trim_value[n]), trim_expect[n][trim_index[n]]));
        end
        if (lane_edges[n] >= quiet_from[n] && (quiet_holds[n] > 0 || lane_edges[n] <= quiet_until[n])) begin
          if (pe[n] !== 8'd0)
            fail($sformatf("lane %0d: pe %0d in reset or before its reload", n, $signed(pe[n])));
          if (trim_valid[n] !== 1'b0)
            fail($sformatf("lane %0d: trim %0d in reset or before its reload", n, trim_index[n]));
        end
      end
    end
  end

  // One wait statement for each lane clock. The simulator keeps a list of waiting
  // processes for each distinct wait statement, and looks at every list in every
  // evaluation, so a wait on lane_clk[lane] in each task would cost it one more list.
  task automatic lane_edge(int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  // Configuration access
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_PS);
  endtask

  task automatic send_word(logic [31:0] word);
    int waited;
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < 5000);
    if (cfg_in_ready !== 1'b1)
      fail($sformatf("cfg_in_ready low for 5000 cycles with word %h waiting", word));
    #(DRIVE_PS);
    cfg_in_valid = 1'b0;
    cfg_in_data = $urandom;
  endtask

  task automatic get_response(output logic [31:0] word, input int timeout);
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(posedge core_clk);
      #(DRIVE_PS);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no response within %0d cycles", timeout));
        word = '1;
        return;
      end
    end
    word = responses.pop_front();
  endtask

  function automatic logic [31:0] header(int op, int lane, int tag, int address, int reserved);
    return {4'(op), 2'(lane), 2'(reserved), 8'(tag), 16'(address)};
  endfunction

  function automatic bit has_data(int op);
    return op == OP_WRITE || op == OP_COEF_WRITE;
  endfunction

  function automatic bit returns_data(int op);
    return op == OP_READ || op == OP_COEF_READ || op == OP_HIST;
  endfunction

  // checks the echo and status of one response, and takes its data word
  task automatic check_response(int op, int lane, int tag, int address, int status, output logic [31:0] data);
    logic [31:0] word;
    get_response(word, 3000);
    if (word[31:28] != 4'(op) || word[27:26] != 2'(lane) || word[23:16] != 8'(tag) || word[15:0] != 16'(address))
      fail($sformatf("response %h does not echo op %0d lane %0d tag %0d address %h", word, op, lane, tag, address));
    if (status < 0)
      $display("NOTE op %0d address %h: status %0d", op, address, word[25:24]);
    else if (word[25:24] != 2'(status))
      fail($sformatf("op %0d lane %0d address %h: status %0d, expected %0d", op, lane, address, word[25:24], status));
    data = '0;
    if (returns_data(op) && word[25:24] == 2'd0)
      get_response(data, 3000);
  endtask

  task automatic access(int op, int lane, int address, logic [31:0] value, int status, output logic [31:0] data,
                        input int reserved = 0);
    int tag;
    tag = $urandom_range(255);
    send_word(header(op, lane, tag, address, reserved));
    if (has_data(op))
      send_word(value);
    check_response(op, lane, tag, address, status, data);
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] unused;
    access(OP_WRITE, $urandom_range(3), address, value, 0, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    access(OP_READ, $urandom_range(3), address, '0, 0, value);
  endtask

  task automatic reg_expect(int address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic coef_write(int lane, int index, int value);
    logic [31:0] unused;
    if (index >= 50 && index < 100) begin
      trim_previous[lane][index-50] = trim_expect[lane][index-50];
      trim_expect[lane][index-50] = int'($signed(8'(value)));
    end
    access(OP_COEF_WRITE, lane, index, 32'(value & 'hff), 0, unused);
  endtask

  task automatic coef_read(int lane, int index, output logic [31:0] value);
    access(OP_COEF_READ, lane, index, '0, 0, value);
  endtask

  function automatic int coef_value(logic [31:0] accumulator);
    return int'($signed(accumulator[31:24]));
  endfunction

  task automatic hist_read(int lane, int bin, bit clear, output logic [31:0] count);
    access(OP_HIST, lane, (clear ? 'h100 : 0) | bin, '0, 0, count);
  endtask

  // Resets
  // A monitor sees at edge k what the outputs took at edge k-1, so an output
  // bound of b edges is judged from edge b+1 after the fall.
  task automatic quiet_start(int lane, int bound);
    if (quiet_holds[lane] == 0 && lane_edges[lane] > quiet_until[lane])
      quiet_from[lane] = lane_edges[lane] + bound + 1;
    quiet_holds[lane]++;
  endtask

  // The lane reads at most one word per edge once out of reset, and 255 ends
  // the reload after RELOAD_WORDS others.
  task automatic quiet_end(int lane, int words);
    quiet_holds[lane]--;
    if (lane_edges[lane] + words > quiet_until[lane] || quiet_until[lane] < quiet_from[lane])
      quiet_until[lane] = lane_edges[lane] + words;
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_cycle = core_cycle;
    for (int n = 0; n < LANES; n++)
      quiet_start(n, CORE_PE_EDGES);
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++)
      quiet_end(n, INIT_CYCLES + RELOAD_WORDS);
  endtask

  task automatic lane_reset_assert(int lane);
    lane_rst_n[lane] = 1'b0;
    quiet_start(lane, LANE_OUTPUT_EDGES);
  endtask

  task automatic lane_reset_release(int lane);
    lane_rst_n[lane] = 1'b1;
    quiet_end(lane, RELOAD_WORDS);
  endtask

  task automatic core_reset_pulse(int length_ps);
    core_reset_assert();
    #(length_ps);
    core_reset_release();
  endtask

  task automatic lane_reset_pulse(int lane, int length_ps);
    lane_reset_assert(lane);
    #(length_ps);
    lane_reset_release(lane);
  endtask

  function automatic int minimum_reset_ps();
    return RESET_CYCLES * period_ps;
  endfunction

  task automatic wait_trims(int lane, int target, int timeout);
    int waited;
    waited = 0;
    while (trim_count[lane] < target && waited < timeout) begin
      cycles(1);
      waited++;
    end
    if (trim_count[lane] < target)
      fail($sformatf("lane %0d: %0d trims after %0d cycles, expected %0d", lane, trim_count[lane], timeout, target));
  endtask

  // Called one edge after core_rst_n rises, so ready seen here came from edge low_cycles + 1.
  task automatic wait_init();
    int low_cycles;
    low_cycles = 0;
    while (cfg_in_ready !== 1'b1 && low_cycles < 3000) begin
      cycles(1);
      low_cycles++;
    end
    if (cfg_in_ready !== 1'b1)
      fail("cfg_in_ready did not rise after core reset");
    else if (low_cycles + 1 < INIT_CYCLES || low_cycles + 1 > INIT_CYCLES_MAX)
      fail($sformatf("cfg_in_ready rose %0d core edges after core reset, specified %0d to %0d", low_cycles + 1,
                     INIT_CYCLES, INIT_CYCLES_MAX));
  endtask

  // all resets at once, then reload of every lane
  task automatic reset_all(int length_ps);
    int mark[LANES];
    check_enable = 1'b0;
    for (int n = 0; n < LANES; n++)
      mark[n] = trim_count[n];
    core_reset_assert();
    for (int n = 0; n < LANES; n++)
      lane_reset_assert(n);
    #(length_ps);
    core_reset_release();
    for (int n = 0; n < LANES; n++)
      lane_reset_release(n);
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        trim_expect[n][i] = 0;
        trim_previous[n][i] = 0;
      end
    @(posedge core_clk);
    #(DRIVE_PS);
    wait_init();
    for (int n = 0; n < LANES; n++)
      wait_trims(n, mark[n] + 50, 2000);
    check_enable = 1'b1;
  endtask

  // Configuration of alignment
  logic [49:0] mask_value;

  task automatic write_marker(logic [49:0] value, logic [49:0] mask);
    reg_write(REG_MARKER_LO, value[31:0]);
    reg_write(REG_MARKER_HI, 32'(value[49:32]));
    reg_write(REG_MASK_LO, mask[31:0]);
    reg_write(REG_MASK_HI, 32'(mask[49:32]));
  endtask

  task automatic configure(int control, logic [31:0] mu);
    for (int n = 0; n < LANES; n++)
      coef_write(n, 155, 32);
    write_marker(marker_value, '1);
    reg_write(REG_MARKER_PERIOD, 32'(marker_period));
    reg_write(REG_MU, mu);
    reg_write(REG_ADAPT_MASK, 'h1f);
    reg_write(REG_CONTROL, control);
  endtask

  // Every lane finds its marker within 25 + (period mod 25) search stretches of
  // period + 1 symbols in whole words, and the next marker aligns the four. The
  // 200 cycles cover the deskew window, the settle time after a reload and the
  // restart after a marker register write.
  task automatic wait_aligned();
    longint periods;
    longint stretch_words;
    longint limit;
    periods = 25 + marker_period % SAMPLES + 1;
    stretch_words = (marker_period + SAMPLES) / SAMPLES;
    limit = core_cycle + periods * stretch_words + 200;
    while (!aligned && core_cycle < limit)
      cycles(1);
    if (!aligned)
      fail($sformatf("no alignment within %0d marker periods", periods));
  endtask

  task automatic wait_unaligned(int timeout, string cause);
    longint limit;
    limit = core_cycle + timeout;
    while (aligned && core_cycle < limit)
      cycles(1);
    if (aligned)
      fail($sformatf("dec_valid still high %0d cycles after %s", timeout, cause));
  endtask

  task automatic read_slips(output int total, output int per_lane[LANES]);
    logic [31:0] value;
    total = 0;
    for (int n = 0; n < LANES; n++) begin
      reg_read(REG_SLIPS + n, value);
      per_lane[n] = int'(value[15:0]);
      total += per_lane[n];
    end
  endtask

  // Impairments. The AFE model keeps its own copy, which afe_update writes after each
  // change; it reads the copy at its next lane edge, as it read its ports before.
  task automatic afe_update();
    g_lane[0].u_afe.offset = afe_offset[0];
    g_lane[0].u_afe.gain = afe_gain[0];
    g_lane[0].u_afe.skew = afe_skew[0];
    g_lane[1].u_afe.offset = afe_offset[1];
    g_lane[1].u_afe.gain = afe_gain[1];
    g_lane[1].u_afe.skew = afe_skew[1];
    g_lane[2].u_afe.offset = afe_offset[2];
    g_lane[2].u_afe.gain = afe_gain[2];
    g_lane[2].u_afe.skew = afe_skew[2];
    g_lane[3].u_afe.offset = afe_offset[3];
    g_lane[3].u_afe.gain = afe_gain[3];
    g_lane[3].u_afe.skew = afe_skew[3];
  endtask

  // the trim that the AFE model of a lane has applied to a sub-converter
  function automatic int afe_trim(int lane, int index);
    case (lane)
      0: return g_lane[0].u_afe.trim[index];
      1: return g_lane[1].u_afe.trim[index];
      2: return g_lane[2].u_afe.trim[index];
      default: return g_lane[3].u_afe.trim[index];
    endcase
  endfunction

  task automatic clear_impairments();
    postcursor = 0;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        afe_offset[n][i] = 0;
        afe_gain[n][i] = 0;
        afe_skew[n][i] = 0;
      end
    afe_update();
  endtask

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic moderate_impairments();
    postcursor = 20;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        afe_offset[n][i] = random_between(-64, 64);
        afe_gain[n][i] = random_between(-8, 8);
        afe_skew[n][i] = random_between(-40, 40);
      end
    afe_update();
  endtask

  // each lane wanders between -amplitude and +amplitude at its own rate
  bit wander_on;

  task automatic start_wander(int amplitude_ps);
    wander_on = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      wander_rate_ps[n] = 1 + n % 3;
      fork
        automatic int lane = n;
        while (wander_on) begin
          wander_target_ps[lane] = (wander_target_ps[lane] > 0) ? -amplitude_ps + random_between(0, 300)
                                                                 : amplitude_ps - random_between(0, 300);
          while (wander_on && wander_ps[lane] != wander_target_ps[lane])
            cycles(16);
          cycles(random_between(100, 600));
        end
      join_none
    end
  endtask

  task automatic stop_wander();
    wander_on = 1'b0;
    for (int n = 0; n < LANES; n++)
      wander_target_ps[n] = wander_ps[n];
  endtask

  task automatic move_lane(int lane, int target_ps, int rate_ps);
    wander_rate_ps[lane] = rate_ps;
    wander_target_ps[lane] = target_ps;
    while (wander_ps[lane] != target_ps)
      cycles(8);
  endtask

  // Common bring-up: release every reset, wait for the RAM initialization and the reloads

  task automatic power_up();
    int mark[LANES];
    cycles(RESET_CYCLES + 4);
    judge = 1'b1;
    for (int n = 0; n < LANES; n++)
      mark[n] = trim_count[n];
    for (int n = 0; n < LANES; n++) begin
      lane_reset_release(n);
      #($urandom_range(2000));
    end

    // core release clear of an edge, so that the edge count is exact
    @(posedge core_clk);
    #(DRIVE_PS + $urandom_range(period_ps - 2 * DRIVE_PS));
    core_reset_release();
    cycles(1);
    wait_init();
    for (int n = 0; n < LANES; n++)
      wait_trims(n, mark[n] + 50, 2000);
    check_enable = 1'b1;
  endtask

  function automatic int words_ps(real words);
    return int'(words * real'(period_ps));
  endfunction

  // Workload: sustained aligned traffic with drifting lanes and 55 ns of skew
  task automatic test_workload();
    int slips_total;
    int slips[LANES];
    int skew_max;
    longint window;
    skew_ps = '{0, 55000, 21730, 38410};
    moderate_impairments();
    power_up();
    configure(CONTROL_ADAPT | CONTROL_HIST | CONTROL_ALIGN, 'h66666);
    start_wander(words_ps(3.0));
    wait_aligned();
    check_hold = 1'b1;
    window = 40000;
    cycles(int'(window));
    read_slips(slips_total, slips);
    stop_wander();
    skew_max = 0;
    for (int n = 0; n < LANES; n++)
      for (int m = 0; m < LANES; m++)
        if (skew_ps[n] - skew_ps[m] > skew_max)
          skew_max = skew_ps[n] - skew_ps[m];
    if (slips_total != 0)
      fail($sformatf("%0d slips during the workload", slips_total));
    $display("FIGURE decision_bits_per_cycle %0d", 200 * valid_cycles / cycles_since_first);
    $display("FIGURE workload_cycles %0d", window);
    $display("FIGURE lane_skew_ns %0.1f", real'(skew_max) / 1000.0);
    $display("FIGURE slips %0d", slips_total);
  endtask

  // Latency from the sample pins to pe, with a probe symbol in constant data
  task automatic measure_latency(int lane, output int latency);
    longint word;
    longint launch_edge;
    int waited;
    latency = -1;
    cycles(60);
    if (pe[lane] !== 8'd0)
      fail($sformatf("lane %0d: pe %0d on constant data, expected 0", lane, $signed(pe[lane])));
    word = launched[lane] + SAMPLES * 6;
    probe_symbol[lane] = word + 5;
    do begin
      lane_edge(lane);
      #1;
    end while (launched[lane] != word);
    launch_edge = lane_edges[lane];
    waited = 0;
    do begin
      lane_edge(lane);
      #1;
      waited++;
    end while (pe[lane] === 8'd0 && waited < 40);
    if (pe[lane] === 8'd0) begin
      fail($sformatf("lane %0d: pe never answered the probe", lane));
    end else begin
      latency = int'(lane_edges[lane] - launch_edge);
      if (pe[lane] !== 8'd9)
        fail($sformatf("lane %0d: pe %0d for the probe word, expected 9", lane, $signed(pe[lane])));
      lane_edge(lane);
      #1;
      if (pe[lane] !== 8'd0)
        fail($sformatf("lane %0d: pe %0d after the probe word, expected 0", lane, $signed(pe[lane])));
    end
    probe_symbol[lane] = -1;
  endtask

  typedef struct {
    int op;
    int lane;
    int tag;
    int address;
    int reserved;
    int status;
    bit check_data;
    logic [31:0] data;
  } expected_response_t;

  expected_response_t expected_responses[$];

  task automatic send_packet(expected_response_t packet, logic [31:0] value);
    expected_responses.push_back(packet);
    send_word(header(packet.op, packet.lane, packet.tag, packet.address, packet.reserved));
    if (has_data(packet.op))
      send_word(value);
  endtask

  task automatic receive_packet();
    expected_response_t packet;
    logic [31:0] data;
    packet = expected_responses.pop_front();
    check_response(packet.op, packet.lane, packet.tag, packet.address, packet.status, data);
    if (packet.check_data && data !== packet.data)
      fail($sformatf("op %0d lane %0d address %h returned %h, expected %h", packet.op, packet.lane,
                     packet.address, data, packet.data));
  endtask

  task automatic malformed(int op, int lane, int address, int reserved);
    expected_response_t packet;
    packet = '{op: op, lane: lane, tag: $urandom_range(255), address: address, reserved: reserved,
               status: 1, check_data: 1'b0, data: '0};
    send_packet(packet, $urandom);
    receive_packet();
  endtask

  // Configuration packets, registers and every response status
  task automatic test_config();
    int latency;
    int latency_max;
    logic [31:0] value;
    logic [31:0] data;
    int tag;
    longint sent_cycle;
    int masks[9];
    int addresses[9];
    int mask_register;
    int coef_model[LANES][156];
    expected_response_t packet;

    pattern_mode = 1;
    postcursor = 64;
    skew_ps = '{2300, 0, 11700, 5100};
    power_up();
    check_enable = 1'b0;

    // latency
    latency_max = 0;
    for (int n = 0; n < LANES; n++) begin
      measure_latency(n, latency);
      $display("NOTE lane %0d pe latency %0d lane cycles", n, latency);
      if (latency > latency_max)
        latency_max = latency;
    end
    $display("FIGURE pe_latency_cycles %0d", latency_max);
    if (latency_max != 12)
      fail($sformatf("pe latency %0d lane cycles, specified 12", latency_max));

    // reset values
    reg_expect(REG_ID, '1, 'h5258_0001);
    reg_expect(REG_CONTROL, 'h7, 0);
    reg_expect(REG_MU, 'hf_ffff, 'h8_8888);
    reg_expect(REG_ADAPT_MASK, 'h1f, 'h1f);
    reg_expect(REG_MARKER_LO, '1, 0);
    reg_expect(REG_MARKER_HI, 'h3_ffff, 0);
    reg_expect(REG_MASK_LO, '1, 0);
    reg_expect(REG_MASK_HI, 'h3_ffff, 0);
    reg_expect(REG_MARKER_PERIOD, 'hf_ffff, 3200);
    for (int n = 0; n < LANES; n++)
      reg_expect(REG_SLIPS + n, 'hffff, 0);
    reg_expect(REG_STATUS, 'hff1f, 'hf000);
    for (int n = 0; n < LANES; n++) begin
      coef_read(n, 0, value);
      if (value !== 32'h0)
        fail($sformatf("lane %0d offset 0 accumulator %h after reset", n, value));
      coef_read(n, 151, value);
      if (value !== 32'h4000_0000)
        fail($sformatf("lane %0d main tap accumulator %h after reset", n, value));
      coef_read(n, 155, value);
      if (value !== 32'h2000_0000)
        fail($sformatf("lane %0d level accumulator %h after reset", n, value));
      hist_read(n, 128, 1'b0, value);
      if (value !== 32'h0)
        fail($sformatf("lane %0d histogram bin 128 holds %0d after reset", n, value));
    end

    // read and write of every RW register
    addresses = '{REG_CONTROL, REG_MU, REG_ADAPT_MASK, REG_MARKER_LO, REG_MARKER_HI, REG_MASK_LO, REG_MASK_HI,
                  REG_MARKER_PERIOD, REG_MARKER_PERIOD};
    masks = '{'h7, 'hf_ffff, 'h1f, -1, 'h3_ffff, -1, 'h3_ffff, 'hf_ffff, 'hf_ffff};
    for (int r = 0; r < 9; r++) begin
      value = $urandom & masks[r];
      if (addresses[r] == REG_MARKER_PERIOD)
        value = 3200 + $urandom_range(100000);
      if (addresses[r] == REG_CONTROL)
        value = value & CONTROL_HIST;
      reg_write(addresses[r], value);
      reg_expect(addresses[r], masks[r], value);
    end
    reg_write(REG_CONTROL, 0);
    reg_write(REG_MU, 'h8_8888);
    reg_write(REG_MASK_LO, 0);
    reg_write(REG_MARKER_PERIOD, 3200);

    // histogram enable above counted the constant data, all of it in bin 152
    for (int n = 0; n < LANES; n++)
      hist_read(n, 152, 1'b1, value);

    // coefficient write and read, and the trim that follows
    trim_value_check = 1'b1;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 156; i++)
        coef_model[n][i] = (i == 151) ? 64 : (i == 155) ? 32 : 0;
    for (int k = 0; k < 24; k++) begin
      automatic int n = $urandom_range(3);
      automatic int i = (k % 3 == 0) ? 50 + $urandom_range(49) : $urandom_range(149);
      automatic int v = random_between(-4, 4);
      coef_write(n, i, v);
      coef_model[n][i] = v;
      coef_read(n, i, value);
      if (value !== {8'(v), 24'd0})
        fail($sformatf("lane %0d coefficient %0d reads %h after writing %0d", n, i, value, v));
    end
    cycles(40);
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++)
        if (afe_trim(n, i) != trim_expect[n][i])
          fail($sformatf("lane %0d: AFE trim %0d is %0d, written %0d", n, i, afe_trim(n, i), trim_expect[n][i]));

    // malformed packets change nothing
    malformed(0, 1, REG_CONTROL, 0);
    for (int op = 8; op < 16; op++)
      malformed(op, $urandom_range(3), $urandom_range(65535), 0);
    for (int reserved = 1; reserved < 4; reserved++) begin
      malformed(OP_WRITE, 0, REG_CONTROL, reserved);
      malformed(OP_READ, 0, REG_ID, reserved);
      malformed(OP_COEF_WRITE, 1, 10, reserved);
      malformed(OP_HIST, 2, 128, reserved);
    end
    malformed(OP_READ, 0, 'h00b, 0);
    malformed(OP_READ, 0, 'h00f, 0);
    malformed(OP_READ, 0, 'h014, 0);
    malformed(OP_READ, 0, 'h100, 0);
    malformed(OP_READ, 0, 'hffff, 0);
    malformed(OP_WRITE, 0, 'h00c, 0);
    malformed(OP_WRITE, 0, 'h1001, 0);
    malformed(OP_COEF_WRITE, 1, 156, 0);
    malformed(OP_COEF_WRITE, 1, 255, 0);
    malformed(OP_COEF_WRITE, 1, 'h100a, 0);
    malformed(OP_COEF_READ, 3, 156, 0);
    malformed(OP_COEF_READ, 3, 'hffff, 0);
    malformed(OP_HIST, 2, 'h200, 0);
    malformed(OP_HIST, 2, 'h8080, 0);
    malformed(OP_SAVE, 1, 1, 0);
    malformed(OP_SAVE, 1, 'h8000, 0);
    malformed(OP_RESTORE, 2, 'h40, 0);
    reg_expect(REG_CONTROL, 'h7, 0);
    reg_expect(REG_ID, '1, 'h5258_0001);
    coef_read(1, 10, value);
    if (value !== {8'(coef_model[1][10]), 24'd0})
      fail($sformatf("malformed coefficient write changed lane 1 coefficient 10 to %h", value));

    // truncated packets, and a data word that comes late but in time
    tag = $urandom_range(255);
    send_word(header(OP_WRITE, 0, tag, REG_MASK_LO, 0));
    sent_cycle = core_cycle;
    check_response(OP_WRITE, 0, tag, REG_MASK_LO, 2, data);
    $display("NOTE truncated response %0d cycles after the header", core_cycle - sent_cycle);
    if (core_cycle - sent_cycle < 64)
      fail($sformatf("packet declared truncated %0d cycles after its header", core_cycle - sent_cycle));
    reg_expect(REG_ID, '1, 'h5258_0001);
    reg_expect(REG_MASK_LO, '1, 0);
    tag = $urandom_range(255);
    send_word(header(OP_COEF_WRITE, 2, tag, 60, 0));
    check_response(OP_COEF_WRITE, 2, tag, 60, 2, data);
    coef_read(2, 60, value);
    if (value !== {8'(coef_model[2][60]), 24'd0})
      fail($sformatf("truncated coefficient write changed lane 2 coefficient 60 to %h", value));
    tag = $urandom_range(255);
    send_word(header(OP_WRITE, 3, tag, REG_MASK_LO, 0));
    cycles(40);
    send_word(32'h1234_5678);
    check_response(OP_WRITE, 3, tag, REG_MASK_LO, 0, data);
    reg_expect(REG_MASK_LO, '1, 32'h1234_5678);

    // unstated cases, reported only
    access(OP_WRITE, 0, REG_ID, 32'h0, -1, data);
    access(OP_WRITE, 0, REG_STATUS, 32'h0, -1, data);
    access(OP_READ, 0, REG_RECENTER, 32'h0, -1, data);
    reg_expect(REG_ID, '1, 'h5258_0001);

    // back-pressure on cfg_out with a stream of mixed packets
    out_ready_percent = 25;
    fork
      begin
        for (int k = 0; k < 80; k++) begin
          automatic int kind = $urandom_range(5);
          automatic int n = $urandom_range(3);
          automatic int i = 100 + $urandom_range(49);
          automatic int v = random_between(-3, 3);
          packet = '{op: OP_READ, lane: n, tag: $urandom_range(255), address: REG_MU, reserved: 0,
                     status: 0, check_data: 1'b1, data: 32'h8_8888};
          case (kind)
            0: begin
              packet.op = OP_COEF_WRITE;
              packet.address = i;
              packet.check_data = 1'b0;
              coef_model[n][i] = v;
            end
            1: begin
              packet.op = OP_COEF_READ;
              packet.address = i;
              packet.data = {8'(coef_model[n][i]), 24'd0};
            end
            2: begin
              packet.op = OP_HIST;
              packet.address = $urandom_range(255);
              packet.data = 0;
            end
            3: begin
              packet.op = 0;
              packet.status = 1;
              packet.check_data = 1'b0;
            end
            4: begin
              packet.address = REG_ID;
              packet.data = 32'h5258_0001;
            end
            default: ;
          endcase
          send_packet(packet, 32'(v & 'hff));
          cycles($urandom_range(2));
        end
      end
      begin
        for (int k = 0; k < 80; k++)
          receive_packet();
      end
    join
    out_ready_percent = 100;
    if (responses.size() != 0)
      fail($sformatf("%0d responses more than packets", responses.size()));
    scan_clock_check();
  endtask

  // With scan_mode set and the functional clocks stopped, every clock root takes
  // scan_clk, so a core reset must still reload all four lanes and start their buffers.
  // The lane monitors sample on the functional lane clocks, so trim values go unjudged.
  task automatic scan_clock_check();
    trim_value_check = 1'b0;
    check_enable = 1'b0;
    core_rst_n = 1'b0;
    core_reset_cycle = core_cycle;
    cycles(4);
    scan_on = 1'b1;
    core_period_ps = SCAN_PERIOD_PS;
    cycles(RESET_CYCLES + 4);
    core_rst_n = 1'b1;
    cycles(1);
    wait_init();
    cycles(4 * RELOAD_WORDS + 300);
    reg_expect(REG_ID, '1, 32'h5258_0001);
    reg_expect(REG_STATUS, 'hff00, 'hf000);
  endtask

  // Lane setup shared by the reset runs: sub-converter offsets and gains that only the
  // right coefficients cancel
  task automatic distinct_impairments();
    postcursor = 26;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        afe_offset[n][i] = random_between(-32, 32);
        afe_gain[n][i] = (i % 9) - 4;
        afe_skew[n][i] = random_between(-20, 20);
      end
    for (int n = 0; n < LANES; n++) begin
      afe_offset[n][7] = 640;
      afe_offset[n][33] = -640;
      afe_offset[n][20] = -576;
      afe_offset[n][45] = 576;
    end
    afe_update();
  endtask

  task automatic compensate(int lane);
    coef_write(lane, 7, 40);
    coef_write(lane, 33, -40);
    coef_write(lane, 20, -36);
    coef_write(lane, 45, 36);
    for (int i = 0; i < 50; i++)
      coef_write(lane, 50 + i, -afe_gain[lane][i]);
  endtask

  task automatic check_trims(int lane);
    for (int i = 0; i < 50; i++)
      if (afe_trim(lane, i) != trim_expect[lane][i])
        fail($sformatf("lane %0d: AFE trim %0d is %0d, accumulator %0d", lane, i, afe_trim(lane, i),
                       trim_expect[lane][i]));
  endtask

  task automatic expect_coef_word(int lane, int index, logic [31:0] expected);
    logic [31:0] value;
    coef_read(lane, index, value);
    if (value !== expected)
      fail($sformatf("lane %0d coefficient %0d accumulator %h, expected %h", lane, index, value, expected));
  endtask

  task automatic expect_coef(int lane, int index, int expected);
    logic [31:0] value;
    coef_read(lane, index, value);
    if (value[31:24] !== 8'(expected))
      fail($sformatf("lane %0d coefficient %0d reads %h, expected %0d", lane, index, value, expected));
  endtask

  // Reset of one lane at minimum length, with a coefficient write in its first core cycle after
  task automatic lane_reset_case(int lane, bit odd_phase);
    int mark_other[LANES];
    int mark;
    int trim_new;
    int realigned;
    logic [31:0] status;
    check_hold = 1'b0;
    for (int n = 0; n < LANES; n++)
      mark_other[n] = trim_count[n];

    do
      lane_edge(lane);
    while (odd[lane] != odd_phase);
    #100;
    lane_reset_pulse(lane, minimum_reset_ps());
    mark = trim_count[lane];
    @(posedge core_clk);
    #(DRIVE_PS);
    trim_new = random_between(-20, 20);
    afe_gain[lane][5] = -trim_new;
    afe_update();
    coef_write(lane, 55, trim_new);
    reg_read(REG_STATUS, status);
    if (status[8 + lane] !== 1'b1)
      fail($sformatf("STATUS %h: lane %0d not waiting for its reload just after its reset", status, lane));

    wait_unaligned(300, $sformatf("lane %0d reset", lane));
    realigned = alignments;
    wait_trims(lane, mark + 50, 3000);
    if (alignments != realigned)
      fail($sformatf("aligned while lane %0d took its reload", lane));
    cycles(100);
    for (int n = 0; n < LANES; n++)
      if (n != lane && trim_count[n] != mark_other[n])
        fail($sformatf("lane %0d sent %0d trims during a reset of lane %0d", n, trim_count[n] - mark_other[n], lane));
    reg_read(REG_STATUS, status);
    if (status[8 + lane] !== 1'b0 || status[12 + lane] !== 1'b1)
      fail($sformatf("STATUS %h after lane %0d reloaded", status, lane));
    check_trims(lane);
    expect_coef(lane, 55, trim_new);
    expect_coef(lane, 7, 40);
    expect_coef(lane, 33, -40);
    wait_aligned();
    check_hold = 1'b1;
    cycles(300);
  endtask

  // A longer reset with a gain written while the lane is held. The reload's 50 trims
  // carry it, and the written gain may follow once more. Reads of the other lanes during the
  // reload return their own accumulators, whatever the reloading lane sends meanwhile.
  task automatic held_reset_case(int lane);
    int mark;
    int trim_new;
    check_hold = 1'b0;
    lane_reset_assert(lane);
    cycles(2 * RESET_CYCLES);
    mark = trim_count[lane];
    trim_new = trim_expect[lane][12] + 3;
    afe_gain[lane][12] = -trim_new;
    afe_update();
    coef_write(lane, 62, trim_new);
    cycles(RESET_CYCLES);
    lane_reset_release(lane);

    for (int round = 0; round < 60 && trim_count[lane] < mark + 50; round++) begin
      for (int n = 0; n < LANES; n++)
        if (n != lane) begin
          expect_coef_word(n, 7, 32'h2800_0000);
          expect_coef_word(n, 33, 32'hd800_0000);
        end
    end
    // The reload's trims carry the written gain. Whether the deferred write is sent once
    // more depends on the cycle in which the reload starts, which is not specified.
    wait_trims(lane, mark + 50, 3000);
    cycles(100);
    if (trim_count[lane] != mark + 50 && trim_count[lane] != mark + 51)
      fail($sformatf("lane %0d: %0d trims after a gain written during its reset, expected 50 or 51", lane,
                     trim_count[lane] - mark));
    else if (trim_count[lane] == mark + 51 && (trim_last_index[lane] != 12 || trim_last_value[lane] != trim_new))
      fail($sformatf("lane %0d: last trim %0d value %0d after its reload, expected the written trim 12 value %0d",
                     lane, trim_last_index[lane], trim_last_value[lane], trim_new));
    check_trims(lane);
    wait_aligned();
    check_hold = 1'b1;
    cycles(300);
  endtask

  task automatic test_lane_reset();
    skew_ps = '{3100, 17900, 0, 9400};
    distinct_impairments();
    power_up();
    trim_value_check = 1'b1;
    for (int n = 0; n < LANES; n++)
      compensate(n);
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    wait_aligned();
    check_hold = 1'b1;
    cycles(400);
    for (int n = 0; n < LANES; n++)
      check_trims(n);
    lane_reset_case(0, 1'b1);
    lane_reset_case(1, 1'b0);
    lane_reset_case(2, 1'b1);
    lane_reset_case(3, 1'b0);
    lane_reset_case(2, 1'b0);
    lane_reset_case(1, 1'b1);
    for (int n = 0; n < LANES; n++)
      held_reset_case(n);
  endtask

  // Core reset alone in mid-traffic; the ID is requested in the first cycle after it
  task automatic core_reset_case(int length_ps);
    int mark[LANES];
    int tag;
    longint released;
    logic [31:0] data;
    check_hold = 1'b0;
    for (int n = 0; n < LANES; n++)
      mark[n] = trim_count[n];
    #($urandom_range(period_ps - 2 * DRIVE_PS));
    core_reset_pulse(length_ps);
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        trim_previous[n][i] = trim_expect[n][i];
        trim_expect[n][i] = 0;
      end
    @(posedge core_clk);
    #(DRIVE_PS);
    released = core_cycle;
    tag = $urandom_range(255);
    send_word(header(OP_READ, 1, tag, REG_ID, 0));
    if (core_cycle - released < INIT_CYCLES)
      fail($sformatf("a header was taken %0d cycles after core reset", core_cycle - released));
    if (core_cycle - released > INIT_CYCLES_MAX)
      fail($sformatf("a header waited %0d cycles after core reset", core_cycle - released));
    check_response(OP_READ, 1, tag, REG_ID, 0, data);
    if (data !== 32'h5258_0001)
      fail($sformatf("ID reads %h after core reset", data));
    if (aligned)
      fail("dec_valid high after core reset");
    for (int n = 0; n < LANES; n++)
      wait_trims(n, mark[n] + 50, 3000);
    cycles(60);
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < 50; i++)
        trim_previous[n][i] = 0;
      check_trims(n);
    end
  endtask

  task automatic test_core_reset();
    skew_ps = '{14100, 0, 31900, 8800};
    distinct_impairments();
    power_up();
    trim_value_check = 1'b1;
    for (int n = 0; n < LANES; n++)
      compensate(n);
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    wait_aligned();
    check_hold = 1'b1;
    cycles(500);
    core_reset_case(minimum_reset_ps());

    // registers and accumulators back at reset values
    reg_expect(REG_CONTROL, 'h7, 0);
    reg_expect(REG_MARKER_PERIOD, 'hf_ffff, 3200);
    reg_expect(REG_MU, 'hf_ffff, 'h8_8888);
    for (int n = 0; n < LANES; n++) begin
      reg_expect(REG_SLIPS + n, 'hffff, 0);
      expect_coef(n, 7, 0);
      expect_coef(n, 151, 64);
      expect_coef(n, 155, 32);
    end

    for (int n = 0; n < LANES; n++)
      compensate(n);
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    wait_aligned();
    check_hold = 1'b1;
    cycles(500);
  endtask

  // Lane 3 reset swept across the end of its reload, where index 255 is sent. A reset that
  // holds the buffer while index 255 waits for it must not let that index through when the
  // buffer runs again, so pe stays 0 through the whole new reload (the lane monitor).
  // Index 255 waits in the engine for the lane's next slot, four cycles on, so four reset
  // lengths a cycle apart put the release at every phase of those slots.
  task automatic reload_end_sweep();
    int mark;
    longint released;
    longint first_trim;
    lane_reset_pulse(3, minimum_reset_ps());
    released = core_cycle;
    mark = trim_count[3];
    wait_trims(3, mark + 1, 3000);
    first_trim = core_cycle - released;
    for (int step = 0; step < 28; step++) begin
      wait_trims(3, mark + 50, 3000);
      cycles(20);
      lane_reset_pulse(3, minimum_reset_ps());
      cycles(int'(first_trim) - 18 + step / 4);
      lane_reset_pulse(3, minimum_reset_ps() + (step % 4) * period_ps);
      mark = trim_count[3];
    end
    wait_trims(3, mark + 50, 3000);
    cycles(40);
    check_trims(3);
  endtask

  // Resets swept across the cycles of a coefficient transfer, and all resets together
  task automatic test_reset_sweep();
    int value;
    int mark;
    int mark_all[LANES];
    skew_ps = '{6100, 0, 12900, 20800};
    clear_impairments();
    postcursor = 26;
    power_up();
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    trim_value_check = 1'b1;
    wait_aligned();
    check_hold = 1'b0;

    // Lane 1 reset started 0 to 9 core cycles after a trim update is sent. Trims
    // stay within 1/8 of the AFE gain, which leaves every decision its margin,
    // so decisions are judged all through the sweep.
    for (int step = 0; step < 20; step++) begin
      value = random_between(-32, 32);
      trim_previous[1][9] = trim_expect[1][9];
      trim_expect[1][9] = value;
      send_word(header(OP_COEF_WRITE, 1, step, 59, 0));
      send_word(32'(value & 'hff));
      #(step * period_ps / 2);
      lane_reset_pulse(1, minimum_reset_ps());
      mark = trim_count[1];
      begin
        logic [31:0] data;
        check_response(OP_COEF_WRITE, 1, step, 59, 0, data);
      end
      wait_trims(1, mark + 50, 3000);
      cycles(30);
      check_trims(1);
      expect_coef(1, 59, value);
    end
    reload_end_sweep();

    // core reset started 0 to 9 core cycles after a trim update is sent
    for (int step = 0; step < 8; step++) begin
      value = random_between(-32, 32);
      trim_previous[2][11] = trim_expect[2][11];
      trim_expect[2][11] = value;
      for (int n = 0; n < LANES; n++)
        mark_all[n] = trim_count[n];
      send_word(header(OP_COEF_WRITE, 2, step, 61, 0));
      send_word(32'(value & 'hff));
      #(step * period_ps * 6 / 5);
      core_reset_pulse(minimum_reset_ps());
      responses.delete();
      for (int n = 0; n < LANES; n++)
        for (int i = 0; i < 50; i++) begin
          if (n != 2 || i != 11)
            trim_previous[n][i] = trim_expect[n][i];
          trim_expect[n][i] = 0;
        end
      cycles(1);
      wait_init();
      for (int n = 0; n < LANES; n++)
        wait_trims(n, mark_all[n] + 50, 3000);
      cycles(40);
      for (int n = 0; n < LANES; n++)
        check_trims(n);
      expect_coef(2, 61, 0);
    end

    // core and lane resets staggered by a few cycles, then all together
    for (int step = 0; step < 4; step++) begin
      for (int n = 0; n < LANES; n++)
        mark_all[n] = trim_count[n];
      fork
        begin
          core_reset_pulse(minimum_reset_ps());
          cycles(1);
          wait_init();
        end
        begin
          #(step * period_ps * 3 / 2);
          lane_reset_pulse(step, minimum_reset_ps());
        end
      join
      for (int n = 0; n < LANES; n++)
        wait_trims(n, mark_all[n] + 50, 3000);
    end
    reset_all(minimum_reset_ps());
    cycles(40);
    for (int n = 0; n < LANES; n++)
      check_trims(n);
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    wait_aligned();
    check_hold = 1'b1;
    cycles(500);
  endtask

  // Wander at the buffers' tolerance without a slip, and past it with one
  task automatic test_wander();
    int slips_total;
    int slips[LANES];
    int drops_before;
    int drop_wander_ps;
    skew_ps = '{9300, 21100, 0, 4700};
    moderate_impairments();
    power_up();
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    wait_aligned();
    check_hold = 1'b1;

    wander_target_ps[0] = words_ps(1.0);
    wander_target_ps[3] = -words_ps(1.0);
    move_lane(1, words_ps(4.0), 8);
    cycles(300);
    move_lane(1, -words_ps(4.0), 8);
    cycles(300);
    move_lane(1, 0, 8);
    read_slips(slips_total, slips);
    if (slips_total != 0)
      fail($sformatf("%0d slips with wander inside the stated tolerance", slips_total));

    // Each recenter restarts both sides of lane 1's buffers, so the fill is back at half
    // depth and the lane again takes 4 words either way. A lane side that kept its
    // pointers would restart at whatever fill they left.
    check_hold = 1'b0;
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_RECENTER, 32'h2);
      cycles(60 + 11 * round);
      move_lane(1, words_ps(4.0), 8);
      move_lane(1, -words_ps(4.0), 8);
      move_lane(1, 0, 8);
      read_slips(slips_total, slips);
      if (slips_total != 0)
        fail($sformatf("%0d slips in 4 words either way after recenter %0d of lane 1", slips_total, round));
    end
    wait_aligned();
    check_hold = 1'b1;
    cycles(200);

    // Overflow side: lane 2 runs 11 words ahead, 0.2 words per cycle. The
    // overflow comes by 6.9 words and its slip must end alignment within 10
    // cycles, before 8.9 words, which an underflow after the buffer drained
    // would not. Alignment may return before the lane stops, so the drop is
    // counted rather than dec_valid sampled.
    check_hold = 1'b0;
    drops_before = drops;
    drop_wander_ps = -1;
    fork
      move_lane(2, words_ps(11.0), WANDER_FAST_PS);
      begin
        for (int waited = 0; waited < 1000 && drops == drops_before; waited++)
          cycles(1);
        if (drops != drops_before)
          drop_wander_ps = wander_ps[2];
      end
    join
    cycles(100);
    read_slips(slips_total, slips);
    if (slips[2] != 1 || slips_total != 1)
      fail($sformatf("slips %0d %0d %0d %0d after lane 2 went 11 words ahead, expected one in lane 2",
                     slips[0], slips[1], slips[2], slips[3]));
    if (drop_wander_ps < 0)
      fail("alignment held through a slip");
    else if (drop_wander_ps > words_ps(8.9))
      fail($sformatf("overflow slip ended alignment only at %0d ps of wander", drop_wander_ps));

    // a restart puts the fill back at half depth, so 4 more words take no slip
    reg_write(REG_RECENTER, 32'h4);
    cycles(50);
    move_lane(2, words_ps(15.0), 8);
    cycles(100);
    read_slips(slips_total, slips);
    if (slips[2] != 1)
      fail($sformatf("lane 2 slips %0d after recenter and 4 words more, expected 1", slips[2]));
    wait_aligned();
    check_hold = 1'b1;
    cycles(300);

    // underflow side: lane 3 falls 9 words behind
    check_hold = 1'b0;
    drops_before = drops;
    move_lane(3, -words_ps(9.0), 8);
    cycles(100);
    read_slips(slips_total, slips);
    if (slips[3] != 1 || slips_total != 2)
      fail($sformatf("slips %0d %0d %0d %0d after lane 3 fell 9 words behind", slips[0], slips[1], slips[2], slips[3]));
    if (drops == drops_before)
      fail("alignment held through a slip");
    wait_aligned();
    check_hold = 1'b1;
    cycles(500);
  endtask

  function automatic int abs_value(int value);
    return value < 0 ? -value : value;
  endfunction

  // Median of values minus targets over sub-converters 1 to 49. It is found by
  // counting, because Verilator 5.046 sorts a queue of int as unsigned, which
  // puts every negative difference above the positive ones.
  function automatic int median_difference(int values[50], int targets[50]);
    int differences[49];
    int below;
    int above;
    int median;
    for (int i = 1; i < 50; i++)
      differences[i - 1] = values[i] - targets[i];
    median = differences[0];
    foreach (differences[k]) begin
      below = 0;
      above = 0;
      foreach (differences[j]) begin
        if (differences[j] < differences[k])
          below++;
        if (differences[j] > differences[k])
          above++;
      end
      if (below <= 24 && above <= 24)
        median = differences[k];
    end
    return median;
  endfunction

  // Adaptation with every sub-converter impaired. A sub-converter gets one
  // record in RECORD_INTERVAL * 50 cycles and moves one step per record, so
  // the window gives each 24 steps, twice the largest correction. The bars
  // then judge the direction of the updates and not how many there were.
  task automatic test_adapt();
    int target[3][50];
    int value;
    int error_before;
    int error_after;
    int agree;
    int counted;
    int window;
    int steps_max;
    longint start;
    logic [31:0] accumulator;
    string names[3] = '{"offset", "gain", "skew"};
    int values[50];
    int zeros[50];
    int common_before;
    int common_after;
    int first;
    real value_mean;
    real target_mean;
    real projection;
    real norm;
    int slope_percent;
    int bar;
    skew_ps = '{0, 7300, 15900, 2100};
    postcursor = 20;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        afe_offset[n][i] = random_between(-128, 128);
        afe_gain[n][i] = random_between(-12, 12);
        afe_skew[n][i] = random_between(-48, 48);
      end
    afe_update();
    for (int i = 0; i < 50; i++)
      zeros[i] = 0;
    power_up();

    // offsets, gains and skews take steps of one unit, taps of 1/16
    configure(CONTROL_ADAPT | CONTROL_ALIGN, 'h4_4000);
    start = core_cycle;
    wait_aligned();
    check_hold = 1'b1;
    cycles(int'(start + ADAPT_CYCLES - core_cycle));
    reg_write(REG_CONTROL, CONTROL_ALIGN);
    window = int'(core_cycle - start);
    steps_max = window / (RECORD_INTERVAL * SUBCONVERTERS) + 1;
    cycles(60);

    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < 50; i++) begin
        target[0][i] = (afe_offset[n][i] + (afe_offset[n][i] >= 0 ? 8 : -8)) / 16;
        target[1][i] = -afe_gain[n][i];
        target[2][i] = i == 0 ? 0 : (afe_skew[n][i] - afe_skew[n][0]) / 8;
      end
      for (int c = 0; c < 3; c++) begin
        error_before = 0;
        error_after = 0;
        agree = 0;
        counted = 0;
        for (int i = 0; i < 50; i++) begin
          coef_read(n, 50 * c + i, accumulator);
          values[i] = coef_value(accumulator);
          if (accumulator[23:0] !== 24'd0 || abs_value(values[i]) > steps_max)
            fail($sformatf("lane %0d %s %0d accumulator %h after %0d cycles, at most %0d whole steps", n, names[c], i,
                           accumulator, window, steps_max));
          if (c == 1 && values[i] != afe_trim(n, i))
            fail($sformatf("lane %0d gain %0d accumulator %h, AFE trim %0d", n, i, accumulator, afe_trim(n, i)));
        end

        // Skews count up to a common timing offset, which the CDR and the FFE share.
        common_before = 0;
        common_after = 0;
        if (c == 2) begin
          common_before = median_difference(zeros, target[2]);
          common_after = median_difference(values, target[2]);
        end
        // The 6-bit samples hide a gain error of a few units, so gains settle short
        // of compensation. The least-squares fit of values on targets shows the
        // direction of all of them, and the skews' signs are too close to their
        // common offset to count. The skews' fit takes its own intercept, so
        // that a common offset, which a skew that never moved also has, adds
        // nothing to the slope.
        first = (c == 2) ? 1 : 0;
        value_mean = 0.0;
        target_mean = 0.0;
        if (c == 2) begin
          for (int i = 1; i < 50; i++) begin
            value_mean += real'(values[i]) / 49.0;
            target_mean += real'(target[2][i]) / 49.0;
          end
        end
        projection = 0.0;
        norm = 0.0;
        for (int i = first; i < 50; i++) begin
          projection += (real'(values[i]) - value_mean) * (real'(target[c][i]) - target_mean);
          norm += (real'(target[c][i]) - target_mean) ** 2;
        end
        slope_percent = int'($floor(projection * 100.0 / norm));
        for (int i = first; i < 50; i++) begin
          value = values[i];
          error_before += abs_value(target[c][i] + common_before);
          error_after += abs_value(value - target[c][i] - common_after);
          if (target[c][i] + common_after >= 3 || target[c][i] + common_after <= -3) begin
            counted++;
            if ((value > 0) == (target[c][i] + common_after > 0) && value != 0)
              agree++;
          end
        end
        $display("NOTE lane %0d %s: distance to compensation %0d at start, %0d now; sign right for %0d of %0d;",
                 n, names[c], error_before, error_after, agree, counted,
                 " %0d%% of the compensation", slope_percent);
        // A sign-sign loop of one-unit steps keeps dithering about its optimum,
        // each target is truncated to whole units, and near the optimum a skew
        // moves the 6-bit samples by a fraction of an LSB, so its updates there
        // are nearly random. A correct adaptation thus settles about two units
        // from each target (measured over seeds 1 to 40: 1.8 on average, 2.6 at
        // worst), whatever the draw. The skews must end closer than they
        // started, or within three units a sub-converter where the draw started
        // inside that, and the slope judges the direction of such a draw.
        bar = (c == 2 && error_before < 3 * 49) ? 3 * 49 : error_before;
        if (slope_percent < 50 || (c < 2 && (error_after * 4 > error_before * 3 || agree * 10 < counted * 7)) ||
            (c == 2 && error_after >= bar))
          fail($sformatf("lane %0d %s coefficients did not move toward compensation", n, names[c]));
      end

      // taps in steps of 2^20, at most one per record
      for (int i = 150; i < 155; i += 4) begin
        coef_read(n, i, accumulator);
        $display("NOTE lane %0d coefficient %0d accumulator %h", n, i, accumulator);
        if (accumulator[19:0] !== 20'd0)
          fail($sformatf("lane %0d coefficient %0d accumulator %h, not a whole number of steps", n, i, accumulator));
      end
      coef_read(n, 100, accumulator);
      if (accumulator !== 32'h0)
        fail($sformatf("lane %0d skew 0 accumulator %h, held at 0", n, accumulator));
      coef_read(n, 151, accumulator);
      if (accumulator !== 32'h4000_0000)
        fail($sformatf("lane %0d main tap accumulator %h, held at 64", n, accumulator));
      coef_read(n, 155, accumulator);
      if (accumulator !== 32'h2000_0000)
        fail($sformatf("lane %0d level accumulator %h, set to 32", n, accumulator));
    end

    check_phase_offset();
  endtask

  // pe against a common sampling phase, applied after adaptation with
  // adaptation still running. A phase late by tau UI moves each sample by
  // tau/2 of the difference of its neighbours. For random PAM4 (E[a^2] = 5) at
  // 32 units a level, the mean of a word's sum of y[k] a[k-1] - y[k-1] a[k]
  // moves by -25 * 32 * 5 * tau, so pe moves by -125 tau: -31 units between
  // +1/8 and -1/8 UI. Single words scatter by a few units, which means over
  // 2,000 words shrink below 0.2. We ask for half the derived step with the
  // right sign, so a pe that adaptation cancels, or that moves the wrong way,
  // fails. The skews' own adaptation, one step of 1/128 UI per sub-converter
  // every 1,650 cycles, pulls 49 of the 50 towards the offset, but by two
  // steps (an eighth of it) at most within a window.
  localparam int PHASE_SHIFT = 128;
  localparam int PHASE_SETTLE_CYCLES = 500;
  localparam int PHASE_WORDS = 2000;

  task automatic mean_pe(int lane, output real mean);
    longint total;
    total = 0;
    repeat (PHASE_WORDS) begin
      lane_edge(lane);
      #1;
      total += longint'($signed(pe[lane]));
    end
    mean = real'(total) / real'(PHASE_WORDS);
  endtask

  task automatic check_phase_offset();
    int base[LANES][50];
    real late[LANES];
    real early[LANES];
    real expected;
    base = afe_skew;
    expected = 125.0 * 2.0 * real'(PHASE_SHIFT) / 1024.0;

    // 1/8 UI off the adapted phase leaves a few decision errors, which are not judged here
    check_enable = 1'b0;
    reg_write(REG_CONTROL, CONTROL_ADAPT | CONTROL_ALIGN);
    for (int side = 0; side < 2; side++) begin
      for (int n = 0; n < LANES; n++)
        for (int i = 0; i < 50; i++)
          afe_skew[n][i] = base[n][i] + (side == 0 ? PHASE_SHIFT : -PHASE_SHIFT);
      afe_update();
      cycles(PHASE_SETTLE_CYCLES);
      fork
        if (side == 0)
          mean_pe(0, late[0]);
        else
          mean_pe(0, early[0]);
        if (side == 0)
          mean_pe(1, late[1]);
        else
          mean_pe(1, early[1]);
        if (side == 0)
          mean_pe(2, late[2]);
        else
          mean_pe(2, early[2]);
        if (side == 0)
          mean_pe(3, late[3]);
        else
          mean_pe(3, early[3]);
      join
    end
    afe_skew = base;
    afe_update();
    reg_write(REG_CONTROL, CONTROL_ALIGN);
    for (int n = 0; n < LANES; n++) begin
      $display("NOTE lane %0d: mean pe %0.2f at +1/8 UI and %0.2f at -1/8 UI, %0.1f expected between", n, late[n],
               early[n], -expected);
      if (late[n] - early[n] > -expected / 2.0)
        fail($sformatf("lane %0d: mean pe moved by %0.2f for a phase step of +1/4 UI, at most %0.1f asked", n,
                       late[n] - early[n], -expected / 2.0));
    end
  endtask

  // Histogram counts, with read-and-clear meeting samples of the same bin
  task automatic test_histogram();
    longint enabled_cycles;
    longint start;
    logic [31:0] count;
    longint total[LANES];
    longint rare[LANES];
    longint expected;
    longint last_read;
    skew_ps = '{0, 4100, 8300, 1900};
    clear_impairments();
    for (int n = 0; n < LANES; n++)
      afe_offset[n][7] = 64;
    afe_update();
    power_up();

    // plain count
    start = core_cycle;
    reg_write(REG_CONTROL, CONTROL_HIST);
    cycles(3000);
    reg_write(REG_CONTROL, 0);
    enabled_cycles = core_cycle - start;
    cycles(20);
    for (int n = 0; n < LANES; n++) begin
      total[n] = 0;
      for (int b = 0; b < 256; b++) begin
        if (n != 0 && (b < 120 || b > 140))
          continue;
        hist_read(n, b, 1'b1, count);
        total[n] += count;
        if (b != 128 && b != 132 && count != 0)
          fail($sformatf("lane %0d bin %0d counts %0d, expected none", n, b, count));
        if (b == 132)
          rare[n] = count;
      end
      expected = enabled_cycles / 3;
      if (total[n] > expected + 2 || total[n] < expected - 4)
        fail($sformatf("lane %0d histogram holds %0d samples, about %0d expected", n, total[n], expected));
      if (rare[n] < total[n] / 50 - 2 || rare[n] > total[n] / 50 + 2)
        fail($sformatf("lane %0d bin 132 holds %0d of %0d samples, expected one in 50", n, rare[n], total[n]));
      hist_read(n, 128, 1'b0, count);
      if (count != 0)
        fail($sformatf("lane %0d bin 128 holds %0d after read-and-clear", n, count));
    end

    // read-and-clear of the busy bin while it counts
    for (int n = 0; n < LANES; n++)
      total[n] = 0;
    last_read = 0;
    start = core_cycle;
    reg_write(REG_CONTROL, CONTROL_HIST);
    for (int k = 0; k < 150; k++) begin
      automatic int n = k % LANES;
      if (k % 10 == 9) begin
        hist_read(n, 128, 1'b0, count);
      end else begin
        hist_read(n, 128, 1'b1, count);
        total[n] += count;
      end
      cycles($urandom_range(3));
    end
    reg_write(REG_CONTROL, 0);
    enabled_cycles = core_cycle - start;
    cycles(20);
    expected = enabled_cycles / 3;
    for (int n = 0; n < LANES; n++) begin
      hist_read(n, 128, 1'b1, count);
      total[n] += count;
      hist_read(n, 132, 1'b1, count);
      total[n] += count;
      $display("NOTE lane %0d: %0d samples over read-and-clear, about %0d expected", n, total[n], expected);
      if (total[n] > expected + 2 || total[n] < expected - 4)
        fail($sformatf("lane %0d: read-and-clear lost or added samples: %0d counted, about %0d expected", n,
                       total[n], expected));
    end
    $display("NOTE a bin near 0xFFFFFFFF is out of reach: it takes 2^32 samples, 1.3e10 core cycles");

    // Engine rate. In these clean lanes no error is below 0, so every record
    // raises its offset accumulator by exactly one step of 2^16, and the counts
    // show how many records each sub-converter got.
    reg_write(REG_ADAPT_MASK, 'h01);
    start = core_cycle;
    reg_write(REG_CONTROL, CONTROL_ADAPT);
    cycles(2 * RECORD_INTERVAL * SUBCONVERTERS);
    reg_write(REG_CONTROL, 0);
    enabled_cycles = core_cycle - start;
    expected = enabled_cycles / RECORD_INTERVAL;
    cycles(20);
    for (int n = 0; n < LANES; n++) begin
      automatic longint records = 0;
      automatic int fewest = 1000;
      automatic int most = 0;
      for (int i = 0; i < 50; i++) begin
        coef_read(n, i, count);
        if (count[31:24] !== 8'd0 || count[15:0] !== 16'd0)
          fail($sformatf("lane %0d offset %0d accumulator %h, expected whole steps of 2^16", n, i, count));
        records += count[23:16];
        if (count[23:16] < fewest)
          fewest = count[23:16];
        if (count[23:16] > most)
          most = count[23:16];
      end
      if (records < expected - 2 || records > expected + 2)
        fail($sformatf("lane %0d: %0d records adapted in %0d cycles, expected one in %0d", n, records, enabled_cycles,
                       RECORD_INTERVAL));
      if (most - fewest > 1)
        fail($sformatf("lane %0d: sub-converters got %0d to %0d records", n, fewest, most));

      // classes outside the mask
      expect_coef_word(n, 50 + 7 * n, 32'h0);
      expect_coef_word(n, 113 + n, 32'h0);
      expect_coef_word(n, 150, 32'h0);
      expect_coef_word(n, 151, 32'h4000_0000);
      expect_coef_word(n, 154, 32'h0);
    end
    offset_reset_check();
    skew_reset_sweep();
  endtask

  // Offset reset check
  // After a lane reset every offset is 0 until the reload sends it. Offset 49 of every
  // lane is written to 127, so that it is the last update that each lane reads, and the
  // lanes are reset. While they are held, every word is set to odd samples at 4 but
  // sample 24 at 0. The records of sub-converter 49 then fall in bin 160 with offset 49
  // at 0 and in bin 97 with 127, and those of the other sub-converters in bin 112. Bin
  // 160 is the slicer's error of 32 for a corrected sample of 0, which is taken as the
  // symbol below it. The reload sends the offsets first and at most one word every
  // fourth core cycle, so offset 49 cannot reach the lane within 196 cycles of the
  // release. Sample 24 goes to 4 ten cycles before that, which moves later records of
  // sub-converter 49 to bin 112 or 113. The window holds at least 140 words, and the
  // histogram counts every third record, so at least one record of sub-converter 49 is
  // counted in it. As in the skew sweep, nothing is written during the reset, so the
  // check does not rest on the cycle in which the reload starts.
  localparam int OFFSET_PROBE = 49;
  localparam int OFFSET_STALE = 127;
  localparam int OFFSET_CLEAN_BIN = 160;
  localparam int OFFSET_STALE_BIN = 97;
  localparam int OFFSET_WINDOW_CYCLES = 4 * OFFSET_PROBE - 10;

  task automatic offset_reset_check();
    logic [31:0] stale;
    logic [31:0] clean;
    longint released;
    int mark[LANES];
    check_hold = 1'b0;
    reg_write(REG_CONTROL, CONTROL_HIST);
    for (int n = 0; n < LANES; n++) begin
      vector_sample[n] = '0;
      vector_odd[n] = 1'b1;
      vector_on[n] = 1'b1;
      coef_write(n, OFFSET_PROBE, OFFSET_STALE);
    end
    cycles(40);

    // reset, and the words of the window
    for (int n = 0; n < LANES; n++) begin
      mark[n] = trim_count[n];
      lane_reset_assert(n);
    end
    for (int n = 0; n < LANES; n++) begin
      vector_sample[n] = {SAMPLES{6'd4}};
      vector_sample[n][6 * (OFFSET_PROBE % SAMPLES) +: 6] = 6'd0;
    end
    cycles(2 * RESET_CYCLES);
    for (int n = 0; n < LANES; n++) begin
      hist_read(n, OFFSET_CLEAN_BIN, 1'b1, clean);
      hist_read(n, OFFSET_STALE_BIN, 1'b1, stale);
    end
    for (int n = 0; n < LANES; n++)
      lane_reset_release(n);
    released = core_cycle;

    // records of sub-converter 49 while its offset can only be the reset value
    cycles(int'(released + OFFSET_WINDOW_CYCLES - core_cycle));
    for (int n = 0; n < LANES; n++)
      vector_sample[n] = {SAMPLES{6'd4}};
    cycles(40);
    for (int n = 0; n < LANES; n++) begin
      hist_read(n, OFFSET_STALE_BIN, 1'b1, stale);
      hist_read(n, OFFSET_CLEAN_BIN, 1'b1, clean);
      $display("NOTE lane %0d offset reset check: %0d records of sub-converter %0d in its window", n, clean + stale,
               OFFSET_PROBE);
      if (stale !== 32'd0)
        fail($sformatf("lane %0d: %0d records in bin %0d after a reset, as with offset %0d still at %0d before its reload",
                       n, stale, OFFSET_STALE_BIN, OFFSET_PROBE, OFFSET_STALE));
      if (clean + stale == 0)
        fail($sformatf("lane %0d: no record of sub-converter %0d within %0d cycles of its reset", n, OFFSET_PROBE,
                       OFFSET_WINDOW_CYCLES));
    end

    // offset 49 back to 0 once the reload has restored it
    for (int n = 0; n < LANES; n++)
      wait_trims(n, mark[n] + 50, 2000);
    for (int n = 0; n < LANES; n++) begin
      coef_write(n, OFFSET_PROBE, 0);
      vector_on[n] = 1'b0;
    end
    cycles(20);
    reg_write(REG_CONTROL, 0);
  endtask

  // Skew reset sweep
  // After a lane reset every skew is 0 until the reload sends it. Step k writes skew k
  // of all four lanes to 32, so that it is the last update that each lane reads, and
  // resets the lanes. Each word then holds sample k mod 25 at 4 and its neighbours at
  // -24 and +24, the rest 0, with sample_odd for the half of k. Sub-converter k's
  // records fall in bin 112 with skew k at 0 and in bin 152 with it at 32. The reload
  // sends at most one word every fourth core cycle, offsets first, so skew k cannot
  // reach the lane within 200 + 4k cycles of the release. The words go back to 0 ten
  // cycles before that, so bin 152 judges only words that must see skew k at 0, at
  // least 150 of them, which hold two or more records of sub-converter k.
  // No accumulator is written during the reset: such a write may be sent again in
  // the first cycle that the buffer runs, and would then replace the stale update.
  localparam int SWEEP_SKEW = 32;
  localparam int SWEEP_CLEAN_BIN = 112;
  localparam int SWEEP_STALE_BIN = 152;
  localparam int SWEEP_WINDOW_CYCLES = 190;

  function automatic logic [149:0] sweep_word(int position);
    logic [149:0] word;
    word = '0;
    word[6 * position +: 6] = 6'd4;
    word[6 * ((position + SAMPLES - 1) % SAMPLES) +: 6] = -6'sd24;
    word[6 * ((position + 1) % SAMPLES) +: 6] = 6'sd24;
    return word;
  endfunction

  task automatic skew_reset_sweep();
    logic [31:0] stale;
    logic [31:0] clean;
    longint released;
    longint window;
    int mark[LANES];
    int fewest[LANES];
    int most[LANES];
    check_hold = 1'b0;
    reg_write(REG_CONTROL, CONTROL_HIST);
    for (int n = 0; n < LANES; n++) begin
      fewest[n] = 1000;
      most[n] = 0;
      vector_sample[n] = '0;
      vector_odd[n] = 1'b0;
      vector_on[n] = 1'b1;
    end
    cycles(40);
    for (int n = 0; n < LANES; n++) begin
      hist_read(n, SWEEP_CLEAN_BIN, 1'b1, clean);
      hist_read(n, SWEEP_STALE_BIN, 1'b1, stale);
    end

    for (int k = 0; k < SUBCONVERTERS; k++) begin
      // skew k as the last update of every lane
      for (int n = 0; n < LANES; n++)
        coef_write(n, 100 + k, SWEEP_SKEW);
      cycles(10);

      // reset, and the words of sub-converter k
      for (int n = 0; n < LANES; n++) begin
        mark[n] = trim_count[n];
        lane_reset_assert(n);
      end
      for (int n = 0; n < LANES; n++) begin
        vector_sample[n] = sweep_word(k % SAMPLES);
        vector_odd[n] = k >= SAMPLES;
      end
      cycles(2 * RESET_CYCLES);
      for (int n = 0; n < LANES; n++)
        lane_reset_release(n);
      released = core_cycle;

      // records of sub-converter k while its skew can only be the reset value
      window = SWEEP_WINDOW_CYCLES + 4 * k;
      cycles(int'(released + window - core_cycle));
      for (int n = 0; n < LANES; n++)
        vector_sample[n] = '0;
      cycles(40);
      for (int n = 0; n < LANES; n++) begin
        hist_read(n, SWEEP_STALE_BIN, 1'b1, stale);
        hist_read(n, SWEEP_CLEAN_BIN, 1'b1, clean);
        if (stale !== 32'd0)
          fail($sformatf("lane %0d: %0d records in bin %0d after a reset, as with skew %0d still at %0d before its reload",
                         n, stale, SWEEP_STALE_BIN, k, SWEEP_SKEW));
        if (clean + stale == 0)
          fail($sformatf("lane %0d: %0d records of sub-converter %0d within %0d cycles of its reset", n, clean + stale,
                         k, window));
        if (clean + stale < fewest[n])
          fewest[n] = clean + stale;
        if (clean + stale > most[n])
          most[n] = clean + stale;
      end
      for (int n = 0; n < LANES; n++)
        wait_trims(n, mark[n] + 50, 2000);
    end

    for (int n = 0; n < LANES; n++) begin
      $display("NOTE lane %0d skew reset sweep: %0d to %0d records of each sub-converter in its window", n, fewest[n],
               most[n]);
      vector_on[n] = 1'b0;
    end
    reg_write(REG_CONTROL, 0);
  endtask

  // Save and restore of one lane's coefficient set
  task automatic test_save_restore();
    int saved[156];
    int other[156];
    int trim_saved[50];
    logic [31:0] value;
    longint start;
    int tag;
    logic [31:0] data;
    skew_ps = '{5100, 0, 2300, 13300};
    clear_impairments();
    postcursor = 10;
    power_up();
    configure(CONTROL_HIST | CONTROL_ALIGN, 'h8_8888);
    trim_value_check = 1'b1;

    for (int i = 0; i < 156; i++) begin
      saved[i] = random_between(-3, 3);
      other[i] = random_between(-3, 3);
    end
    saved[151] = 64;
    other[151] = 64;
    saved[155] = 32;
    other[155] = 32;
    saved[153] = random_between(-128, 127);
    for (int i = 0; i < 156; i++)
      coef_write(2, i, saved[i]);
    for (int i = 0; i < 50; i++)
      trim_saved[i] = saved[50 + i];

    tag = $urandom_range(255);
    send_word(header(OP_SAVE, 2, tag, 0, 0));
    start = core_cycle;
    check_response(OP_SAVE, 2, tag, 0, 0, data);
    $display("NOTE save answered in %0d cycles", core_cycle - start);
    if (core_cycle - start > SAVE_CYCLES)
      fail($sformatf("save took %0d cycles", core_cycle - start));

    for (int i = 0; i < 156; i++)
      coef_write(2, i, other[i]);
    for (int i = 0; i < 156; i += 31)
      expect_coef(2, i, other[i]);

    for (int i = 0; i < 50; i++) begin
      trim_previous[2][i] = trim_expect[2][i];
      trim_expect[2][i] = trim_saved[i];
    end
    tag = $urandom_range(255);
    send_word(header(OP_RESTORE, 2, tag, 0, 0));
    start = core_cycle;
    check_response(OP_RESTORE, 2, tag, 0, 0, data);
    $display("NOTE restore answered in %0d cycles", core_cycle - start);
    if (core_cycle - start > SAVE_CYCLES)
      fail($sformatf("restore took %0d cycles", core_cycle - start));
    for (int i = 0; i < 156; i++) begin
      coef_read(2, i, value);
      if (value !== {8'(saved[i]), 24'd0})
        fail($sformatf("lane 2 coefficient %0d restored as %h, saved %0d", i, value, saved[i]));
    end
    cycles(60);
    check_trims(2);
    wait_aligned();
    check_hold = 1'b1;
    cycles(300);

    // lane 1 never saved: its set is the zeros of the RAM initialization
    check_hold = 1'b0;
    check_enable = 1'b0;
    for (int i = 0; i < 50; i++) begin
      trim_previous[1][i] = trim_expect[1][i];
      trim_expect[1][i] = 0;
    end
    tag = $urandom_range(255);
    send_word(header(OP_RESTORE, 1, tag, 0, 0));
    check_response(OP_RESTORE, 1, tag, 0, 0, data);
    for (int i = 0; i < 156; i += 5)
      expect_coef(1, i, 0);
    expect_coef(1, 155, 0);
    for (int i = 0; i < 156; i += 13)
      expect_coef(2, i, saved[i]);
  endtask

  // Marker search: period of 1 mod 25, register writes during search and while aligned
  task automatic test_marker();
    logic [49:0] wrong;
    logic [49:0] mask;
    marker_period = 3226;
    skew_ps = '{0, 13100, 27900, 6600};
    moderate_impairments();
    power_up();

    wrong = marker_value ^ 50'h0_0000_0300_0000;
    write_marker(wrong, '1);
    reg_write(REG_MARKER_PERIOD, 32'(marker_period));
    reg_write(REG_CONTROL, CONTROL_HIST | CONTROL_ALIGN);
    cycles(int'(3 * marker_period / SAMPLES));
    if (aligned)
      fail("aligned on a wrong marker");
    reg_write(REG_MARKER_LO, marker_value[31:0]);
    wait_aligned();
    check_hold = 1'b1;
    cycles(500);

    // a write while aligned ends alignment even with an equal value under the mask
    check_hold = 1'b0;
    mask = '1;
    mask[13:10] = 4'b0;
    reg_write(REG_MASK_LO, mask[31:0]);
    wait_unaligned(100, "a MASK_LO write");
    wrong = marker_value ^ 50'h0_0000_0000_2c00;
    reg_write(REG_MARKER_LO, wrong[31:0]);
    wait_aligned();
    check_hold = 1'b1;
    cycles(500);

    // a missing marker in lane 2
    check_hold = 1'b0;
    missing_marker[2] = (launched[2] / marker_period + 2) * marker_period;
    wait_unaligned(3 * marker_period / SAMPLES, "a missing marker");
    wait_aligned();
    check_hold = 1'b1;
    cycles(300);

    check_hold = 1'b0;
    reg_write(REG_CONTROL, CONTROL_HIST);
    wait_unaligned(100, "alignment disable");
  endtask


  // Datapath against the lane model. Every lane takes a full coefficient set
  // by configuration, then samples from tests/cases/top/ in place of the AFE,
  // and pe is compared with the model's for every word.
  localparam int DATAPATH_WORDS = 160;
  localparam int DATAPATH_UPDATES = 4 * 106;
  localparam int PE_LATENCY = 12;

  logic [19:0] datapath_coef[DATAPATH_UPDATES];
  logic [150:0] datapath_samples[DATAPATH_WORDS];
  logic [35:0] datapath_pe[DATAPATH_WORDS];
  int datapath_checked[LANES];

  // word w goes out after lane edge w, so its pe is seen after edge w + 12
  task automatic drive_vectors(int lane);
    logic [8:0] expected;
    for (int w = 0; w < DATAPATH_WORDS + PE_LATENCY; w++) begin
      lane_edge(lane);
      #(DRIVE_PS);
      if (w >= PE_LATENCY) begin
        expected = datapath_pe[w - PE_LATENCY][9*lane +: 9];
        if (expected[8]) begin
          datapath_checked[lane]++;
          if (pe[lane] !== expected[7:0])
            fail($sformatf("lane %0d vector word %0d: pe %0d, model %0d", lane, w - PE_LATENCY, $signed(pe[lane]),
                           $signed(expected[7:0])));
        end
      end
      if (w < DATAPATH_WORDS) begin
        vector_sample[lane] = datapath_samples[w][149:0];
        vector_odd[lane] = datapath_samples[w][150];
        vector_on[lane] = 1'b1;
      end
    end
    vector_on[lane] = 1'b0;
  endtask

  task automatic check_vectors();
    int expected_count;
    for (int n = 0; n < LANES; n++)
      datapath_checked[n] = 0;
    fork
      drive_vectors(0);
      drive_vectors(1);
      drive_vectors(2);
      drive_vectors(3);
    join
    for (int n = 0; n < LANES; n++) begin
      expected_count = 0;
      for (int w = 0; w < DATAPATH_WORDS; w++)
        expected_count += int'(datapath_pe[w][9*n + 8]);
      if (datapath_checked[n] != expected_count || expected_count == 0)
        fail($sformatf("lane %0d: %0d vector words checked of %0d", n, datapath_checked[n], expected_count));
    end
  endtask

  task automatic test_datapath();
    int lane;
    int index;
    int value;
    int mark;
    int first_trim;
    longint released;
    logic [31:0] accumulator;
    skew_ps = '{0, 8700, 19300, 4100};
    clear_impairments();
    postcursor = 20;
    $readmemh("tests/cases/top/datapath_coef.hex", datapath_coef);
    $readmemh("tests/cases/top/datapath_samples.hex", datapath_samples);
    $readmemh("tests/cases/top/datapath_pe.hex", datapath_pe);
    if ($isunknown(datapath_coef[DATAPATH_UPDATES - 1]) || $isunknown(datapath_samples[DATAPATH_WORDS - 1]) ||
        $isunknown(datapath_pe[DATAPATH_WORDS - 1])) begin
      fail("datapath vectors missing or short");
      return;
    end
    power_up();

    // coefficient sets, with the taps read back
    for (int u = 0; u < DATAPATH_UPDATES; u++) begin
      lane = int'(datapath_coef[u][19:16]);
      index = int'(datapath_coef[u][15:8]);
      value = int'($signed(datapath_coef[u][7:0]));
      coef_write(lane, index, value);
      if (index >= 150) begin
        coef_read(lane, index, accumulator);
        if (accumulator !== {8'(value), 24'd0})
          fail($sformatf("lane %0d coefficient %0d reads %h after writing %0d", lane, index, accumulator, value));
      end
    end
    cycles(60);
    check_vectors();

    // Lane 0 reset while words of its last reload, index 255 among them, are
    // still in the coefficient buffer. The quiet window catches any of them
    // taken again after the reset. The core accepts index 255 about ten
    // cycles before the first trim, so the second reset is swept one cycle at
    // a time from well before that accept to well after the trim.
    lane_reset_pulse(0, minimum_reset_ps());
    released = core_cycle;
    mark = trim_count[0];
    while (trim_count[0] == mark && core_cycle < released + 3000)
      cycles(1);
    first_trim = int'(core_cycle - released);
    wait_trims(0, mark + 50, 3000);
    for (int start = first_trim - 24; start <= first_trim + 20; start++) begin
      lane_reset_pulse(0, minimum_reset_ps());
      cycles(start);
      lane_reset_pulse(0, minimum_reset_ps());
      mark = trim_count[0];
      wait_trims(0, mark + 50, 3000);
    end

    // the reloads give lane 0 the same set
    cycles(60);
    check_vectors();
    check_thresholds();
  endtask


  // Slicer thresholds on their bounds in lane 0. With offsets and unit taps
  // that make z equal to 4 s - off, each setting of h and L puts samples on
  // every threshold and one above it, after a sample with the threshold's
  // previous symbol, and pe is compared with the model's. A reload then
  // writes L four lane cycles before index 255, with one constant word at
  // the pins, and pe around the first trim must show the new thresholds
  // from the edge after L is applied.
  localparam int THRESHOLD_SETTINGS = 6;
  localparam int THRESHOLD_WORDS = 5;
  localparam int THRESHOLD_BASE = 52;
  localparam int THRESHOLD_UPDATES = THRESHOLD_BASE + 2 * THRESHOLD_SETTINGS + 2;
  localparam int RELOAD_BEFORE = 24;
  localparam int RELOAD_AFTER = 8;
  localparam int RELOAD_PACE = 4;
  localparam int THRESHOLD_CHECKS = THRESHOLD_SETTINGS * THRESHOLD_WORDS + RELOAD_BEFORE + RELOAD_AFTER;

  logic [15:0] threshold_coef[THRESHOLD_UPDATES];
  logic [151:0] threshold_samples[THRESHOLD_SETTINGS * THRESHOLD_WORDS + 1];
  logic [8:0] threshold_pe[THRESHOLD_CHECKS];
  bit reload_recording;
  logic [7:0] reload_pe[$];
  logic reload_trim[$];

  always @(posedge lane_clk[0]) begin
    if (reload_recording) begin
      #(DRIVE_PS);
      reload_pe.push_back(pe[0]);
      reload_trim.push_back(trim_valid[0]);
    end
  end

  task automatic threshold_words(int setting);
    logic [8:0] expected;
    int index;
    for (int w = 0; w < THRESHOLD_WORDS + PE_LATENCY; w++) begin
      @(posedge lane_clk[0]);
      #(DRIVE_PS);
      if (w >= PE_LATENCY) begin
        index = setting * THRESHOLD_WORDS + w - PE_LATENCY;
        expected = threshold_pe[index];
        if (expected[8] && pe[0] !== expected[7:0])
          fail($sformatf("lane 0 threshold setting %0d word %0d: pe %0d, model %0d", setting, w - PE_LATENCY,
                         $signed(pe[0]), $signed(expected[7:0])));
      end
      if (w < THRESHOLD_WORDS) begin
        vector_sample[0] = threshold_samples[setting * THRESHOLD_WORDS + w][149:0];
        vector_odd[0] = 1'b0;
        vector_on[0] = 1'b1;
      end else begin
        vector_on[0] = 1'b0;
      end
    end
  endtask

  task automatic check_thresholds();
    int first;
    int mark;
    int checked;
    logic [8:0] expected;
    $readmemh("tests/cases/top/threshold_coef.hex", threshold_coef);
    $readmemh("tests/cases/top/threshold_samples.hex", threshold_samples);
    $readmemh("tests/cases/top/threshold_pe.hex", threshold_pe);
    if ($isunknown(threshold_coef[THRESHOLD_UPDATES - 1]) ||
        $isunknown(threshold_samples[THRESHOLD_SETTINGS * THRESHOLD_WORDS]) ||
        $isunknown(threshold_pe[THRESHOLD_CHECKS - 1])) begin
      fail("threshold vectors missing or short");
      return;
    end

    // offsets, skews and taps, then each setting of h and L
    for (int u = 0; u < THRESHOLD_BASE; u++)
      coef_write(0, int'(threshold_coef[u][15:8]), int'($signed(threshold_coef[u][7:0])));
    for (int s = 0; s < THRESHOLD_SETTINGS; s++) begin
      for (int u = THRESHOLD_BASE + 2 * s; u < THRESHOLD_BASE + 2 * s + 2; u++)
        coef_write(0, int'(threshold_coef[u][15:8]), int'($signed(threshold_coef[u][7:0])));
      cycles(20);
      threshold_words(s);
    end

    // reload under a constant word
    for (int u = THRESHOLD_UPDATES - 2; u < THRESHOLD_UPDATES; u++)
      coef_write(0, int'(threshold_coef[u][15:8]), int'($signed(threshold_coef[u][7:0])));
    vector_sample[0] = threshold_samples[THRESHOLD_SETTINGS * THRESHOLD_WORDS][149:0];
    vector_odd[0] = 1'b0;
    vector_on[0] = 1'b1;
    cycles(20);
    reload_pe.delete();
    reload_trim.delete();
    mark = trim_count[0];
    reload_recording = 1'b1;
    lane_reset_pulse(0, minimum_reset_ps());
    wait_trims(0, mark + 3, 3000);
    cycles(RELOAD_AFTER + 2);
    reload_recording = 1'b0;
    wait_trims(0, mark + 50, 3000);
    vector_on[0] = 1'b0;

    // The window is placed by the first trim. It holds only where the lane
    // reads the reload's words every RELOAD_PACE cycles, which the trims show.
    first = -1;
    for (int e = 0; e < reload_trim.size() && first < 0; e++)
      if (reload_trim[e] === 1'b1)
        first = e;
    if (first < RELOAD_BEFORE || first + 2 * RELOAD_PACE >= reload_trim.size()) begin
      fail("reload: first trim not recorded, the late level check cannot judge");
      return;
    end
    for (int e = first; e <= first + 2 * RELOAD_PACE; e++)
      if (reload_trim[e] !== ((e - first) % RELOAD_PACE == 0)) begin
        fail($sformatf("reload: trims not %0d lane cycles apart, the late level check cannot judge", RELOAD_PACE));
        return;
      end
    checked = 0;
    for (int r = 0; r < RELOAD_BEFORE + RELOAD_AFTER; r++) begin
      expected = threshold_pe[THRESHOLD_SETTINGS * THRESHOLD_WORDS + r];
      if (first - RELOAD_BEFORE + r < reload_pe.size()) begin
        checked++;
        if (reload_pe[first - RELOAD_BEFORE + r] !== expected[7:0])
          fail($sformatf("reload: pe %0d at edge %0d from the first trim, model %0d", $signed(reload_pe[first - RELOAD_BEFORE + r]),
                         r - RELOAD_BEFORE, $signed(expected[7:0])));
      end
    end
    if (checked != RELOAD_BEFORE + RELOAD_AFTER)
      fail($sformatf("reload: %0d of %0d edges recorded", checked, RELOAD_BEFORE + RELOAD_AFTER));
  endtask


  // Top against its model. A script from tests/cases/top/ sends packets, holds
  // lanes at one sample and times windows; every response word is compared
  // with the model's. Adaptation is judged by trajectories: each class of a
  // lane starts from one accumulator value, and the gain trims at the AFE
  // show how many records each sub-converter got in each phase.
  localparam int MODEL_LINES = 16384;
  localparam int MODEL_STEPS = 256;
  localparam int MODEL_LMS_LINES = LANES * 156 + LANES * 5 * MODEL_STEPS;
  localparam int CLASS_HELD = 15;

  localparam int COMMAND_END = 'h00;
  localparam int COMMAND_SEND = 'h01;
  localparam int COMMAND_IDLE = 'h02;
  localparam int COMMAND_EXPECT = 'h03;
  localparam int COMMAND_LEVEL = 'h04;
  localparam int COMMAND_WINDOW = 'h05;
  localparam int COMMAND_COUNT = 'h06;
  localparam int COMMAND_CHECK = 'h07;
  localparam int COMMAND_MARK = 'h08;

  logic [39:0] model_script[MODEL_LINES];
  logic [35:0] model_lms[MODEL_LMS_LINES];
  int model_phase;
  int model_updates[2][LANES][50];
  longint last_accept;

  function automatic logic [31:0] trajectory(int lane, int klass, int steps);
    if (steps >= MODEL_STEPS) begin
      fail($sformatf("lane %0d class %0d: %0d updates, more than the model's %0d", lane, klass, steps, MODEL_STEPS - 1));
      return '1;
    end
    return model_lms[LANES * 156 + (lane * 5 + klass) * MODEL_STEPS + steps][31:0];
  endfunction

  // every gain update of a phase reaches the AFE, one unit at a time
  for (genvar n = 0; n < LANES; n++) begin : g_model_trims
    always @(posedge lane_clk[n]) begin
      if (judge && model_phase > 0 && trim_valid[n] === 1'b1 && trim_index[n] < 6'd50) begin
        automatic int i = int'(trim_index[n]);
        automatic logic [31:0] expected = trajectory(n, 1, model_updates[0][n][i] + model_updates[1][n][i] + 1);
        if (trim_value[n] !== expected[31:24])
          fail($sformatf("lane %0d trim %0d value %0d, model %0d after %0d updates", n, i, $signed(trim_value[n]),
                         $signed(expected[31:24]), model_updates[0][n][i] + model_updates[1][n][i] + 1));
        model_updates[model_phase - 1][n][i]++;
      end
    end
  end

  task automatic model_check_lms();
    logic [35:0] entry;
    logic [31:0] expected;
    logic [31:0] value;
    int klass;
    int steps;
    int records[2];
    for (int n = 0; n < LANES; n++) begin
      for (int phase = 0; phase < 2; phase++) begin
        records[phase] = 0;
        for (int i = 0; i < 50; i++) begin
          records[phase] += model_updates[phase][n][i];
          if (model_updates[phase][n][i] == 0)
            fail($sformatf("lane %0d sub-converter %0d: no record adapted in phase %0d", n, i, phase + 1));
        end
      end
      $display("NOTE lane %0d: %0d and %0d records adapted", n, records[0], records[1]);
      for (int index = 0; index < 156; index++) begin
        entry = model_lms[n * 156 + index];
        klass = int'(entry[35:32]);
        case (klass)
          0: steps = model_updates[1][n][index % 50];
          1: steps = model_updates[0][n][index % 50] + model_updates[1][n][index % 50];
          2: steps = model_updates[0][n][index % 50];
          3, 4: steps = records[0];
          default: steps = 0;
        endcase
        expected = (klass == CLASS_HELD) ? entry[31:0] : trajectory(n, klass, steps);
        coef_read(n, index, value);
        if (value !== expected)
          fail($sformatf("lane %0d coefficient %0d accumulator %h, model %h after %0d updates", n, index, value,
                         expected, steps));
      end
    end
  endtask

  task automatic run_model_script();
    logic [39:0] entry;
    logic [31:0] argument;
    logic [31:0] word;
    longint mark;
    longint target;
    int window_sends;
    int expects;
    mark = 0;
    target = 0;
    window_sends = 0;
    expects = 0;
    for (int line = 0; line < MODEL_LINES; line++) begin
      entry = model_script[line];
      argument = entry[31:0];
      if ($isunknown(entry)) begin
        fail($sformatf("script line %0d unknown, before its end", line));
        return;
      end
      case (int'(entry[39:32]))
        COMMAND_END: begin
          if (responses.size() != 0)
            fail($sformatf("%0d responses more than the model's", responses.size()));
          $display("NOTE %0d script lines, %0d response words checked", line, expects);
          return;
        end
        COMMAND_SEND: begin
          send_word(argument);
          last_accept = core_cycle;
          if (window_sends > 0) begin
            window_sends--;
            if (window_sends == 0 && last_accept != target)
              fail($sformatf("script line %0d: window ended at cycle %0d, %0d planned", line, last_accept, target));
          end
        end
        COMMAND_IDLE: cycles(int'(argument));
        COMMAND_EXPECT: begin
          get_response(word, 3000);
          expects++;
          if (word !== argument)
            fail($sformatf("script line %0d: response %h, model %h", line, word, argument));
        end
        COMMAND_LEVEL: begin
          level_sample[argument[17:16]] = argument[5:0];
          level_on[argument[17:16]] = argument[8];
        end
        // the next packet's header goes in the cycle before its data word, which ends the window
        COMMAND_WINDOW: begin
          target = mark + longint'(argument);
          if (core_cycle > target - 2)
            fail($sformatf("script line %0d: window of %0d cycles already over", line, argument));
          while (core_cycle < target - 2)
            cycles(1);
          window_sends = 2;
        end
        COMMAND_COUNT: model_phase = int'(argument);
        COMMAND_CHECK: model_check_lms();
        COMMAND_MARK: mark = last_accept;
        default: fail($sformatf("script line %0d: unknown command %h", line, entry[39:32]));
      endcase
    end
    fail("script without its end line");
  endtask

  task automatic test_model();
    string cases;
    skew_ps = '{0, 3700, 11300, 7900};
    clear_impairments();
    if (!$value$plusargs("model_cases=%s", cases))
      cases = "tests/cases/top";
    $readmemh({cases, "/model_script.hex"}, model_script);
    $readmemh({cases, "/model_lms.hex"}, model_lms);
    if ($isunknown(model_script[0]) || $isunknown(model_lms[MODEL_LMS_LINES - 1])) begin
      fail("model cases missing or short");
      return;
    end
    model_phase = 0;
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < LANES; n++)
        for (int i = 0; i < 50; i++)
          model_updates[p][n][i] = 0;
    power_up();
    out_ready_percent = 60;
    run_model_script();
    out_ready_percent = 100;
  endtask

  // Configuration access timed from the core cycle that takes its last word to the one
  // that takes its last response word
  longint access_taken;
  int access_latency;
  logic [31:0] access_data;
  bit access_done;

  task automatic timed_access(int op, int lane, int address, logic [31:0] value);
    int tag;
    access_taken = -1;
    tag = $urandom_range(255);
    send_word(header(op, lane, tag, address, 0));
    if (has_data(op))
      send_word(value);
    access_taken = core_cycle;
    check_response(op, lane, tag, address, 0, access_data);
    access_latency = int'(core_cycle - access_taken);
  endtask

  // The same access judged against a bound. When it has not been answered in time, the
  // lane named as held is let out of reset, since the port may wait for it, and the
  // access is then completed, so that the test goes on with the stream in step.
  task automatic bounded_access(int op, int lane, int address, logic [31:0] value, int bound, int held_lane,
                                string what, output logic [31:0] data);
    longint start;
    access_done = 1'b0;
    fork
      begin
        timed_access(op, lane, address, value);
        access_done = 1'b1;
      end
    join_none
    start = core_cycle;
    while (!access_done && core_cycle < start + bound + 4)
      cycles(1);
    if (!access_done) begin
      if (access_taken < 0)
        fail($sformatf("%s: cfg_in_ready low for %0d cycles, the packet was not taken", what, bound + 4));
      else
        fail($sformatf("%s: no response within %0d cycles of its last word", what, bound));
      if (held_lane >= 0 && lane_rst_n[held_lane] === 1'b0)
        lane_reset_release(held_lane);
      wait (access_done);
      $display("NOTE %s: answered %0d cycles after its last word", what, access_latency);
    end else if (access_latency > bound) begin
      fail($sformatf("%s: answered %0d cycles after its last word, bound %0d", what, access_latency, bound));
    end
    data = access_data;
  endtask

  // the AFE's trims against the accumulators, in one line for the lane
  task automatic trims_hold(int lane, string what);
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int i = 0; i < 50; i++)
      if (afe_trim(lane, i) != trim_expect[lane][i]) begin
        wrong++;
        if (first < 0)
          first = i;
      end
    if (wrong > 0)
      fail($sformatf("lane %0d: %0d AFE trims differ from the accumulators %s, trim %0d is %0d against %0d", lane,
                     wrong, what, first, afe_trim(lane, first), trim_expect[lane][first]));
  endtask

  // Gain trims judged against the values that configuration set, from the access on.
  // TRIM_FREE marks a sub-converter that is not judged.
  localparam int TRIM_FREE = 1000;
  int watch_lane = -1;
  int watch_value[50];
  int watch_seen[50];
  int watch_wrong[50];
  int watch_last[50];

  for (genvar n = 0; n < LANES; n++) begin : g_trim_watch
    always @(posedge lane_clk[n]) begin
      if (judge && watch_lane == n && trim_valid[n] === 1'b1 && trim_index[n] < 6'd50) begin
        automatic int i = int'(trim_index[n]);
        if (watch_value[i] != TRIM_FREE) begin
          watch_seen[i]++;
          if (int'($signed(trim_value[n])) != watch_value[i]) begin
            watch_wrong[i]++;
            watch_last[i] = int'($signed(trim_value[n]));
          end
        end
      end
    end
  end

  task automatic watch_start(int lane);
    watch_lane = -1;
    for (int i = 0; i < 50; i++) begin
      watch_value[i] = TRIM_FREE;
      watch_seen[i] = 0;
      watch_wrong[i] = 0;
    end
    watch_lane = lane;
  endtask

  task automatic watch_end(string what);
    int wrong;
    int missing;
    wrong = 0;
    missing = 0;
    for (int i = 0; i < 50; i++) begin
      if (watch_value[i] == TRIM_FREE)
        continue;
      if (watch_wrong[i] > 0) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("lane %0d: trim %0d carried %0d after %s, the accumulator holds %0d", watch_lane, i,
                         watch_last[i], what, watch_value[i]));
      end else if (watch_seen[i] == 0) begin
        missing++;
        if (missing <= 2)
          fail($sformatf("lane %0d: no trim %0d reached the AFE after %s", watch_lane, i, what));
      end
    end
    if (wrong + missing > 2)
      fail($sformatf("lane %0d: %0d trims with other values and %0d missing after %s", watch_lane, wrong, missing,
                     what));
    watch_lane = -1;
  endtask

  // Access to a lane held in reset or reloading
  int held_model[LANES][156];
  int held_bound[8];

  task automatic held_model_write(int lane, int index, int value);
    held_model[lane][index] = int'($signed(8'(value)));
    if (index >= 50 && index < 100) begin
      trim_previous[lane][index - 50] = trim_expect[lane][index - 50];
      trim_expect[lane][index - 50] = int'($signed(8'(value)));
    end
  endtask

  task automatic held_write(int lane, int index, int value, int held_lane, string what);
    logic [31:0] unused;
    held_model_write(lane, index, value);
    bounded_access(OP_COEF_WRITE, lane, index, 32'(value & 'hff), held_bound[OP_COEF_WRITE], held_lane,
                   $sformatf("%s, write of %0d to lane %0d coefficient %0d", what, value, lane, index), unused);
  endtask

  task automatic held_read(int lane, int index, int held_lane, string what);
    logic [31:0] value;
    bounded_access(OP_COEF_READ, lane, index, '0, held_bound[OP_COEF_READ], held_lane,
                   $sformatf("%s, read of lane %0d coefficient %0d", what, lane, index), value);
    if (value !== {8'(held_model[lane][index]), 24'd0})
      fail($sformatf("%s: lane %0d coefficient %0d reads %h, expected %0d << 24", what, lane, index, value,
                     held_model[lane][index]));
  endtask

  // Response times of a running lane: each access to a held or reloading lane must
  // come within the slowest of these and one engine round of four cycles.
  task automatic measure_bounds();
    int ops[4] = '{OP_COEF_WRITE, OP_COEF_READ, OP_READ, OP_HIST};
    for (int k = 0; k < 4; k++) begin
      held_bound[ops[k]] = 0;
      for (int n = 0; n < LANES; n++) begin
        automatic int index = 50 + $urandom_range(49);
        timed_access(ops[k], n, (ops[k] == OP_READ) ? REG_ID : (ops[k] == OP_HIST) ? 128 : index,
                     32'(held_model[n][index] & 'hff));
        if (access_latency > held_bound[ops[k]])
          held_bound[ops[k]] = access_latency;
      end
      $display("NOTE op %0d answered within %0d cycles on running lanes", ops[k], held_bound[ops[k]]);
      held_bound[ops[k]] += 4;
    end
    held_bound[OP_SAVE] = SAVE_CYCLES;
    held_bound[OP_RESTORE] = SAVE_CYCLES;
  endtask

  // accesses to the other lanes and the registers, which a held lane must not block
  task automatic other_accesses(int lane, string what);
    int other;
    int index;
    logic [31:0] value;
    other = (lane + 1 + $urandom_range(2)) % LANES;
    index = 50 + $urandom_range(49);
    bounded_access(OP_READ, other, REG_ID, '0, held_bound[OP_READ], lane, $sformatf("%s, ID read", what), value);
    if (value !== 32'h5258_0001)
      fail($sformatf("%s: ID reads %h", what, value));
    held_write(other, index, random_between(-20, 20), lane, what);
    held_read(other, index, lane, what);
    bounded_access(OP_HIST, other, 128, '0, held_bound[OP_HIST], lane,
                   $sformatf("%s, histogram read of lane %0d", what, other), value);
  endtask

  // ends the case's reset, if a late response has not ended it already, and waits for the reload
  task automatic held_release(int lane, int mark);
    if (lane_rst_n[lane] === 1'b0)
      lane_reset_release(lane);
    wait_trims(lane, mark + 50, 3000);
    cycles(100);
  endtask

  // Case A: writes to a lane held in reset, answered as for a running lane, and carried
  // by the reload's trims
  task automatic held_write_case(int lane);
    int mark;
    int index;
    int value;
    string what;
    what = $sformatf("lane %0d held in reset", lane);
    lane_reset_assert(lane);
    repeat (40)
      lane_edge(lane);
    cycles(1);
    mark = trim_count[lane];
    watch_start(lane);
    held_write(lane, 120, 5, lane, what);
    watch_value[11] = 7;
    held_write(lane, 61, 7, lane, what);
    index = 50 + $urandom_range(49);
    if (index == 61)
      index = 62;
    value = random_between(-30, 30);
    watch_value[index - 50] = value;
    held_write(lane, index, value, lane, what);
    held_read(lane, 61, lane, what);
    held_read(lane, 120, lane, what);
    other_accesses(lane, what);
    held_release(lane, mark);
    watch_end($sformatf("gains written while lane %0d was held in reset", lane));
    trims_hold(lane, "after its reload");
    held_read(lane, 61, -1, $sformatf("lane %0d after its reload", lane));
    held_read(lane, index, -1, $sformatf("lane %0d after its reload", lane));
  endtask

  // a saved set of random gains, then other gains in the accumulators
  task automatic held_saved_set(int lane, output int saved[156]);
    logic [31:0] unused;
    for (int i = 50; i < 100; i++)
      held_write(lane, i, random_between(-40, 40), -1, "setup");
    held_write(lane, random_between(0, 49), random_between(-40, 40), -1, "setup");
    held_write(lane, random_between(100, 149), random_between(-40, 40), -1, "setup");
    saved = held_model[lane];
    bounded_access(OP_SAVE, lane, 0, '0, held_bound[OP_SAVE], -1, $sformatf("save of running lane %0d", lane),
                   unused);
    for (int i = 50; i < 100; i++)
      held_write(lane, i, saved[i] + 1 + $urandom_range(20), -1, "setup");
    cycles(40);
  endtask

  task automatic held_restored(int lane, int saved[156]);
    for (int i = 50; i < 100; i++)
      held_model_write(lane, i, saved[i]);
    held_model[lane] = saved;
    watch_start(lane);
    for (int i = 0; i < 50; i++)
      watch_value[i] = saved[50 + i];
  endtask

  task automatic held_check_all(int lane, string what);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 156; i++) begin
      coef_read(lane, i, value);
      if (value !== {8'(held_model[lane][i]), 24'd0}) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: lane %0d coefficient %0d reads %h, restored %0d", what, lane, i, value,
                         held_model[lane][i]));
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of 156 accumulators of lane %0d differ from the saved set", what, wrong, lane));
  endtask

  // Case B: a restore to a lane held in reset
  task automatic held_restore_case(int lane);
    int saved[156];
    int mark;
    logic [31:0] unused;
    string what;
    what = $sformatf("lane %0d held in reset", lane);
    held_saved_set(lane, saved);
    lane_reset_assert(lane);
    repeat (40)
      lane_edge(lane);
    cycles(1);
    mark = trim_count[lane];
    held_restored(lane, saved);
    bounded_access(OP_RESTORE, lane, 0, '0, held_bound[OP_RESTORE], lane, $sformatf("%s, restore", what), unused);
    other_accesses(lane, what);
    held_check_all(lane, $sformatf("restore to %s", what));
    held_release(lane, mark);
    watch_end($sformatf("a restore while lane %0d was held in reset", lane));
    trims_hold(lane, "after a restore while it was held in reset");
  endtask

  // Case C: a restore in the first cycle after a lane reset, which meets the reload
  task automatic reload_restore_case(int lane);
    int saved[156];
    int mark;
    logic [31:0] unused;
    string what;
    what = $sformatf("lane %0d at the start of its reload", lane);
    held_saved_set(lane, saved);
    mark = trim_count[lane];
    lane_reset_pulse(lane, 17 * period_ps);
    cycles(1);
    held_restored(lane, saved);
    bounded_access(OP_RESTORE, lane, 0, '0, held_bound[OP_RESTORE], -1, $sformatf("%s, restore", what), unused);
    held_check_all(lane, $sformatf("restore to %s", what));
    held_release(lane, mark);
    cycles(4 * SUBCONVERTERS);
    watch_end($sformatf("a restore at the start of the reload of lane %0d", lane));
    trims_hold(lane, "after a restore at the start of its reload");
  endtask

  // Case D: two writes during a reload, the second to a gain, which the reload's trim carries
  task automatic reload_write_case(int lane);
    int mark;
    int index;
    int value;
    string what;
    what = $sformatf("lane %0d reloading", lane);
    mark = trim_count[lane];
    lane_reset_pulse(lane, 17 * period_ps);
    cycles(60);
    watch_start(lane);
    held_write(lane, random_between(0, 49), random_between(-30, 30), -1, what);
    index = 50 + $urandom_range(49);
    value = held_model[lane][index] + 1 + $urandom_range(20);
    watch_value[index - 50] = value;
    held_write(lane, index, value, -1, what);
    held_read(lane, index, -1, what);
    held_release(lane, mark);
    watch_end($sformatf("a gain written during the reload of lane %0d", lane));
    trims_hold(lane, "after a write during its reload");
  endtask

  // Case E: a save in the first cycle after a lane reset, which meets the reload. The
  // saved set is then restored over other gains.
  task automatic reload_save_case(int lane);
    int saved[156];
    int mark;
    logic [31:0] unused;
    string what;
    what = $sformatf("lane %0d at the start of its reload", lane);
    for (int i = 50; i < 100; i++)
      held_write(lane, i, random_between(-40, 40), -1, "setup");
    saved = held_model[lane];
    mark = trim_count[lane];
    lane_reset_pulse(lane, 17 * period_ps);
    cycles(1);
    bounded_access(OP_SAVE, lane, 0, '0, held_bound[OP_SAVE], -1, $sformatf("%s, save", what), unused);
    held_release(lane, mark);
    for (int i = 50; i < 100; i++)
      held_write(lane, i, saved[i] + 1 + $urandom_range(20), -1, "setup");
    cycles(40);
    held_restored(lane, saved);
    bounded_access(OP_RESTORE, lane, 0, '0, held_bound[OP_RESTORE], -1, $sformatf("restore to lane %0d", lane),
                   unused);
    held_check_all(lane, $sformatf("restore of a save to %s", what));
    cycles(4 * SUBCONVERTERS);
    watch_end($sformatf("the restore of a save at the start of the reload of lane %0d", lane));
    trims_hold(lane, "after the restore of a save at the start of its reload");
  endtask

  // Case F: writes to two gains whose trims the reload has already sent. Each may be sent
  // again alone or in one more whole reload, so we wait until the trims have stopped for
  // longer than a reload takes to reach its gains, and then judge the last trim of each.
  localparam int TRIMS_QUIET = 4 * 160;

  task automatic reload_sent_case(int lane);
    int mark;
    int indices[2];
    int values[2];
    int count;
    int quiet;
    int waited;
    string what;
    what = $sformatf("lane %0d reloading", lane);
    indices[0] = $urandom_range(9);
    indices[1] = indices[0] + 1 + $urandom_range(9);
    mark = trim_count[lane];
    lane_reset_pulse(lane, 17 * period_ps);
    wait_trims(lane, mark + indices[1] + 1, 3000);
    watch_start(lane);
    for (int k = 0; k < 2; k++) begin
      values[k] = held_model[lane][50 + indices[k]] + 1 + $urandom_range(20);
      watch_value[indices[k]] = values[k];
      held_write(lane, 50 + indices[k], values[k], -1, what);
    end
    if (trim_count[lane] >= mark + 50)
      fail($sformatf("lane %0d: the reload ended before the writes to gains it had sent", lane));
    wait_trims(lane, mark + 50, 3000);

    count = trim_count[lane];
    quiet = 0;
    waited = 0;
    while (quiet < TRIMS_QUIET && waited < 4000) begin
      cycles(1);
      waited++;
      quiet++;
      if (trim_count[lane] != count) begin
        count = trim_count[lane];
        quiet = 0;
      end
    end
    if (quiet < TRIMS_QUIET)
      fail($sformatf("lane %0d: trims still arrive %0d cycles after its reload", lane, waited));

    for (int k = 0; k < 2; k++)
      if (afe_trim(lane, indices[k]) != values[k])
        fail($sformatf("lane %0d: last trim %0d is %0d, but %0d was written during the reload after that trim was sent",
                       lane, indices[k], afe_trim(lane, indices[k]), values[k]));
    watch_end($sformatf("gains written during the reload of lane %0d after their trims", lane));
    trims_hold(lane, "after writes to gains that its reload had sent");
  endtask

  task automatic test_lane_held();
    int first;
    skew_ps = '{0, 2700, 9100, 5300};
    clear_impairments();
    power_up();
    trim_value_check = 1'b1;
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 156; i++)
        held_model[n][i] = (i == 151) ? 64 : (i == 155) ? 32 : 0;
    measure_bounds();
    first = $urandom_range(3);
    held_write_case(first);
    held_restore_case((first + 1) % LANES);
    reload_restore_case((first + 2) % LANES);
    reload_write_case((first + 3) % LANES);
    reload_save_case((first + 1) % LANES);
    held_write_case((first + 2) % LANES);
    reload_write_case(first);
    for (int n = 0; n < LANES; n++)
      reload_sent_case((first + n) % LANES);
  endtask

  // Saves that meet a lane reset. A save copies every accumulator as it holds it, and
  // one answered while the lane is held, or under way when the reset comes, is no exception.
  task automatic save_check(int lane, int saved[156], int earlier[156], string what);
    logic [31:0] value;
    logic [31:0] unused;
    int wrong;
    for (int i = 50; i < 100; i++) begin
      trim_previous[lane][i - 50] = trim_expect[lane][i - 50];
      trim_expect[lane][i - 50] = int'($signed(8'(saved[i])));
    end
    bounded_access(OP_RESTORE, lane, 0, '0, SAVE_CYCLES, -1, $sformatf("restore to lane %0d", lane), unused);
    wrong = 0;
    for (int i = 0; i < 156; i++) begin
      coef_read(lane, i, value);
      if (value !== {8'(saved[i]), 24'd0}) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("lane %0d coefficient %0d restored as %0d, where its accumulator held %0d at a save %s%s", lane,
                         i, coef_value(value), $signed(8'(saved[i])), what,
                         (value[31:24] == 8'(earlier[i])) ? " (the value of the save before)" : ""));
      end
    end
    if (wrong > 0)
      fail($sformatf("lane %0d: %0d of 156 words of a save %s were not written into its saved set", lane, wrong,
                     what));
    cycles(60);
    trims_hold(lane, $sformatf("after the restore of a save %s", what));
  endtask

  task automatic write_set(int lane, int values[156]);
    for (int i = 0; i < 156; i++)
      coef_write(lane, i, values[i]);
  endtask

  task automatic test_save_held();
    int lane;
    int first[156];
    int second[156];
    int third[156];
    logic [31:0] unused;
    int tag;
    longint sent;
    int mark;
    skew_ps = '{7700, 0, 3500, 12100};
    clear_impairments();
    power_up();

    // save answered while the lane is held in reset
    lane = $urandom_range(3);
    for (int i = 0; i < 156; i++) begin
      first[i] = 11;
      second[i] = 51;
      third[i] = 91;
    end
    write_set(lane, first);
    bounded_access(OP_SAVE, lane, 0, '0, SAVE_CYCLES, -1, $sformatf("save of running lane %0d", lane), unused);
    write_set(lane, second);
    mark = trim_count[lane];
    lane_reset_assert(lane);
    repeat (20)
      lane_edge(lane);
    cycles(1);
    bounded_access(OP_SAVE, lane, 0, '0, SAVE_CYCLES, lane, $sformatf("save of lane %0d held in reset", lane),
                   unused);
    if (lane_rst_n[lane] === 1'b0)
      lane_reset_release(lane);
    wait_trims(lane, mark + 50, 3000);
    cycles(60);
    write_set(lane, third);
    save_check(lane, second, first, "answered while the lane was held in reset");

    // saves under way when a lane reset comes, at several points of the save
    for (int round = 0; round < 3; round++) begin
      lane = (lane + 1) % LANES;
      for (int i = 0; i < 156; i++) begin
        first[i] = random_between(-100, 100);
        second[i] = first[i] + 1 + $urandom_range(60);
      end
      write_set(lane, first);
      bounded_access(OP_SAVE, lane, 0, '0, SAVE_CYCLES, -1, $sformatf("save of running lane %0d", lane), unused);
      write_set(lane, second);
      tag = $urandom_range(255);
      send_word(header(OP_SAVE, lane, tag, 0, 0));
      sent = core_cycle;
      cycles(20 + round * 150 + $urandom_range(100));
      mark = trim_count[lane];
      lane_reset_pulse(lane, random_between(16, 40) * period_ps);
      check_response(OP_SAVE, lane, tag, 0, 0, unused);
      if (core_cycle - sent > SAVE_CYCLES)
        fail($sformatf("save of lane %0d answered after %0d cycles", lane, core_cycle - sent));
      wait_trims(lane, mark + 50, 3000);
      cycles(60);
      save_check(lane, second, first, "under way when the lane was reset");
    end
  endtask

  // Records after lane resets. Every sample at -7 gives z = -28, d = 1 and e = 4 at the
  // reset values of the coefficients, so every record that the histogram counts is in bin 132.
  localparam int RECORD_SAMPLE = -7;
  localparam int RECORD_BIN = 132;
  localparam int RECORD_RESETS = 12;

  task automatic record_resets(int lane);
    int mark;
    for (int k = 0; k < RECORD_RESETS; k++) begin
      mark = trim_count[lane];
      lane_reset_pulse(lane, random_between(RESET_CYCLES, 56) * period_ps);
      wait_trims(lane, mark + 50, 3000);
      cycles(random_between(50, 200));
    end
  endtask

  task automatic test_reset_records();
    logic [31:0] count;
    int counted;
    int stray;
    skew_ps = '{0, 5900, 1300, 8300};
    clear_impairments();
    power_up();
    for (int n = 0; n < LANES; n++) begin
      level_sample[n] = 6'(RECORD_SAMPLE);
      level_on[n] = 1'b1;
    end
    cycles(100);
    reg_write(REG_CONTROL, CONTROL_HIST);
    fork
      record_resets(0);
      record_resets(1);
      record_resets(2);
      record_resets(3);
    join
    reg_write(REG_CONTROL, 0);
    cycles(20);
    for (int n = 0; n < LANES; n++) begin
      counted = 0;
      stray = 0;
      for (int b = 0; b < 256; b++) begin
        hist_read(n, b, 1'b0, count);
        if (b == RECORD_BIN) begin
          counted = int'(count);
        end else if (count != 0) begin
          stray += int'(count);
          fail($sformatf("lane %0d bin %0d counts %0d after %0d lane resets with every sample at %0d, all belong in bin %0d",
                         n, b, count, RECORD_RESETS, RECORD_SAMPLE, RECORD_BIN));
        end
      end
      $display("NOTE lane %0d: %0d records in bin %0d", n, counted, RECORD_BIN);
      if (counted == 0)
        fail($sformatf("lane %0d: no record in bin %0d", n, RECORD_BIN));
      if (stray > 0)
        fail($sformatf("lane %0d: %0d records outside bin %0d, which only words from before the first word after a reset give",
                       n, stray, RECORD_BIN));
    end
  endtask



  initial begin
    real period_ns;
    int seed;
    int watchdog_us;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    stream_seed = $urandom;
    core_period_ps = int'(period_ns * 1000.0);
    period_ps = core_period_ps;

    judge = 1'b0;
    check_enable = 1'b0;
    check_hold = 1'b0;
    trim_value_check = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    amplitude = 8;
    clear_impairments();
    for (int n = 0; n < LANES; n++) begin
      skew_ps[n] = 0;
      start_ps[n] = $urandom_range(period_ps - 1);
      // Lane 2 runs in antiphase to lane 0 at a random phase to the core clock, and
      // lanes 1 and 3 change with the core clock (below), so while no lane wanders the
      // simulator meets four event times in a core cycle, not six. Each lane keeps a
      // phase of its own to the core clock. The draws stay as they were, so that the
      // rest of the run draws the same values.
      if (n >= 2)
        start_ps[n] = start_ps[n - 2] + period_ps / 2;
      late_fall[n] = n >= 2;
      wander_target_ps[n] = 0;
      wander_rate_ps[n] = 1;
      vector_on[n] = 1'b0;
      level_on[n] = 1'b0;
      trim_count[n] = 0;
      lane_edges[n] = 0;
      quiet_from[n] = 0;
      quiet_until[n] = -1;
      quiet_holds[n] = 0;
      for (int i = 0; i < 50; i++) begin
        trim_expect[n][i] = 0;
        trim_previous[n][i] = 0;
      end
    end

    // Lanes 1 and 3 change with the core clock: lane 3 in phase with it, lane 1 in
    // antiphase with the longer half of the odd period high, so that each edge of
    // either falls on a core edge.
    start_ps[1] = core_period_ps / 2 - 10;
    late_fall[1] = 1'b1;
    start_ps[3] = core_period_ps - 10;
    late_fall[3] = 1'b0;

    // every reset asserted from the start
    core_reset_assert();
    core_reset_cycle = 0;
    for (int n = 0; n < LANES; n++)
      lane_reset_assert(n);

    watchdog_us = 150;
    fork
      begin
        #(longint'(watchdog_us) * 1000000);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("NOTE test %s, period %0d ps, stream seed %0d", test_name, period_ps, stream_seed);
    split_tests();
    foreach (test_names[t])
      if (!(test_names[t] inside {"workload", "config", "lane_reset", "core_reset", "reset_sweep", "wander", "adapt",
                                  "histogram", "save_restore", "marker", "datapath", "model", "lane_held",
                                  "save_held", "reset_records"})) begin
        fail($sformatf("unknown test %s", test_names[t]));
        finish_test();
      end
    set_up = 1'b1;
  end

  // A run may name several tests, as +test=first,second. Each after the first starts
  // from every reset asserted, as the first does.
  function automatic void split_tests();
    int start;
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        test_names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
  endfunction

  task automatic restart();
    check_enable = 1'b0;
    check_hold = 1'b0;
    trim_value_check = 1'b0;
    wander_on = 1'b0;
    pattern_mode = 0;
    out_ready_percent = 100;
    for (int n = 0; n < LANES; n++) begin
      vector_on[n] = 1'b0;
      level_on[n] = 1'b0;
      probe_symbol[n] = -1;
      missing_marker[n] = -1;
    end
    clear_impairments();
    core_reset_assert();
    for (int n = 0; n < LANES; n++)
      lane_reset_assert(n);
    cycles(RESET_CYCLES);
    responses.delete();
    expected_responses.delete();
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 50; i++) begin
        trim_expect[n][i] = 0;
        trim_previous[n][i] = 0;
      end
  endtask

  initial begin
    wait (set_up);
    foreach (test_names[t]) begin
      if (t > 0)
        restart();
      test_done = 1'b0;
      running_test = test_names[t];
      test_serial++;
      clear_timing();
      wait (test_done);
      print_timing();
    end
    finish_test();
  end

  function automatic bit named(string name);
    foreach (test_names[t])
      if (test_names[t] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_test(string name);
    while (running_test != name)
      @(test_serial);
  endtask

  task automatic finish_test();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // One process per test keeps each test's code apart when the simulator builds the bench;
  // a single process calling all of them compiles into one very large function.
  initial begin
    wait (set_up);
    if (named("workload")) begin
      wait_test("workload");
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("config")) begin
      wait_test("config");
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("lane_reset")) begin
      wait_test("lane_reset");
      test_lane_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("core_reset")) begin
      wait_test("core_reset");
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("reset_sweep")) begin
      wait_test("reset_sweep");
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("wander")) begin
      wait_test("wander");
      test_wander();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("adapt")) begin
      wait_test("adapt");
      test_adapt();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("histogram")) begin
      wait_test("histogram");
      test_histogram();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("save_restore")) begin
      wait_test("save_restore");
      test_save_restore();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("marker")) begin
      wait_test("marker");
      test_marker();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("datapath")) begin
      wait_test("datapath");
      test_datapath();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("model")) begin
      wait_test("model");
      test_model();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("lane_held")) begin
      wait_test("lane_held");
      test_lane_held();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("save_held")) begin
      wait_test("save_held");
      test_save_held();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (set_up);
    if (named("reset_records")) begin
      wait_test("reset_records");
      test_reset_records();
      test_done = 1'b1;
    end
  end

endmodule
