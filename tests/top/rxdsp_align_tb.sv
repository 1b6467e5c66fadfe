// Self-checking testbench of the symbol aligners, deskew and decision output
`timescale 1ps/1ps

module rxdsp_align_tb;
  import rxdsp_pkg::*;

  // Transmit index of a lane's first word is offset by this much, so that
  // every index that a lane delivers is positive.
  localparam longint BASE = 4000;
  localparam longint WORD_SYMBOLS = longint'(SAMPLES);

  logic clk = 1'b0;

  always #470 clk = ~clk;

  logic                  rst = 1'b1;
  logic [4*DEC_BITS-1:0] lane_data = '0;
  logic [3:0]            lane_valid = '0;
  logic [3:0]            lane_slip = '0;
  logic [DEC_BITS-1:0]   marker = '0;
  logic [DEC_BITS-1:0]   mask = '0;
  logic [19:0]           period = 20'd3200;
  logic                  enable = 1'b0;
  logic                  restart = 1'b0;
  logic [4*DEC_BITS-1:0] dec_data;
  logic                  dec_valid;
  logic [3:0]            locked;
  logic                  aligned;

  rxdsp_align u_dut (
    .clk        (clk),
    .rst        (rst),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_slip  (lane_slip),
    .marker     (marker),
    .mask       (mask),
    .period     (period),
    .enable     (enable),
    .restart    (restart),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .locked     (locked),
    .aligned    (aligned)
  );

  // transmitted symbols
  longint unsigned data_seed;

  function automatic logic [1:0] transmitted(longint index);
    longint unsigned mixed;
    longint          phase;

    phase = index % longint'(period);
    if (phase < WORD_SYMBOLS) begin
      return marker[2*int'(phase) +: 2];
    end
    mixed = longint'(index) * 64'h9E3779B97F4A7C15 ^ data_seed;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58476D1CE4E5B9;
    mixed = mixed ^ (mixed >> 32);
    return mixed[1:0];
  endfunction

  function automatic logic [DEC_BITS-1:0] transmitted_word(longint first);
    logic [DEC_BITS-1:0] word;

    for (int k = 0; k < SAMPLES; k++) begin
      word[2*k +: 2] = transmitted(first + longint'(k));
    end
    return word;
  endfunction

  // lane model
  longint next_index [4];
  bit     running [4];
  int     gap [4];
  bit     slip_pending [4];
  bit     restart_pending = 1'b0;

  // checker state
  int     passed = 0;
  int     failed = 0;
  bit     break_expectation = 1'b0;
  bit     following = 1'b0;
  bit     disturbed = 1'b0;
  longint expected_index;
  int     words_checked = 0;
  int     cycle_count = 0;
  int     unlocked_words [4];
  int     lock_limit_words;
  real    longest_lock;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle_count, what);
    end
  endtask

  // One clock cycle: outputs of the last rising edge are checked at the
  // falling edge, then the inputs for the next rising edge are driven.
  task automatic step();
    longint slowest;
    logic [DEC_BITS-1:0] expected;

    @(negedge clk);
    cycle_count++;

    // output data
    if (!dec_valid) begin
      if (dec_data != '0) begin
        check(1'b0, "dec_data not 0 while dec_valid is 0");
      end
      following = 1'b0;
      disturbed = 1'b0;
    end else if (!disturbed) begin
      if (!following) begin
        slowest = next_index[0];
        for (int lane = 1; lane < 4; lane++) begin
          if (next_index[lane] < slowest) begin
            slowest = next_index[lane];
          end
        end
        expected_index = ((slowest - 1) / longint'(period)) * longint'(period);
        following = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        expected = transmitted_word(expected_index);
        if (break_expectation && lane == 0) begin
          expected[0] = ~expected[0];
        end
        check(dec_data[DEC_BITS*lane +: DEC_BITS] == expected,
              $sformatf("lane %0d word at index %0d: got %h, expected %h", lane,
                        expected_index, dec_data[DEC_BITS*lane +: DEC_BITS], expected));
      end
      expected_index += WORD_SYMBOLS;
      words_checked++;
    end
    if (!rst && $isunknown({dec_valid, dec_data, locked, aligned})) begin
      check(1'b0, "an output is unknown");
    end
    if (aligned && locked != 4'hF) begin
      check(1'b0, "aligned without every lane locked");
    end

    // time to lock
    for (int lane = 0; lane < 4; lane++) begin
      if (!running[lane] || gap[lane] > 0 || locked[lane] || !enable || restart) begin
        unlocked_words[lane] = 0;
      end else begin
        unlocked_words[lane]++;
        if (unlocked_words[lane] > lock_limit_words) begin
          check(1'b0, $sformatf("lane %0d not locked after %0d words", lane, unlocked_words[lane]));
          unlocked_words[lane] = 0;
        end
        if (real'(unlocked_words[lane]) * 25.0 / real'(period) > longest_lock) begin
          longest_lock = real'(unlocked_words[lane]) * 25.0 / real'(period);
        end
      end
    end

    // lane inputs
    restart = restart_pending;
    restart_pending = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_slip[lane] = slip_pending[lane];
      slip_pending[lane] = 1'b0;
      lane_valid[lane] = running[lane] && gap[lane] == 0;
      lane_data[DEC_BITS*lane +: DEC_BITS] = transmitted_word(next_index[lane]);
      if (running[lane]) begin
        next_index[lane] += WORD_SYMBOLS;
      end
      if (gap[lane] > 0) begin
        gap[lane]--;
      end
    end
  endtask

  task automatic cycles(int count);
    repeat (count)
      step();
  endtask

  // Waits for alignment, then checks a run of aligned words.
  task automatic expect_alignment(string what, int words);
    int waited;
    int start;

    waited = 0;
    while (!dec_valid && waited < lock_limit_words + 3 * int'(period) / SAMPLES) begin
      step();
      waited++;
    end
    check(dec_valid, {what, ": aligned"});
    start = words_checked;
    while (dec_valid && words_checked - start < words) begin
      step();
    end
    check(words_checked - start >= words, {what, ": stays aligned"});
    $display("%s: aligned after %0d cycles, longest lock so far %.2f periods", what, waited,
             longest_lock);
  endtask

  // Waits for alignment to end, at most a given number of cycles.
  task automatic expect_end(string what, int limit);
    int waited;

    waited = 0;
    while (dec_valid && waited < limit) begin
      step();
      waited++;
    end
    check(!dec_valid, {what, ": alignment ends"});
  endtask

  // A run from reset: lanes start at random times with skews given in symbols.
  task automatic start_run(int marker_period, logic [DEC_BITS-1:0] marker_value,
                           logic [DEC_BITS-1:0] mask_value, int skew [4], int start_delay,
                           int start_spread);
    int start [4];

    rst = 1'b1;
    enable = 1'b1;
    period = 20'(marker_period);
    marker = marker_value;
    mask = mask_value;
    data_seed = {$urandom(), $urandom()};
    // One candidate a word leaves a non-wrapping sweep a word short, so up to
    // 25 + (period mod 25) markers can pass before a lane locks.
    lock_limit_words = (26 + marker_period % SAMPLES) * marker_period / SAMPLES + 40;
    longest_lock = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      running[lane] = 1'b0;
      gap[lane] = 0;
      slip_pending[lane] = 1'b0;
      start[lane] = start_delay + $urandom_range(start_spread, 0);
    end
    cycles(16);
    rst = 1'b0;
    for (int cycle = 0; cycle <= start_delay + start_spread; cycle++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (start[lane] == cycle) begin
          running[lane] = 1'b1;
          next_index[lane] = BASE + WORD_SYMBOLS * longint'(cycle) - longint'(skew[lane]);
        end
      end
      step();
    end
  endtask

  task automatic slip_lane(int lane, int words);
    slip_pending[lane] = 1'b1;
    gap[lane] = 12;
    next_index[lane] += longint'(SAMPLES * words);
    disturbed = 1'b1;
  endtask

  int skew [4];
  int words_before_skew_test;

  initial begin
    if ($test$plusargs("break_expectation")) begin
      break_expectation = 1'b1;
    end

    // period 3,213 (13 mod 25), full mask, skews up to 61 words
    skew = '{0, 1522, 613, 1187};
    start_run(3213, 50'h2_D1B4_96E3_C5A7, {50{1'b1}}, skew, 0, 40);
    expect_alignment("period 3213", 400);

    cycles(37);
    slip_lane(2, 1);
    cycles(1);
    expect_end("slip on lane 2", 6);
    check(!locked[2], "slip on lane 2: lane unlocks");
    expect_alignment("after the slip", 400);

    next_index[1] += 7;
    disturbed = 1'b1;
    expect_end("lane 1 shifted by 7 symbols", 3213 / SAMPLES + 12);
    check(!locked[1], "shifted lane 1: lane unlocks");
    expect_alignment("after the shift", 400);

    cycles(101);
    restart_pending = 1'b1;
    expect_end("restart", 4);
    check(locked == '0, "restart: every lane unlocks");
    expect_alignment("after the restart", 400);

    enable = 1'b0;
    expect_end("enable 0", 4);
    cycles(20);
    check(locked == '0 && !dec_valid, "enable 0: idle");
    enable = 1'b1;
    expect_alignment("after enable", 400);

    gap[3] = 30;
    disturbed = 1'b1;
    expect_end("lane 3 valid drops", 4);
    expect_alignment("after lane 3 returns", 400);

    period = 20'd3226;
    lock_limit_words = 27 * 3226 / SAMPLES + 40;
    restart_pending = 1'b1;
    disturbed = 1'b1;
    expect_end("period changed to 3226", 4);
    expect_alignment("period 3226", 400);

    // period 3,201 (1 mod 25), masked compare, other skews
    skew = '{1490, 27, 1003, 356};
    start_run(3201, 50'h1_55AA_0F0F_33CC, 50'h3_FFFF_FFFF_0FFF, skew, 0, 40);
    expect_alignment("period 3201", 400);

    cycles(500);
    slip_lane(0, -2);
    cycles(1);
    expect_end("slip on lane 0", 6);
    expect_alignment("after the slip", 400);

    rst = 1'b1;
    cycles(2);
    check(!dec_valid && locked == '0, "reset: alignment ends");
    cycles(14);
    rst = 1'b0;
    expect_alignment("after the reset", 200);

    // Lanes start once the period is divided. Lane 1 then sees its first
    // marker 3,187 symbols after the start of its first word, the slowest
    // start for this period: 38 markers pass before it locks.
    skew = '{0, 1511, 700, 300};
    start_run(3213, 50'h0_7E1C_A5F0_936D, {50{1'b1}}, skew, 30, 0);
    expect_alignment("slowest lock, period 3213", 100);
    check(longest_lock > 38.5 && longest_lock < 39.5, "slowest lock: 39 periods");

    // A lane 64 words behind the others is beyond the deskew RAM.
    skew = '{0, 1603, 20, 45};
    words_before_skew_test = words_checked;
    start_run(3226, 50'h2_0F1E_2D3C_4B5A, {50{1'b1}}, skew, 0, 40);
    cycles(lock_limit_words);
    check(locked == 4'hF, "skew of 64 words: lanes lock");
    cycles(3 * 3226 / SAMPLES);
    check(!aligned && words_checked == words_before_skew_test, "skew of 64 words: never aligned");

    $display("%0d words checked", words_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "testbench failed");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("time-out");
    $fatal(1);
  end

endmodule
