// One append lane with its tile-state bank and granule queue.
module append_lane #(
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
  input  logic [5:0]   group_col,      // origin tx
  input  logic [4:0]   group_row,      // origin ty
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

  localparam logic [1:0]  LANE_X = LANE[1:0];
  localparam logic        LANE_Y = LANE[2];
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam int          QUEUE_DEPTH = 6;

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
  // The walker spaces groups by two cycles, so these registers also serve
  // the R stage.
  logic        g_valid;
  logic        g_flush;
  logic [5:0]  g_col;
  logic [4:0]  g_row;
  logic [5:0]  g_tx1;
  logic [4:0]  g_ty1;
  logic [31:0] g_id;
  logic        group_clk;
  logic [6:0]  g_tx;
  logic [5:0]  g_ty;
  logic        g_inside;
  logic [1:0]  x_offset;
  logic        y_offset;
  logic        tile_clk;
  logic [7:0]  r_address;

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
    g_col <= group_col;
    g_row <= group_row;
    g_tx1 <= group_tx1;
    g_ty1 <= group_ty1;
    g_id <= group_id;
  end

  // LANE TILE
  // The group's origin is a tile of its footprint, and the lane takes the
  // first tile at or past it with the lane's low bits, so only the far edges
  // are compared. A carry past tile 63 or row 31 is outside every footprint,
  // which the extra top bit keeps visible.
  assign x_offset = LANE_X - g_col[1:0];
  assign y_offset = LANE_Y ^ g_row[0];
  assign g_tx = {1'b0, g_col} + {5'd0, x_offset};
  assign g_ty = {1'b0, g_row} + {5'd0, y_offset};
  assign g_inside = g_tx <= {1'b0, g_tx1} && g_ty <= {1'b0, g_ty1};

  // The bank address is registered at the end of G, so that the tile
  // arithmetic stays off the path into the macro's address pins.
  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (g_valid),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    r_address <= {g_ty[4:1], g_tx[5:2]};
  end

  // R: BANK READ
  logic r_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= g_valid && g_inside;
  end

  // C: READ DATA ARRIVES
  // The append register holds a group through C and U.
  logic        c_valid;
  logic        a_flush;
  logic [7:0]  a_address;
  logic [31:0] a_id;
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
    a_flush <= g_flush;
    a_address <= r_address;
    a_id <= g_id;
  end

  // BANK
  tile_state_t bank_read;
  tile_state_t bank_write_data;
  tile_state_t cleared;
  tile_state_t final_state;
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic        w_valid;
  logic        w_link;
  logic [7:0]  w_address;
  tile_state_t w_state;

  assign cleared.count = 2'd0;
  assign cleared.pointer = {19'd0, clear_addr[7:4], LANE_Y, clear_addr[3:0], LANE_X} << cfg_chunk_log2;
  assign cleared.entry = '0;

  assign bank_enable = clear_valid || r_valid || w_valid;
  assign bank_write = clear_valid || w_valid;
  assign bank_address = clear_valid ? clear_addr : w_valid ? w_address : r_address;
  assign bank_write_data = clear_valid ? cleared : final_state;

  sram_256x128 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read)
  );

  // LOOK-AHEAD
  // The chunk request must leave a register, so C works out the source and
  // the count that U will use and registers them. U then selects its state
  // without a compare. A group in W on the same tile has not folded its grant
  // yet, but its pointer is off a last data granule either way, so the
  // request comes out the same.
  logic        written_valid;
  logic [7:0]  written_address;
  tile_state_t written_state;
  logic        w_same_tile;
  logic        written_same_tile;
  logic        seen_forward;
  logic [1:0]  seen_count;
  logic [5:0]  seen_low;

  assign w_same_tile = w_valid && w_address == a_address;
  assign written_same_tile = written_valid && written_address == a_address;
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
      chunk_request <= c_valid && !a_flush && seen_count == 2'd3 && last_data(seen_low, chunk_high);
  end

  // U: UPDATE
  logic         u_valid;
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
    read_state <= bank_read;
    u_forward <= seen_forward;
    u_count <= seen_count;
  end

  // The previous group's bank write lands after this group's read, so its
  // state is taken from the written-state register, which holds the grant.
  assign current = u_forward ? written_state : read_state;
  assign u_full = u_count == 2'd3;

  // A data pointer never stands on a link, so its increment never carries
  // out of the chunk offset.
  always_comb begin
    updated = current;
    if (u_full) begin
      updated.count = 2'd0;
      updated.pointer[5:0] = current.pointer[5:0] + 6'd1;
    end else begin
      updated.count = u_count + 2'd1;
      for (int slot = 0; slot < 3; slot++)
        if (u_count == 2'(slot))
          updated[32*slot +: 32] = a_id;
    end
  end

  // Data granule, or the flush granule padded with end marks.
  always_comb begin
    for (int slot = 0; slot < 3; slot++)
      u_granule[32*slot +: 32] = a_flush && u_count <= 2'(slot) ? END_MARK : current[32*slot +: 32];
    u_granule[127:96] = a_flush ? END_MARK : a_id;
  end

  assign u_push = u_valid && (a_flush || u_full);

  // W: GRANT FOLD AND BANK WRITE
  // A flush group leaves its state unwritten, because the pass ends with it.
  logic        write_clk;
  logic [29:0] link_target;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (u_valid && !a_flush),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_link <= 1'b0;
    end else begin
      w_valid <= u_valid && !a_flush;
      w_link <= chunk_request;
    end
  end

  always_ff @(posedge write_clk) begin
    w_address <= a_address;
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
  // One entry per group. The granule is written in U and the link target in
  // W, and only then is the entry counted, so the write master never takes a
  // granule whose link is still missing. A flush group counts its entry in the
  // cycle after U as well.
  logic [188:0]           queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] granule_clk;
  logic [QUEUE_DEPTH-1:0] link_clk;
  logic [2:0]             write_slot;
  logic [QUEUE_DEPTH-1:0] read_select;    // one-hot head
  logic [188:0]           head;
  logic                   entry_commit;
  logic                   queue_pop;
  logic [3:0]             free_next;

  assign queue_pop = granule_valid && granule_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_commit <= 1'b0;
    else
      entry_commit <= u_push;
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic [158:0] granule;    // {link, pointer, data}
    logic [29:0]  target;

    clock_gate u_granule_gate (
      .clk         (clk),
      .enable      (u_push && write_slot == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (granule_clk[slot])
    );

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (w_link && write_slot == 3'(slot)),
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
      write_slot <= '0;
      read_select <= QUEUE_DEPTH'(1);
      queue_free <= 4'(QUEUE_DEPTH);
      granule_valid <= 1'b0;
    end else begin
      if (entry_commit)
        write_slot <= write_slot == 3'(QUEUE_DEPTH - 1) ? 3'd0 : write_slot + 3'd1;
      if (queue_pop)
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      queue_free <= free_next;
      granule_valid <= free_next != 4'(QUEUE_DEPTH);
    end
  end

  // The head is an AND-OR of one-hot selects, to keep the path to the write
  // master short.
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
      assert (!(group_valid && g_valid));
      assert (!(r_valid && w_valid));
      assert (!(clear_valid && (r_valid || w_valid)));
      assert (!(u_push && entry_commit));
      assert (!(entry_commit && !queue_pop && queue_free == 4'd0));
      assert (!(w_link && !entry_commit));
      assert (chunk_request == (u_valid && !a_flush && u_full && last_data(current.pointer[5:0], chunk_high)));
      assert (!(u_valid && (current.pointer[5:0] | chunk_high) == 6'b111111));
      assert (!(u_valid && u_forward != (written_valid && written_address == a_address)));
      assert (!(u_valid && u_count != current.count));
    end
  end

endmodule
