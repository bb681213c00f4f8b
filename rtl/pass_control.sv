// Runs each pass through clear, run, drain and wait, and takes the register commands.
module pass_control #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_rst_n,
  input  logic        scan_en,

  // COMMANDS FROM THE REGISTERS
  input  logic        start_request,
  input  logic        abort_request,
  input  logic        pool_update_request,
  output logic        start_ack,
  output logic        abort_ack,
  output logic        pool_update_ack,

  // REGISTER VALUES
  input  logic [10:0] reg_origin_x,
  input  logic [10:0] reg_origin_y,
  input  logic [5:0]  reg_width_m1,
  input  logic [4:0]  reg_height_m1,
  input  logic [35:0] reg_list_base,
  input  logic [35:0] reg_record_base,
  input  logic [2:0]  reg_chunk_log2,
  input  logic [23:0] reg_pool_end,

  // CONFIGURATION COPIES
  output logic [10:0] cfg_origin_x,
  output logic [10:0] cfg_origin_y,
  output logic [5:0]  cfg_width_m1,
  output logic [4:0]  cfg_height_m1,
  output logic [35:0] cfg_list_base,
  output logic [35:0] cfg_record_base,
  output logic [LANES-1:0][2:0] cfg_chunk_log2,    // one copy for each lane
  output logic [23:0] pool_end,

  // PASS
  output logic        pass_start,
  output logic        stream_open,
  output logic        stream_discard,
  output logic        clear_valid,
  output logic [7:0]  clear_addr,
  output logic        walk_stop,
  input  logic        marker_seen,
  input  logic        flush_done,
  input  logic        back_idle,

  // COUNTS AND ERRORS
  input  logic        count_patch,
  input  logic        count_error,
  input  logic        count_cull,
  input  logic        count_record,
  input  logic        axi_error,
  input  logic        oom_stall,

  // STATUS AND EVENTS TO THE REGISTERS
  output logic [2:0]  pass_state,
  output logic [31:0] patch_count,
  output logic [31:0] cull_count,
  output logic [31:0] error_count,
  output logic [31:0] record_count,
  output logic        pass_done_toggle,
  output logic        abort_done_toggle,
  output logic        decode_error_toggle,
  output logic        axi_error_toggle,
  output logic        oom_level
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] RUN   = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] WAIT  = 3'd4;
  localparam logic [2:0] ABORT = 3'd5;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       commands_live;
  logic       start_take;
  logic       abort_take;
  logic       pool_update_take;
  logic       abort_now;
  logic       clear_last;
  logic       clear_for_pass;    // the running clear belongs to a pass, not to rst_n
  logic       marker_arrived;
  logic [3:0] settle_count;
  logic       settled;
  logic       pass_done;
  logic       abort_done;
  logic       oom_now;
  logic       oom_before;
  logic       config_clk;
  logic       pool_clk;
  logic       patch_clk;
  logic       cull_clk;
  logic       error_clk;
  logic       record_clk;
  logic [3:0] event_now;
  logic [3:0] event_request;
  logic [3:0] event_flip;
  logic [3:0] event_pending;
  logic [3:0] event_flipped;

  // COMMAND TAKE
  // A command counts only while both domains run. ABORT and START taken in
  // one cycle in IDLE give the required order, since ABORT does nothing there.
  assign commands_live    = rst_n & lite_rst_n;
  assign start_take       = commands_live & (start_request != start_ack) & (state == IDLE);
  assign abort_take       = commands_live & (abort_request != abort_ack);
  assign pool_update_take = commands_live & (pool_update_request != pool_update_ack);
  assign abort_now        = abort_take & (state != IDLE) & (state != ABORT);

  // ACKNOWLEDGES
  // During lite_rst_n the requests are being reset to 0, so the acknowledges
  // go there too. Following the old request level would leave a mismatch
  // when the register reset lasts only one lite_clk edge.
  always_ff @(posedge clk) begin
    if (!lite_rst_n) begin
      start_ack       <= 1'b0;
      abort_ack       <= 1'b0;
      pool_update_ack <= 1'b0;
    end else if (!rst_n) begin
      start_ack       <= start_request;
      abort_ack       <= abort_request;
      pool_update_ack <= pool_update_request;
    end else begin
      if (start_take)
        start_ack <= start_request;
      if (abort_take)
        abort_ack <= abort_request;
      if (pool_update_take)
        pool_update_ack <= pool_update_request;
    end
  end

  // CONFIGURATION COPY
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_origin_x    <= reg_origin_x;
    cfg_origin_y    <= reg_origin_y;
    cfg_width_m1    <= reg_width_m1;
    cfg_height_m1   <= reg_height_m1;
    cfg_list_base   <= reg_list_base;
    cfg_record_base <= reg_record_base;
  end

  clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (start_take | pool_update_take),
    .test_enable (scan_en),
    .gated_clk   (pool_clk)
  );

  always_ff @(posedge pool_clk) begin
    pool_end <= reg_pool_end;
  end

  // STATE
  assign clear_last = clear_addr == 8'hFF;
  assign settled    = settle_count == 4'hF;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (start_take)
          state_next = CLEAR;
      CLEAR:
        if (abort_now)
          state_next = ABORT;
        else if (clear_last)
          state_next = clear_for_pass ? RUN : IDLE;
      RUN:
        if (abort_now)
          state_next = ABORT;
        else if (marker_seen)
          state_next = DRAIN;
      DRAIN:
        if (abort_now)
          state_next = ABORT;
        else if (flush_done)
          state_next = WAIT;
      WAIT:
        if (abort_now)
          state_next = ABORT;
        else if (back_idle)
          state_next = IDLE;
      ABORT:
        if (settled & back_idle)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  // Both ends are decoded from the state and their own conditions, not from
  // state_next, which carries lite_rst_n through abort_now. Events are
  // recorded only while both resets are high, and there a pass ends in WAIT
  // exactly when no abort is pending.
  assign pass_done  = (state == WAIT) & back_idle & (abort_request == abort_ack);
  assign abort_done = (state == ABORT) & settled & back_idle;

  // A reset leaves the banks unknown, so it starts a clear that ends in IDLE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= CLEAR;
      clear_for_pass <= 1'b0;
    end else begin
      state <= state_next;
      if (start_take)
        clear_for_pass <= 1'b1;
    end
  end

  assign pass_state = state;

  // BANK CLEAR
  // An abort leaves the address one step on for a cycle. The lanes read it
  // only under clear_valid, and ABORT returns it to 0.
  always_ff @(posedge clk) begin
    if (!rst_n || state != CLEAR)
      clear_addr <= 8'd0;
    else
      clear_addr <= clear_addr + 8'd1;
  end

  assign clear_valid = state == CLEAR;

  // CHUNK SIZE COPIES
  // Each lane takes the chunk size from a register of its own, which
  // placement puts beside the bank. One shared register fanned out to the
  // pointer shifts of all eight banks and set the margin at their write-data
  // pins. keep stops synthesis from merging the copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_chunk_copy
    logic [2:0] chunk_log2;

    (* keep *)
    always_ff @(posedge config_clk)
      chunk_log2 <= reg_chunk_log2;

    assign cfg_chunk_log2[lane] = chunk_log2;
  end

  // PASS START
  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_start <= 1'b0;
    else
      pass_start <= start_take;
  end

  // STREAM
  // A pass that START began owns the stream from the start of its clear, so
  // an ABORT anywhere in the pass discards the pass's beats through its
  // end-of-pass beat, unless that has arrived. The clear after rst_n belongs
  // to no pass and discards nothing.
  always_ff @(posedge clk) begin
    if (!rst_n || start_take)
      marker_arrived <= 1'b0;
    else if (marker_seen)
      marker_arrived <= 1'b1;
  end

  assign stream_open    = state == RUN;
  assign stream_discard = (state == ABORT) & clear_for_pass & ~marker_arrived;
  assign walk_stop      = state == ABORT;

  // ABORT SETTLE
  // Records behind the end-of-pass beat are still in the front end for a few
  // cycles. ABORT holds walk_stop for 15 cycles after the stream is closed so
  // that none of them reaches the FIFO of the next pass.
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= 4'd0;
    else if (state != ABORT || stream_discard)
      settle_count <= 4'd0;
    else if (!settled)
      settle_count <= settle_count + 4'd1;
  end

  // PASS COUNTERS
  clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (count_patch | start_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    if (!rst_n || start_take)
      patch_count <= 32'd0;
    else
      patch_count <= patch_count + 32'd1;
  end

  clock_gate u_cull_gate (
    .clk         (clk),
    .enable      (count_cull | start_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cull_clk)
  );

  always_ff @(posedge cull_clk) begin
    if (!rst_n || start_take)
      cull_count <= 32'd0;
    else
      cull_count <= cull_count + 32'd1;
  end

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (count_error | start_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n || start_take)
      error_count <= 32'd0;
    else
      error_count <= error_count + 32'd1;
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (count_record | start_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n || start_take)
      record_count <= 32'd0;
    else
      record_count <= record_count + 32'd1;
  end

  // EVENTS
  // Each event flips a level, so lite_clk sees it even when it lasts one clk
  // cycle between two lite_clk edges. No level flips while lite_rst_n is low,
  // because the register side samples it only at every other clk edge and
  // would otherwise record an event from the last cycle of its reset.
  // A level never flips in two consecutive cycles, since two flips between
  // lite_clk edges cancel. An event in the cycle after a flip waits one cycle
  // and merges with any other of its kind.
  assign event_now     = {axi_error, count_error, abort_done, pass_done};
  assign event_request = event_now | event_pending;
  assign event_flip    = event_request & ~event_flipped;

  always_ff @(posedge clk) begin
    if (!rst_n || !lite_rst_n) begin
      event_pending <= 4'd0;
      event_flipped <= 4'd0;
    end else begin
      event_pending <= event_request & event_flipped;
      event_flipped <= event_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done_toggle    <= 1'b0;
      abort_done_toggle   <= 1'b0;
      decode_error_toggle <= 1'b0;
      axi_error_toggle    <= 1'b0;
    end else if (lite_rst_n) begin
      if (event_flip[0])
        pass_done_toggle <= ~pass_done_toggle;
      if (event_flip[1])
        abort_done_toggle <= ~abort_done_toggle;
      if (event_flip[2])
        decode_error_toggle <= ~decode_error_toggle;
      if (event_flip[3])
        axi_error_toggle <= ~axi_error_toggle;
    end
  end

  // OOM LEVEL
  // Stretched over two clk cycles so that every stall covers a lite_clk edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oom_now    <= 1'b0;
      oom_before <= 1'b0;
    end else begin
      oom_now    <= oom_stall;
      oom_before <= oom_now;
    end
  end

  assign oom_level = oom_now | oom_before;

endmodule
