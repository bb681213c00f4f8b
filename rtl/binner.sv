// Tessellated-patch tile binner top level.
module binner #(
  parameter int          LANES = 8,
  parameter logic [23:0] BLOCK_ID = 24'h424E00    // ID[31:8]
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // PATCH STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // L2 WRITE MASTER
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awid,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_bid,       // responses are counted, not matched
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTERS
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  // LANE COUNT
  // Eight lanes own one bank each and take 4x2 groups. Four lanes own two
  // banks each and take 2x2 groups. No other count is implemented.
  if (LANES != 8 && LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "binner: LANES = %0d is not implemented, only 4 or 8", LANES);
  end

  localparam int SINGLE_BANK_LANES = LANES == 8 ? LANES : 0;
  localparam int DUAL_BANK_LANES = LANES == 4 ? LANES : 0;
  localparam int GROUP_COL_BITS = LANES == 4 ? 5 : 6;
  localparam int GROUP_ROW_BITS = 5;

  // CONFIGURATION
  logic [10:0] reg_origin_x;
  logic [10:0] reg_origin_y;
  logic [5:0]  reg_width_m1;
  logic [4:0]  reg_height_m1;
  logic [35:0] reg_list_base;
  logic [35:0] reg_record_base;
  logic [2:0]  reg_chunk_log2;
  logic [23:0] reg_pool_end;
  logic [10:0] cfg_origin_x;
  logic [10:0] cfg_origin_y;
  logic [5:0]  cfg_width_m1;
  logic [4:0]  cfg_height_m1;
  logic [35:0] cfg_list_base;
  logic [35:0] cfg_record_base;
  logic [LANES-1:0][2:0] cfg_chunk_log2;
  logic [23:0] pool_end;

  // COMMANDS, STATUS AND EVENTS
  logic        start_request;
  logic        abort_request;
  logic        pool_update_request;
  logic        start_ack;
  logic        abort_ack;
  logic        pool_update_ack;
  logic [2:0]  pass_state;
  logic [31:0] patch_count;
  logic [31:0] cull_count;
  logic [31:0] error_count;
  logic [31:0] record_count;
  logic        pass_done_toggle;
  logic        abort_done_toggle;
  logic        decode_error_toggle;
  logic        axi_error_toggle;
  logic        oom_level;
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;

  // PASS CONTROL
  logic        pass_start;
  logic        stream_open;
  logic        stream_discard;
  logic        marker_seen;
  logic        clear_valid;
  logic [7:0]  clear_addr;
  logic        walk_stop;
  logic        flush_done;
  logic        back_idle;
  logic        write_idle;
  logic        walker_idle;
  logic        count_patch;
  logic        count_error;
  logic        count_cull;
  logic        count_record;
  logic        axi_error;
  logic        oom_stall;
  logic        tready_reg;

  // BEATS AND BOXES
  logic         fifo_room;
  logic         fifo_reserve;
  logic         beat_header;
  logic         beat_point;
  logic         beat_first;
  logic         beat_end;
  logic         beat_marker;
  logic [3:0]   beat_slots;
  logic [255:0] beat_data;
  logic         box_valid;
  logic         box_marker;
  logic [23:0]  box_xmin;
  logic [23:0]  box_xmax;
  logic [23:0]  box_ymin;
  logic [23:0]  box_ymax;
  logic [15:0]  box_wmax;
  logic         entry_valid;
  logic         entry_marker;
  logic [31:0]  entry_id;
  logic [10:0]  entry_rx0;
  logic [10:0]  entry_rx1;
  logic [9:0]   entry_ry0;
  logic [9:0]   entry_ry1;

  // BOUND RECORDS
  logic        record_valid;
  logic        record_ready;
  logic        record_marker;
  logic [31:0] record_id;
  logic [5:0]  record_tx0;
  logic [5:0]  record_tx1;
  logic [4:0]  record_ty0;
  logic [4:0]  record_ty1;
  logic [10:0] record_rx0;
  logic [10:0] record_rx1;
  logic [9:0]  record_ry0;
  logic [9:0]  record_ry1;

  // GROUPS
  logic        group_valid;
  logic        group_flush;
  logic [GROUP_COL_BITS-1:0] group_col;    // origin tx, or the grid column with the bank in bit 0
  logic [GROUP_ROW_BITS-1:0] group_row;    // origin ty
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  group_tx0;                  // near corner, read by the four-lane banks only
  logic [4:0]  group_ty0;                  // read by no lane
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  group_tx1;
  logic [4:0]  group_ty1;
  logic [31:0] group_id;

  // LANES AND ALLOCATOR
  logic [LANES-1:0]       chunk_request;
  logic [LANES-1:0][23:0] chunk_grant;
  logic                   pool_headroom;
  logic [23:0]            pool_next;
  logic [LANES*4-1:0]     queue_free;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       granule_valid;
  logic [LANES-1:0]       granule_ready;
  logic [LANES*128-1:0]   granule_data;
  logic [LANES*30-1:0]    granule_pointer;
  logic [LANES-1:0]       granule_link;
  logic [LANES*30-1:0]    granule_link_pointer;
  logic                   record_push;
  logic [127:0]           record_data;
  logic [3:0]             record_free;

  // FRONT END
  stream_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .stream_open    (stream_open),
    .stream_discard (stream_discard),
    .marker_seen    (marker_seen),
    .count_patch    (count_patch),
    .count_error    (count_error),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .stream_ready   (tready_reg),
    .fifo_room      (fifo_room),
    .fifo_reserve   (fifo_reserve),
    .beat_header    (beat_header),
    .beat_point     (beat_point),
    .beat_first     (beat_first),
    .beat_end       (beat_end),
    .beat_marker    (beat_marker),
    .beat_slots     (beat_slots),
    .beat_data      (beat_data)
  );

  bound_unit u_bound (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pass_start  (pass_start),
    .walk_stop   (walk_stop),
    .beat_point  (beat_point),
    .beat_first  (beat_first),
    .beat_end    (beat_end),
    .beat_marker (beat_marker),
    .beat_slots  (beat_slots),
    .beat_data   (beat_data),
    .box_valid   (box_valid),
    .box_marker  (box_marker),
    .box_xmin    (box_xmin),
    .box_xmax    (box_xmax),
    .box_ymin    (box_ymin),
    .box_ymax    (box_ymax),
    .box_wmax    (box_wmax)
  );

  expand_unit u_expand (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .walk_stop     (walk_stop),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_height_m1 (cfg_height_m1),
    .beat_header   (beat_header),
    .beat_end      (beat_end),
    .header_data   (beat_data[79:0]),
    .box_valid     (box_valid),
    .box_marker    (box_marker),
    .box_xmin      (box_xmin),
    .box_xmax      (box_xmax),
    .box_ymin      (box_ymin),
    .box_ymax      (box_ymax),
    .box_wmax      (box_wmax),
    .entry_valid   (entry_valid),
    .entry_marker  (entry_marker),
    .entry_id      (entry_id),
    .entry_rx0     (entry_rx0),
    .entry_rx1     (entry_rx1),
    .entry_ry0     (entry_ry0),
    .entry_ry1     (entry_ry1),
    .count_cull    (count_cull)
  );

  bound_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .walk_stop     (walk_stop),
    .entry_valid   (entry_valid),
    .entry_marker  (entry_marker),
    .entry_id      (entry_id),
    .entry_rx0     (entry_rx0),
    .entry_rx1     (entry_rx1),
    .entry_ry0     (entry_ry0),
    .entry_ry1     (entry_ry1),
    .fifo_reserve  (fifo_reserve),
    .count_cull    (count_cull),
    .fifo_room     (fifo_room),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_marker (record_marker),
    .record_id     (record_id),
    .record_tx0    (record_tx0),
    .record_tx1    (record_tx1),
    .record_ty0    (record_ty0),
    .record_ty1    (record_ty1),
    .record_rx0    (record_rx0),
    .record_rx1    (record_rx1),
    .record_ry0    (record_ry0),
    .record_ry1    (record_ry1)
  );

  // WALKER
  tile_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .walk_stop     (walk_stop),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_height_m1 (cfg_height_m1),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_marker (record_marker),
    .record_id     (record_id),
    .record_tx0    (record_tx0),
    .record_tx1    (record_tx1),
    .record_ty0    (record_ty0),
    .record_ty1    (record_ty1),
    .record_rx0    (record_rx0),
    .record_rx1    (record_rx1),
    .record_ry0    (record_ry0),
    .record_ry1    (record_ry1),
    .record_push   (record_push),
    .record_data   (record_data),
    .record_free   (record_free),
    .group_valid   (group_valid),
    .group_flush   (group_flush),
    .group_col     (group_col),
    .group_row     (group_row),
    .group_tx0     (group_tx0),
    .group_tx1     (group_tx1),
    .group_ty0     (group_ty0),
    .group_ty1     (group_ty1),
    .group_id      (group_id),
    .queue_free    (queue_free),
    .pool_headroom (pool_headroom),
    .oom_stall     (oom_stall),
    .flush_done    (flush_done),
    .count_record  (count_record),
    .walker_idle   (walker_idle)
  );

  // APPEND LANES
  for (genvar lane = 0; lane < SINGLE_BANK_LANES; lane++) begin : g_lane
    append_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .cfg_chunk_log2  (cfg_chunk_log2[lane]),
      .clear_valid     (clear_valid),
      .clear_addr      (clear_addr),
      .group_valid     (group_valid),
      .group_flush     (group_flush),
      .group_col       (group_col),
      .group_row       (group_row),
      .group_tx1       (group_tx1),
      .group_ty1       (group_ty1),
      .group_id        (group_id),
      .chunk_request   (chunk_request[lane]),
      .chunk_grant     (chunk_grant[lane]),
      .granule_valid   (granule_valid[lane]),
      .granule_ready   (granule_ready[lane]),
      .granule_data    (granule_data[128*lane +: 128]),
      .granule_pointer (granule_pointer[30*lane +: 30]),
      .granule_link    (granule_link[lane]),
      .granule_link_pointer (granule_link_pointer[30*lane +: 30]),
      .queue_free      (queue_free[4*lane +: 4]),
      .lane_idle       (lane_idle[lane])
    );
  end

  for (genvar lane = 0; lane < DUAL_BANK_LANES; lane++) begin : g_dual_lane
    dual_bank_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .cfg_chunk_log2  (cfg_chunk_log2[lane]),
      .clear_valid     (clear_valid),
      .clear_addr      (clear_addr),
      .group_valid     (group_valid),
      .group_flush     (group_flush),
      .group_bank      (group_col[0]),
      .group_col       (group_col[4:1]),
      .group_row       (group_row),
      .group_tx0       (group_tx0),
      .group_tx1       (group_tx1),
      .group_ty1       (group_ty1),
      .group_id        (group_id),
      .chunk_request   (chunk_request[lane]),
      .chunk_grant     (chunk_grant[lane]),
      .granule_valid   (granule_valid[lane]),
      .granule_ready   (granule_ready[lane]),
      .granule_data    (granule_data[128*lane +: 128]),
      .granule_pointer (granule_pointer[30*lane +: 30]),
      .granule_link    (granule_link[lane]),
      .granule_link_pointer (granule_link_pointer[30*lane +: 30]),
      .queue_free      (queue_free[4*lane +: 4]),
      .lane_idle       (lane_idle[lane])
    );
  end

  chunk_allocator #(
    .LANES (LANES)
  ) u_alloc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .chunk_request (chunk_request),
    .pool_end      (pool_end),
    .chunk_grant   (chunk_grant),
    .pool_headroom (pool_headroom),
    .pool_next     (pool_next)
  );

  // L2 WRITES
  write_master #(
    .LANES (LANES)
  ) u_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_list_base   (cfg_list_base),
    .cfg_record_base (cfg_record_base),
    .granule_valid   (granule_valid),
    .granule_ready   (granule_ready),
    .granule_data    (granule_data),
    .granule_pointer (granule_pointer),
    .granule_link    (granule_link),
    .granule_link_pointer (granule_link_pointer),
    .record_push     (record_push),
    .record_data     (record_data),
    .record_free     (record_free),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bresp     (m_axi_bresp),
    .write_idle      (write_idle),
    .axi_error       (axi_error)
  );

  // PASS CONTROL
  assign back_idle = walker_idle & (&lane_idle) & write_idle;

  pass_control #(
    .LANES (LANES)
  ) u_pass (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lite_rst_n          (lite_rst_n),
    .scan_en             (scan_en),
    .start_request       (start_request),
    .abort_request       (abort_request),
    .pool_update_request (pool_update_request),
    .start_ack           (start_ack),
    .abort_ack           (abort_ack),
    .pool_update_ack     (pool_update_ack),
    .reg_origin_x        (reg_origin_x),
    .reg_origin_y        (reg_origin_y),
    .reg_width_m1        (reg_width_m1),
    .reg_height_m1       (reg_height_m1),
    .reg_list_base       (reg_list_base),
    .reg_record_base     (reg_record_base),
    .reg_chunk_log2      (reg_chunk_log2),
    .reg_pool_end        (reg_pool_end),
    .cfg_origin_x        (cfg_origin_x),
    .cfg_origin_y        (cfg_origin_y),
    .cfg_width_m1        (cfg_width_m1),
    .cfg_height_m1       (cfg_height_m1),
    .cfg_list_base       (cfg_list_base),
    .cfg_record_base     (cfg_record_base),
    .cfg_chunk_log2      (cfg_chunk_log2),
    .pool_end            (pool_end),
    .pass_start          (pass_start),
    .stream_open         (stream_open),
    .stream_discard      (stream_discard),
    .clear_valid         (clear_valid),
    .clear_addr          (clear_addr),
    .walk_stop           (walk_stop),
    .marker_seen         (marker_seen),
    .flush_done          (flush_done),
    .back_idle           (back_idle),
    .count_patch         (count_patch),
    .count_error         (count_error),
    .count_cull          (count_cull),
    .count_record        (count_record),
    .axi_error           (axi_error),
    .oom_stall           (oom_stall),
    .pass_state          (pass_state),
    .patch_count         (patch_count),
    .cull_count          (cull_count),
    .error_count         (error_count),
    .record_count        (record_count),
    .pass_done_toggle    (pass_done_toggle),
    .abort_done_toggle   (abort_done_toggle),
    .decode_error_toggle (decode_error_toggle),
    .axi_error_toggle    (axi_error_toggle),
    .oom_level           (oom_level)
  );

  // REGISTERS
  lite_regs #(
    .BLOCK_ID (BLOCK_ID)
  ) u_regs (
    .lite_clk            (lite_clk),
    .lite_rst_n          (lite_rst_n),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (awready_reg),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (wready_reg),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (arready_reg),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .irq                 (irq),
    .reg_origin_x        (reg_origin_x),
    .reg_origin_y        (reg_origin_y),
    .reg_width_m1        (reg_width_m1),
    .reg_height_m1       (reg_height_m1),
    .reg_list_base       (reg_list_base),
    .reg_record_base     (reg_record_base),
    .reg_chunk_log2      (reg_chunk_log2),
    .reg_pool_end        (reg_pool_end),
    .start_request       (start_request),
    .abort_request       (abort_request),
    .pool_update_request (pool_update_request),
    .start_ack           (start_ack),
    .abort_ack           (abort_ack),
    .pool_update_ack     (pool_update_ack),
    .pass_state          (pass_state),
    .patch_count         (patch_count),
    .cull_count          (cull_count),
    .error_count         (error_count),
    .record_count        (record_count),
    .pool_next           (pool_next),
    .pass_done_toggle    (pass_done_toggle),
    .abort_done_toggle   (abort_done_toggle),
    .decode_error_toggle (decode_error_toggle),
    .axi_error_toggle    (axi_error_toggle),
    .oom_level           (oom_level)
  );

  // READY GATING
  // Each ready is cut by its own reset input, so no transfer completes at
  // the edge where a reset is first sampled. m_axi_bready is cut inside the
  // write master.
  assign s_axis_tready  = tready_reg & rst_n;
  assign s_axil_awready = awready_reg & lite_rst_n;
  assign s_axil_wready  = wready_reg & lite_rst_n;
  assign s_axil_arready = arready_reg & lite_rst_n;

  // CONSTANT OUTPUTS
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign scan_out     = 48'd0;

endmodule
