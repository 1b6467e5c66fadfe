// Small block for the readback's bad inputs: a clocked input, a clocked output and a
// combinational path from input to output
module tiny (clk, a, b, d, q, y);
  input clk;
  input a;
  input b;
  input d;
  output q;
  output y;
  wire clk_buffered;
  wire d_buffered;
  wire q_inverted;

  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  BUFx2_ASAP7_75t_R u_data_buffer (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_buffered), .D(d_buffered), .QN(q_inverted));
  INVx1_ASAP7_75t_R u_output_inverter (.A(q_inverted), .Y(q));
  AND2x2_ASAP7_75t_R u_gate (.A(a), .B(b), .Y(y));
endmodule
