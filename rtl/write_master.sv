// Writes lane granules and bound records to L2 as single-beat AXI4 writes.
module write_master #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [35:0]          cfg_list_base,
  input  logic [35:0]          cfg_record_base,

  input  logic [LANES-1:0]     granule_valid,
  output logic [LANES-1:0]     granule_ready,
  input  logic [LANES*128-1:0] granule_data,
  input  logic [LANES*30-1:0]  granule_pointer,
  input  logic [LANES-1:0]     granule_link,
  input  logic [LANES*30-1:0]  granule_link_pointer,

  input  logic                 record_push,
  input  logic [127:0]         record_data,
  output logic [3:0]           record_free,

  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [39:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic [3:0]           m_axi_awid,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  output logic [127:0]         m_axi_wdata,
  output logic [15:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  input  logic [1:0]           m_axi_bresp,

  output logic                 write_idle,
  output logic                 axi_error
);

  localparam int RECORD_DEPTH = 4;
  localparam int SOURCES = LANES + 1;   // lanes, then the record queue
  localparam int SLICES = 4;            // granule data slices with a grant of their own

  logic [127:0]       record_entry [RECORD_DEPTH];
  logic [1:0]         record_write_index;
  logic [1:0]         record_read_index;
  logic [3:0]         record_free_next;
  logic               record_waiting;
  logic               record_pop;
  logic [127:0]       record_head;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] masked_grant;
  logic [SOURCES-1:0] plain_grant;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] priority_next;
  logic               arbitrate;
  logic               accept;
  logic [127:0]       selected_data;
  logic [31:0]        selected_offset;
  logic               selected_link;
  logic [29:0]        selected_link_pointer;

  logic               stage_valid;
  logic               stage_record;
  logic [31:0]        stage_offset;
  logic [127:0]       stage_data;
  logic [127:0]       stage_write_data;
  logic               stage_sends_link;  // the stage holds the link write
  logic               stage_moves;
  logic [35:0]        stage_address;
  logic               stage_link;       // a link write follows the data write
  logic [29:0]        stage_link_pointer;
  logic               stage_free;

  logic [1:0]         address_valid;
  logic [35:0]        address_entry;
  logic               address_pop;
  logic               address_load_head;
  logic               address_load_tail;

  logic [1:0]         data_valid;
  logic [127:0]       data_entry;
  logic               data_pop;
  logic               data_load_head;
  logic               data_load_tail;

  logic [7:0]         outstanding;       // less the response in response_taken
  logic [7:0]         outstanding_next;
  logic               outstanding_full;
  logic               outstanding_none;
  logic               outstanding_room;  // fewer than 255 writes outstanding
  logic               response;
  logic               response_taken;

  logic               stage_clk;
  logic               address_head_clk;
  logic               address_tail_clk;
  logic               data_head_clk;
  logic               data_tail_clk;

  // RECORD QUEUE
  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    logic         entry_clk;
    logic [127:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_push && record_write_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= record_data;

    assign record_entry[entry] = stored;
  end

  assign record_free_next = record_free - 4'(record_push) + 4'(record_pop);

  // record_waiting is kept as a register of its own, because a compare on
  // record_free would stand at the head of the grant and of the 128-bit select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_index <= '0;
      record_read_index <= '0;
      record_free <= 4'(RECORD_DEPTH);
      record_waiting <= 1'b0;
    end else begin
      record_write_index <= record_write_index + 2'(record_push);
      record_read_index <= record_read_index + 2'(record_pop);
      record_free <= record_free_next;
      record_waiting <= record_free_next != 4'(RECORD_DEPTH);
    end
  end

  assign record_head = record_entry[record_read_index];

  // ROUND-ROBIN ARBITER
  // The stage register moves on registered queue state only, so the L2 ready
  // inputs never reach the lane handshakes.
  assign request = {record_waiting, granule_valid};
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + SOURCES'(1));
  assign plain_grant = request & (~request + SOURCES'(1));
  assign grant = |masked_request ? masked_grant : plain_grant;
  assign stage_free = !stage_valid || (stage_moves && !stage_link);
  assign arbitrate = stage_free;
  assign accept = arbitrate && |request;
  assign granule_ready = grant[LANES-1:0] & {LANES{arbitrate}};
  assign record_pop = grant[LANES] && arbitrate;

  assign priority_next = ~(grant | (grant - SOURCES'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (accept)
      priority_mask <= priority_next;
  end

  // SLICE GRANTS
  // A single grant drove all 191 select bits of a source through three
  // buffer levels, on the longest path of the block. Each 32-bit slice of the
  // granule data therefore takes its grant from a copy of the priority mask
  // of its own. keep stops synthesis from merging the copies, and with them
  // the grant logic.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SOURCES-1:0] mask;
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] slice_grant;
    logic [31:0]        slice_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        mask <= '1;
      else if (accept)
        mask <= priority_next;
    end

    assign masked = request & mask;
    assign slice_grant = |masked ? masked & (~masked + SOURCES'(1)) : plain_grant;

    always_comb begin
      slice_data = record_head[32*slice +: 32] & {32{slice_grant[LANES]}};
      for (int lane = 0; lane < LANES; lane++)
        slice_data = slice_data | (granule_data[128*lane + 32*slice +: 32] & {32{slice_grant[lane]}});
    end

    assign selected_data[32*slice +: 32] = slice_data;
  end

  always_comb begin
    selected_offset = record_head[63:32] & {32{grant[LANES]}};
    selected_link = 1'b0;
    selected_link_pointer = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_offset = selected_offset | ({2'b00, granule_pointer[30*lane +: 30]} & {32{grant[lane]}});
      selected_link = selected_link | (granule_link[lane] & grant[lane]);
      selected_link_pointer = selected_link_pointer | (granule_link_pointer[30*lane +: 30] & {30{grant[lane]}});
    end
  end

  // ADDRESS STAGE
  // The base is added one cycle after the grant to keep the 36-bit adder out
  // of the arbitration path.
  // A lane entry that fills its chunk carries the link, which the stage
  // sends as a second write to the next granule before it takes a new entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_link <= 1'b0;
      stage_sends_link <= 1'b0;
    end else if (arbitrate) begin
      stage_valid <= |request;
      stage_link <= selected_link;
      stage_sends_link <= 1'b0;
    end else if (stage_moves) begin
      stage_link <= 1'b0;
      stage_sends_link <= stage_link;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept || (stage_moves && stage_link)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (accept) begin
      stage_record <= grant[LANES];
      stage_offset <= selected_offset;
      stage_link_pointer <= selected_link_pointer;
    end else begin
      stage_offset <= stage_offset + 32'd1;
    end
  end

  // The granule select is the longest path of the block, so stage_data takes
  // it with no mux behind. The link write is formed at the queue input
  // instead. The stage clock also loads stage_data at the link write, which
  // is harmless, since nothing reads it before the next accept.
  always_ff @(posedge stage_clk)
    stage_data <= selected_data;

  assign stage_write_data = stage_sends_link ? {64'd0, 2'b00, stage_link_pointer, 32'hFFFF_FFFE} : stage_data;

  assign stage_moves = stage_valid && !address_valid[1] && !data_valid[1] && outstanding_room;
  assign stage_address = (stage_record ? cfg_record_base : cfg_list_base) + {4'b0000, stage_offset};

  // AW QUEUE
  // Two entries, the head being the output register.
  assign address_pop = address_valid[0] && m_axi_awready;
  assign address_load_head = (!address_valid[0] || address_pop) && (address_valid[1] || stage_moves);
  assign address_load_tail = stage_moves && address_valid[0] && !address_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= '0;
    end else begin
      address_valid[0] <= (address_valid[0] && !address_pop) || address_valid[1] || stage_moves;
      address_valid[1] <= address_valid[1] ? !address_pop : address_load_tail;
    end
  end

  clock_gate u_address_head_gate (
    .clk         (clk),
    .enable      (address_load_head),
    .test_enable (scan_en),
    .gated_clk   (address_head_clk)
  );

  always_ff @(posedge address_head_clk)
    m_axi_awaddr[39:4] <= address_valid[1] ? address_entry : stage_address;

  clock_gate u_address_tail_gate (
    .clk         (clk),
    .enable      (address_load_tail),
    .test_enable (scan_en),
    .gated_clk   (address_tail_clk)
  );

  always_ff @(posedge address_tail_clk)
    address_entry <= stage_address;

  assign m_axi_awvalid = address_valid[0];
  assign m_axi_awaddr[3:0] = 4'h0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awid = 4'h0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // W QUEUE
  assign data_pop = data_valid[0] && m_axi_wready;
  assign data_load_head = (!data_valid[0] || data_pop) && (data_valid[1] || stage_moves);
  assign data_load_tail = stage_moves && data_valid[0] && !data_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid[0] <= (data_valid[0] && !data_pop) || data_valid[1] || stage_moves;
      data_valid[1] <= data_valid[1] ? !data_pop : data_load_tail;
    end
  end

  clock_gate u_data_head_gate (
    .clk         (clk),
    .enable      (data_load_head),
    .test_enable (scan_en),
    .gated_clk   (data_head_clk)
  );

  always_ff @(posedge data_head_clk)
    m_axi_wdata <= data_valid[1] ? data_entry : stage_write_data;

  clock_gate u_data_tail_gate (
    .clk         (clk),
    .enable      (data_load_tail),
    .test_enable (scan_en),
    .gated_clk   (data_tail_clk)
  );

  always_ff @(posedge data_tail_clk)
    data_entry <= stage_write_data;

  assign m_axi_wvalid = data_valid[0];
  assign m_axi_wstrb = 16'hFFFF;
  assign m_axi_wlast = 1'b1;

  // RESPONSES
  // Responses are always taken, so the ready output is rst_n itself. It falls
  // in the first cycle of a reset and rises with the first cycle after it.
  // A response with nothing outstanding is taken and dropped.
  assign m_axi_bready = rst_n;
  assign response = m_axi_bvalid && !outstanding_none;

  // OUTSTANDING COUNT
  // m_axi_bvalid arrives late from L2, so a response is only registered in
  // its cycle and leaves the count one cycle later. Every reader takes the
  // count net of response_taken, so each sees a response in its own cycle.
  assign outstanding_none = outstanding == {7'd0, response_taken};
  assign outstanding_room = !outstanding_full || response_taken;
  assign outstanding_next = outstanding + 8'(stage_moves) - 8'(response_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      outstanding_full <= 1'b0;
      response_taken <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      outstanding_full <= outstanding_next == 8'hFF;
      response_taken <= response;
      axi_error <= response && m_axi_bresp != 2'b00;
    end
  end

  assign write_idle = !stage_valid && !address_valid[0] && !data_valid[0] && !record_waiting
                      && !(|granule_valid) && outstanding_none;

endmodule
