// Four-lane append lane with two tile-state banks and its granule queue.
module dual_bank_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   cfg_chunk_log2,
  input  logic         clear_valid,
  input  logic [7:0]   clear_addr,
  input  logic         group_valid,
  input  logic         group_flush,
  input  logic         group_bank,
  input  logic [3:0]   group_col,
  input  logic [4:0]   group_row,      // origin ty
  input  logic [5:0]   group_tx0,
  input  logic [5:0]   group_tx1,
  input  logic [4:0]   group_ty1,
  input  logic [31:0]  group_id,
  output logic         chunk_request,
  input  logic [23:0]  chunk_grant,
  output logic         granule_valid,
  input  logic         granule_ready,
  output logic [127:0] granule_data,
  output logic [29:0]  granule_pointer,
  output logic         granule_link,
  output logic [29:0]  granule_link_pointer,
  output logic [3:0]   queue_free,
  output logic         lane_idle
);

  typedef struct packed {
    logic [1:0]       count;      // pending entries
    logic [29:0]      pointer;    // next granule of the list
    logic [2:0][31:0] entry;      // pending entries, oldest in [31:0]
  } tile_state_t;

  localparam logic        LANE_X = LANE[0];
  localparam logic        LANE_Y = LANE[1];
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam int          QUEUE_DEPTH = 8;

  // CHUNK GEOMETRY
  logic [5:0] chunk_high;    // pointer bits above the offset in a chunk

  always_comb begin
    case (cfg_chunk_log2)
      3'd3:    chunk_high = 6'b111000;
      3'd4:    chunk_high = 6'b110000;
      3'd5:    chunk_high = 6'b100000;
      default: chunk_high = 6'b000000;
    endcase
  end

  // True when the granule at this pointer is the last data granule of its chunk.
  function automatic logic last_data(input logic [5:0] low_bits, input logic [5:0] high_mask);
    last_data = (low_bits | high_mask) == 6'b111110;
  endfunction

  // G: GROUP REGISTER
  logic        g_valid;
  logic        g_flush;
  logic        g_bank;
  logic [3:0]  g_col;
  logic [4:0]  g_row;
  logic [5:0]  g_tx0;
  logic [5:0]  g_tx1;
  logic [4:0]  g_ty1;
  logic [31:0] g_id;
  logic        group_clk;
  logic [5:0]  g_tx;
  logic [5:0]  g_ty;
  logic        y_offset;
  logic        g_inside;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      g_valid <= 1'b0;
    else
      g_valid <= group_valid;
  end

  always_ff @(posedge group_clk) begin
    g_flush <= group_flush;
    g_bank <= group_bank;
    g_col <= group_col;
    g_row <= group_row;
    g_tx0 <= group_tx0;
    g_tx1 <= group_tx1;
    g_ty1 <= group_ty1;
    g_id <= group_id;
  end

  // LANE TILE
  // The group's origin row is the footprint's top row, and the lane takes the
  // first row at or below it with the lane's low bit, so only the far edge is
  // compared in y. A carry past row 31 is outside every footprint, which the
  // extra top bit keeps visible.
  assign y_offset = LANE_Y ^ g_row[0];
  assign g_tx = {g_col, g_bank, LANE_X};
  assign g_ty = {1'b0, g_row} + {5'd0, y_offset};
  assign g_inside = g_tx >= g_tx0 && g_tx <= g_tx1 && g_ty <= {1'b0, g_ty1};

  // R: BANK READ
  // Groups can come in consecutive cycles, one for each bank, so every stage
  // keeps its own copy of the group. A tile address is {bank, row, column}.
  logic        r_valid;
  logic        r_flush;
  logic [8:0]  r_address;
  logic [31:0] r_id;
  logic        read_issue_clk;

  clock_gate u_read_issue_gate (
    .clk         (clk),
    .enable      (g_valid && g_inside),
    .test_enable (scan_en),
    .gated_clk   (read_issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= g_valid && g_inside;
  end

  always_ff @(posedge read_issue_clk) begin
    r_flush <= g_flush;
    r_address <= {g_bank, g_ty[4:1], g_col};
    r_id <= g_id;
  end

  // C: READ DATA ARRIVES
  logic        c_valid;
  logic        c_flush;
  logic [8:0]  c_address;
  logic [31:0] c_id;
  logic        append_clk;

  clock_gate u_append_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (append_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= r_valid;
  end

  always_ff @(posedge append_clk) begin
    c_flush <= r_flush;
    c_address <= r_address;
    c_id <= r_id;
  end

  // BANKS
  // Bank 0 takes its groups on even cycles and bank 1 on odd ones, so within
  // a bank reads and writes keep opposite parities and never meet.
  tile_state_t      bank_read;
  tile_state_t      final_state;
  logic             w_valid;
  logic             w_link;
  logic [8:0]       w_address;
  tile_state_t      w_state;
  logic [1:0][127:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_banks
    tile_state_t cleared;
    tile_state_t write_data;
    logic        read_here;
    logic        write_here;
    logic        enable;
    logic        write;
    logic [7:0]  address;

    assign cleared.count = 2'd0;
    assign cleared.pointer = {19'd0, clear_addr[7:4], LANE_Y, clear_addr[3:0], 1'(bank), LANE_X} << cfg_chunk_log2;
    assign cleared.entry = '0;

    assign read_here = r_valid && r_address[8] == 1'(bank);
    assign write_here = w_valid && w_address[8] == 1'(bank);
    assign enable = clear_valid || read_here || write_here;
    assign write = clear_valid || write_here;
    assign address = clear_valid ? clear_addr : write_here ? w_address[7:0] : r_address[7:0];
    assign write_data = clear_valid ? cleared : final_state;

    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  assign bank_read = c_address[8] ? bank_data[1] : bank_data[0];

  // LOOK-AHEAD
  // As in the eight-lane lane, C works out the source and count that U will
  // use. The group in W is the last one for the same bank, and the compare
  // takes the bank bit, so the other bank's group between them never forwards.
  logic        written_valid;
  logic [8:0]  written_address;
  tile_state_t written_state;
  logic        w_same_tile;
  logic        written_same_tile;
  logic        seen_forward;
  logic [1:0]  seen_count;
  logic [5:0]  seen_low;

  assign w_same_tile = w_valid && w_address == c_address;
  assign written_same_tile = written_valid && written_address == c_address;
  assign seen_forward = w_valid ? w_same_tile : written_same_tile;

  always_comb begin
    if (w_same_tile) begin
      seen_count = w_state.count;
      seen_low = w_state.pointer[5:0];
    end else if (seen_forward) begin
      seen_count = written_state.count;
      seen_low = written_state.pointer[5:0];
    end else begin
      seen_count = bank_read.count;
      seen_low = bank_read.pointer[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_request <= 1'b0;
    else
      chunk_request <= c_valid && !c_flush && seen_count == 2'd3 && last_data(seen_low, chunk_high);
  end

  // U: UPDATE
  logic         u_valid;
  logic         u_flush;
  logic [8:0]   u_address;
  logic [31:0]  u_id;
  tile_state_t  read_state;
  logic         u_forward;
  logic [1:0]   u_count;
  logic         read_clk;
  tile_state_t  current;
  tile_state_t  updated;
  logic         u_full;
  logic         u_push;
  logic [127:0] u_granule;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      u_valid <= 1'b0;
    else
      u_valid <= c_valid;
  end

  always_ff @(posedge read_clk) begin
    u_flush <= c_flush;
    u_address <= c_address;
    u_id <= c_id;
    read_state <= bank_read;
    u_forward <= seen_forward;
    u_count <= seen_count;
  end

  assign current = u_forward ? written_state : read_state;
  assign u_full = u_count == 2'd3;

  always_comb begin
    updated = current;
    if (u_full) begin
      updated.count = 2'd0;
      updated.pointer[5:0] = current.pointer[5:0] + 6'd1;
    end else begin
      updated.count = u_count + 2'd1;
      for (int slot = 0; slot < 3; slot++)
        if (u_count == 2'(slot))
          updated[32*slot +: 32] = u_id;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++)
      u_granule[32*slot +: 32] = u_flush && u_count <= 2'(slot) ? END_MARK : current[32*slot +: 32];
    u_granule[127:96] = u_flush ? END_MARK : u_id;
  end

  assign u_push = u_valid && (u_flush || u_full);

  // W: GRANT FOLD AND BANK WRITE
  logic        write_clk;
  logic [29:0] link_target;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (u_valid && !u_flush),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_link <= 1'b0;
    end else begin
      w_valid <= u_valid && !u_flush;
      w_link <= chunk_request;
    end
  end

  always_ff @(posedge write_clk) begin
    w_address <= u_address;
    w_state <= updated;
  end

  assign link_target = {6'd0, chunk_grant} << cfg_chunk_log2;

  always_comb begin
    final_state = w_state;
    if (w_link)
      final_state.pointer = link_target;
  end

  // WRITTEN STATE
  logic written_clk;

  clock_gate u_written_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      written_valid <= 1'b0;
    else if (clear_valid)
      written_valid <= 1'b0;
    else if (w_valid)
      written_valid <= 1'b1;
  end

  always_ff @(posedge written_clk) begin
    written_address <= w_address;
    written_state <= final_state;
  end

  // GRANULE QUEUE
  // Pushes can come in consecutive cycles, so the granule goes into the push
  // slot in U and its link target into the slot kept for W. The entry is
  // counted a cycle after U, once its link is in place.
  logic [188:0]           queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] granule_clk;
  logic [QUEUE_DEPTH-1:0] link_clk;
  logic [2:0]             push_slot;
  logic [2:0]             link_slot;
  logic [QUEUE_DEPTH-1:0] read_select;    // one-hot head
  logic [188:0]           head;
  logic                   entry_commit;
  logic                   queue_pop;
  logic [3:0]             free_next;

  assign queue_pop = granule_valid && granule_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_commit <= 1'b0;
      push_slot <= '0;
    end else begin
      entry_commit <= u_push;
      if (u_push)
        push_slot <= push_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (u_push)
      link_slot <= push_slot;
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic [158:0] granule;    // {link, pointer, data}
    logic [29:0]  target;

    clock_gate u_granule_gate (
      .clk         (clk),
      .enable      (u_push && push_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (granule_clk[slot])
    );

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (w_link && link_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (link_clk[slot])
    );

    always_ff @(posedge granule_clk[slot]) begin
      granule <= {chunk_request, current.pointer, u_granule};
    end

    always_ff @(posedge link_clk[slot]) begin
      target <= link_target;
    end

    assign queue_entry[slot] = {target, granule};
  end

  assign free_next = queue_free - 4'(entry_commit) + 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= QUEUE_DEPTH'(1);
      queue_free <= 4'(QUEUE_DEPTH);
      granule_valid <= 1'b0;
    end else begin
      if (queue_pop)
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      queue_free <= free_next;
      granule_valid <= free_next != 4'(QUEUE_DEPTH);
    end
  end

  always_comb begin
    head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      head = head | (queue_entry[slot] & {189{read_select[slot]}});
  end

  assign {granule_link_pointer, granule_link, granule_pointer, granule_data} = head;

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_idle <= 1'b1;
    else
      lane_idle <= !(group_valid || (g_valid && g_inside) || r_valid || c_valid || u_valid);
  end

  // ASSUMPTIONS AND INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(r_valid && w_valid && r_address[8] == w_address[8]));
      assert (!(clear_valid && (r_valid || w_valid)));
      assert (!(entry_commit && !queue_pop && queue_free == 4'd0));
      assert (!(u_push && 5'(queue_free) + 5'(queue_pop) <= 5'(entry_commit)));
      assert (!(w_link && !entry_commit));
      assert (chunk_request == (u_valid && !u_flush && u_full && last_data(current.pointer[5:0], chunk_high)));
      assert (!(u_valid && (current.pointer[5:0] | chunk_high) == 6'b111111));
      assert (!(u_valid && u_forward != (written_valid && written_address == u_address)));
      assert (!(u_valid && u_count != current.count));
    end
  end

endmodule
