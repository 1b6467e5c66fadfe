// Lane datapath testbench against the vectors of tests/lane/make_vectors.py.
// A copy of the vectors with one expected decision bit flipped
// (make_vectors.py --corrupt 400) fails with one mismatch at edge 400.
module rxdsp_lane_core_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import rxdsp_pkg::*;

  localparam int MAX_CYCLES = 4096;
  localparam int LATENCY_LIMIT = 14;
  localparam int FIRST_KNOWN_EDGE = 1;
  localparam int STIMULUS_BITS = 171;
  localparam int EXPECTED_BITS = 140;

  logic clk = 1'b1;
  logic rst;
  logic coef_rst;
  logic scan_en = 1'b0;
  logic [WORD_BITS-1:0] sample;
  logic sample_odd;
  logic [PE_BITS-1:0] pe;
  logic trim_valid;
  logic [5:0] trim_index;
  logic [COEF_BITS-1:0] trim_value;
  logic update_valid;
  logic [UPDATE_BITS-1:0] update_data;
  logic waiting;
  logic [DEC_BITS-1:0] dec_word;
  logic [RECORD_BITS-1:0] record;

  always #500 clk = ~clk;

  rxdsp_lane_core dut (
    .clk(clk),
    .rst(rst),
    .coef_rst(coef_rst),
    .scan_en(scan_en),
    .sample(sample),
    .sample_odd(sample_odd),
    .pe(pe),
    .trim_valid(trim_valid),
    .trim_index(trim_index),
    .trim_value(trim_value),
    .update_valid(update_valid),
    .update_data(update_data),
    .waiting(waiting),
    .dec_word(dec_word),
    .record(record)
  );

  // clock gates
  // Each coefficient gate must pass exactly the edges of a lane reset and of
  // an update of its own indices, and the threshold gate exactly those of a
  // reset and of threshold_load. threshold_load must follow a reset or a write
  // of the DFE tap or the data level by one cycle. The bench works out at each
  // rising edge which gates are due, from the inputs and threshold_load ahead
  // of the edge, and compares that with the edges counted at the falling edge.
  localparam int GROUPS = SUBCONVERTERS / 10;
  localparam int COEF_GATES = 2 * GROUPS + FFE_TAPS + 2;

  wire [COEF_GATES-1:0] coef_gate_clk;
  int coef_gate_edges [COEF_GATES];
  int threshold_gate_edges;
  bit coef_gate_due [COEF_GATES];
  bit threshold_gate_due;
  bit threshold_load_due;
  bit gates_armed = 1'b0;
  int gate_errors = 0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_clock
    assign coef_gate_clk[g] = dut.u_coef.g_offset[g].u_group.gated_clk;
    assign coef_gate_clk[GROUPS + g] = dut.u_coef.g_skew[g].u_group.gated_clk;
  end
  for (genvar j = 0; j < FFE_TAPS; j++) begin : g_tap_clock
    assign coef_gate_clk[2 * GROUPS + j] = dut.u_coef.g_tap[j].u_group.gated_clk;
  end
  assign coef_gate_clk[2 * GROUPS + FFE_TAPS] = dut.u_coef.u_dfe_tap.gated_clk;
  assign coef_gate_clk[2 * GROUPS + FFE_TAPS + 1] = dut.u_coef.u_level.gated_clk;

  for (genvar n = 0; n < COEF_GATES; n++) begin : g_gate_count
    always @(posedge coef_gate_clk[n]) begin
      coef_gate_edges[n]++;
    end
  end

  always @(posedge dut.u_coef.threshold_clk) begin
    threshold_gate_edges++;
  end

  // first index and number of indices of each coefficient gate
  function automatic int gate_first(input int n);
    if (n < GROUPS) begin
      return INDEX_OFFSET + 10 * n;
    end
    if (n < 2 * GROUPS) begin
      return INDEX_SKEW + 10 * (n - GROUPS);
    end
    if (n < 2 * GROUPS + FFE_TAPS) begin
      return INDEX_TAP + n - 2 * GROUPS;
    end
    if (n == 2 * GROUPS + FFE_TAPS) begin
      return INDEX_DFE;
    end
    return INDEX_LEVEL;
  endfunction

  function automatic int gate_words(input int n);
    return (n < 2 * GROUPS) ? 10 : 1;
  endfunction

  always @(posedge clk) begin
    int index;
    index = int'(update_data[15:8]);
    for (int n = 0; n < COEF_GATES; n++) begin
      coef_gate_due[n] = rst || (update_valid && index >= gate_first(n) && index < gate_first(n) + gate_words(n));
    end
    threshold_gate_due = rst || dut.u_coef.threshold_load;
    threshold_load_due = rst || (update_valid && (index == INDEX_DFE || index == INDEX_LEVEL));
    gates_armed = 1'b1;
  end

  task automatic gate_error(input string message);
    gate_errors++;
    if (gate_errors <= 10) begin
      $display("%0t ps: %s", $time, message);
    end
  endtask

  always @(negedge clk) begin
    if (gates_armed) begin
      for (int n = 0; n < COEF_GATES; n++) begin
        if (coef_gate_edges[n] != int'(coef_gate_due[n])) begin
          gate_error($sformatf("coefficient gate %0d (index %0d) passed %0d edges, expected %0d", n, gate_first(n), coef_gate_edges[n], coef_gate_due[n]));
        end
      end
      if (threshold_gate_edges != int'(threshold_gate_due)) begin
        gate_error($sformatf("threshold gate passed %0d edges, expected %0d", threshold_gate_edges, threshold_gate_due));
      end
      if (dut.u_coef.threshold_load !== threshold_load_due) begin
        gate_error($sformatf("threshold_load is %b, expected %b", dut.u_coef.threshold_load, threshold_load_due));
      end
    end
    for (int n = 0; n < COEF_GATES; n++) begin
      coef_gate_edges[n] = 0;
    end
    threshold_gate_edges = 0;
  end

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
  logic [8:0] phase [MAX_CYCLES];
  logic [PE_BITS-1:0] observed_pe [MAX_CYCLES + 1];

  int cycles;
  int errors;
  int unknowns;
  int checks;

  task automatic apply(input int cycle);
    logic [STIMULUS_BITS-1:0] row;
    row = stimulus[cycle];
    rst = row[169];
    coef_rst = row[168];
    sample_odd = row[167];
    update_valid = row[166];
    update_data = row[165:150];
    sample = row[149:0];
  endtask

  task automatic report(input int tick, input string name, input logic [63:0] seen, input logic [63:0] want);
    errors++;
    if (errors <= 10) begin
      $display("edge %0d: %s is %h, expected %h", tick, name, seen, want);
    end
  endtask

  task automatic check(input int tick);
    logic [EXPECTED_BITS-1:0] row;
    row = expected[tick - 1];

    // no unknown control after reset
    if (tick >= FIRST_KNOWN_EDGE && $isunknown({pe, trim_valid, waiting})) begin
      unknowns++;
    end

    if (row[136]) begin
      checks++;
      if (waiting !== row[15]) begin
        report(tick, "waiting", 64'(waiting), 64'(row[15]));
      end
      if (trim_valid !== row[14]) begin
        report(tick, "trim_valid", 64'(trim_valid), 64'(row[14]));
      end
      if (trim_valid && {trim_index, trim_value} !== row[13:0]) begin
        report(tick, "trim", 64'({trim_index, trim_value}), 64'(row[13:0]));
      end
    end
    if (row[137] && pe !== row[135:128]) begin
      report(tick, "pe", 64'(pe), 64'(row[135:128]));
    end
    if (row[139] && dec_word !== row[127:78]) begin
      report(tick, "dec_word", 64'(dec_word), 64'(row[127:78]));
    end
    if (row[138] && record !== row[77:16]) begin
      report(tick, "record", 64'(record), 64'(row[77:16]));
    end
  endtask

  // pe latency
  // Find every delay at which the observed pe repeats the words' phase
  // errors; only the pipeline latency should fit.
  task automatic measure_latency();
    int fitting;
    int latency;
    fitting = 0;
    latency = 0;
    for (int delay = 1; delay <= 20; delay++) begin
      int compared;
      int wrong;
      compared = 0;
      wrong = 0;
      for (int t = 0; t + delay <= cycles; t++) begin
        if (phase[t][8] === 1'b1) begin
          compared++;
          if (observed_pe[t + delay] !== phase[t][7:0]) begin
            wrong++;
          end
        end
      end
      if (compared > 0 && wrong == 0) begin
        fitting++;
        latency = delay;
      end
    end
    if (fitting != 1) begin
      errors++;
      $display("pe latency not found (%0d delays fit)", fitting);
    end else begin
      $display("pe latency %0d lane cycles (limit %0d)", latency, LATENCY_LIMIT);
      if (latency > LATENCY_LIMIT) begin
        errors++;
      end
    end
  endtask

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/lane";
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/phase.hex"}, phase);

    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][STIMULUS_BITS-1] === 1'b1) begin
      cycles++;
    end
    if (cycles == 0) begin
      $fatal(1, "no vectors in %s", cases);
    end

    errors = 0;
    unknowns = 0;
    checks = 0;
    apply(0);
    for (int tick = 1; tick <= cycles; tick++) begin
      @(posedge clk);
      #1;
      observed_pe[tick] = pe;
      check(tick);
      if (tick < cycles) begin
        apply(tick);
      end
    end
    measure_latency();

    if (unknowns > 0) begin
      $display("unknown pe, trim_valid or waiting in %0d cycles", unknowns);
      errors++;
    end
    if (gate_errors > 0) begin
      $display("%0d clock gate mismatches", gate_errors);
      errors += gate_errors;
    end
    if (errors > 0 || checks == 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d cycles", errors, cycles);
    end
    $display("PASS: %0d cycles, %0d checked", cycles, checks);
    $finish;
  end

endmodule
