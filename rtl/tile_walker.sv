// Steps each bound record's footprint in tile groups for the append lanes.
module tile_walker #(
  parameter int LANES = 8,
  localparam int COL_BITS = LANES == 4 ? 5 : 6,   // group column tx[5:1], or origin tx
  localparam int ROW_BITS = 5                     // origin ty
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic               walk_stop,
  input  logic [5:0]         cfg_width_m1,
  input  logic [4:0]         cfg_height_m1,

  input  logic               record_valid,
  output logic               record_ready,
  input  logic               record_marker,
  input  logic [31:0]        record_id,
  input  logic [5:0]         record_tx0,
  input  logic [5:0]         record_tx1,
  input  logic [4:0]         record_ty0,
  input  logic [4:0]         record_ty1,
  input  logic [10:0]        record_rx0,
  input  logic [10:0]        record_rx1,
  input  logic [9:0]         record_ry0,
  input  logic [9:0]         record_ry1,

  output logic               record_push,
  output logic [127:0]       record_data,
  input  logic [3:0]         record_free,

  output logic               group_valid,
  output logic               group_flush,
  output logic [COL_BITS-1:0] group_col,
  output logic [ROW_BITS-1:0] group_row,
  output logic [5:0]         group_tx0,
  output logic [5:0]         group_tx1,
  output logic [4:0]         group_ty0,
  output logic [4:0]         group_ty1,
  output logic [31:0]        group_id,
  input  logic [LANES*4-1:0] queue_free,
  input  logic               pool_headroom,

  output logic               oom_stall,
  output logic               flush_done,
  output logic               count_record,
  output logic               walker_idle
);

  logic        parity;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  issued;                 // eight lanes, group_valid of the last four cycles
  logic [1:0]  groups_ahead;           // eight lanes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  entries_needed;
  logic        credit_next;
  logic        credit_ok;

  logic        current_valid;
  logic        current_flush;
  logic [31:0] current_id;
  logic [5:0]  current_tx0;
  logic [5:0]  current_tx1;
  logic [4:0]  current_ty0;
  logic [4:0]  current_ty1;
  logic [COL_BITS-1:0] current_col;
  logic [ROW_BITS-1:0] current_row;

  logic        record_space;
  logic [5:0]  head_tx1;
  logic [4:0]  head_ty1;
  logic        next_valid;
  logic        next_flush;
  logic [31:0] next_id;
  logic [5:0]  next_tx0;
  logic [5:0]  next_tx1;
  logic [4:0]  next_ty0;
  logic [4:0]  next_ty1;
  logic [COL_BITS-1:0] head_col;
  logic [ROW_BITS-1:0] head_row;
  logic [COL_BITS-1:0] next_col;
  logic [ROW_BITS-1:0] next_row;
  logic        last_col;
  logic        last_group;
  logic [COL_BITS-1:0] step_col;
  logic [ROW_BITS-1:0] step_row;

  logic        issue;
  logic        current_free;
  logic        take;
  logic        take_record;
  logic        load_first;
  logic        current_valid_next;
  logic [31:0] sequence_number;

  logic        group_clk;
  logic        current_clk;
  logic        record_clk;
  logic        sequence_clk;

  // ISSUE PARITY
  always_ff @(posedge clk) begin
    if (!rst_n)
      parity <= 1'b0;
    else
      parity <= !parity;
  end

  // QUEUE CREDITS
  // A group takes at most one entry of each lane queue, counted in queue_free
  // from the end of the fifth cycle after its group_valid cycle, so the groups
  // of the last five cycles are not yet in queue_free.
  if (LANES == 4) begin : g_bank_issue
    logic [4:0] recent;                // group_valid of the last five cycles
    logic [2:0] in_flight;

    // The flag is registered a cycle early, so it also counts a group issued
    // in the cycle that computes it.
    always_ff @(posedge clk) begin
      if (!rst_n)
        recent <= '0;
      else
        recent <= {recent[3:0], group_valid};
    end

    assign in_flight = 3'(group_valid) + 3'(recent[0]) + 3'(recent[1]) + 3'(recent[2]) + 3'(recent[3]) + 3'(recent[4]);
    assign entries_needed = {1'b0, in_flight} + 4'd2;
  end else begin : g_parity_issue
    // Only every other cycle can hold a group. The flag is registered a
    // cycle early, which loses nothing because no group's push lands in between.
    always_ff @(posedge clk) begin
      if (!rst_n)
        issued <= '0;
      else
        issued <= {issued[2:0], group_valid};
    end

    assign groups_ahead = 2'(group_valid) + 2'(issued[1]) + 2'(issued[3]);
    assign entries_needed = {2'b00, groups_ahead} + 4'd1;
  end

  always_comb begin
    credit_next = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (queue_free[4*lane +: 4] < entries_needed)
        credit_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_ok <= 1'b0;
    else
      credit_ok <= credit_next;
  end

  // NEXT GROUP
  // An idle walker takes the FIFO head straight into the group register to
  // keep the latency budget. A marker record carries zero fields, so only the
  // far corner of the pass has to be put in.
  assign record_space = record_free > 4'(record_push);
  assign head_tx1 = record_marker ? cfg_width_m1 : record_tx1;
  assign head_ty1 = record_marker ? cfg_height_m1 : record_ty1;

  assign next_valid = current_valid || (record_valid && !record_marker && record_space);
  assign next_flush = current_valid && current_flush;
  assign next_id = current_valid ? current_id : record_id;
  assign next_tx0 = current_valid ? current_tx0 : record_tx0;
  assign next_tx1 = current_valid ? current_tx1 : record_tx1;
  assign next_ty0 = current_valid ? current_ty0 : record_ty0;
  assign next_ty1 = current_valid ? current_ty1 : record_ty1;
  assign next_col = current_valid ? current_col : head_col;
  assign next_row = current_valid ? current_row : head_row;

  // GROUP STEP
  // Groups start at the footprint's own top row, because any two rows fall
  // in different lanes, so a footprint up to four tiles high is two group
  // rows wherever it lies. Eight lanes also step 4x2 windows from the
  // footprint's own left column, because any four columns fall in different
  // lanes, so a 3x4 footprint is two groups. Four lanes keep the 2-wide
  // columns of the fixed grid, since bit 0 of the column is the bank that
  // sets the group's issue slot, and a 3x4 footprint is four groups.
  // The flush walk starts at tile 0 and so stays on the grid.
  if (LANES == 4) begin : g_row_aligned_step
    assign head_col = record_tx0[5:1];
    assign head_row = record_ty0;
    assign last_col = next_col == next_tx1[5:1];
    assign last_group = last_col && next_ty1 - next_row < 5'd2;
    assign step_col = last_col ? next_tx0[5:1] : next_col + 5'd1;
    assign step_row = last_col ? next_row + 5'd2 : next_row;
  end else begin : g_aligned_step
    assign head_col = record_tx0;
    assign head_row = record_ty0;
    assign last_col = next_tx1 - next_col < 6'd4;
    assign last_group = last_col && next_ty1 - next_row < 5'd2;
    assign step_col = last_col ? next_tx0 : next_col + 6'd4;
    assign step_row = last_col ? next_row + 5'd2 : next_row;
  end

  // ISSUE AND TAKE
  // The next record is taken while the last group of the current one issues,
  // so back-to-back footprints leave no empty slot.
  // Eight-lane groups leave on parity 0, so the group register is loaded
  // while parity is 1. At four lanes bit 0 of the group column is the bank,
  // and bank 0 groups leave on even cycles, bank 1 groups on odd ones.
  if (LANES == 4) begin : g_bank_slot
    assign issue = (parity ^ next_col[0]) && credit_ok && next_valid && (next_flush || pool_headroom) && !walk_stop;
  end else begin : g_parity_slot
    assign issue = parity && credit_ok && next_valid && (next_flush || pool_headroom) && !walk_stop;
  end
  assign current_free = !current_valid || (issue && last_group && !current_flush);
  assign take = record_valid && current_free && (record_marker || record_space) && !walk_stop;
  assign take_record = take && !record_marker;
  assign load_first = take && (current_valid || !issue);
  assign record_ready = take;

  // GROUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      group_valid <= 1'b0;
    else
      group_valid <= issue;
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_flush <= next_flush;
    group_col <= next_col;
    group_row <= next_row;
    group_tx0 <= next_tx0;
    group_tx1 <= next_tx1;
    group_ty0 <= next_ty0;
    group_ty1 <= next_ty1;
    group_id <= next_id;
  end

  // CURRENT RECORD
  always_comb begin
    if (take)
      current_valid_next = current_valid || !issue || !last_group;
    else
      current_valid_next = current_valid && !(issue && last_group);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || walk_stop)
      current_valid <= 1'b0;
    else
      current_valid <= current_valid_next;
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_flush <= record_marker;
    current_id <= record_id;
    current_tx0 <= record_tx0;
    current_tx1 <= head_tx1;
    current_ty0 <= record_ty0;
    current_ty1 <= head_ty1;
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      current_col <= head_col;
      current_row <= head_row;
    end else if (issue) begin
      current_col <= step_col;
      current_row <= step_row;
    end
  end

  // BOUND RECORD
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_push <= 1'b0;
    else
      record_push <= take_record;
  end

  assign count_record = record_push;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (take_record || pass_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n || pass_start)
      sequence_number <= '0;
    else
      sequence_number <= sequence_number + 32'd1;
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= {record_ry1, record_ry0, record_rx1, record_rx0,
                    record_ty1, record_ty0, record_tx1, record_tx0,
                    sequence_number, record_id};
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oom_stall <= 1'b0;
      flush_done <= 1'b0;
      walker_idle <= 1'b1;
    end else begin
      oom_stall <= next_valid && !next_flush && !pool_headroom && !walk_stop;
      flush_done <= issue && next_flush && last_group;
      walker_idle <= !(current_valid_next && !walk_stop) && !issue && !take_record;
    end
  end

endmodule
