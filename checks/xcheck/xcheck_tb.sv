// Checks that no control output of the binner is unknown after reset.
`timescale 1ns/1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP binner
`endif

module xcheck_tb;
  localparam real PERIOD = 1.176;
  localparam int LIMIT = 3000;    // clk cycles before the run is abandoned

  // CLOCKS
  // lite_clk rises with every other clk edge, on odd edges when +phase=1.
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  int phase = 0;
  int cycle = 0;                  // clk rising edges so far

  initial begin
    void'($value$plusargs("phase=%d", phase));
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      cycle++;
      if (cycle % 2 == phase % 2)
        lite_clk = 1'b1;
      else
        lite_clk = 1'b0;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // PORTS
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  logic s_axis_tvalid = 1'b0;
  logic [255:0] s_axis_tdata = 'x;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;

  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire [3:0] m_axi_awid;
  wire [3:0] m_axi_awcache;
  wire [2:0] m_axi_awprot;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  wire [127:0] m_axi_wdata;
  wire [15:0] m_axi_wstrb;
  wire m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;
  logic [1:0] m_axi_bresp = 'x;
  logic [3:0] m_axi_bid = 'x;     // ignored by the block

  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = 'x;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = 'x;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;

  wire [47:0] scan_out;

  `DESIGN_TOP dut (
    .clk, .rst_n, .lite_clk, .lite_rst_n,
    .s_axis_tvalid, .s_axis_tready, .s_axis_tdata, .s_axis_tlast,
    .m_axi_awvalid, .m_axi_awready, .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst,
    .m_axi_awid, .m_axi_awcache, .m_axi_awprot,
    .m_axi_wvalid, .m_axi_wready, .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast,
    .m_axi_bvalid, .m_axi_bready, .m_axi_bresp, .m_axi_bid,
    .s_axil_awvalid, .s_axil_awready, .s_axil_awaddr,
    .s_axil_wvalid, .s_axil_wready, .s_axil_wdata, .s_axil_wstrb,
    .s_axil_bvalid, .s_axil_bready, .s_axil_bresp,
    .s_axil_arvalid, .s_axil_arready, .s_axil_araddr,
    .s_axil_rvalid, .s_axil_rready, .s_axil_rdata, .s_axil_rresp,
    .irq,
    .scan_en (1'b0),
    .scan_in (48'd0),
    .scan_out
  );

  // CONTROL OUTPUTS
  wire [31:0] handshakes = {s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, s_axil_awready,
                            s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
  wire [127:0] constants = {m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid, m_axi_awcache,
                            m_axi_awprot, m_axi_wstrb, m_axi_wlast, s_axil_bresp, s_axil_rresp, scan_out};
  string names [10] = '{"s_axis_tready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "s_axil_awready",
                        "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};

  // Outputs are sampled at each falling clk edge, from the first cycle in which both resets are high.
  // Icarus reports a variable bit select as unknown in $isunknown, so each bit is compared instead.
  logic checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < 10; i++) begin
        if (handshakes[9 - i] !== 1'b0 && handshakes[9 - i] !== 1'b1) begin
          unknown++;
          if (unknown <= 20)
            $display("cycle %0d: %s is %b", cycle, names[i], handshakes[9 - i]);
        end
      end
      if ($isunknown(constants)) begin
        unknown++;
        if (unknown <= 20)
          $display("cycle %0d: constant fields are %h", cycle, constants);
      end
    end
  end

  // L2 SLAVE
  // Every beat is accepted at once, and one OKAY response follows each complete write.
  int addresses = 0;
  int beats = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (m_axi_awvalid && m_axi_awready)
      addresses++;
    if (m_axi_wvalid && m_axi_wready)
      beats++;
    if (m_axi_bvalid && m_axi_bready)
      responses++;
    #0.1;
    if (checking) begin
      m_axi_awready = 1'b1;
      m_axi_wready = 1'b1;
    end
    m_axi_bvalid = responses < addresses && responses < beats;
    m_axi_bresp = m_axi_bvalid ? 2'b00 : 2'bxx;
  end

  // REGISTER ACCESS
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(posedge lite_clk);
    #0.1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    do @(posedge lite_clk); while (!s_axil_awready);
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    while (!s_axil_bvalid) @(posedge lite_clk);
    @(posedge lite_clk);
    #0.1;
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    @(posedge lite_clk);
    #0.1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    while (!s_axil_rvalid) @(posedge lite_clk);
    data = s_axil_rdata;
    @(posedge lite_clk);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_state(int state, string label);
    logic [31:0] status;
    do read_register(12'h008, status); while (status[2:0] !== state[2:0] && cycle < LIMIT);
    $display("cycle %0d: %s", cycle, label);
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    // Both resets for their minimum lengths, two clk edges and the lite_clk edge between them.
    repeat (2) @(posedge clk);
`ifdef XCHECK_EARLY_LITE_RESET
    // Fault: lite_rst_n is released before any lite_clk edge sees it.
    lite_rst_n = 1'b1;
`endif
    #0.1;
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    checking = 1'b1;
    $display("cycle %0d: resets released", cycle);

`ifdef XCHECK_UNKNOWN_INPUT
    // Fault: an unknown read valid for one lite_clk cycle.
    @(posedge lite_clk);
    #0.1;
    s_axil_arvalid = 1'bx;
    @(posedge lite_clk);
    #0.1;
    s_axil_arvalid = 1'b0;
`endif

    // Bank clear after rst_n, then a pass of one tile
    wait_state(0, "bank clear done, IDLE");
    write_register(12'h010, 32'h1F);
    write_register(12'h004, 32'h1);
    $display("cycle %0d: START written", cycle);
    wait_state(2, "RUN");

    // End-of-pass beat with garbage in its ignored fields
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tdata = 'x;
    s_axis_tdata[37] = 1'b1;
    do @(posedge clk); while (!s_axis_tready);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 'x;
    $display("cycle %0d: end-of-pass beat accepted", cycle);

    while (irq !== 1'b1 && cycle < LIMIT)
      @(posedge clk);
    $display("cycle %0d: irq after %0d writes and %0d responses", cycle, beats, responses);
    read_register(12'h00C, value);
    write_register(12'h00C, value);
    read_register(12'h008, value);
    repeat (40) @(posedge clk);

    if (cycle >= LIMIT)
      $display("XCHECK FAIL: the pass did not finish within %0d cycles", LIMIT);
    else if (unknown != 0)
      $display("XCHECK FAIL: %0d unknown samples in %0d cycles", unknown, checked);
    else
      $display("XCHECK PASS: %0d cycles after reset, no unknown control output", checked);
    $finish;
  end

  initial begin
    #(PERIOD * (LIMIT + 200));
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
