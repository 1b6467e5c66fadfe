// The small block as it was before its last change: one data buffer fewer, so that a view
// written from it no longer matches tiny.v
module tiny (clk, a, b, d, q, y);
  input clk;
  input a;
  input b;
  input d;
  output q;
  output y;
  wire clk_buffered;
  wire q_inverted;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_buffered), .D(d), .QN(q_inverted));
  INVx1_ASAP7_75t_R u_output_inverter (.A(q_inverted), .Y(q));
  AND2x2_ASAP7_75t_R u_gate (.A(a), .B(b), .Y(y));
endmodule
