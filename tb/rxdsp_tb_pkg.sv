// Testbench settings, far-end symbol stream and error count
package rxdsp_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int SAMPLES = 25;
  localparam int SUBCONVERTERS = 50;

  // stream settings, written by the test before traffic is judged
  int unsigned stream_seed = 1;
  longint marker_period = 3211;
  logic [49:0] marker_value = 50'h2_d1e3_4b5c_96a7;

  // test patterns
  int pattern_mode = 0;
  longint probe_symbol[LANES] = '{-1, -1, -1, -1};
  longint missing_marker[LANES] = '{-1, -1, -1, -1};

  // where each lane source put its edge 0, for naming sub-converters
  longint source_base[LANES];
  bit source_odd[LANES];

  function automatic int subconverter(int lane, longint index);
    longint offset;
    offset = index - source_base[lane];
    return int'(floor_mod(offset, SAMPLES)) + ((source_odd[lane] ^ floor_mod(offset / SAMPLES, 2) == 1) ? 25 : 0);
  endfunction

  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0t ps: %s", $time, message);
  endfunction

  function automatic longint floor_mod(longint value, longint modulus);
    longint remainder;
    remainder = value % modulus;
    if (remainder < 0)
      remainder += modulus;
    return remainder;
  endfunction

  function automatic logic [1:0] data_symbol(int lane, longint index);
    logic [63:0] hash;
    hash = 64'(index) * 64'h9e37_79b9_7f4a_7c15;
    hash ^= {32'(stream_seed), 30'd0, 2'(lane)} * 64'hbf58_476d_1ce4_e5b9;
    hash ^= hash >> 31;
    hash *= 64'h94d0_49bb_1331_11eb;
    hash ^= hash >> 29;
    return hash[33:32];
  endfunction

  // Marker k starts at symbol k * marker_period in every lane. Position is the
  // index modulo marker_period.
  function automatic logic [1:0] symbol_at(int lane, longint index, longint position);
    if (pattern_mode == 1)
      return (index == probe_symbol[lane]) ? 2'd0 : 2'd3;
    if (position < SAMPLES && index - position != missing_marker[lane])
      return marker_value[2*position +: 2];
    return data_symbol(lane, index);
  endfunction

  function automatic logic [1:0] tx_symbol(int lane, longint index);
    return symbol_at(lane, index, floor_mod(index, marker_period));
  endfunction

  // count symbols from first on, two bits each; the position steps on without a
  // division per symbol, since the bench forms several words in every cycle
  function automatic logic [63:0] tx_symbols(int lane, longint first, int count);
    logic [63:0] symbols;
    longint position;
    symbols = '0;
    position = floor_mod(first, marker_period);
    for (int k = 0; k < count; k++) begin
      symbols[2*k +: 2] = symbol_at(lane, first + k, position);
      position++;
      if (position == marker_period)
        position = 0;
    end
    return symbols;
  endfunction

  function automatic logic [49:0] tx_word(int lane, longint first);
    return 50'(tx_symbols(lane, first, SAMPLES));
  endfunction

endpackage
