// AXI4-Lite register block and interrupt on lite_clk.
module lite_regs #(
  parameter logic [23:0] BLOCK_ID = 24'h424E00    // ID[31:8]
) (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-LITE SLAVE
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic        irq,

  // REGISTER VALUES
  output logic [10:0] reg_origin_x,
  output logic [10:0] reg_origin_y,
  output logic [5:0]  reg_width_m1,
  output logic [4:0]  reg_height_m1,
  output logic [35:0] reg_list_base,
  output logic [35:0] reg_record_base,
  output logic [2:0]  reg_chunk_log2,
  output logic [23:0] reg_pool_end,

  // COMMANDS TO THE CORE
  output logic        start_request,
  output logic        abort_request,
  output logic        pool_update_request,
  input  logic        start_ack,
  input  logic        abort_ack,
  input  logic        pool_update_ack,

  // CORE STATUS AND EVENTS
  input  logic [2:0]  pass_state,
  input  logic [31:0] patch_count,
  input  logic [31:0] cull_count,
  input  logic [31:0] error_count,
  input  logic [31:0] record_count,
  input  logic [23:0] pool_next,
  input  logic        pass_done_toggle,
  input  logic        abort_done_toggle,
  input  logic        decode_error_toggle,
  input  logic        axi_error_toggle,
  input  logic        oom_level
);

  localparam logic [11:0] ID_OFFSET         = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET    = 12'h004;
  localparam logic [11:0] STATUS_OFFSET     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_OFFSET = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_OFFSET = 12'h010;
  localparam logic [11:0] ORIGIN_OFFSET     = 12'h014;
  localparam logic [11:0] SIZE_OFFSET       = 12'h018;
  localparam logic [11:0] CHUNK_OFFSET      = 12'h01C;
  localparam logic [11:0] LIST_LO_OFFSET    = 12'h020;
  localparam logic [11:0] LIST_HI_OFFSET    = 12'h024;
  localparam logic [11:0] RECORD_LO_OFFSET  = 12'h028;
  localparam logic [11:0] RECORD_HI_OFFSET  = 12'h02C;
  localparam logic [11:0] POOL_END_OFFSET   = 12'h030;
  localparam logic [11:0] POOL_NEXT_OFFSET  = 12'h034;
  localparam logic [11:0] PATCH_OFFSET      = 12'h040;
  localparam logic [11:0] CULL_OFFSET       = 12'h044;
  localparam logic [11:0] ERROR_OFFSET      = 12'h048;
  localparam logic [11:0] RECORD_OFFSET     = 12'h04C;
  localparam logic [23:0] ID_PREFIX         = 24'h424E00;
  localparam logic [7:0]  REVISION          = 8'd1;

  logic        write_take;
  logic        read_take;
  logic [11:0] write_offset;
  logic [31:0] byte_mask;
  logic [2:0]  command;
  logic        config_write;
  logic        config_clk;
  logic        read_clk;
  logic [31:0] write_view;
  logic [31:0] merged;
  logic [2:0]  chunk_written;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [4:0]  irq_clear;
  logic [4:0]  irq_set;
  logic [3:0]  event_seen;
  logic [3:0]  event_level;
  logic [31:0] read_value;
  logic [7:0]  revision;

  // WRITE HANDSHAKE
  // Both readies rise for one cycle once both valids are seen, and the write
  // completes at the edge that ends that cycle.
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~s_axil_awready & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;
      if (write_take)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_wready = s_axil_awready;
  assign write_take    = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign write_offset  = s_axil_awaddr;
  assign byte_mask     = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  // READ HANDSHAKE
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~s_axil_arready & s_axil_arvalid & ~s_axil_rvalid;
      if (read_take)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end
  end

  assign read_take = s_axil_arready & s_axil_arvalid;

  // CONFIGURATION REGISTERS
  // Strobes are merged into the addressed register's current value.
  always_comb begin
    case (write_offset)
      ORIGIN_OFFSET:    write_view = {5'd0, reg_origin_y, 5'd0, reg_origin_x};
      SIZE_OFFSET:      write_view = {11'd0, reg_height_m1, 10'd0, reg_width_m1};
      LIST_LO_OFFSET:   write_view = {reg_list_base[27:0], 4'd0};
      LIST_HI_OFFSET:   write_view = {24'd0, reg_list_base[35:28]};
      RECORD_LO_OFFSET: write_view = {reg_record_base[27:0], 4'd0};
      RECORD_HI_OFFSET: write_view = {24'd0, reg_record_base[35:28]};
      POOL_END_OFFSET:  write_view = {8'd0, reg_pool_end};
      default:          write_view = 32'd0;
    endcase
  end

  assign merged = (write_view & ~byte_mask) | (s_axil_wdata & byte_mask);

  always_comb begin
    chunk_written = s_axil_wdata[2:0];
    if (s_axil_wdata[2:0] < 3'd3)
      chunk_written = 3'd3;
    else if (s_axil_wdata[2:0] > 3'd6)
      chunk_written = 3'd6;
  end

  assign config_write = write_take & (write_offset >= IRQ_ENABLE_OFFSET) & (write_offset <= POOL_END_OFFSET);

  clock_gate u_config_gate (
    .clk         (lite_clk),
    .enable      (config_write | ~lite_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!lite_rst_n) begin
      irq_enable      <= 5'd0;
      reg_origin_x    <= 11'd0;
      reg_origin_y    <= 11'd0;
      reg_width_m1    <= 6'd0;
      reg_height_m1   <= 5'd0;
      reg_chunk_log2  <= 3'd3;
      reg_list_base   <= 36'd0;
      reg_record_base <= 36'd0;
      reg_pool_end    <= 24'd0;
    end else begin
      case (write_offset)
        IRQ_ENABLE_OFFSET:
          if (s_axil_wstrb[0])
            irq_enable <= s_axil_wdata[4:0];
        ORIGIN_OFFSET: begin
          reg_origin_x <= merged[10:0];
          reg_origin_y <= merged[26:16];
        end
        SIZE_OFFSET: begin
          reg_width_m1  <= merged[5:0];
          reg_height_m1 <= merged[20:16];
        end
        CHUNK_OFFSET:
          if (s_axil_wstrb[0])
            reg_chunk_log2 <= chunk_written;
        LIST_LO_OFFSET:
          reg_list_base[27:0] <= merged[31:4];
        LIST_HI_OFFSET:
          reg_list_base[35:28] <= merged[7:0];
        RECORD_LO_OFFSET:
          reg_record_base[27:0] <= merged[31:4];
        RECORD_HI_OFFSET:
          reg_record_base[35:28] <= merged[7:0];
        POOL_END_OFFSET:
          reg_pool_end <= merged[23:0];
        default: ;
      endcase
    end
  end

  // COMMANDS
  // A command flips its request level, unless one is already waiting, which
  // then stands for both. A write that completes while rst_n is low is dropped.
  assign command = (write_take & (write_offset == CONTROL_OFFSET) & s_axil_wstrb[0] & rst_n) ? s_axil_wdata[2:0] : 3'd0;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      start_request       <= 1'b0;
      abort_request       <= 1'b0;
      pool_update_request <= 1'b0;
    end else begin
      if (command[0] && start_request == start_ack)
        start_request <= ~start_request;
      if (command[1] && abort_request == abort_ack)
        abort_request <= ~abort_request;
      if (command[2] && pool_update_request == pool_update_ack)
        pool_update_request <= ~pool_update_request;
    end
  end

  // EVENTS
  // The seen copies follow the core while either reset is low, so neither
  // reset raises an event. Under rst_n the core levels are going to 0.
  assign event_level = {axi_error_toggle, decode_error_toggle, abort_done_toggle, pass_done_toggle};

  always_ff @(posedge lite_clk) begin
    if (!rst_n)
      event_seen <= 4'd0;
    else
      event_seen <= event_level;
  end

  assign irq_set   = (rst_n & lite_rst_n) ? {oom_level, event_level ^ event_seen} : 5'd0;
  assign irq_clear = (write_take & (write_offset == IRQ_STATUS_OFFSET) & s_axil_wstrb[0]) ? s_axil_wdata[4:0] : 5'd0;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // BLOCK IDENTIFIER
  // Each lane count has its own identifier, and every one keeps the family
  // code of ID[31:16].
  if (BLOCK_ID[23:8] != ID_PREFIX[23:8]) begin : g_foreign_block_id
    $fatal(1, "lite_regs: BLOCK_ID %h is outside the family %h", BLOCK_ID, ID_PREFIX[23:8]);
  end

  // REVISION
  // The low byte of ID comes from tie cells that a metal change can swap.
  revision_field #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ DATA
  always_comb begin
    case (s_axil_araddr)
      ID_OFFSET:         read_value = {BLOCK_ID, revision};
      STATUS_OFFSET:     read_value = {27'd0, |{start_request ^ start_ack, abort_request ^ abort_ack, pool_update_request ^ pool_update_ack}, oom_level, pass_state};
      IRQ_STATUS_OFFSET: read_value = {27'd0, irq_status};
      IRQ_ENABLE_OFFSET: read_value = {27'd0, irq_enable};
      ORIGIN_OFFSET:     read_value = {5'd0, reg_origin_y, 5'd0, reg_origin_x};
      SIZE_OFFSET:       read_value = {11'd0, reg_height_m1, 10'd0, reg_width_m1};
      CHUNK_OFFSET:      read_value = {29'd0, reg_chunk_log2};
      LIST_LO_OFFSET:    read_value = {reg_list_base[27:0], 4'd0};
      LIST_HI_OFFSET:    read_value = {24'd0, reg_list_base[35:28]};
      RECORD_LO_OFFSET:  read_value = {reg_record_base[27:0], 4'd0};
      RECORD_HI_OFFSET:  read_value = {24'd0, reg_record_base[35:28]};
      POOL_END_OFFSET:   read_value = {8'd0, reg_pool_end};
      POOL_NEXT_OFFSET:  read_value = {8'd0, pool_next};
      PATCH_OFFSET:      read_value = patch_count;
      CULL_OFFSET:       read_value = cull_count;
      ERROR_OFFSET:      read_value = error_count;
      RECORD_OFFSET:     read_value = record_count;
      default:         read_value = 32'd0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (lite_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule
