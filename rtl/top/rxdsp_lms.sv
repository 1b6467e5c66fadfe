// Shared LMS engine, coefficient reload, save and restore
//
// One datapath serves the four lanes in turn: lane L owns the cycles with
// (cycle mod 4) = L, in which its accumulator RAM is read, and the updated
// word is written back two cycles later, so an access never meets another on
// the same RAM. Each slot goes, in this order, to a configuration access, a
// reload step, a deferred coefficient send or an LMS update. After a core
// reset every RAM word is written once, and then every lane is reloaded.
module rxdsp_lms
  import rxdsp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // lanes
  input  logic [3:0][RECORD_BITS-1:0] err_data,
  input  logic [3:0]                  err_valid,
  input  logic [3:0]                  status_reload,
  input  logic [3:0]                  coef_ready,
  output logic [3:0][UPDATE_BITS-1:0] coef_data,
  output logic [3:0]                  coef_valid,

  // registers
  input  logic                        adapt_enable,
  input  logic [4:0]                  adapt_mask,
  input  logic [19:0]                 mu,

  // configuration access, op as in the packet header
  input  logic                        config_start,
  input  logic [3:0]                  config_op,
  input  logic [1:0]                  config_lane,
  input  logic [7:0]                  config_index,
  input  logic [7:0]                  config_value,
  output logic                        config_done,
  output logic [31:0]                 config_read_data,
  output logic                        init_busy,
  output logic [3:0]                  reload_busy
);

  localparam logic [2:0] KIND_UPDATE = 3'd1;
  localparam logic [2:0] KIND_WRITE = 3'd2;
  localparam logic [2:0] KIND_READ = 3'd3;
  localparam logic [2:0] KIND_SAVE = 3'd4;
  localparam logic [2:0] KIND_RESTORE = 3'd5;
  localparam logic [2:0] KIND_RELOAD = 3'd6;
  localparam logic [2:0] KIND_RESEND = 3'd7;

  localparam logic [7:0] LAST_INDEX = 8'd155;
  localparam logic [7:0] LAST_TAP = 8'(INDEX_TAP + FFE_TAPS - 1);

  // Gated clock
  logic gated_clk;
  logic engine_busy;
  logic clock_enable;
  logic status_reload_any;

  assign status_reload_any = |status_reload;
  assign clock_enable = adapt_enable | config_start | status_reload_any | engine_busy;

  rxdsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Reload requests
  // A rise of status_reload restarts the lane's reload. A lane that still
  // waits once its reload is over is reloaded again. The edge detector runs
  // on the free clock, so that it sees a fall while the engine's clock is off.
  logic [3:0] status_reload_q;
  logic [3:0] reload_request;
  logic [3:0] reload_again;
  logic [3:0] reload_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_reload_q <= '0;
    end else begin
      status_reload_q <= status_reload;
    end
  end

  assign reload_request = status_reload & ~status_reload_q;
  assign reload_busy = reload_active;
  assign reload_again = status_reload & ~reload_active;

  // RAM initialization
  logic       init_active;
  logic [7:0] init_address;
  logic [31:0] init_data;
  logic       init_finish;

  assign init_finish = init_active & (init_address == 8'd255);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_finish) begin
        init_active <= 1'b0;
      end
    end
  end

  always_comb begin
    init_data = '0;
    if (init_address == 8'(INDEX_TAP + 1)) begin
      init_data = {MAIN_TAP_RESET, 24'd0};
    end
    if (init_address == 8'(INDEX_LEVEL)) begin
      init_data = {LEVEL_RESET, 24'd0};
    end
  end

  assign init_busy = init_active;

  // Slot phase
  logic [1:0] phase;
  logic [1:0] select_lane;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign select_lane = phase + 2'd1;

  // Records and pending updates
  logic [3:0]      capture_allowed;
  logic [3:0]      update_take;
  logic [3:0]      update_pending;
  logic [3:0][7:0] update_index;
  logic [3:0]      update_increment;
  logic [3:0][2:0] update_class;

  for (genvar lane = 0; lane < 4; lane++) begin : g_record
    assign capture_allowed[lane] = adapt_enable & ~init_active & ~reload_active[lane];

    rxdsp_lms_record u_record (
      .clk              (gated_clk),
      .rst              (rst),
      .err_data         (err_data[lane]),
      .err_valid        (err_valid[lane]),
      .adapt_enable     (adapt_enable),
      .adapt_mask       (adapt_mask),
      .capture_allowed  (capture_allowed[lane]),
      .take             (update_take[lane]),
      .pending          (update_pending[lane]),
      .update_index     (update_index[lane]),
      .update_increment (update_increment[lane]),
      .update_class     (update_class[lane])
    );
  end

  // Configuration operation
  logic       config_active;
  logic       config_issued;
  logic [2:0] config_kind;
  logic [1:0] active_lane;
  logic [7:0] active_index;
  logic [7:0] active_value;
  logic [2:0] start_kind;

  always_comb begin
    start_kind = KIND_READ;
    if (config_op == 4'd3) begin
      start_kind = KIND_WRITE;
    end
    if (config_op == 4'd5) begin
      start_kind = KIND_SAVE;
    end
    if (config_op == 4'd6) begin
      start_kind = KIND_RESTORE;
    end
  end

  // Slot selection, one cycle ahead of the RAM read
  logic [3:0]      resend_pending;
  logic [3:0][7:0] resend_index;
  logic [3:0][7:0] reload_index;
  logic            config_here;
  logic [2:0]      select_kind;
  logic [7:0]      select_index;
  logic            select_valid;
  logic [3:0]      select_mu;
  logic [4:0]      step_position;

  assign config_here = config_active & ~config_issued & (active_lane == select_lane);

  always_comb begin
    select_valid = 1'b0;
    select_kind = KIND_UPDATE;
    select_index = update_index[select_lane];
    update_take = '0;
    if (~init_active) begin
      if (config_here) begin
        select_valid = 1'b1;
        select_kind = config_kind;
        select_index = active_index;
      end else if (reload_active[select_lane]) begin
        select_valid = 1'b1;
        select_kind = KIND_RELOAD;
        select_index = reload_index[select_lane];
      end else if (resend_pending[select_lane]) begin
        select_valid = 1'b1;
        select_kind = KIND_RESEND;
        select_index = resend_index[select_lane];
      end else if (update_pending[select_lane]) begin
        select_valid = 1'b1;
        update_take[select_lane] = 1'b1;
      end
    end
  end

  // Step of the update, +/- 2^(24 - mu), as the position of its bit
  always_comb begin
    case (update_class[select_lane])
      3'd0: select_mu = mu[3:0];
      3'd1: select_mu = mu[7:4];
      3'd2: select_mu = mu[11:8];
      3'd3: select_mu = mu[15:12];
      default: select_mu = mu[19:16];
    endcase
  end

  assign step_position = 5'd24 - {1'b0, select_mu};

  // Read stage
  logic        read_valid;
  logic [2:0]  read_kind;
  logic [1:0]  read_lane;
  logic [7:0]  read_index;
  logic [7:0]  read_address;
  logic        read_enable;
  logic [4:0]  read_position;
  logic        read_increment;
  logic        read_send_now;

  // A restarted reload drops its steps in flight, so that the lane never
  // sees a stale step after it comes out of reset.
  logic select_cancel;

  assign select_cancel = (select_kind == KIND_RELOAD) & reload_request[select_lane];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= select_valid & ~select_cancel;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_kind <= select_kind;
    read_lane <= select_lane;
    read_index <= select_index;
    read_position <= step_position;
    read_increment <= update_increment[select_lane];
    read_send_now <= ~reload_active[select_lane];
    if (select_kind == KIND_RESTORE) begin
      read_address <= {2'b11, select_index[7:2]};
    end else begin
      read_address <= select_index;
    end
    if (select_kind == KIND_WRITE) begin
      read_enable <= 1'b0;
    end else if (select_kind == KIND_RELOAD) begin
      read_enable <= select_index != 8'(INDEX_DONE);
    end else begin
      read_enable <= 1'b1;
    end
  end

  // Data stage
  logic        data_valid;
  logic [2:0]  data_kind;
  logic [1:0]  data_lane;
  logic [7:0]  data_index;
  logic [4:0]  data_position;
  logic        data_increment;
  logic        data_send_now;

  logic read_cancel;

  assign read_cancel = (read_kind == KIND_RELOAD) & reload_request[read_lane];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid & ~read_cancel;
    end
  end

  always_ff @(posedge gated_clk) begin
    data_kind <= read_kind;
    data_lane <= read_lane;
    data_index <= read_index;
    data_position <= read_position;
    data_increment <= read_increment;
    data_send_now <= read_send_now;
  end

  // RAM read data of the lane in the data stage, selected by a one-hot copy
  // of the lane so that the select does not wait for a decoder
  logic [3:0][31:0] ram_read_data;
  logic [3:0]       data_select;
  logic [31:0]      word;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      data_select[lane] <= read_lane == 2'(lane);
    end
  end

  always_comb begin
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      word = word | (ram_read_data[lane] & {32{data_select[lane]}});
    end
  end

  // Step and the bits from it up to bit 23, decoded from flops while the
  // RAM is read
  logic [31:9] addend;
  logic [23:9] step_mask;

  always_comb begin
    for (int b = 9; b < 32; b++) begin
      if (data_increment) begin
        addend[b] = 5'(b) == data_position;
      end else begin
        addend[b] = (b >= 25) | (5'(b) >= data_position);
      end
    end
    for (int b = 9; b < 24; b++) begin
      step_mask[b] = 5'(b) >= data_position;
    end
  end

  // Accumulator update with saturation
  logic [32:0] sum;
  logic [31:0] updated;
  logic        overflow;

  assign sum = {word[31], word} + {addend[31], addend, 9'd0};
  assign overflow = sum[32] ^ sum[31];

  always_comb begin
    updated = sum[31:0];
    if (overflow) begin
      updated = {sum[32], {31{~sum[32]}}};
    end
  end

  // Bits 31:24 change when the step carries or borrows into bit 24 without
  // saturating, found from the RAM word alone to keep it off the adder.
  logic carry;
  logic borrow;
  logic changed;

  assign carry = &(word[23:9] | ~step_mask);
  assign borrow = &(~word[23:9] | ~step_mask);

  always_comb begin
    if (data_increment) begin
      changed = carry & (word[31:24] != 8'h7F);
    end else begin
      changed = borrow & (word[31:24] != 8'h80);
    end
  end

  // Saved-set byte and packing
  logic [7:0]  saved_byte;
  logic [23:0] pack;

  assign saved_byte = word[8 * data_index[1:0] +: 8];

  // The fourth byte of a word goes straight into the write-back.
  always_ff @(posedge gated_clk) begin
    if (data_valid & (data_kind == KIND_SAVE)) begin
      case (data_index[1:0])
        2'd0: pack[7:0] <= word[31:24];
        2'd1: pack[15:8] <= word[31:24];
        2'd2: pack[23:16] <= word[31:24];
        default: ;
      endcase
    end
  end

  // Write-back stage
  logic        back_valid;
  logic [2:0]  back_kind;
  logic [1:0]  back_lane;
  logic [7:0]  back_index;
  logic [7:0]  back_address;
  logic [31:0] back_data;
  logic [7:0]  back_value;
  logic        back_write;
  logic        back_send;
  logic        back_need_ready;

  logic data_cancel;

  assign data_cancel = (data_kind == KIND_RELOAD) & reload_request[data_lane];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= data_valid & ~data_cancel;
    end
  end

  always_ff @(posedge gated_clk) begin
    back_kind <= data_kind;
    back_lane <= data_lane;
    back_index <= data_index;
    back_address <= data_index;
    back_data <= updated;
    back_value <= updated[31:24];
    back_write <= 1'b1;
    back_send <= changed;
    back_need_ready <= 1'b0;
    case (data_kind)
      KIND_UPDATE: begin
        back_need_ready <= changed;
      end
      KIND_WRITE: begin
        back_data <= {active_value, 24'd0};
        back_value <= active_value;
        back_send <= data_send_now;
      end
      KIND_READ: begin
        back_write <= 1'b0;
        back_send <= 1'b0;
      end
      KIND_SAVE: begin
        back_address <= {2'b11, data_index[7:2]};
        back_data <= {word[31:24], pack};
        back_write <= data_index[1:0] == 2'd3;
        back_send <= 1'b0;
      end
      KIND_RESTORE: begin
        back_data <= {saved_byte, 24'd0};
        back_value <= saved_byte;
        back_send <= data_send_now;
      end
      KIND_RELOAD, KIND_RESEND: begin
        back_value <= word[31:24];
        if (data_index == 8'(INDEX_DONE)) begin
          back_value <= '0;
        end
        back_write <= 1'b0;
        back_send <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid & (data_kind == KIND_READ)) begin
      config_read_data <= word;
    end
  end

  // Sends to the lanes
  // A send to a lane whose reload restarts in this cycle is dropped. The
  // lane's buffer can run again in the very cycle that status_reload rises,
  // and taking a stale index 255 then would end the new wait at once.
  logic back_cancel;
  logic back_accepted;
  logic [3:0] lane_accepted;

  assign back_cancel = reload_request[back_lane];
  assign back_accepted = coef_ready[back_lane] & ~back_cancel;

  // The same per lane, without the select by back_lane, keeps the lane's
  // ready short to the RAM write enables and the deferred sends.
  assign lane_accepted = coef_ready & ~reload_request;

  for (genvar lane = 0; lane < 4; lane++) begin : g_coef
    assign coef_valid[lane] = back_valid & back_send & (back_lane == 2'(lane)) & ~back_cancel;
    assign coef_data[lane] = {back_index, back_value};
  end

  // Reload sequence: offsets, skews, taps, DFE tap, level, done, gains
  logic [7:0] reload_next;

  always_comb begin
    reload_next = back_index + 8'd1;
    if (back_index == 8'(INDEX_GAIN - 1)) begin
      reload_next = 8'(INDEX_SKEW);
    end
    if (back_index == 8'(INDEX_TAP - 1)) begin
      reload_next = 8'(INDEX_TAP);
    end
    if (back_index == LAST_TAP) begin
      reload_next = 8'(INDEX_DFE);
    end
    if (back_index == 8'(INDEX_DONE)) begin
      reload_next = 8'(INDEX_GAIN);
    end
    if (back_index == 8'(INDEX_LEVEL)) begin
      reload_next = 8'(INDEX_DONE);
    end
  end

  // Per-lane reload and deferred send state
  // A write or restore step whose send the lane does not take (in reset, in a
  // reload, or with a full buffer) still completes in the accumulator. The
  // first such index waits in the resend slot. Any other while the slot is
  // taken owes the lane a whole reload, which starts once no reload runs, and a
  // reload that starts after the step clears the debt, since it reads the new
  // value.
  logic [3:0] reload_owed;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_state
    logic back_here;
    logic reload_start;
    logic deferred;
    logic resend_free;

    assign back_here = back_valid & (back_lane == 2'(lane));
    assign reload_start = reload_request[lane] | reload_again[lane] | init_finish | (reload_owed[lane] & ~reload_active[lane]);
    assign deferred = back_here & ((back_kind == KIND_WRITE) | (back_kind == KIND_RESTORE)) & ~(back_send & lane_accepted[lane]);
    assign resend_free = ~resend_pending[lane] | (resend_index[lane] == back_index);

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        reload_active[lane] <= 1'b0;
        reload_index[lane] <= '0;
      end else if (reload_start) begin
        reload_active[lane] <= 1'b1;
        reload_index[lane] <= '0;
      end else if (back_here & (back_kind == KIND_RELOAD) & back_accepted & (back_index == reload_index[lane])) begin
        reload_index[lane] <= reload_next;
        if (back_index == 8'(INDEX_SKEW - 1)) begin
          reload_active[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        resend_pending[lane] <= 1'b0;
      end else if (back_here & (back_kind == KIND_RESEND) & back_accepted) begin
        resend_pending[lane] <= 1'b0;
      end else if (deferred & resend_free) begin
        resend_pending[lane] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (deferred & resend_free) begin
        resend_index[lane] <= back_index;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        reload_owed[lane] <= 1'b0;
      end else if (reload_start) begin
        reload_owed[lane] <= 1'b0;
      end else if (deferred & ~resend_free) begin
        reload_owed[lane] <= 1'b1;
      end
    end
  end

  // Configuration operation progress
  logic operation_end;

  always_comb begin
    operation_end = 1'b0;
    if (back_valid) begin
      case (back_kind)
        KIND_WRITE, KIND_READ: operation_end = 1'b1;
        KIND_SAVE, KIND_RESTORE: operation_end = back_index == LAST_INDEX;
        default: operation_end = 1'b0;
      endcase
    end
  end

  // Save and restore issue one step in every slot of their lane.
  logic config_steps;

  assign config_steps = (config_kind == KIND_SAVE) | (config_kind == KIND_RESTORE);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      config_active <= 1'b0;
      config_issued <= 1'b0;
      config_done <= 1'b0;
    end else begin
      config_done <= operation_end;
      if (config_start) begin
        config_active <= 1'b1;
        config_issued <= 1'b0;
      end else if (operation_end) begin
        config_active <= 1'b0;
      end else if (config_here & (~config_steps | (active_index == LAST_INDEX))) begin
        config_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (config_start) begin
      config_kind <= start_kind;
      active_lane <= config_lane;
      active_index <= config_index;
      active_value <= config_value;
    end else if (config_here & config_steps) begin
      active_index <= active_index + 8'd1;
    end
  end

  // Accumulator RAMs
  logic [3:0] write_go;

  for (genvar lane = 0; lane < 4; lane++) begin : g_ram
    logic       ram_enable;
    logic       ram_write;
    logic [7:0] ram_address;
    logic [31:0] ram_write_data;
    logic       read_here;

    assign read_here = read_valid & read_enable & (read_lane == 2'(lane));
    assign write_go[lane] = back_valid & back_write & (back_lane == 2'(lane)) & (~back_need_ready | lane_accepted[lane]);
    assign ram_enable = init_active | read_here | write_go[lane];
    assign ram_write = init_active | write_go[lane];

    always_comb begin
      ram_address = read_address;
      ram_write_data = back_data;
      if (write_go[lane]) begin
        ram_address = back_address;
      end
      if (init_active) begin
        ram_address = init_address;
        ram_write_data = init_data;
      end
    end

    rxdsp_ram_256x32 u_ram (
      .clk        (gated_clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[lane])
    );
  end

  // Clock enable
  assign engine_busy = init_active | config_active | (|reload_active) | (|reload_owed) | (|resend_pending) | (|update_pending) | read_valid | data_valid | back_valid | config_done;

endmodule
