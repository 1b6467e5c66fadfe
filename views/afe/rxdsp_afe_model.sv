// Behavioural model of one lane of the interleaved ADC, for simulation only
module rxdsp_afe_model (
  input  logic         lane_clk,
  input  logic [55:0]  symbols,
  input  logic         odd,
  input  int           amplitude,
  input  int           postcursor,
  input  logic         trim_valid,
  input  logic [5:0]   trim_index,
  input  logic [7:0]   trim_value,
  output logic [149:0] sample,
  output logic         sample_odd
);

  timeunit 1ps;
  timeprecision 1ps;

  // Units: amplitude in LSB per unit of symbol value, postcursor and gain
  // in 1/256, offset in 1/64 LSB and skew in 1/1024 UI, late positive.
  //
  // Each sub-converter's impairments, which the testbench sets, and the trims that
  // the slice has applied, which it reads. They are variables and not ports, since
  // the simulator copies an array port in every evaluation.
  int offset[50];
  int gain[50];
  int skew[50];
  int trim[50];

  function automatic real level(logic [1:0] index);
    return 2.0 * real'(index) - 3.0;
  endfunction

  function automatic real received(int j);
    return level(symbols[2*(j+2) +: 2]) + real'(postcursor) / 256.0 * level(symbols[2*(j+1) +: 2]);
  endfunction

  function automatic logic [5:0] quantize(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 31.0)
      rounded = 31.0;
    if (rounded < -32.0)
      rounded = -32.0;
    return 6'($rtoi(rounded));
  endfunction

  logic [149:0] next_sample;
  logic next_odd;
  int n;
  real value;
  real waveform[27];

  initial begin
    sample = '0;
    sample_odd = 1'b0;
    for (int i = 0; i < 50; i++) begin
      offset[i] = 0;
      gain[i] = 0;
      skew[i] = 0;
      trim[i] = 0;
    end
  end

  always @(posedge lane_clk) begin
    if (trim_valid === 1'b1 && trim_index < 6'd50)
      trim[trim_index] = int'($signed(trim_value));

    // received waveform at symbols -1 to 25 of the word
    for (int j = 0; j < 27; j++)
      waveform[j] = received(j - 1);

    // first-order sampling skew on the received waveform
    for (int i = 0; i < 25; i++) begin
      n = i + (odd ? 25 : 0);
      value = waveform[i + 1] + real'(skew[n]) / 1024.0 * (waveform[i + 2] - waveform[i]) / 2.0;
      value = value * real'(amplitude) * (1.0 + real'(gain[n] + trim[n]) / 256.0);
      value = value + real'(offset[n]) / 64.0;
      next_sample[6*i +: 6] = quantize(value);
    end
    next_odd = odd;

    // The bus changes at the rising edge. The lane takes it on the falling edge, so any
    // settling time up to the slice's launch window gives the same RTL result.
    sample = next_sample;
    sample_odd = next_odd;
  end

endmodule
