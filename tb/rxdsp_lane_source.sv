// Lane word clock with wandering phase, and the far-end symbols it carries
module rxdsp_lane_source
  import rxdsp_tb_pkg::*;
(
  input  int          lane,
  input  int          period_ps,
  input  int          skew_ps,
  input  int          start_ps,
  input  bit          late_fall,
  input  int          wander_target_ps,
  input  int          wander_rate_ps,
  output logic        lane_clk,
  output logic [55:0] symbols,
  output logic        odd,
  output longint      edge_count,
  output longint      launched_symbol,
  output int          wander_ps
);

  timeunit 1ps;
  timeprecision 1ps;

  longint base_symbol;
  longint next_edge_ps;
  int this_period_ps;
  int step_ps;

  task automatic wait_until_ps(longint target_ps);
    if (target_ps > $time)
      #(target_ps - $time);
  endtask

  // symbols -2 to 25 of the word that starts at first
  function automatic logic [55:0] word_window(longint first);
    return 56'(tx_symbols(lane, first - 2, 28));
  endfunction

  initial begin
    lane_clk = 1'b0;
    edge_count = -1;
    launched_symbol = 0;
    wander_ps = 0;
    symbols = '0;
    odd = 1'b0;
    wait (period_ps > 0);
    next_edge_ps = longint'(start_ps) + 10;
    base_symbol = (next_edge_ps - skew_ps) * SAMPLES / period_ps;
    if (next_edge_ps < skew_ps)
      base_symbol -= 1;
    odd = 1'(lane + start_ps / 7);
    symbols = word_window(base_symbol);
    source_base[lane] = base_symbol;
    source_odd[lane] = odd;

    forever begin
      wait_until_ps(next_edge_ps);
      lane_clk = 1'b1;
      edge_count++;
      launched_symbol = base_symbol + SAMPLES * edge_count;

      // phase wander, positive is early
      step_ps = wander_target_ps - wander_ps;
      if (step_ps > wander_rate_ps)
        step_ps = wander_rate_ps;
      if (step_ps < -wander_rate_ps)
        step_ps = -wander_rate_ps;
      wander_ps += step_ps;
      this_period_ps = period_ps - step_ps;

      // an odd period leaves the longer half high with late_fall, low without
      wait_until_ps(next_edge_ps + (late_fall ? this_period_ps - this_period_ps / 2 : this_period_ps / 2));
      lane_clk = 1'b0;
      symbols = word_window(base_symbol + SAMPLES * (edge_count + 1));
      odd = ~odd;
      next_edge_ps += this_period_ps;
    end
  end

endmodule
