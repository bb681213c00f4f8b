// Measures the cycles from a patch's last beat to its first tile-state write.
module latency_tb #(
  parameter int LANES = 8
);

  localparam int  CLK_HALF_PS  = 588;
  localparam int  LITE_HALF_PS = 1176;
  localparam int  DRIVE_PS     = 100;
  localparam logic [39:0] LIST_BASE   = 40'h01_1000_0000;
  localparam logic [39:0] RECORD_BASE = 40'h01_2000_0000;
  localparam logic [31:0] END_MARK    = 32'hFFFF_FFFF;

  // CLOCKS
  // Both clocks rise together every other clk edge, as at the block's pins.
  logic clk      = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    #(CLK_HALF_PS);
    forever begin
      clk = ~clk;
      #(CLK_HALF_PS);
    end
  end

  initial begin
    #(CLK_HALF_PS);
    forever begin
      lite_clk = ~lite_clk;
      #(LITE_HALF_PS);
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awid;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp = 2'b00;
  logic [3:0]   m_axi_bid = 4'd0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  // The four-lane block is this core with LANES = 4 behind a wrapper of its own ports.
  binner #(
    .LANES (LANES)
  ) dut (
    .*
  );

  int failures = 0;

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: seen %h, expected %h", what, seen, expected);
      failures++;
    end
  endtask

  // L2 MODEL
  // Always ready. Inputs are sampled at the falling edge, so a valid seen
  // there is taken at the next rising edge.
  logic [39:0]  address_queue [$];
  logic [127:0] data_queue [$];
  logic [127:0] memory [logic [39:0]];
  int           writes = 0;
  int           responses_owed = 0;
  logic         response_taken = 1'b0;

  always @(negedge clk) begin
    if (rst_n && m_axi_awvalid)
      address_queue.push_back(m_axi_awaddr);
    if (rst_n && m_axi_wvalid)
      data_queue.push_back(m_axi_wdata);
    response_taken = m_axi_bvalid && m_axi_bready;
    if (rst_n && m_axi_awvalid)
      check("awlen awsize awburst awid awcache awprot",
            {m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid, m_axi_awcache, m_axi_awprot},
            {8'd0, 3'd4, 2'b01, 4'd0, 4'b0011, 3'd0});
    if (rst_n && m_axi_wvalid)
      check("wstrb wlast", {m_axi_wstrb, m_axi_wlast}, {16'hFFFF, 1'b1});
  end

  always @(posedge clk) begin
    #(DRIVE_PS);
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      logic [39:0] address;
      address = address_queue.pop_front();
      if (memory.exists(address)) begin
        $display("FAIL address %h written twice", address);
        failures++;
      end
      memory[address] = data_queue.pop_front();
      writes++;
      responses_owed++;
    end
    if (response_taken) begin
      responses_owed--;
      m_axi_bvalid = 1'b0;
    end
    if (responses_owed > 0)
      m_axi_bvalid = 1'b1;
  end

  // REGISTER ACCESS
  // A falling edge of lite_clk is a rising edge of clk, so every task ends
  // off the edge to keep the stream driver clear of it.
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge lite_clk);
    #(DRIVE_PS);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    do
      @(negedge lite_clk);
    while (!s_axil_awready);
    @(posedge lite_clk);
    #(DRIVE_PS);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    do
      @(negedge lite_clk);
    while (!s_axil_bvalid);
    #(DRIVE_PS);
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge lite_clk);
    #(DRIVE_PS);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    do
      @(negedge lite_clk);
    while (!s_axil_arready);
    @(posedge lite_clk);
    #(DRIVE_PS);
    s_axil_arvalid = 1'b0;
    do
      @(negedge lite_clk);
    while (!s_axil_rvalid);
    data = s_axil_rdata;
    #(DRIVE_PS);
  endtask

  task automatic wait_state(input logic [2:0] state);
    logic [31:0] status;
    int          polls = 0;
    do begin
      lite_read(12'h008, status);
      polls++;
    end while (status[2:0] != state && polls < 2000);
    check("STATUS state", 128'(status[2:0]), 128'(state));
  endtask

  // STREAM
  task automatic send_beat(input logic [255:0] data, input logic last);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    do
      @(negedge clk);
    while (!s_axis_tready);
    @(posedge clk);
    #(DRIVE_PS);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [255:0] header(input logic [31:0] id, input int count);
    header = '0;
    header[31:0]  = id;
    header[36:32] = 5'(count);
    header[79:64] = 16'h3C00;    // scale 1.0, bound 0
  endfunction

  function automatic logic [63:0] point(input int x_pixels, input int y_pixels);
    point = {16'h8000, 24'(y_pixels * 256), 24'(x_pixels * 256)};
  endfunction

  function automatic logic [39:0] granule_address(input int tx, input int ty);
    granule_address = LIST_BASE + 40'((64 * ty + tx) << 3) * 40'd16;
  endfunction

  // BANK WRITE PROBES
  // A bank write strobe seen at the falling edge lands at the next rising edge. Each write is
  // charged to the patch that owns its tile.
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  int               tile_owner [2048];
  time              first_write_edge [$];

  if (LANES == 4) begin : g_dual_probe
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_write[2*lane+bank] = dut.g_dual_lane[lane].u_lane.g_banks[bank].u_bank.enable
                                         && dut.g_dual_lane[lane].u_lane.g_banks[bank].u_bank.write;
        assign bank_address[2*lane+bank] = dut.g_dual_lane[lane].u_lane.g_banks[bank].u_bank.address;
      end
    end
  end else begin : g_probe
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign bank_write[lane] = dut.g_lane[lane].u_lane.u_bank.enable && dut.g_lane[lane].u_lane.u_bank.write;
      assign bank_address[lane] = dut.g_lane[lane].u_lane.u_bank.address;
    end
  end

  // Tile of a bank address, with the bank numbered lane * 2 + bank at four lanes
  function automatic int tile_of(input int index, input logic [7:0] address);
    int tx;
    int ty;
    if (LANES == 4) begin
      tx = 4 * int'(address[3:0]) + 2 * (index % 2) + (index / 2) % 2;
      ty = 2 * int'(address[7:4]) + index / 4;
    end else begin
      tx = 4 * int'(address[3:0]) + index % 4;
      ty = 2 * int'(address[7:4]) + index / 4;
    end
    return 64 * ty + tx;
  endfunction

  initial
    foreach (tile_owner[t])
      tile_owner[t] = -1;

  always @(negedge clk) begin
    int owner;
    if (!dut.clear_valid)
      for (int index = 0; index < 8; index++)
        if (bank_write[index]) begin
          owner = tile_owner[tile_of(index, bank_address[index])];
          if (owner >= 0 && first_write_edge[owner] == 0)
            first_write_edge[owner] = $time + CLK_HALF_PS;
        end
  end

  // Patch `index` owns every tile of its footprint from now on
  function automatic void claim(input int index, input int tx0, input int ty0, input int tx1, input int ty1);
    while (first_write_edge.size() <= index)
      first_write_edge.push_back(0);
    for (int ty = ty0; ty <= ty1; ty++)
      for (int tx = tx0; tx <= tx1; tx++)
        tile_owner[64 * ty + tx] = index;
  endfunction

  // TEST
  int   limit = 18;
  int   worst = 0;
  int   patches = 0;
  logic [31:0] value;

  function automatic int latency_of(input int index, input time accept_edge);
    return int'((first_write_edge[index] - accept_edge) / (2 * CLK_HALF_PS));
  endfunction

  // Sends the beats of one patch without a gap and returns the edge that takes its last beat
  task automatic send_patch(input int count, input int x_pixels[16], input int y_pixels[16],
                            output time accept_edge);
    logic [255:0] beat;
    int           beats;
    send_beat(header(32'h100 + 32'(patches), count), 1'b0);
    beats = (count + 3) / 4;
    for (int b = 0; b < beats; b++) begin
      beat = '0;
      for (int k = 0; k < 4; k++)
        if (4 * b + k < count)
          beat[64*k +: 64] = point(x_pixels[4*b+k], y_pixels[4*b+k]);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat;
      s_axis_tlast  = b == beats - 1;
      do
        @(negedge clk);
      while (!s_axis_tready);
      @(posedge clk);
      accept_edge = $time;
      #(DRIVE_PS);
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic wait_written(input int index);
    int waited = 0;
    while (first_write_edge[index] == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (first_write_edge[index] == 0) begin
      $display("FAIL patch %0d never reached a bank", index);
      failures++;
    end
  endtask

  // One patch to an idle walker, with the bound FIFO empty
  task automatic measure(input string name, input int count, input int x_pixels, input int y_pixels, input int offset);
    int  xs[16];
    int  ys[16];
    int  cycles;
    time accept_edge;
    for (int i = 0; i < 16; i++) begin
      xs[i] = x_pixels + i % 4;
      ys[i] = y_pixels + i / 4;
    end
    repeat (200 + offset)
      @(posedge clk);
    #(DRIVE_PS);
    claim(patches, x_pixels / 32, y_pixels / 32, (x_pixels + 3) / 32, (y_pixels + (count - 1) / 4) / 32);
    send_patch(count, xs, ys, accept_edge);
    wait_written(patches);
    cycles = latency_of(patches, accept_edge);
    patches++;
    $display("%s: %0d cycles", name, cycles);
    if (cycles > worst)
      worst = cycles;
  endtask

  // Rated patches back to back: 16 points and a 3x4 footprint on two group rows of one 4-wide
  // column, so the last beats come five cycles apart
  task automatic measure_rated(input int count);
    int  xs[16];
    int  ys[16];
    int  first;
    int  cycles;
    int  column;
    int  row;
    int  rated_worst;
    time accept_edge [$];
    time edge_taken;
    first = patches;
    rated_worst = 0;
    for (int k = 0; k < count; k++) begin
      column = 4 * (k % 16) + k / 16 % 2;
      row = 4 * (k / 16 % 8);
      for (int i = 0; i < 16; i++) begin
        xs[i] = 32 * column + 5 + (i * 7) % 80;
        ys[i] = 32 * row + 5 + (i * 13) % 110;
      end
      xs[0] = 32 * column + 3;
      ys[0] = 32 * row + 3;
      xs[15] = 32 * (column + 2) + 28;
      ys[15] = 32 * (row + 3) + 28;
      claim(patches, column, row, column + 2, row + 3);
      send_patch(16, xs, ys, edge_taken);
      accept_edge.push_back(edge_taken);
      patches++;
    end
    for (int k = 0; k < count; k++) begin
      wait_written(first + k);
      cycles = latency_of(first + k, accept_edge[k]);
      if (k > 0 && accept_edge[k] - accept_edge[k-1] != 5 * 2 * CLK_HALF_PS) begin
        $display("FAIL rated patch %0d: last beat %0d cycles after the one before", k,
                 (accept_edge[k] - accept_edge[k-1]) / (2 * CLK_HALF_PS));
        failures++;
      end
      if (cycles > rated_worst)
        rated_worst = cycles;
    end
    $display("%0d rated patches back to back: worst %0d cycles", count, rated_worst);
    if (rated_worst > worst)
      worst = rated_worst;
  endtask

  // A 1x1 patch of `count` points right behind a 3x4 footprint at any tile offset: its header follows
  // the footprint's last beat at once, so its record finds the bound FIFO empty while the walker may
  // still step the footprint's groups. The shortest patch, three points in one beat, arrives soonest.
  // The requirement's latency holds for footprints wherever they lie.
  task automatic measure_behind(input int tx0, input int ty0, input int px, input int py, input int count);
    int  xs[16];
    int  ys[16];
    int  cycles;
    time first_edge;
    time second_edge;
    for (int i = 0; i < 16; i++) begin
      xs[i] = 32 * tx0 + 5 + (i * 7) % 80;
      ys[i] = 32 * ty0 + 5 + (i * 13) % 110;
    end
    xs[0] = 32 * tx0 + 3;
    ys[0] = 32 * ty0 + 3;
    xs[15] = 32 * (tx0 + 2) + 28;
    ys[15] = 32 * (ty0 + 3) + 28;
    repeat (200)
      @(posedge clk);
    #(DRIVE_PS);
    claim(patches, tx0, ty0, tx0 + 2, ty0 + 3);
    send_patch(16, xs, ys, first_edge);
    patches++;
    for (int i = 0; i < 16; i++) begin
      xs[i] = 32 * px + 5 + i % 4;
      ys[i] = 32 * py + 5 + i / 4;
    end
    claim(patches, px, py, px, py);
    send_patch(count, xs, ys, second_edge);
    if (second_edge - first_edge != time'((count + 3) / 4 + 1) * 2 * CLK_HALF_PS) begin
      $display("FAIL patch behind the footprint at tile %0d, %0d: last beat %0d cycles after the footprint's",
               tx0, ty0, (second_edge - first_edge) / (2 * CLK_HALF_PS));
      failures++;
    end
    wait_written(patches - 1);
    wait_written(patches);
    cycles = latency_of(patches, second_edge);
    patches++;
    $display("1x1 patch of %0d points at tile %0d, %0d behind the 3x4 footprint at tiles x %0d to %0d, y %0d to %0d: %0d cycles",
             count, px, py, tx0, tx0 + 2, ty0, ty0 + 3, cycles);
    if (cycles > worst)
      worst = cycles;
  endtask

  initial begin
    #(60_000_000);
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (8)
      @(posedge clk);
    #(DRIVE_PS);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait_state(3'd0);

    lite_write(12'h018, 32'h001F_003F);
    lite_write(12'h020, LIST_BASE[31:0]);
    lite_write(12'h028, RECORD_BASE[31:0]);
    lite_write(12'h030, 32'd4096);
    lite_write(12'h004, 32'd1);
    wait_state(3'd2);

    // Point counts of one to four beats, footprints in different lanes,
    // and both issue parities.
    measure("3 points, even start", 3, 100, 100, 0);
    measure("3 points, odd start", 3, 300, 200, 1);
    measure("8 points, even start", 8, 40, 40, 0);
    measure("8 points, odd start", 8, 70, 40, 1);
    measure("16 points, even start", 16, 500, 300, 0);
    measure("16 points, odd start", 16, 990, 500, 1);

    // Rated traffic: every patch arrives while the walker may still step the one before.
    repeat (200)
      @(posedge clk);
    #(DRIVE_PS);
    measure_rated(48);

    // Footprints off the group grid: the review's case at x 2 to 4, y 1 to 4, and others, with the
    // 1x1 patch in tiles of both group parities, of 16 points and of the shortest three.
    for (int count = 16; count >= 3; count -= 13) begin
      measure_behind(2, 1, 40, 20, count);
      measure_behind(2, 1, 41, 21, count);
      measure_behind(5, 2, 42, 20, count);
      measure_behind(9, 7, 43, 21, count);
      measure_behind(13, 11, 40, 21, count);
      measure_behind(3, 3, 41, 20, count);
      measure_behind(6, 5, 40, 21, count);
    end

    // Every footprint offset in x modulo 4 and in y modulo 2, with the patch behind in each of
    // the eight lanes, or each lane and bank at four lanes.
    for (int count = 16; count >= 3; count -= 13)
      for (int offset = 0; offset < 8; offset++)
        for (int tile = 0; tile < 8; tile++)
          measure_behind(4 + offset % 4, 2 + offset / 4, 40 + tile % 4, 20 + tile / 4, count);

    $display("latency at %0d lanes %0d cycles, limit %0d", LANES, worst, limit);
    if (failures == 0 && worst <= limit)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
