`timescale 1ns/1ps

module binner_tb;

  // DUT PORTS
  logic         clk;
  logic         lite_clk;
  logic         rst_n;
  logic         lite_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awid;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic [3:0]   m_axi_bid;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         scan_en;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  binner_bench #(
    .LANES (8)
  ) bench (
    .*
  );

  binner dut (
    .*
  );

endmodule

// The bench proper, shared with the four-lane block's top
module binner_bench #(
  parameter int LANES = 8
) (
  output logic         clk = 1'b0,
  output logic         lite_clk = 1'b0,
  output logic         rst_n = 1'b0,
  output logic         lite_rst_n = 1'b0,

  // PATCH STREAM
  output logic         s_axis_tvalid = 1'b0,
  input  logic         s_axis_tready,
  output logic [255:0] s_axis_tdata = '0,
  output logic         s_axis_tlast = 1'b0,

  // L2 WRITE SLAVE
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready = 1'b0,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic [3:0]   m_axi_awid,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready = 1'b0,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  output logic         m_axi_bvalid = 1'b0,
  input  logic         m_axi_bready,
  output logic [1:0]   m_axi_bresp = 2'b00,
  output logic [3:0]   m_axi_bid = 4'h0,

  // AXI4-LITE MASTER
  output logic         s_axil_awvalid = 1'b0,
  input  logic         s_axil_awready,
  output logic [11:0]  s_axil_awaddr = '0,
  output logic         s_axil_wvalid = 1'b0,
  input  logic         s_axil_wready,
  output logic [31:0]  s_axil_wdata = '0,
  output logic [3:0]   s_axil_wstrb = '0,
  input  logic         s_axil_bvalid,
  output logic         s_axil_bready = 1'b0,
  input  logic [1:0]   s_axil_bresp,
  output logic         s_axil_arvalid = 1'b0,
  input  logic         s_axil_arready,
  output logic [11:0]  s_axil_araddr = '0,
  input  logic         s_axil_rvalid,
  output logic         s_axil_rready = 1'b0,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp,

  input  logic         irq,
  output logic         scan_en = 1'b0,
  output logic [47:0]  scan_in = '0,
  input  logic [47:0]  scan_out
);
  import binner_ref_pkg::*;

  localparam bit [31:0] ID_EXPECTED = id_value_of(LANES);

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  longint cycle = 0;              // index of the current clk edge, lite_clk rises on even ones

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RESULTS
  int failures = 0;
  longint watchdog_cycles = 300000;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 12)
      $display("BENCH FAIL: %s (clk cycle %0d, %0t)", reason, cycle, $realtime);
    if (failures == 12) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
      $finish;
    end

  // RANDOM NUMBERS
  // A private generator keeps the stimulus of a seed fixed whatever the simulator seeds.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  // STREAM MASTER
  typedef struct packed {
    logic last;
    logic [255:0] data;
  } beat_t;

  beat_t stream_queue[$];
  int stream_gap_pct = 0;
  bit stream_probe = 1'b0;        // offer a beat that no open pass may take
  bit probe_offered = 1'b0;
  int stream_accepted = 0;
  int first_patch_end = -1;       // indices of the last beats of the first and last timed patches
  int last_patch_end = -1;
  longint first_patch_cycle = -1;
  longint last_patch_cycle = -1;

  always @(posedge clk) begin
    bit take;
    beat_t next;
    take = s_axis_tvalid && s_axis_tready && rst_n;
    if (take) begin
      if (probe_offered)
        fail("s_axis_tready took a beat while no pass was open");
      if (stream_accepted == first_patch_end)
        first_patch_cycle = cycle;
      if (stream_accepted == last_patch_end)
        last_patch_cycle = cycle;
      stream_accepted++;
    end
    if (!rst_n) begin
      s_axis_tvalid <= stream_probe;
      s_axis_tdata <= header_beat(32'h0000_0101, 3, 16'h0, 16'h0);
      s_axis_tlast <= 1'b0;
      probe_offered <= stream_probe;
    end else if (!s_axis_tvalid || take || probe_offered) begin
      if (stream_queue.size() > 0 && !(stream_gap_pct > 0 && chance(stream_gap_pct))) begin
        next = stream_queue.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= next.data;
        s_axis_tlast <= next.last;
        probe_offered <= 1'b0;
      end else if (stream_probe && stream_queue.size() == 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= header_beat(32'h0000_0101, 3, 16'h0, 16'h0);
        s_axis_tlast <= 1'b0;
        probe_offered <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
        probe_offered <= 1'b0;
      end
    end
  end

  // L2 WRITE SLAVE
  typedef struct {
    longint due;
    bit [1:0] resp;
  } response_t;

  bit [39:0] aw_queue[$];
  bit [127:0] w_queue[$];
  longint w_cycles[$];            // cycle in which each queued W beat was accepted
  response_t b_queue[$];
  bit [127:0] l2_image[bit [39:0]];
  int l2_writes = 0;
  int aw_accepted = 0;
  int w_accepted = 0;
  int b_accepted = 0;
  int b_real = 0;
  int max_outstanding = 0;
  int b_errors = 0;
  longint last_write_cycle = 0;
  longint b_last_due = 0;
  bit b_offered_real = 1'b0;

  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  bit hold_aw = 1'b0;
  bit hold_w = 1'b0;
  bit hold_b = 1'b0;
  int b_latency_min = 1;
  int b_latency_max = 8;
  int b_error_pct = 0;
  int spurious_b = 0;
  bit stray_b_after_reset = 1'b0;  // offer a response in the first cycle after rst_n
  int b_error_from = 0;           // writes of a pass from this number on get SLVERR, 0 for none
  longint aw_take_cycle = -1;
  longint w_take_cycle = -1;
  longint b_take_cycle = -1;
  bit [39:0] first_record_address = '0;  // bound records whose W beats are timed
  bit [39:0] last_record_address = '0;
  longint first_record_cycle = -1;
  longint last_record_cycle = -1;

  always @(posedge clk) begin
    response_t response;
    bit [39:0] address;
    bit [127:0] data;
    longint write_cycle;
    int owed;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      w_cycles.delete();
      b_queue.delete();
      m_axi_bvalid <= stray_b_after_reset;
      m_axi_bresp <= 2'b00;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      b_offered_real <= 1'b0;
      aw_accepted = 0;
      w_accepted = 0;
      b_real = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awaddr[3:0] != 4'h0)
          fail($sformatf("m_axi_awaddr %h is not 16-byte aligned", m_axi_awaddr));
        aw_queue.push_back(m_axi_awaddr);
        aw_accepted++;
        aw_take_cycle = cycle;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_queue.push_back(m_axi_wdata);
        w_cycles.push_back(cycle);
        w_accepted++;
        w_take_cycle = cycle;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_accepted++;
        b_take_cycle = cycle;
        if (b_offered_real)
          b_real++;
      end
      owed = (aw_accepted > w_accepted ? aw_accepted : w_accepted) - b_real;
      if (owed > max_outstanding)
        max_outstanding = owed;
      if (owed > 255)
        fail($sformatf("%0d writes outstanding, more than 255", owed));

      // pair AW and W in order
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address = aw_queue.pop_front();
        data = w_queue.pop_front();
        write_cycle = w_cycles.pop_front();
        if (l2_image.exists(address))
          fail($sformatf("address %h written twice in one pass", address));
        l2_image[address] = data;
        l2_writes++;
        last_write_cycle = cycle;
        if (address == first_record_address)
          first_record_cycle = write_cycle;
        if (address == last_record_address)
          last_record_cycle = write_cycle;
        response.due = cycle + urange(b_latency_min, b_latency_max);
        if (response.due < b_last_due)
          response.due = b_last_due;
        b_last_due = response.due;
        response.resp = 2'b00;
        if (b_error_pct > 0 && chance(b_error_pct)) begin
          response.resp = chance(50) ? 2'b10 : 2'b11;
          b_errors++;
        end
        if (b_error_from > 0 && l2_writes >= b_error_from) begin
          response.resp = 2'b10;
          b_errors++;
        end
        b_queue.push_back(response);
      end

      // responses
      if (!m_axi_bvalid || m_axi_bready) begin
        if (!hold_b && b_queue.size() > 0 && b_queue[0].due <= cycle) begin
          response = b_queue.pop_front();
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= response.resp;
          m_axi_bid <= 4'(random32());
          b_offered_real <= 1'b1;
        end else if (spurious_b > 0 && b_queue.size() == 0 && aw_queue.size() == 0
                     && w_queue.size() == 0) begin
          spurious_b--;
          m_axi_bvalid <= 1'b1;
          m_axi_bresp <= 2'b00;
          m_axi_bid <= 4'(random32());
          b_offered_real <= 1'b0;
        end else begin
          // bresp is undefined without bvalid, so it is not left at OKAY
          m_axi_bvalid <= 1'b0;
          m_axi_bresp <= 2'(cycle);
          b_offered_real <= 1'b0;
        end
      end

      m_axi_awready <= !hold_aw && (aw_ready_pct >= 100 || chance(aw_ready_pct));
      m_axi_wready <= !hold_w && (w_ready_pct >= 100 || chance(w_ready_pct));
    end
  end

  function automatic bit l2_quiet();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && !m_axi_bvalid
           && aw_accepted == w_accepted;
  endfunction

  function automatic void l2_open_pass();
    l2_image.delete();
    l2_writes = 0;
    first_record_cycle = -1;
    last_record_cycle = -1;
  endfunction

  function automatic void l2_always_ready();
    aw_ready_pct = 100;
    w_ready_pct = 100;
    hold_aw = 1'b0;
    hold_w = 1'b0;
    hold_b = 1'b0;
    b_latency_min = 1;
    b_latency_max = 8;
    b_error_pct = 0;
    b_error_from = 0;
  endfunction

  // CORE PORT CHECKS
  int core_reset_run = 0;         // reset edges in a row before this one
  bit core_defined = 1'b0;
  bit prev_rst_n = 1'b0;
  bit prev_awvalid = 1'b0;
  bit prev_awready = 1'b0;
  bit [39:0] prev_awaddr = '0;
  bit prev_wvalid = 1'b0;
  bit prev_wready = 1'b0;
  bit [127:0] prev_wdata = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while rst_n is low");
      if (m_axi_bready !== 1'b0)
        fail("m_axi_bready is not low while rst_n is low");
      if (core_reset_run >= 1 && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0))
        fail("m_axi_awvalid or m_axi_wvalid high during rst_n");
    end
    if (core_defined) begin
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
        fail("unknown value on a core valid or ready output");
      if (m_axi_awvalid && $isunknown(m_axi_awaddr))
        fail("unknown m_axi_awaddr while m_axi_awvalid is high");
      if (m_axi_wvalid && $isunknown(m_axi_wdata))
        fail("unknown m_axi_wdata while m_axi_wvalid is high");
      if (m_axi_awlen !== 8'd0 || m_axi_awsize !== 3'd4 || m_axi_awburst !== 2'd1
          || m_axi_awid !== 4'd0 || m_axi_awcache !== 4'b0011 || m_axi_awprot !== 3'd0)
        fail($sformatf("AW constants wrong: len %h size %h burst %h id %h cache %h prot %h",
                       m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid, m_axi_awcache,
                       m_axi_awprot));
      if (m_axi_wstrb !== 16'hFFFF || m_axi_wlast !== 1'b1)
        fail($sformatf("W constants wrong: wstrb %h wlast %b", m_axi_wstrb, m_axi_wlast));
      if (rst_n && m_axi_bready !== 1'b1)
        fail("m_axi_bready is low while rst_n is high");
      if (prev_rst_n && prev_awvalid && !prev_awready
          && (m_axi_awvalid !== 1'b1 || m_axi_awaddr !== prev_awaddr))
        fail($sformatf("AW withdrawn or changed before acceptance (was %h)", prev_awaddr));
      if (prev_rst_n && prev_wvalid && !prev_wready
          && (m_axi_wvalid !== 1'b1 || m_axi_wdata !== prev_wdata))
        fail("W withdrawn or changed before acceptance");
    end
    core_reset_run = rst_n ? 0 : core_reset_run + 1;
    if (!rst_n)
      core_defined = 1'b1;
    prev_rst_n = rst_n;
    prev_awvalid = m_axi_awvalid;
    prev_awready = m_axi_awready;
    prev_awaddr = m_axi_awaddr;
    prev_wvalid = m_axi_wvalid;
    prev_wready = m_axi_wready;
    prev_wdata = m_axi_wdata;
  end

  // REGISTER SHADOW AND AXI4-LITE CHECKS
  register_file_t shadow;
  bit [4:0] allowed_irq = 5'h0;   // events that may be pending in IRQ_STATUS
  bit [4:0] enable_after_1 = 5'h0;
  bit [4:0] enable_after_2 = 5'h0;
  bit [4:0] allowed_after_1 = 5'h0;
  bit [4:0] allowed_after_2 = 5'h0;
  int lite_reset_run = 0;
  bit lite_defined = 1'b0;
  bit lp_rst = 1'b0;
  bit lp_awvalid = 1'b0;
  bit lp_wvalid = 1'b0;
  bit lp_awready = 1'b0;
  bit lp_bvalid = 1'b0;
  bit lp_bready = 1'b0;
  bit lp_arvalid = 1'b0;
  bit lp_arready = 1'b0;
  bit lp_rvalid = 1'b0;
  bit lp_rready = 1'b0;
  bit [31:0] lp_rdata = '0;
  bit read_expect_valid = 1'b0;
  bit read_expect_exact = 1'b0;
  bit [31:0] read_expect_value = '0;
  bit [31:0] read_expect_zero = '0;  // bits that must read 0
  bit [11:0] read_expect_address = '0;
  bit [11:0] write_expect_address = '0;
  bit [1:0] read_response = RESP_OKAY;   // code held on s_axil_rresp
  bit [1:0] write_response = RESP_OKAY;  // code held on s_axil_bresp
  longint write_edge = -1;
  longint read_edge = -1;
  longint command_edge = -1;
  bit [2:0] command_bits = '0;
  longint irq_first_high = -1;

  initial
    for (int i = 0; i < 20; i++)
      shadow[i] = register_reset(12'(4 * i));

  function automatic bit is_rw(bit [11:0] address);
    return address[1:0] == 2'b00 && address < 12'h050 && register_mask(address) != 0;
  endfunction

  bit trace = 1'b0;

  always @(posedge lite_clk)
    if (trace)
      $display("lite %0d: rst %b aw %b%b w %b%b b %b%b ar %b%b r %b%b data %h irq %b", cycle,
               lite_rst_n, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready,
               s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready, s_axil_rvalid,
               s_axil_rready, s_axil_rdata, irq);

  always @(posedge lite_clk) begin
    bit write_take;
    bit read_take;
    bit expect_ready;
    bit expect_valid;
    if (!lite_rst_n) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("an AXI4-Lite ready is high while lite_rst_n is low");
      if (lite_reset_run >= 1 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("s_axil_bvalid or s_axil_rvalid high during lite_rst_n");
      if (lite_reset_run >= 1 && irq !== 1'b0)
        fail("irq high during lite_rst_n");
    end
    if (lite_defined) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                      s_axil_rvalid, irq}))
        fail("unknown value on an AXI4-Lite control output or irq");
      if (s_axil_awready !== s_axil_wready)
        fail("s_axil_awready and s_axil_wready differ");
      expect_ready = lite_rst_n && lp_rst && lp_awvalid && lp_wvalid && !lp_bvalid && !lp_awready;
      if (s_axil_awready !== expect_ready)
        fail($sformatf("s_axil_awready is %b, expected %b", s_axil_awready, expect_ready));
      expect_valid = lp_rst && ((lp_awvalid && lp_wvalid && lp_awready) || (lp_bvalid && !lp_bready));
      if (s_axil_bvalid !== expect_valid)
        fail($sformatf("s_axil_bvalid is %b, expected %b", s_axil_bvalid, expect_valid));
      if (s_axil_bvalid && s_axil_bresp !== write_response)
        fail($sformatf("write to %h answered %b, expected %b", write_expect_address, s_axil_bresp,
                       write_response));
      else if (s_axil_bresp !== write_response)
        fail($sformatf("s_axil_bresp is %b between writes, expected %b held", s_axil_bresp,
                       write_response));
      expect_ready = lite_rst_n && lp_rst && lp_arvalid && !lp_rvalid && !lp_arready;
      if (s_axil_arready !== expect_ready)
        fail($sformatf("s_axil_arready is %b, expected %b", s_axil_arready, expect_ready));
      expect_valid = lp_rst && ((lp_arvalid && lp_arready) || (lp_rvalid && !lp_rready));
      if (s_axil_rvalid !== expect_valid)
        fail($sformatf("s_axil_rvalid is %b, expected %b", s_axil_rvalid, expect_valid));
      if (s_axil_rvalid && s_axil_rresp !== read_response)
        fail($sformatf("read of %h answered %b, expected %b", read_expect_address, s_axil_rresp,
                       read_response));
      else if (s_axil_rresp !== read_response)
        fail($sformatf("s_axil_rresp is %b between reads, expected %b held", s_axil_rresp,
                       read_response));
      if (lp_rst && lp_rvalid && !lp_rready && s_axil_rdata !== lp_rdata)
        fail("s_axil_rdata changed while s_axil_rvalid waited");
      if (irq === 1'b1 && (enable_after_2 & allowed_after_2) == 0)
        fail($sformatf("irq high with IRQ_ENABLE %h and only events %h possible", enable_after_2,
                       allowed_after_2));
      if (irq === 1'b1 && irq_first_high < 0)
        irq_first_high = cycle;

      // read data
      if (s_axil_rvalid && s_axil_rready && lite_rst_n) begin
        if (!read_expect_valid)
          fail("read data without a read");
        else begin
          if (read_expect_exact && s_axil_rdata !== read_expect_value)
            fail($sformatf("register %h read %h, expected %h", read_expect_address, s_axil_rdata,
                           read_expect_value));
          if ((s_axil_rdata & read_expect_zero) != 0)
            fail($sformatf("register %h read %h, reserved or impossible bits set",
                           read_expect_address, s_axil_rdata));
        end
        read_expect_valid = 1'b0;
      end
    end

    write_take = lite_rst_n && s_axil_awvalid && s_axil_wvalid && s_axil_awready;
    read_take = lite_rst_n && s_axil_arvalid && s_axil_arready;

    // expectation of a read taken now sees the registers before a write taken now
    if (read_take) begin
      read_edge = cycle;
      read_expect_valid = 1'b1;
      read_expect_address = s_axil_araddr;
      read_expect_exact = 1'b0;
      read_expect_zero = 32'h0;
      read_response = expected_response(s_axil_araddr);
      if (is_rw(s_axil_araddr)) begin
        read_expect_exact = 1'b1;
        read_expect_value = shadow[s_axil_araddr >> 2];
      end else if (s_axil_araddr == REG_ID) begin
        read_expect_exact = 1'b1;
        read_expect_value = ID_EXPECTED;
      end else if (s_axil_araddr == REG_CONTROL || !address_mapped(s_axil_araddr)) begin
        read_expect_exact = 1'b1;
        read_expect_value = 32'h0;
      end else if (s_axil_araddr == REG_STATUS) begin
        read_expect_zero = 32'hFFFF_FFE0;
      end else if (s_axil_araddr == REG_IRQ_STATUS) begin
        read_expect_zero = ~{27'h0, allowed_irq};
      end else if (s_axil_araddr == REG_POOL_NEXT) begin
        read_expect_zero = 32'hFF00_0000;
      end
    end

    if (write_take) begin
      write_edge = cycle;
      write_expect_address = s_axil_awaddr;
      write_response = expected_response(s_axil_awaddr);
      if (is_rw(s_axil_awaddr))
        shadow[s_axil_awaddr >> 2] = register_merge(s_axil_awaddr, shadow[s_axil_awaddr >> 2],
                                                    s_axil_wdata, s_axil_wstrb);
      if (s_axil_awaddr == REG_CONTROL && s_axil_wstrb[0] && s_axil_wdata[2:0] != 0) begin
        command_edge = cycle;
        command_bits = s_axil_wdata[2:0];
      end
    end

    if (!lite_rst_n) begin
      for (int i = 0; i < 20; i++)
        shadow[i] = register_reset(12'(4 * i));
      read_response = RESP_OKAY;
      write_response = RESP_OKAY;
    end

    enable_after_2 = enable_after_1;
    enable_after_1 = lite_rst_n ? shadow[REG_IRQ_ENABLE >> 2][4:0] : 5'h0;
    allowed_after_2 = allowed_after_1;
    allowed_after_1 = allowed_irq;

    lite_reset_run = lite_rst_n ? 0 : lite_reset_run + 1;
    if (!lite_rst_n)
      lite_defined = 1'b1;
    lp_rst = lite_rst_n;
    lp_awvalid = s_axil_awvalid;
    lp_wvalid = s_axil_wvalid;
    lp_awready = s_axil_awready;
    lp_bvalid = s_axil_bvalid;
    lp_bready = s_axil_bready;
    lp_arvalid = s_axil_arvalid;
    lp_arready = s_axil_arready;
    lp_rvalid = s_axil_rvalid;
    lp_rready = s_axil_rready;
    lp_rdata = s_axil_rdata;
  end

  // AXI4-LITE MASTER
  // Writes of a resumed task land before the clocked blocks of the same edge run (as Verilator
  // schedules them), so every input is driven a quarter period after the edge instead.
  bit lite_ok = 1'b0;
  int lite_response_delay = 0;

  task automatic after_edge();
    #(period_ns / 4.0);
  endtask

  task automatic drop_bready();
    fork
      begin
        after_edge();
        s_axil_bready = 1'b0;
      end
    join_none
  endtask

  task automatic drop_rready();
    fork
      begin
        after_edge();
        s_axil_rready = 1'b0;
      end
    join_none
  endtask

  task automatic drop_write_valids();
    after_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  // Returns at the edge that takes the response, so the caller samples that edge
  task automatic lite_write_strobe(input bit [11:0] address, input bit [31:0] data,
                                   input bit [3:0] strobe);
    int waited;
    lite_ok = 1'b0;
    @(posedge lite_clk);
    after_edge();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        drop_write_valids();
        return;
      end
      if (s_axil_awready && s_axil_wready)
        break;
      if (++waited > 20) begin
        fail($sformatf("register write to %h never accepted", address));
        drop_write_valids();
        return;
      end
    end
    drop_write_valids();
    repeat (lite_response_delay) @(posedge lite_clk);
    if (lite_response_delay > 0)
      after_edge();
    s_axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        drop_bready();
        return;
      end
      if (s_axil_bvalid && s_axil_bready)
        break;
      if (++waited > 20) begin
        fail($sformatf("no write response for %h", address));
        break;
      end
    end
    drop_bready();
    lite_ok = 1'b1;
  endtask

  task automatic lite_write(input bit [11:0] address, input bit [31:0] data);
    lite_write_strobe(address, data, 4'hF);
  endtask

  task automatic lite_read(input bit [11:0] address, output bit [31:0] data);
    int waited;
    data = 32'h0;
    @(posedge lite_clk);
    after_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        after_edge();
        s_axil_arvalid = 1'b0;
        return;
      end
      if (s_axil_arready)
        break;
      if (++waited > 20) begin
        fail($sformatf("register read of %h never accepted", address));
        after_edge();
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    after_edge();
    s_axil_arvalid = 1'b0;
    repeat (lite_response_delay) @(posedge lite_clk);
    if (lite_response_delay > 0)
      after_edge();
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        drop_rready();
        return;
      end
      if (s_axil_rvalid && s_axil_rready)
        break;
      if (++waited > 20) begin
        fail($sformatf("no read data for %h", address));
        break;
      end
    end
    data = s_axil_rdata;
    drop_rready();
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected,
                                 input string what);
    bit [31:0] value;
    lite_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_status(output int state, output bit oom, output bit pending);
    bit [31:0] value;
    lite_read(REG_STATUS, value);
    state = int'(value[2:0]);
    oom = value[3];
    pending = value[4];
  endtask

  task automatic wait_state(input int wanted, input int timeout, input string what);
    int state;
    bit oom;
    bit pending;
    longint limit;
    limit = cycle + timeout;
    forever begin
      read_status(state, oom, pending);
      if (state == wanted)
        return;
      if (cycle > limit) begin
        fail($sformatf("%s: STATUS state %0d, waited for %0d", what, state, wanted));
        return;
      end
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // RESET DRIVERS
  longint lite_low_edge = -1;     // last clk edge that saw lite_rst_n low

  always @(posedge clk)
    if (!lite_rst_n)
      lite_low_edge = cycle;

  // rst_n is low at exactly `edges` clk edges; the stream sender and L2 reset with it.
  task automatic pulse_rst_n(input int edges);
    @(posedge clk);
    after_edge();
    rst_n = 1'b0;
    stream_queue.delete();
    repeat (edges) @(posedge clk);
    after_edge();
    rst_n = 1'b1;
  endtask

  task automatic pulse_lite_rst_n(input int edges);
    @(posedge lite_clk);
    after_edge();
    lite_rst_n = 1'b0;
    repeat (edges) @(posedge lite_clk);
    after_edge();
    lite_rst_n = 1'b1;
  endtask

  // STIMULUS BUILDERS
  beat_t build[$];
  int px[16];
  int py[16];
  int pw[16];

  function automatic bit [31:0] random_id();
    bit [31:0] id;
    do
      id = random32();
    while (id == END_ID || id == LINK_ID);
    return id;
  endfunction

  function automatic void emit(bit last, bit [255:0] data);
    beat_t b;
    b.last = last;
    b.data = data;
    build.push_back(b);
  endfunction

  function automatic void emit_patch(bit [31:0] id, int count, bit [15:0] bound,
                                     bit [15:0] scale, bit garbage);
    bit [255:0] data;
    int beats;
    beats = (count + 3) / 4;
    emit(1'b0, header_beat(id, count, bound, scale));
    for (int b = 0; b < beats; b++) begin
      data = garbage ? random256() : '0;
      for (int k = 0; k < 4; k++)
        if (4 * b + k < count)
          data[64*k +: 64] = point_slot(px[4*b+k], py[4*b+k], pw[4*b+k]);
      emit(b == beats - 1, data);
    end
  endfunction

  function automatic int clamp24(longint value);
    if (value > 64'sd8388607)
      return 8388607;
    if (value < -64'sd8388608)
      return -8388608;
    return int'(value);
  endfunction

  // Points inside tiles tx0..tx1, ty0..ty1, kept 2 pixels from the edges; the margin is at most 1 pixel.
  function automatic void patch_in_tiles(pass_config_t c, int tx0, int ty0, int tx1, int ty1,
                                         int count, bit [31:0] id);
    int xlo, xhi, ylo, yhi;
    xlo = 256 * (32 * (c.origin_x + tx0) + 2);
    xhi = 256 * (32 * (c.origin_x + tx1 + 1) - 3) + 255;
    ylo = 256 * (32 * (c.origin_y + ty0) + 2);
    yhi = 256 * (32 * (c.origin_y + ty1 + 1) - 3) + 255;
    for (int i = 0; i < count; i++) begin
      px[i] = urange(xlo, xhi);
      py[i] = urange(ylo, yhi);
      pw[i] = urange(16'h2000, 16'h8000);
    end
    px[urange(0, count - 1)] = xlo;
    px[urange(0, count - 1)] = xhi;
    py[urange(0, count - 1)] = ylo;
    py[urange(0, count - 1)] = yhi;
    emit_patch(id, count, 16'h3C00, 16'h3C00, 1'b0);
  endfunction

  // 16-point patch whose footprint stays in one group column and two group rows
  // A 16-point patch whose footprint is up to 3x4 tiles, 3 wide three times in four and 4 high three
  // times in four. A rated footprint stays inside one 4-wide tile column and two group rows; any
  // other lies at any tile offset, as the requirement's footprints may.
  function automatic void workload_patch(pass_config_t c, bit rated = 1'b1);
    int group_x, group_y, width, height, tx0, ty0;
    group_x = urange(0, c.width / 4 - 1);
    group_y = urange(0, c.height / 2 - 2);
    width = chance(75) ? 3 : urange(1, 3);
    height = chance(75) ? 4 : urange(1, 4);
    if (rated) begin
      tx0 = 4 * group_x + urange(0, 4 - width);
      ty0 = 2 * group_y + urange(0, 4 - height);
    end else begin
      tx0 = urange(0, c.width - width);
      ty0 = urange(0, c.height - height);
    end
    patch_in_tiles(c, tx0, ty0, tx0 + width - 1, ty0 + height - 1, 16, random_id());
  endfunction

  function automatic bit [15:0] random_fp16(int style);
    bit [15:0] value;
    value[15] = random32() % 2;
    case (style)
      0: value[14:0] = 15'h0;
      1: value[14:0] = {5'd0, 10'(urange(1, 1023))};
      2: value[14:0] = {5'(urange(1, 16)), 10'(random32())};
      3: value[14:0] = {5'(urange(17, 30)), 10'(random32())};
      4: value[14:0] = {5'd31, 10'd0};
      default: value[14:0] = {5'd31, 10'(urange(1, 1023))};
    endcase
    return value;
  endfunction

  // Patch of any shape around the pass: small, large, culled, extreme or whole-pass margins
  function automatic void random_patch(pass_config_t c);
    int count, kind, spread;
    longint cx, cy;
    bit [15:0] bound, scale;
    count = urange(3, 16);
    kind = urange(0, 99);
    spread = kind < 50 ? urange(0, 48) : urange(0, 400);
    cx = 32 * longint'(c.origin_x) + urange(-64, 32 * c.width + 64);
    cy = 32 * longint'(c.origin_y) + urange(-64, 32 * c.height + 64);
    if (kind >= 80 && kind < 88) begin
      cx += chance(50) ? 40000 : -40000;
      spread = urange(0, 100);
    end
    bound = chance(60) ? random_fp16(2) : random_fp16(urange(0, 1));
    scale = chance(80) ? {random32() % 2 == 1, 5'(urange(12, 19)), 10'(random32())} : random_fp16(2);
    if (kind >= 88 && kind < 93) begin
      bound = random_fp16(urange(3, 5));
      scale = random_fp16(urange(2, 5));
    end
    for (int i = 0; i < count; i++) begin
      px[i] = clamp24(256 * (cx + urange(-spread, spread)) + urange(0, 255));
      py[i] = clamp24(256 * (cy + urange(-spread, spread)) + urange(0, 255));
      pw[i] = chance(10) ? 0 : int'(random32() % 65536);
    end
    if (kind >= 93 && kind < 97) begin
      // margin next to 2^15 pixels: 2^15 * 1.0 * w, w one step either side of 1.0
      bound = {random32() % 2 == 1, 15'h7800};
      scale = {random32() % 2 == 1, 15'h3C00};
      for (int i = 0; i < count; i++)
        pw[i] = urange(16'h7FFE, 16'h8000);
      if (chance(50))
        for (int i = 0; i < count; i++)
          pw[i] = urange(16'h7000, 16'h7FFF);
    end
    if (kind >= 97) begin
      for (int i = 0; i < count; i++) begin
        px[i] = chance(50) ? urange(-8388608, -8388000) : urange(8388000, 8388607);
        py[i] = chance(50) ? urange(-8388608, -8388000) : urange(8388000, 8388607);
      end
    end
    emit_patch(random_id(), count, bound, scale, chance(30));
  endfunction

  // PASS TASKS
  function automatic pass_config_t shadow_config();
    return config_from_registers(shadow);
  endfunction

  task automatic program_pass(input pass_config_t c);
    lite_write(REG_TILE_ORIGIN, {5'h0, 11'(c.origin_y), 5'h0, 11'(c.origin_x)});
    lite_write(REG_PASS_SIZE, {11'h0, 5'(c.height - 1), 10'h0, 6'(c.width - 1)});
    lite_write(REG_CHUNK_LOG2, 32'(c.chunk_log2));
    lite_write(REG_LIST_BASE_LO, c.list_base[31:0]);
    lite_write(REG_LIST_BASE_HI, {24'h0, c.list_base[39:32]});
    lite_write(REG_RECORD_BASE_LO, c.record_base[31:0]);
    lite_write(REG_RECORD_BASE_HI, {24'h0, c.record_base[39:32]});
    lite_write(REG_POOL_END, 32'(c.pool_end));
  endtask

  function automatic pass_model model_of_build(pass_config_t c, int lanes = LANES);
    pass_model m;
    m = new(c, lanes);
    foreach (build[i])
      if (m.beat(build[i].last, build[i].data))
        break;
    if (m.closed)
      m.flush();
    if (m.collisions != 0)
      fail($sformatf("stimulus error: reference image writes %0d addresses twice", m.collisions));
    return m;
  endfunction

  function automatic void send_build();
    foreach (build[i])
      stream_queue.push_back(build[i]);
  endfunction

  // Compare what L2 holds with the reference; a subset check allows missing writes.
  function automatic int compare_image(pass_model m, bit subset, string label);
    int bad;
    bad = 0;
    foreach (l2_image[address]) begin
      if (!m.image.exists(address)) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: unexpected write at %h: %h", label, address, l2_image[address]));
      end else if (m.image[address] !== l2_image[address]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: write at %h is %h, expected %h", label, address, l2_image[address],
                         m.image[address]));
      end
    end
    if (!subset)
      foreach (m.image[address])
        if (!l2_image.exists(address)) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: no write at %h, expected %h", label, address, m.image[address]));
        end
    if (bad > 4)
      fail($sformatf("%s: %0d image mismatches in all", label, bad));
    return bad;
  endfunction

  // Poll IRQ_STATUS until one of `wanted` is set; other events are collected and cleared.
  task automatic await_event(input bit [4:0] wanted, input int timeout, input string what,
                             output bit [4:0] seen);
    bit [31:0] value;
    longint limit;
    limit = cycle + timeout;
    seen = 5'h0;
    forever begin
      for (int i = 0; i < 12 && irq !== 1'b1; i++)
        @(posedge lite_clk);
      lite_read(REG_IRQ_STATUS, value);
      seen |= value[4:0];
      if ((value[4:0] & wanted) != 0)
        return;
      if ((value[4:0] & ~EV_OOM) != 0)
        lite_write(REG_IRQ_STATUS, {27'h0, value[4:0] & ~EV_OOM});
      if (cycle > limit) begin
        fail($sformatf("%s: no event %h within %0d cycles (seen %h)", what, wanted, timeout, seen));
        return;
      end
    end
  endtask

  // Checks at PASS_DONE: L2 quiet, exact image, counters, pool pointer and events
  task automatic check_pass(input pass_model m, input bit [4:0] seen, input bit [4:0] expected,
                            input string label, input bit counters);
    int state;
    bit oom;
    bit pending;
    if (!l2_quiet())
      fail($sformatf("%s: PASS_DONE with writes or responses still owed (AW %0d W %0d B queued %0d)",
                     label, aw_queue.size(), w_queue.size(), b_queue.size()));
    void'(compare_image(m, 1'b0, label));
    if (l2_writes != m.image.num())
      fail($sformatf("%s: %0d writes, expected %0d", label, l2_writes, m.image.num()));
    if (seen != expected)
      fail($sformatf("%s: events %h, expected %h", label, seen, expected));
    if (counters) begin
      expect_register(REG_PATCH_COUNT, m.patch_count, {label, " PATCH_COUNT"});
      expect_register(REG_CULL_COUNT, m.cull_count, {label, " CULL_COUNT"});
      expect_register(REG_ERROR_COUNT, m.error_count, {label, " ERROR_COUNT"});
      expect_register(REG_RECORD_COUNT, m.record_count, {label, " RECORD_COUNT"});
      expect_register(REG_POOL_NEXT, m.pool_next, {label, " POOL_NEXT"});
      read_status(state, oom, pending);
      if (state != ST_IDLE || oom || pending)
        fail($sformatf("%s: STATUS after the pass: state %0d oom %b pending %b", label, state, oom,
                       pending));
    end
    lite_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  function automatic bit [4:0] expected_events(pass_model m);
    return EV_PASS_DONE | (m.error_count > 0 ? EV_DECODE_ERR : 5'h0)
           | (b_error_pct > 0 ? EV_AXI_ERR : 5'h0);
  endfunction

  // One whole pass from the current register values and `build`
  pass_model last_model;

  task automatic run_pass(input string label, input int timeout);
    pass_model m;
    bit [4:0] seen;
    int errors_before;
    m = model_of_build(shadow_config());
    allowed_irq = expected_events(m) | EV_PASS_DONE;
    l2_open_pass();
    errors_before = b_errors;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    await_event(EV_PASS_DONE, timeout, label, seen);
    if (b_error_pct > 0 && b_errors == errors_before)
      seen |= EV_AXI_ERR;
    check_pass(m, seen, expected_events(m), label, 1'b1);
    last_model = m;
  endtask

  // Pool end with room for the whole pass and for the registered headroom check
  task automatic set_pool_for_build(input pass_config_t c);
    pass_model m;
    m = model_of_build(c);
    lite_write(REG_POOL_END, 32'(m.pool_next + 64 + urange(0, 1000)));
  endtask

  function automatic pass_config_t random_config(int max_width, int max_height);
    pass_config_t c;
    c.width = urange(1, max_width);
    c.height = urange(1, max_height);
    c.origin_x = chance(80) ? urange(-40, 40) : urange(-1024, 1023 - c.width);
    c.origin_y = chance(80) ? urange(-40, 40) : urange(-1024, 1023 - c.height);
    c.chunk_log2 = urange(3, 6);
    c.list_base = {8'(urange(0, 127)), 4'(urange(0, 15)), 28'h0};
    c.record_base = {8'(urange(128, 255)), random32() & 32'hFFFF_FFF0};
    c.pool_end = 24'hFF_FFFF;
    return c;
  endfunction

  function automatic pass_config_t group_config();
    pass_config_t c;
    c = random_config(16, 8);
    c.width = 4 * urange(2, 4);
    c.height = 2 * urange(2, 4);
    return c;
  endfunction

  task automatic wait_idle_after_reset();
    wait_state(ST_IDLE, 2000, "core after reset");
  endtask

  task automatic initial_reset(input int core_edges, input int lite_edges);
    fork
      begin
        repeat (core_edges) @(posedge clk);
        after_edge();
        rst_n = 1'b1;
      end
      begin
        repeat (lite_edges) @(posedge lite_clk);
        after_edge();
        lite_rst_n = 1'b1;
      end
    join
  endtask

  // RUN: WORKLOAD, RATED PATCHES AND BACK-PRESSURE
  // The rate is taken at the output, from the W beat of the first bound record to that of the
  // last, so a walker slower than the stream cannot hide behind the bound FIFO. A record's write
  // waits on W behind at most one granule write of each lane (round-robin), two beats where a
  // chunk fills and its link write follows. With an L2 that takes every beat the first record
  // waits for none, so a figure within 2 * LANES / (n - 1) of the requirement meets it, for n
  // records. The stream sends a 16-point
  // patch every five cycles; a walker at the required rate falls behind it by at most the
  // difference, and by more than ten patches (50 cycles) beyond that only if it is slower.
  localparam real REQUIRED_PATCH_CYCLES = LANES == 8 ? 5.0 : 8.0;
  localparam real STREAM_PATCH_CYCLES = 5.0;

  real pass_started_ns = 0.0;     // START of the last timed pass, for the power window

  // Sends the build as one pass and checks it; returns the rate and the backlog.
  task automatic timed_pass(input pass_config_t c, input int patches, input string label, input bit backpressure,
                            output real figure, output longint backlog);
    pass_model m;
    bit [4:0] seen;
    m = model_of_build(shadow_config());
    if (m.record_count != patches)
      fail($sformatf("%s stimulus has %0d records for %0d patches", label, m.record_count, patches));
    if (backpressure) begin
      aw_ready_pct = 88;
      w_ready_pct = 88;
      b_latency_max = 40;
    end
    allowed_irq = EV_PASS_DONE;
    l2_open_pass();
    first_record_address = c.record_base;
    last_record_address = c.record_base + 40'(16 * (patches - 1));
    stream_accepted = 0;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    pass_started_ns = $realtime;
    await_event(EV_PASS_DONE, 60000, label, seen);
    check_pass(m, seen, EV_PASS_DONE, label, 1'b1);
    figure = 0.0;
    backlog = 0;
    if (first_record_cycle < 0 || last_record_cycle < 0)
      fail($sformatf("%s: the bound records were not timed", label));
    else begin
      figure = real'(last_record_cycle - first_record_cycle) / real'(patches - 1);
      backlog = (last_record_cycle - last_patch_cycle) - (first_record_cycle - first_patch_cycle);
    end
    $display("%s: patches %0d, first record on W at cycle %0d, last at cycle %0d, %0d writes, at most %0d outstanding",
             label, patches, first_record_cycle, last_record_cycle, l2_writes, max_outstanding);
    $display("%s: last beats of the first and last patches at cycles %0d and %0d, %0d cycles of backlog, %0.3f cycles a patch",
             label, first_patch_cycle, last_patch_cycle, backlog, figure);
  endtask

  // A judged run fails on a missed rate. The workload run's figures are judged by the sign-off goals
  // on bench_patch_cycles and bench_footprints_patch_cycles instead, since coverage and the mutants
  // need every run to pass, and the run prints each miss.
  function automatic void check_rate(input string label, input int patches, input real figure, input longint backlog,
                                     input bit judge);
    real allowed;
    string miss;
    allowed = 50.0 + (REQUIRED_PATCH_CYCLES - STREAM_PATCH_CYCLES) * real'(patches - 1);
    miss = "";
    if (figure > REQUIRED_PATCH_CYCLES + 2.0 * real'(LANES) / real'(patches - 1))
      miss = $sformatf("%s: %0.3f cycles a patch, against the required %0.1f", label, figure, REQUIRED_PATCH_CYCLES);
    if (real'(backlog) > allowed)
      miss = {miss, miss == "" ? "" : "; ",
              $sformatf("%s: the walker fell behind the stream by %0d cycles between the first and last records, %0.0f allowed",
                        label, backlog, allowed)};
    if (miss != "" && judge)
      fail(miss);
    else if (miss != "")
      $display("RATE MISSED, judged by the sign-off goal: %s", miss);
  endfunction

  // kind: the workload at any tile offset, rated footprints, or rated footprints under back-pressure.
  // The rated pass is the power workload, and its window is given in figures.
  real workload_figure = 0.0;    // the workload pass at any tile offset

  task automatic test_workload(input string kind);
    pass_config_t c;
    int patches;
    real figure;
    longint backlog;
    c.origin_x = -9;
    c.origin_y = 3;
    c.width = 32;
    c.height = 16;
    c.chunk_log2 = 3;
    c.list_base = 40'h12_3400_0000;
    c.record_base = 40'h12_8000_0000;
    c.pool_end = 24'h04_0000;
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    patches = 1000;
    build.delete();
    for (int i = 0; i < patches; i++) begin
      workload_patch(c, kind != "workload");
      if (i == 0)
        first_patch_end = build.size() - 1;
    end
    last_patch_end = build.size() - 1;
    emit(1'b1, end_beat());
    timed_pass(c, patches, kind, kind == "backpressure", figure, backlog);
    if (kind == "backpressure")
      $display("FIGURE backpressure_patch_cycles %0.3f", figure);
    else begin
      check_rate(kind, patches, figure, backlog, kind == "rated");
      if (kind == "rated") begin
        $display("FIGURE rated_patch_cycles %0.3f", figure);
        $display("FIGURE workload_from_ns %0.1f", pass_started_ns);
        $display("FIGURE workload_to_ns %0.1f", $realtime);
      end else
        $display("FIGURE any_offset_patch_cycles %0.3f", figure);
    end
    lite_write(REG_IRQ_STATUS, 32'h1F);
    if (kind == "workload")
      workload_figure = figure;
  endtask

  // RUN: FOOTPRINTS OFF THE GRID
  // 16-point patches whose every footprint is 3x4 tiles at tiles x0 to x0+2 and y0 to y0+3, with x0
  // equal to 2 or 3 modulo 4 and y0 odd, so that each lies off the fixed 4x2 grid the most. The
  // requirement's rate is a bound over every footprint up to 3x4, so the workload run's figure,
  // patch_cycles, is the worse of this pass and the workload at any tile offset.
  task automatic test_off_grid();
    pass_config_t c;
    int patches;
    int tx0, ty0;
    real figure;
    longint backlog;
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    patches = 1100;
    c.origin_x = 0;
    c.origin_y = 0;
    c.width = 64;
    c.height = 32;
    c.chunk_log2 = 3;
    c.list_base = 40'h23_0000_0000;
    c.record_base = 40'h24_0000_0000;
    c.pool_end = 24'hFF_FFFF;
    program_pass(c);
    build.delete();
    for (int i = 0; i < patches; i++) begin
      tx0 = 4 * urange(0, 14) + urange(2, 3);
      ty0 = 2 * urange(0, 13) + 1;
      patch_in_tiles(c, tx0, ty0, tx0 + 2, ty0 + 3, 16, random_id());
      if (i == 0)
        first_patch_end = build.size() - 1;
    end
    last_patch_end = build.size() - 1;
    emit(1'b1, end_beat());
    timed_pass(c, patches, "footprints off the grid", 1'b0, figure, backlog);
    check_rate("footprints off the grid", patches, figure, backlog, 1'b0);
    lite_write(REG_IRQ_STATUS, 32'h1F);
    $display("FIGURE off_grid_patch_cycles %0.3f", figure);
    $display("FIGURE patch_cycles %0.3f", figure > workload_figure ? figure : workload_figure);
  endtask

  // RUN: FOOTPRINT STREAMS
  // Rated patches whose footprints repeat or rotate, so that the tiles of several footprints fill
  // their granules together: one footprint repeated, 16 side by side taken in turn, and 16 spread
  // over the pass taken in turn. Each 3x4 footprint lies in one 4-wide tile column on two group rows.
  task automatic test_footprints();
    pass_config_t c;
    int patches;
    int tx0, ty0;
    real figure;
    real worst;
    longint backlog;
    string label;
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    patches = 1100;
    worst = 0.0;
    for (int stream = 0; stream < 3; stream++) begin
      c.origin_x = 0;
      c.origin_y = 0;
      c.width = 64;
      c.height = 32;
      c.chunk_log2 = 3;
      c.list_base = 40'h21_0000_0000;
      c.record_base = 40'h22_0000_0000;
      c.pool_end = 24'hFF_FFFF;
      program_pass(c);
      build.delete();
      for (int i = 0; i < patches; i++) begin
        case (stream)
          0: begin tx0 = 20; ty0 = 6; end
          1: begin tx0 = 4 * (i % 16); ty0 = 0; end
          default: begin tx0 = 4 * ((7 * (i % 16)) % 16) + (i % 2); ty0 = 2 * ((5 * (i % 16)) % 15); end
        endcase
        patch_in_tiles(c, tx0, ty0, tx0 + 2, ty0 + 3, 16, random_id());
        if (i == 0)
          first_patch_end = build.size() - 1;
      end
      last_patch_end = build.size() - 1;
      emit(1'b1, end_beat());
      label = stream == 0 ? "one footprint repeated" : stream == 1 ? "16 footprints side by side"
                                                                   : "16 footprints spread";
      timed_pass(c, patches, label, 1'b0, figure, backlog);
      check_rate(label, patches, figure, backlog, 1'b0);
      if (figure > worst)
        worst = figure;
      lite_write(REG_IRQ_STATUS, 32'h1F);
    end
    $display("FIGURE footprints_patch_cycles %0.3f", worst);
  endtask

  // RUN: RANDOM PATCHES
  task automatic test_random();
    pass_config_t c;
    int patches;
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    for (int pass = 0; pass < 5; pass++) begin
      c = pass == 4 ? random_config(64, 32) : random_config(24, 12);
      if (pass == 4) begin
        c.width = 64;
        c.height = 32;
        c.origin_x = -20;
        c.origin_y = -10;
      end
      program_pass(c);
      patches = pass == 4 ? 40 : urange(80, 160);
      build.delete();
      for (int i = 0; i < patches; i++)
        random_patch(c);
      emit(1'b1, end_beat());
      set_pool_for_build(shadow_config());
      aw_ready_pct = urange(60, 100);
      w_ready_pct = urange(60, 100);
      b_latency_max = urange(1, 60);
      stream_gap_pct = urange(0, 40);
      run_pass($sformatf("random pass %0d", pass), 80000);
    end
    stream_gap_pct = 0;
    l2_always_ready();
  endtask

  // RUN: MALFORMED PACKETS
  task automatic malformed_junk(int beats);
    for (int i = 0; i < beats; i++)
      emit(i == beats - 1, random256());
  endtask

  function automatic void small_patch(pass_config_t c, int count);
    int tx, ty;
    tx = urange(0, c.width - 1);
    ty = urange(0, c.height - 1);
    patch_in_tiles(c, tx, ty, tx, ty, count, random_id());
  endfunction

  task automatic test_malformed();
    pass_config_t c;
    bit [255:0] data;
    c = random_config(16, 8);
    c.width = 16;
    c.height = 8;
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);

    // empty pass
    $display("%0d: empty pass", cycle);
    build.delete();
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("empty pass", 20000);

    // every kind of malformed packet between good patches
    $display("%0d: every kind of malformed packet between good patches", cycle);
    build.delete();
    for (int round = 0; round < 3; round++) begin
      small_patch(c, urange(3, 16));
      emit(1'b0, header_beat(random_id(), urange(0, 2), 16'h0, 16'h0));
      malformed_junk(urange(1, 3));
      small_patch(c, urange(3, 16));
      emit(1'b0, header_beat(random_id(), urange(17, 31), 16'h0, 16'h0));
      malformed_junk(urange(1, 5));
      small_patch(c, 5);
      // reserved IDs with well-formed points
      patch_in_tiles(c, 0, 0, 1, 1, 4, END_ID);
      patch_in_tiles(c, 0, 0, 1, 1, 9, LINK_ID);
      // end flag without tlast
      data = end_beat();
      data[31:0] = random32();
      emit(1'b0, data);
      malformed_junk(urange(1, 4));
      small_patch(c, urange(3, 16));
      // tlast on a header without the end flag
      emit(1'b1, header_beat(random_id(), 8, 16'h3C00, 16'h3C00));
      emit(1'b1, header_beat(random_id(), 1, 16'h0, 16'h0));
      small_patch(c, urange(3, 16));
      // tlast on an early point beat
      emit(1'b0, header_beat(random_id(), 16, 16'h0, 16'h0));
      emit(1'b0, random256());
      emit(1'b1, random256());
      small_patch(c, 16);
      // no tlast on the last point beat
      emit(1'b0, header_beat(random_id(), 6, 16'h0, 16'h0));
      emit(1'b0, random256());
      emit(1'b0, random256());
      malformed_junk(urange(1, 3));
      // stray header bits and garbage in unused slots are ignored
      small_patch(c, 7);
      data = build[build.size() - 3].data;
      data[47:38] = 10'h3FF;
      data[255:80] = random256();
      build[build.size() - 3].data = data;
      small_patch(c, 13);
    end
    // end of pass with stray fields behind a patch that spans the pass
    $display("%0d: end of pass with stray fields behind a patch that spans the pass", cycle);
    for (int i = 0; i < 3; i++) begin
      px[i] = 256 * (32 * c.origin_x + 40);
      py[i] = 256 * (32 * c.origin_y + 40);
      pw[i] = 16'h8000;
    end
    emit_patch(random_id(), 3, 16'h7C00, 16'h3C00, 1'b1);
    data = random256();
    data[37] = 1'b1;
    data[36:32] = 5'd2;
    emit(1'b1, data);
    set_pool_for_build(shadow_config());
    run_pass("malformed pass", 40000);

    // end of pass right behind a malformed packet
    $display("%0d: end of pass right behind a malformed packet", cycle);
    build.delete();
    small_patch(c, 3);
    emit(1'b0, header_beat(random_id(), 12, 16'h0, 16'h0));
    emit(1'b1, random256());
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("marker behind a malformed packet", 20000);
  endtask

  // RUN: AXI4 ERRORS AND RESPONSES
  task automatic test_axi_errors();
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    int state;
    bit oom;
    bit pending;
    int released;
    int aw_before;
    int w_before;
    c = random_config(16, 8);
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);

    // error responses, the pass still completes
    $display("%0d: error responses, the pass still completes", cycle);
    build.delete();
    for (int i = 0; i < 120; i++)
      random_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    b_error_pct = 10;
    b_latency_max = 30;
    run_pass("error responses", 60000);
    if (b_errors == 0)
      fail("no error response was given");
    l2_always_ready();

    // SLVERR on the last response, zero and one cycle after the write
    $display("%0d: SLVERR on the last response, zero and one cycle after the write", cycle);
    error_at_pass_end(0, 1, "SLVERR last, latency 0");
    error_at_pass_end(1, 1, "SLVERR last, latency 1");
    // Two error responses in consecutive cycles must still raise AXI_ERR. Whether the
    // pair falls between two lite_clk edges depends on the phase, so it runs four times.
    $display("%0d: SLVERR on the last two responses, back to back", cycle);
    for (int i = 0; i < 4; i++)
      error_at_pass_end(0, 2, $sformatf("SLVERR on the last two, pass %0d", i));

    // responses with nothing outstanding are ignored
    $display("%0d: responses with nothing outstanding are ignored", cycle);
    spurious_b = 4;
    wait_clk(40);
    if (spurious_b != 0)
      fail("spurious responses were not all taken");
    c = random_config(8, 8);
    program_pass(c);
    build.delete();
    for (int i = 0; i < 60; i++)
      small_patch(c, urange(3, 16));
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_PASS_DONE;
    l2_open_pass();
    hold_b = 1'b1;
    send_build();
    lite_write(REG_CONTROL, CMD_START);

    // every write issued, every response held: the pass must wait
    $display("%0d: every write issued, every response held: the pass must wait", cycle);
    for (int i = 0; i < 4000 && l2_writes < m.image.num(); i++)
      @(posedge clk);
    wait_clk(60);
    read_status(state, oom, pending);
    if (state != ST_WAIT)
      fail($sformatf("with every response held the state is %0d, expected WAIT", state));
    if (max_outstanding > 255)
      fail("more than 255 writes outstanding");
    $display("responses held: %0d writes issued, %0d outstanding at most", l2_writes, max_outstanding);

    // release one response at a time; PASS_DONE only after the last
    $display("%0d: release one response at a time; PASS_DONE only after the last", cycle);
    released = 0;
    while (b_queue.size() > 0) begin
      hold_b = 1'b0;
      @(posedge clk);
      hold_b = 1'b1;
      wait_clk(3);
      released++;
      if (b_queue.size() > 0 && irq === 1'b1)
        fail($sformatf("irq before the last response (%0d still owed)", b_queue.size()));
    end
    hold_b = 1'b0;
    await_event(EV_PASS_DONE, 4000, "held responses", seen);
    check_pass(m, seen, EV_PASS_DONE, "held responses", 1'b1);

    // a pass with more writes than the outstanding limit while responses are held
    $display("%0d: a pass with more writes than the outstanding limit while responses are held", cycle);
    c = random_config(16, 8);
    c.width = 16;
    c.height = 8;
    program_pass(c);
    build.delete();
    for (int i = 0; i < 200; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    l2_open_pass();
    hold_b = 1'b1;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    wait_clk(2500);
    $display("outstanding limit: %0d writes issued with responses held, %0d outstanding",
             l2_writes, max_outstanding);
    if (m.image.num() < 300)
      fail($sformatf("outstanding limit: the stimulus has only %0d writes", m.image.num()));
    if (max_outstanding != 255)
      fail($sformatf("outstanding limit: %0d writes outstanding with responses held, expected 255",
                     max_outstanding));

    // each response taken at the limit lets exactly one write out, two cycles later
    $display("%0d: each response taken at the limit lets exactly one write out", cycle);
    for (int i = 0; i < 6; i++) begin
      aw_before = aw_accepted;
      w_before = w_accepted;
      release_one_response();
      wait_clk(12);
      if (aw_accepted != aw_before + 1 || w_accepted != w_before + 1)
        fail($sformatf("outstanding limit: one response let %0d addresses and %0d data beats out",
                       aw_accepted - aw_before, w_accepted - w_before));
      else if (aw_take_cycle - b_take_cycle != 2 || w_take_cycle - b_take_cycle != 2)
        fail($sformatf("outstanding limit: freed slot used %0d (AW) and %0d (W) cycles after the response",
                       aw_take_cycle - b_take_cycle, w_take_cycle - b_take_cycle));
    end
    hold_b = 1'b0;
    b_latency_max = 20;
    await_event(EV_PASS_DONE, 20000, "outstanding limit", seen);
    check_pass(m, seen, EV_PASS_DONE, "outstanding limit", 1'b1);
    l2_always_ready();
  endtask

  // RUN: POOL EXHAUSTION
  task automatic test_pool();
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    int state;
    bit oom;
    bit pending;
    bit [31:0] value;
    bit [31:0] pool_next;
    int pool_end;
    c.origin_x = 4;
    c.origin_y = -6;
    c.width = 8;
    c.height = 4;
    c.chunk_log2 = 3;
    c.list_base = 40'h03_0000_0000;
    c.record_base = 40'h03_8000_0000;
    c.pool_end = 24'hFF_FFFF;
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    build.delete();
    for (int i = 0; i < 400; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    m = model_of_build(shadow_config());
    pool_end = 2048 + (m.pool_next - 2048) / 2;
    if (pool_end < 2048 + 40)
      fail("pool test stimulus takes too few chunks");
    lite_write(REG_POOL_END, 32'(pool_end));
    $display("pool: %0d chunks needed, pool ends at %0d", m.pool_next - 2048, pool_end);
    allowed_irq = EV_PASS_DONE | EV_OOM;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);

    // wait for the stall
    $display("%0d: wait for the stall", cycle);
    oom = 1'b0;
    for (int i = 0; i < 400 && !oom; i++)
      read_status(state, oom, pending);
    if (!oom) begin
      fail("STATUS.OOM never rose with the pool short");
      return;
    end
    if (state != ST_RUN && state != ST_DRAIN)
      fail($sformatf("state %0d during the pool stall", state));
    wait_clk(200);
    lite_read(REG_POOL_NEXT, pool_next);
    if (pool_next > pool_end || pool_next < 2048)
      fail($sformatf("POOL_NEXT %0d beyond POOL_END %0d", pool_next, pool_end));
    if (compare_image(m, 1'b1, "pool stall") != 0)
      fail("writes before the stall differ from the reference");
    lite_read(REG_IRQ_STATUS, value);
    if (!value[4])
      fail("IRQ_STATUS.OOM not set during the stall");
    lite_write(REG_IRQ_STATUS, EV_OOM);
    lite_read(REG_IRQ_STATUS, value);
    if (!value[4])
      fail("IRQ_STATUS.OOM cleared while the stall lasts");
    if (irq !== 1'b1)
      fail("irq low during the pool stall with OOM enabled");

    // POOL_END written without an update leaves the stall alone
    $display("%0d: POOL_END written without an update leaves the stall alone", cycle);
    lite_write(REG_POOL_END, 32'(m.pool_next + 100));
    wait_clk(300);
    read_status(state, oom, pending);
    if (!oom)
      fail("the stall ended without POOL_UPDATE");
    lite_read(REG_POOL_NEXT, value);
    if (value != pool_next)
      fail($sformatf("POOL_NEXT moved from %0d to %0d without POOL_UPDATE", pool_next, value));

    lite_write(REG_CONTROL, CMD_POOL_UPDATE);
    await_event(EV_PASS_DONE, 40000, "pool update", seen);
    check_pass(m, seen, EV_PASS_DONE | EV_OOM, "pool update", 1'b1);
    lite_read(REG_IRQ_STATUS, value);
    if (value[4:0] != 0)
      fail($sformatf("IRQ_STATUS %h after clearing at the end of the stalled pass", value));

    // a POOL_END write without update in a running pass changes nothing
    $display("%0d: a POOL_END write without update in a running pass changes nothing", cycle);
    c.origin_x = -3;
    program_pass(c);
    build.delete();
    for (int i = 0; i < 150; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_PASS_DONE;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    wait_clk(400);
    lite_write(REG_POOL_END, 32'h0);
    await_event(EV_PASS_DONE, 20000, "POOL_END without update", seen);
    check_pass(m, seen, EV_PASS_DONE, "POOL_END without update", 1'b1);

    // the end-of-pass walk takes no chunk and is never held back
    $display("%0d: the end-of-pass walk takes no chunk and is never held back", cycle);
    lite_write(REG_POOL_END, 32'h0);
    build.delete();
    emit(1'b1, end_beat());
    run_pass("empty pass with no pool", 20000);
    lite_write(REG_POOL_END, 32'd2048);
    build.delete();
    for (int i = 0; i < 3; i++)
      px[i] = 256 * 32 * (c.origin_x - 4);
    for (int i = 0; i < 3; i++)
      py[i] = 0;
    for (int i = 0; i < 3; i++)
      pw[i] = 16'h8000;
    emit_patch(random_id(), 3, 16'h0, 16'h0, 1'b0);
    emit(1'b1, end_beat());
    run_pass("culled patch with no pool", 20000);
  endtask

  // RUN: ABORT AND PENDING START
  task automatic test_abort();
    pass_config_t c;
    pass_model m;
    pass_model second;
    bit [4:0] seen;
    int state;
    bit oom;
    bit pending;
    bit [31:0] value;
    int total_beats;
    c = random_config(16, 8);
    c.width = 16;
    c.height = 8;
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    allowed_irq = 5'h0;

    // ABORT in IDLE does nothing
    $display("%0d: ABORT in IDLE does nothing", cycle);
    lite_write(REG_CONTROL, CMD_ABORT);
    wait_clk(100);
    read_status(state, oom, pending);
    if (state != ST_IDLE || pending)
      fail($sformatf("ABORT in IDLE moved the core to state %0d", state));
    if (irq === 1'b1)
      fail("ABORT in IDLE raised an event");

    // ABORT in CLEAR: the pass's stream, presented from START on, is discarded through its
    // end-of-pass beat before ABORT_DONE
    $display("%0d: ABORT in CLEAR: the pass's stream is discarded", cycle);
    allowed_irq = EV_ABORT_DONE;
    build.delete();
    for (int i = 0; i < 40; i++)
      small_patch(c, 16);
    emit(1'b1, end_beat());
    total_beats = build.size();
    l2_open_pass();
    stream_accepted = 0;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    lite_write(REG_CONTROL, CMD_ABORT);
    await_event(EV_ABORT_DONE, 3000, "abort in CLEAR", seen);
    if (seen != EV_ABORT_DONE)
      fail($sformatf("abort in CLEAR: events %h", seen));
    if (stream_queue.size() != 0 || stream_accepted != total_beats)
      fail($sformatf("abort in CLEAR: %0d of the pass's %0d beats taken by ABORT_DONE", stream_accepted,
                     total_beats));
    if (l2_writes != 0)
      fail("abort in CLEAR wrote to L2");
    wait_state(ST_IDLE, 1000, "abort in CLEAR");
    lite_write(REG_IRQ_STATUS, 32'h1F);
    wait_clk(4);

    // ABORT mid-pass with AW held back and W beats accepted ahead of it
    $display("%0d: ABORT mid-pass with AW held back and W beats accepted ahead of it", cycle);
    build.delete();
    for (int i = 0; i < 300; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    total_beats = build.size();
    m = model_of_build(shadow_config());
    set_pool_for_build(shadow_config());
    allowed_irq = EV_ABORT_DONE;
    l2_open_pass();
    stream_accepted = 0;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    for (int i = 0; i < 20000 && stream_accepted < total_beats / 3; i++)
      @(posedge clk);
    hold_aw = 1'b1;
    wait_clk(40);
    if (w_accepted <= aw_accepted)
      fail($sformatf("no W beat ran ahead of AW (AW %0d W %0d)", aw_accepted, w_accepted));
    lite_write(REG_CONTROL, CMD_ABORT);
    wait_clk(30);
    read_status(state, oom, pending);
    if (state != ST_ABORT)
      fail($sformatf("state %0d after ABORT with writes owed", state));
    hold_aw = 1'b0;
    await_event(EV_ABORT_DONE, 40000, "abort mid-pass", seen);
    if (seen != EV_ABORT_DONE)
      fail($sformatf("abort mid-pass: events %h", seen));
    if (!l2_quiet())
      fail("ABORT_DONE with writes or responses owed");
    if (stream_queue.size() != 0 || stream_accepted != total_beats)
      fail($sformatf("aborted stream: %0d of %0d beats taken", stream_accepted, total_beats));
    void'(compare_image(m, 1'b1, "aborted pass"));
    $display("abort: %0d of %0d writes made before ABORT_DONE", l2_writes, m.image.num());
    wait_state(ST_IDLE, 100, "after ABORT_DONE");
    lite_write(REG_IRQ_STATUS, 32'h1F);

    // clean pass after the abort
    $display("%0d: clean pass after the abort", cycle);
    c = random_config(16, 8);
    program_pass(c);
    build.delete();
    for (int i = 0; i < 100; i++)
      random_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("pass after abort", 40000);

    // ABORT in WAIT with responses held
    $display("%0d: ABORT in WAIT with responses held", cycle);
    build.delete();
    for (int i = 0; i < 40; i++)
      small_patch(c, 16);
    emit(1'b1, end_beat());
    m = model_of_build(shadow_config());
    allowed_irq = EV_ABORT_DONE;
    l2_open_pass();
    hold_b = 1'b1;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    for (int i = 0; i < 20000 && l2_writes < m.image.num(); i++)
      @(posedge clk);
    wait_clk(40);
    read_status(state, oom, pending);
    if (state != ST_WAIT)
      fail($sformatf("state %0d with every response held, expected WAIT", state));
    lite_write(REG_CONTROL, CMD_ABORT);
    wait_clk(40);
    read_status(state, oom, pending);
    if (state != ST_ABORT)
      fail($sformatf("state %0d after ABORT in WAIT", state));
    hold_b = 1'b0;
    await_event(EV_ABORT_DONE, 4000, "abort in WAIT", seen);
    if (seen != EV_ABORT_DONE)
      fail($sformatf("abort in WAIT: events %h", seen));
    if (!l2_quiet())
      fail("ABORT_DONE in WAIT before every response");
    void'(compare_image(m, 1'b0, "abort in WAIT"));
    lite_write(REG_IRQ_STATUS, 32'h1F);

    // ABORT in DRAIN, during the end-of-pass walk of a full pass
    $display("%0d: ABORT in DRAIN", cycle);
    c = random_config(64, 32);
    c.width = 64;
    c.height = 32;
    program_pass(c);
    build.delete();
    for (int i = 0; i < 30; i++)
      small_patch(c, urange(3, 16));
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_ABORT_DONE;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    state = ST_CLEAR;
    for (int i = 0; i < 400 && state != ST_DRAIN; i++)
      read_status(state, oom, pending);
    if (state != ST_DRAIN)
      fail($sformatf("ABORT in DRAIN: state %0d, the pass never showed DRAIN", state));
    lite_write(REG_CONTROL, CMD_ABORT);
    await_event(EV_ABORT_DONE, 4000, "abort in DRAIN", seen);
    if (seen != EV_ABORT_DONE)
      fail($sformatf("abort in DRAIN: events %h", seen));
    if (!l2_quiet())
      fail("ABORT_DONE in DRAIN with writes owed");
    void'(compare_image(m, 1'b1, "abort in DRAIN"));
    if (l2_writes >= m.image.num())
      fail($sformatf("ABORT in DRAIN: all %0d writes made, the end-of-pass walk went on", l2_writes));
    $display("abort in DRAIN: %0d of %0d writes made before ABORT_DONE", l2_writes, m.image.num());
    wait_state(ST_IDLE, 100, "after ABORT in DRAIN");
    lite_write(REG_IRQ_STATUS, 32'h1F);

    // START during a pass waits and runs once; the next configuration is written meanwhile
    $display("%0d: START during a pass waits and runs once; the next configuration is written meanwhile", cycle);
    c = group_config();
    program_pass(c);
    build.delete();
    for (int i = 0; i < 120; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_PASS_DONE;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    wait_state(ST_RUN, 2000, "first of two passes");
    c = random_config(12, 6);
    program_pass(c);
    lite_write(REG_CONTROL, CMD_START);
    read_status(state, oom, pending);
    if (!pending)
      fail("STATUS.CMD_PENDING low after START during a pass");
    build.delete();
    for (int i = 0; i < 60; i++)
      random_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    second = model_of_build(shadow_config());
    send_build();
    while (irq !== 1'b1)
      @(posedge clk);
    if (!l2_quiet())
      fail("first pass done with writes owed");
    void'(compare_image(m, 1'b0, "first of two passes"));
    l2_open_pass();
    lite_write(REG_IRQ_STATUS, EV_PASS_DONE);
    await_event(EV_PASS_DONE, 40000, "pending START", seen);
    check_pass(second, seen, EV_PASS_DONE, "pending START", 1'b1);
    wait_clk(600);
    read_status(state, oom, pending);
    if (state != ST_IDLE || pending)
      fail($sformatf("a pending START ran twice (state %0d)", state));

    // ABORT and START posted together: the abort runs, then the new pass
    $display("%0d: ABORT and START posted together: the abort runs, then the new pass", cycle);
    c = group_config();
    program_pass(c);
    build.delete();
    for (int i = 0; i < 150; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    total_beats = build.size();
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_ABORT_DONE | EV_PASS_DONE;
    l2_open_pass();
    stream_accepted = 0;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    for (int i = 0; i < 20000 && stream_accepted < total_beats / 2; i++)
      @(posedge clk);
    build.delete();
    for (int i = 0; i < 40; i++)
      small_patch(c, urange(3, 16));
    emit(1'b1, end_beat());
    second = model_of_build(shadow_config());
    lite_write(REG_CONTROL, CMD_START | CMD_ABORT);
    send_build();
    await_event(EV_ABORT_DONE, 40000, "abort with start", seen);
    if (seen != EV_ABORT_DONE)
      fail($sformatf("abort with start: events %h before ABORT_DONE", seen));
    if (!l2_quiet())
      fail("abort with start: ABORT_DONE with writes owed");
    void'(compare_image(m, 1'b1, "abort with start"));
    l2_open_pass();
    lite_write(REG_IRQ_STATUS, EV_ABORT_DONE);
    await_event(EV_PASS_DONE, 40000, "pass after abort with start", seen);
    check_pass(second, seen, EV_PASS_DONE, "pass after abort with start", 1'b1);

    $display("%0d: ABORT around the last response of a pass", cycle);
    abort_at_pass_end();

    $display("%0d: ABORT in the bank clear, then a pass over full banks", cycle);
    abort_in_clear();

    $display("%0d: PASS_DONE and ABORT_DONE against their clears", cycle);
    completion_clear_race(EV_PASS_DONE, "PASS_DONE against its clear");
    completion_clear_race(EV_ABORT_DONE, "ABORT_DONE against its clear");
  endtask

  // Releases exactly one held response: the slave offers it at the next edge.
  task automatic release_one_response();
    @(posedge clk);
    after_edge();
    hold_b = 1'b0;
    @(posedge clk);
    after_edge();
    hold_b = 1'b1;
  endtask

  // Small pass whose writes are all made while every response is held
  task automatic start_held_pass(input pass_config_t c, input string label, output pass_model m);
    program_pass(c);
    build.delete();
    emit(1'b1, end_beat());
    m = model_of_build(shadow_config());
    l2_open_pass();
    hold_b = 1'b1;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    for (int i = 0; i < 3000 && l2_writes < m.image.num(); i++)
      @(posedge clk);
    if (l2_writes < m.image.num())
      fail($sformatf("%s: START not taken, %0d of %0d writes", label, l2_writes, m.image.num()));
    wait_clk(20);
    while (b_queue.size() > 1)
      release_one_response();
    wait_clk(4);
  endtask

  // COMPLETION AGAINST ITS CLEAR
  // The last response of a held pass is released at a sweep of offsets from a write that clears
  // the completion event, so the event lands before, with and after the clear. An event in the
  // cycle of its clear wins, and a clear after it leaves IRQ_STATUS clear. For ABORT_DONE the
  // pass is aborted in WAIT first.
  task automatic completion_clear_race(input bit [4:0] event_bit, input string label);
    pass_config_t c;
    pass_model m;
    bit [31:0] value;
    int state;
    bit oom;
    bit pending;
    longint predicted;
    longint clear_edge;
    longint event_edge;
    bit expect_set;
    int hits_before;
    int hits_same;
    int hits_after;
    hits_before = 0;
    hits_same = 0;
    hits_after = 0;
    lite_write(REG_IRQ_ENABLE, {27'h0, event_bit});
    for (int offset = -16; offset <= 2; offset++) begin
      c = random_config(2, 2);
      allowed_irq = event_bit;
      start_held_pass(c, label, m);
      if (event_bit == EV_ABORT_DONE) begin
        lite_write(REG_CONTROL, CMD_ABORT);
        wait_clk(10);
        read_status(state, oom, pending);
        if (state != ST_ABORT)
          fail($sformatf("%s: state %0d after ABORT in WAIT", label, state));
      end
      irq_first_high = -1;
      @(posedge lite_clk);
      predicted = cycle + 6;
      fork
        begin
          lite_write(REG_IRQ_STATUS, {27'h0, event_bit});
          clear_edge = write_edge;
        end
        begin
          while (cycle < predicted + offset - 2)
            @(posedge clk);
          after_edge();
          hold_b = 1'b0;
          @(posedge clk);
          after_edge();
          hold_b = 1'b1;
        end
      join
      wait_clk(40);
      if (irq_first_high < 0) begin
        fail($sformatf("%s: the event never reached irq", label));
        continue;
      end
      event_edge = irq_first_high - 4;
      expect_set = clear_edge <= event_edge;
      if (clear_edge < event_edge)
        hits_before++;
      else if (clear_edge == event_edge)
        hits_same++;
      else
        hits_after++;
      lite_read(REG_IRQ_STATUS, value);
      if ((value[4:0] & event_bit) != (expect_set ? event_bit : 5'h0))
        fail($sformatf("%s: clear at cycle %0d, event at %0d: IRQ_STATUS %h", label, clear_edge,
                       event_edge, value));
      if (!l2_quiet())
        fail($sformatf("%s: completion with writes owed", label));
      void'(compare_image(m, 1'b0, label));
      lite_write(REG_IRQ_STATUS, 32'h1F);
    end
    if (hits_same == 0 || hits_before == 0 || hits_after == 0)
      fail($sformatf("%s: race not provoked (before %0d, same %0d, after %0d)", label, hits_before,
                     hits_same, hits_after));
    $display("%s: clear before %0d, in the same cycle %0d, after %0d", label, hits_before,
             hits_same, hits_after);
    l2_always_ready();
  endtask

  // ABORT AROUND THE LAST RESPONSE
  // The last response is taken from five cycles before to three after the ABORT write. An
  // ABORT taken in WAIT ends the pass with ABORT_DONE, and one taken in IDLE does nothing, so
  // exactly one completion is reported and the outcome changes once along the sweep.
  task automatic abort_at_pass_end();
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    bit [31:0] value;
    int state;
    bit oom;
    bit pending;
    longint predicted;
    longint delta;
    longint last_pass = -1000;
    longint first_abort = 1000;
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    for (int offset = -5; offset <= 3; offset++) begin
      c = random_config(2, 2);
      allowed_irq = EV_PASS_DONE | EV_ABORT_DONE;
      start_held_pass(c, "ABORT at the end of a pass", m);
      @(posedge lite_clk);
      predicted = cycle + 6;
      fork
        lite_write(REG_CONTROL, CMD_ABORT);
        begin
          while (cycle < predicted + offset - 2)
            @(posedge clk);
          after_edge();
          hold_b = 1'b0;
          @(posedge clk);
          after_edge();
          hold_b = 1'b1;
        end
      join
      await_event(EV_PASS_DONE | EV_ABORT_DONE, 4000, "ABORT at the end of a pass", seen);
      wait_clk(80);
      lite_read(REG_IRQ_STATUS, value);
      seen |= value[4:0];
      delta = b_take_cycle - write_edge;
      $display("ABORT at the end of a pass: last response %0d cycles from the ABORT write, events %h",
               delta, seen);
      if (seen != EV_PASS_DONE && seen != EV_ABORT_DONE)
        fail($sformatf("ABORT %0d cycles from the last response: events %h, expected one completion",
                       delta, seen));
      if (seen == EV_PASS_DONE && delta > last_pass)
        last_pass = delta;
      if (seen == EV_ABORT_DONE && delta < first_abort)
        first_abort = delta;
      if (!l2_quiet())
        fail("ABORT at the end of a pass: completion with writes owed");
      void'(compare_image(m, 1'b0, "ABORT at the end of a pass"));
      if (irq !== 1'b1)
        fail("ABORT at the end of a pass: irq low with the completion enabled");
      read_status(state, oom, pending);
      if (state != ST_IDLE || pending)
        fail($sformatf("ABORT at the end of a pass: STATUS state %0d pending %b", state, pending));
      lite_write(REG_IRQ_STATUS, 32'h1F);
      wait_clk(40);
      expect_register(REG_IRQ_STATUS, 32'h0, "second completion after ABORT at the end of a pass");
      if (irq !== 1'b0)
        fail("ABORT at the end of a pass: irq high after IRQ_STATUS was cleared");
    end
    if (last_pass == -1000 || first_abort == 1000)
      fail("ABORT at the end of a pass: the sweep did not reach both outcomes");
    else if (first_abort != last_pass + 1)
      fail($sformatf("ABORT at the end of a pass: PASS_DONE up to %0d cycles, ABORT_DONE from %0d",
                     last_pass, first_abort));
    l2_always_ready();
    allowed_irq = EV_PASS_DONE;
    c = random_config(8, 4);
    program_pass(c);
    build.delete();
    for (int i = 0; i < 20; i++)
      small_patch(c, urange(3, 16));
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("pass after ABORT at the end of a pass", 20000);
  endtask

  // ABORT IN THE BANK CLEAR
  // Every tile of a 64x32 pass holds three entries when an ABORT ends the next clear in
  // cycle k, and the pass after it must start every list afresh. A second register write
  // completes three lite_clk cycles after START at the earliest, so the clear of a pass is
  // aborted from cycle 7 on, and the clear after rst_n gives the early cycles. Cycle 0
  // cannot be reached, because a command is taken one cycle after its write completes.
  task automatic dirty_banks_pass(input string label);
    pass_config_t c;
    c = random_config(64, 32);
    c.width = 64;
    c.height = 32;
    c.origin_x = urange(-40, 40);
    c.origin_y = urange(-40, 40);
    program_pass(c);
    build.delete();
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 3; i++) begin
        px[i] = 256 * (32 * c.origin_x + 40 + 8 * p);
        py[i] = 256 * (32 * c.origin_y + 40);
        pw[i] = 16'h8000;
      end
      emit_patch(random_id(), 3, 16'h7C00, 16'h3C00, 1'b0);
    end
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass(label, 40000);
  endtask

  task automatic abort_in_clear();
    bit [4:0] seen;
    int after_reset[$] = '{1, 2, 128, 254, 255};
    int after_start[$] = '{7, 127, 249, 251, 253, 255};
    int total_beats;
    longint lite_edge;
    longint release_edge;
    longint start_edge;
    int lite_cycles;
    int k;
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    dirty_banks_pass("banks filled before ABORT in CLEAR");
    for (int i = 0; i < after_reset.size() + after_start.size(); i++) begin
      allowed_irq = EV_ABORT_DONE;
      l2_open_pass();
      // The clear after rst_n belongs to no pass, so a beat offered then must stay at the port.
      stream_probe = i < after_reset.size();
      if (i < after_reset.size()) begin
        // clear cycle 0 ends at the first edge with rst_n high, and ABORT is taken one cycle
        // after its write completes, at edge lite_edge + 6 + 2 * lite_cycles
        k = after_reset[i];
        lite_cycles = k > 3 ? (k - 2) / 2 : 0;
        @(posedge lite_clk);
        lite_edge = cycle;
        release_edge = lite_edge + 6 + 2 * lite_cycles - k;
        fork
          begin
            repeat (lite_cycles) @(posedge lite_clk);
            lite_write(REG_CONTROL, CMD_ABORT);
          end
          begin
            @(posedge clk);
            after_edge();
            rst_n = 1'b0;
            stream_queue.delete();
            repeat (release_edge - lite_edge - 1) @(posedge clk);
            after_edge();
            rst_n = 1'b1;
          end
        join
        if (write_edge - release_edge != k)
          fail($sformatf("ABORT after rst_n aimed at clear cycle %0d, taken in %0d", k,
                         write_edge - release_edge));
      end else begin
        // START is taken one cycle after its write completes, so clear cycle 0 follows. The hull
        // stage presents the pass from its START on, and the ABORT must discard all of it.
        k = after_start[i - after_reset.size()];
        build.delete();
        for (int p = 0; p < 30; p++)
          small_patch(shadow_config(), 16);
        emit(1'b1, end_beat());
        total_beats = build.size();
        stream_accepted = 0;
        send_build();
        lite_write(REG_CONTROL, CMD_START);
        start_edge = write_edge;
        while (cycle + 6 < start_edge + k + 1)
          @(posedge lite_clk);
        lite_write(REG_CONTROL, CMD_ABORT);
        if (write_edge - start_edge - 1 != k)
          fail($sformatf("ABORT after START aimed at clear cycle %0d, taken in %0d", k,
                         write_edge - start_edge - 1));
      end
      await_event(EV_ABORT_DONE, 3000, $sformatf("ABORT in clear cycle %0d", k), seen);
      if (seen != EV_ABORT_DONE)
        fail($sformatf("ABORT in clear cycle %0d: events %h", k, seen));
      if (l2_writes != 0)
        fail($sformatf("ABORT in clear cycle %0d wrote to L2", k));
      if (i >= after_reset.size() && (stream_queue.size() != 0 || stream_accepted != total_beats))
        fail($sformatf("ABORT in clear cycle %0d after START: %0d of the pass's %0d beats taken by ABORT_DONE",
                       k, stream_accepted, total_beats));
      wait_state(ST_IDLE, 1000, "after ABORT in CLEAR");
      lite_write(REG_IRQ_STATUS, 32'h1F);
      stream_probe = 1'b0;
      wait_clk(4);
      allowed_irq = EV_PASS_DONE;
      dirty_banks_pass($sformatf("pass after ABORT in clear cycle %0d", k));
    end
  endtask

  // ERROR ON THE LAST RESPONSES
  // The last `errors` responses of a pass are SLVERR, each sent `latency` cycles after its
  // write. AXI_ERR must be set by the end of the pass and not come back once cleared.
  task automatic error_at_pass_end(input int latency, input int errors, input string label);
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    bit [31:0] value;
    int errors_before;
    c = random_config(8, 4);
    program_pass(c);
    build.delete();
    for (int i = 0; i < urange(10, 30); i++)
      small_patch(c, urange(3, 16));
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_PASS_DONE | EV_AXI_ERR;
    l2_open_pass();
    b_latency_min = latency;
    b_latency_max = latency;
    b_error_from = m.image.num() - errors + 1;
    errors_before = b_errors;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    await_event(EV_PASS_DONE, 20000, label, seen);
    wait_clk(20);
    lite_read(REG_IRQ_STATUS, value);
    seen |= value[4:0];
    if (b_errors != errors_before + errors)
      fail($sformatf("%s: %0d error responses given, expected %0d", label, b_errors - errors_before,
                     errors));
    check_pass(m, seen, EV_PASS_DONE | EV_AXI_ERR, label, 1'b1);
    wait_clk(40);
    expect_register(REG_IRQ_STATUS, 32'h0, {label, ": event after IRQ_STATUS was cleared"});
    b_error_from = 0;
    l2_always_ready();
  endtask

  // RUN: BACK-TO-BACK PASSES AND MODEL CASES
  task automatic test_passes();
    pass_config_t c;
    string names[$];
    string list;
    int start;
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    for (int pass = 0; pass < 6; pass++) begin
      c = random_config(20, 10);
      c.chunk_log2 = 3 + pass % 4;
      if (pass == 1) begin
        c.origin_x = -1024;
        c.origin_y = -1024;
      end
      if (pass == 2) begin
        c.origin_x = 1023 - c.width;
        c.origin_y = -3;
      end
      if (pass == 3) begin
        // list region wraps past the top of the 40-bit space
        c.list_base = 40'hFF_FFFF_8000;
        c.record_base = 40'h00_4000_0000;
      end
      if (pass == 5) begin
        c.width = 64;
        c.height = 32;
        c.chunk_log2 = 6;
      end
      program_pass(c);
      build.delete();
      for (int i = 0; i < (pass == 5 ? 30 : 120); i++)
        if (chance(50))
          random_patch(c);
        else
          small_patch(c, urange(3, 16));
      emit(1'b1, end_beat());
      set_pool_for_build(shadow_config());
      run_pass($sformatf("back-to-back pass %0d", pass), 60000);
    end

    if (!$value$plusargs("cases=%s", list))
      list = "random:fp16:malformed:chunks:small:empty";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ":") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i])
      run_case(names[i]);
  endtask

  // Python model case: config writes, stream, expected image and sizes
  bit [43:0] case_config[0:255];
  bit [259:0] case_stream[0:32767];
  bit [167:0] case_image[0:65535];
  bit [31:0] case_sizes[0:6];

  task automatic run_case(input string name);
    string directory;
    int handle;
    pass_model expected;
    pass_model reference;
    bit [4:0] seen;
    bit [11:0] address;
    directory = {LANES == 4 ? "tests/cases/four_lane/" : "tests/cases/", name, "/"};
    handle = $fopen({directory, "sizes.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("model case %s is missing", name));
      return;
    end
    $fclose(handle);
    $readmemh({directory, "sizes.hex"}, case_sizes);
    if (case_sizes[0] > 256 || case_sizes[1] > 32768 || case_sizes[2] > 65536) begin
      fail($sformatf("model case %s is larger than the bench holds", name));
      return;
    end
    if (case_sizes[0] > 0)
      $readmemh({directory, "config.hex"}, case_config, 0, case_sizes[0] - 1);
    $readmemh({directory, "stream.hex"}, case_stream, 0, case_sizes[1] - 1);
    if (case_sizes[2] > 0)
      $readmemh({directory, "image.hex"}, case_image, 0, case_sizes[2] - 1);

    for (int i = 0; i < int'(case_sizes[0]); i++) begin
      address = case_config[i][43:32];
      lite_write(address, case_config[i][31:0]);
    end
    build.delete();
    for (int i = 0; i < int'(case_sizes[1]); i++)
      emit(case_stream[i][256], case_stream[i][255:0]);

    // the two references must agree before the block is judged
    reference = model_of_build(shadow_config());
    expected = new(shadow_config(), LANES);
    for (int i = 0; i < int'(case_sizes[2]); i++)
      expected.image[case_image[i][167:128]] = case_image[i][127:0];
    expected.patch_count = case_sizes[3];
    expected.cull_count = case_sizes[4];
    expected.error_count = case_sizes[5];
    expected.record_count = case_sizes[6];
    expected.pool_next = reference.pool_next;
    l2_open_pass();
    l2_image = reference.image;
    l2_writes = reference.image.num();
    if (compare_image(expected, 1'b0, {"case ", name, " bench reference against model"}) != 0)
      fail($sformatf("case %s: the two references differ", name));
    if (reference.patch_count != expected.patch_count || reference.cull_count != expected.cull_count
        || reference.error_count != expected.error_count
        || reference.record_count != expected.record_count)
      fail($sformatf("case %s: counters differ between references", name));

    allowed_irq = expected_events(reference);
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    await_event(EV_PASS_DONE, 80000, {"case ", name}, seen);
    check_pass(expected, seen, expected_events(reference), {"case ", name}, 1'b1);
    $display("case %s: %0d beats, %0d writes, image matches", name, case_sizes[1], l2_writes);
  endtask

  // RUN: GROUPS, BANKS AND CHUNK ORDER
  // Footprint of exactly tiles tx0..tx1, ty0..ty1, with the first two points on its corners
  function automatic void exact_patch(pass_config_t c, int tx0, int ty0, int tx1, int ty1,
                                      int count);
    int xlo, xhi, ylo, yhi;
    xlo = 256 * (32 * (c.origin_x + tx0) + 2);
    xhi = 256 * (32 * (c.origin_x + tx1 + 1) - 3) + 255;
    ylo = 256 * (32 * (c.origin_y + ty0) + 2);
    yhi = 256 * (32 * (c.origin_y + ty1 + 1) - 3) + 255;
    for (int i = 0; i < count; i++) begin
      px[i] = urange(xlo, xhi);
      py[i] = urange(ylo, yhi);
      pw[i] = urange(16'h2000, 16'h8000);
    end
    px[0] = xlo;
    py[0] = ylo;
    px[1] = xhi;
    py[1] = yhi;
    emit_patch(random_id(), count, 16'h3C00, 16'h3C00, 1'b0);
  endfunction

  // An infinite bound makes the margin cover the whole pass
  function automatic void whole_pass_patch(pass_config_t c);
    for (int i = 0; i < 3; i++) begin
      px[i] = 256 * (32 * c.origin_x + urange(0, 32 * c.width - 1));
      py[i] = 256 * (32 * c.origin_y + urange(0, 32 * c.height - 1));
      pw[i] = urange(0, 16'h8000);
    end
    emit_patch(random_id(), 3, 16'h7C00, 16'h3C00, 1'b0);
  endfunction

  // Walks every list of the pass in L2. The entries must be the tile's patches in stream order,
  // each link must lead to the chunk that the reference hands that tile, and the list must end in
  // a granule with an end mark.
  function automatic int check_lists(pass_model m, string label);
    int bad;
    int t;
    int entries;
    int links;
    bit ended;
    longint p;
    longint chunk;
    bit [39:0] address;
    bit [127:0] granule;
    string where;
    bad = 0;
    for (int ty = 0; ty < m.cfg.height; ty++)
      for (int tx = 0; tx < m.cfg.width; tx++) begin
        t = 64 * ty + tx;
        where = $sformatf("%s: tile (%0d, %0d) in lane %0d bank %0d", label, tx, ty,
                          lane_of(LANES, tx, ty), bank_of(LANES, tx));
        p = longint'(t) << m.cfg.chunk_log2;
        entries = 0;
        links = 0;
        ended = 1'b0;
        for (int step = 0; step < 4096 && !ended; step++) begin
          address = m.granule_address(p);
          if (!l2_image.exists(address)) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("%s: list breaks at granule %0h", where, p));
            break;
          end
          granule = l2_image[address];
          if (granule[31:0] == LINK_ID) begin
            p = longint'(granule[61:32]);
            chunk = p >> m.cfg.chunk_log2;
            if (links >= m.tile_chunks[t].size() || chunk != m.tile_chunks[t][links]) begin
              bad++;
              if (bad <= 4)
                fail($sformatf("%s: link %0d goes to chunk %0d, expected %0d (group %0d)", where,
                               links, chunk,
                               links < m.tile_chunks[t].size() ? m.tile_chunks[t][links] : -1,
                               links < m.tile_chunks[t].size() ?
                                 m.chunk_group[m.tile_chunks[t][links] - 2048] : -1));
            end
            links++;
          end else begin
            for (int k = 0; k < 4; k++)
              if (granule[32*k +: 32] == END_ID)
                ended = 1'b1;
              else if (ended || entries >= m.history[t].size()
                       || granule[32*k +: 32] != m.history[t][entries]) begin
                bad++;
                if (bad <= 4)
                  fail($sformatf("%s: entry %0d is %h, out of order or after the end", where, entries,
                                 granule[32*k +: 32]));
                entries++;
              end else
                entries++;
            p++;
          end
        end
        if (!ended || entries != m.history[t].size() || links != m.tile_chunks[t].size()) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: list of %0d entries and %0d links, ended %b, expected %0d and %0d",
                           where, entries, links, ended, m.history[t].size(),
                           m.tile_chunks[t].size()));
        end
      end
    if (bad > 4)
      fail($sformatf("%s: %0d tiles with a bad list", label, bad));
    return bad;
  endfunction

  // Groups for alternate banks in consecutive cycles. A 4x2 block fills two group columns of
  // one group row at four lanes, bank 0 then bank 1, so a tile comes back two groups later with
  // the other bank's group between, and each group meets its own bank address in the other bank
  // in the group before. The bank-0 half is filled first so that the two banks differ.
  function automatic void forwarding_stream(pass_config_t c);
    int width;
    int height;
    int tx0;
    int ty0;
    for (int i = 0; i < 5; i++)
      exact_patch(c, 4, 2, 5, 3, 3);
    for (int i = 0; i < 40; i++)
      exact_patch(c, 4, 2, 7, 3, 3);
    for (int i = 0; i < 30; i++)
      exact_patch(c, 6, 4, 9, 5, 3);
    for (int i = 0; i < 30; i++) begin
      exact_patch(c, 0, 0, 3, 1, 3);
      exact_patch(c, 4, 0, 7, 1, 3);
    end
    for (int i = 0; i < 150; i++) begin
      width = urange(1, 4);
      height = urange(1, 4);
      tx0 = urange(0, 8 - width);
      ty0 = urange(0, 6 - height);
      exact_patch(c, tx0, ty0, tx0 + width - 1, ty0 + height - 1, chance(70) ? 3 : urange(4, 16));
    end
  endfunction

  // A 16x8 pass in which every tile is one append short of a new chunk, then one 4x2 block after
  // another over the whole pass, so that every group takes a chunk in each of its lanes.
  function automatic void full_group_stream(pass_config_t c);
    int blocks[$];
    for (int i = 0; i < 27; i++)
      whole_pass_patch(c);
    for (int b = 0; b < 16; b++)
      blocks.push_back(b);
    blocks.shuffle();
    foreach (blocks[i])
      exact_patch(c, 4 * (blocks[i] % 4), 2 * (blocks[i] / 4), 4 * (blocks[i] % 4) + 3,
                  2 * (blocks[i] / 4) + 1, 3);
    for (int i = 0; i < 8; i++)
      small_patch(c, 3);
  endfunction

  function automatic pass_config_t full_group_config();
    pass_config_t c;
    c = random_config(16, 8);
    c.width = 16;
    c.height = 8;
    c.chunk_log2 = 3;
    return c;
  endfunction

  // Pool of `room` chunks: the pass stalls part of the way through the blocks
  task automatic full_group_pool(input int room);
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    bit [31:0] pool_next;
    int state;
    bit oom;
    bit pending;
    string label;
    label = $sformatf("pool of %0d chunks with full groups", room);
    c = full_group_config();
    program_pass(c);
    build.delete();
    full_group_stream(c);
    emit(1'b1, end_beat());
    m = model_of_build(shadow_config());
    if (m.pool_next - 2048 < 128)
      fail($sformatf("%s: the stimulus takes only %0d chunks", label, m.pool_next - 2048));
    lite_write(REG_POOL_END, 32'(2048 + room));
    allowed_irq = EV_PASS_DONE | EV_OOM;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    oom = 1'b0;
    for (int i = 0; i < 1000 && !oom; i++)
      read_status(state, oom, pending);
    if (!oom) begin
      fail($sformatf("%s: STATUS.OOM never rose", label));
      return;
    end
    wait_clk(100);
    lite_read(REG_POOL_NEXT, pool_next);
    $display("%s: stalled with %0d chunks taken and %0d free", label, pool_next - 2048,
             2048 + room - int'(pool_next));
    if (int'(pool_next) > 2048 + room)
      fail($sformatf("%s: POOL_NEXT %0d beyond POOL_END %0d", label, pool_next, 2048 + room));
    if (int'(pool_next) <= 2048 + room - 32)
      fail($sformatf("%s: stalled with %0d chunks free", label, 2048 + room - int'(pool_next)));
    if (compare_image(m, 1'b1, label) != 0)
      fail($sformatf("%s: writes before the stall differ from the reference", label));
    lite_write(REG_POOL_END, 32'(m.pool_next + 100));
    lite_write(REG_CONTROL, CMD_POOL_UPDATE);
    await_event(EV_PASS_DONE, 40000, label, seen);
    check_pass(m, seen, EV_PASS_DONE | EV_OOM, label, 1'b1);
    void'(check_lists(m, label));
  endtask

  task automatic test_groups();
    pass_config_t c;
    pass_model other;
    int differing;
    string order;
    string expected_order;
    lite_write(REG_IRQ_ENABLE, 32'h1F);

    // forwarding
    for (int pass = 0; pass < 2; pass++) begin
      $display("%0d: one tile two groups apart with the other bank's group between, chunks of %0d",
               cycle, 8 << pass);
      c = random_config(16, 8);
      c.width = 16;
      c.height = 8;
      c.chunk_log2 = 3 + pass;
      program_pass(c);
      build.delete();
      forwarding_stream(c);
      emit(1'b1, end_beat());
      set_pool_for_build(shadow_config());
      run_pass($sformatf("forwarding pass %0d", pass), 40000);
      void'(check_lists(last_model, $sformatf("forwarding pass %0d", pass)));
    end

    // flush of every bank
    $display("%0d: a 64x32 pass with both banks of every lane flushed", cycle);
    c = random_config(64, 32);
    c.width = 64;
    c.height = 32;
    c.chunk_log2 = 4;
    program_pass(c);
    build.delete();
    whole_pass_patch(c);
    for (int i = 0; i < 40; i++)
      random_patch(c);
    for (int i = 0; i < 40; i++)
      small_patch(c, urange(3, 16));
    exact_patch(c, 0, 0, 0, 0, 3);
    exact_patch(c, 63, 0, 63, 0, 3);
    exact_patch(c, 0, 31, 0, 31, 3);
    exact_patch(c, 62, 30, 63, 31, 3);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("64x32 flush", 80000);
    void'(check_lists(last_model, "64x32 flush"));

    // chunk order
    $display("%0d: chunk order by group, then by lane", cycle);
    c = full_group_config();
    program_pass(c);
    build.delete();
    full_group_stream(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    other = model_of_build(shadow_config(), LANES == 4 ? 8 : 4);
    run_pass("chunk order", 40000);
    void'(check_lists(last_model, "chunk order"));
    if (renamed_mismatches(other, last_model) != 0)
      fail("chunk order: the references of the two lane counts differ in more than chunk order");
    differing = 0;
    foreach (last_model.image[address])
      if (!other.image.exists(address) || other.image[address] != last_model.image[address])
        differing++;
    $display("chunk order: %0d chunks, %0d writes placed otherwise at %0d lanes",
             last_model.pool_next - 2048, differing, LANES == 4 ? 8 : 4);
    if (differing == 0)
      fail("chunk order: the stream does not tell the two orders apart");

    // the chunk order that the specification gives for the footprint tx 4 to 6, ty 2 to 5
    $display("%0d: chunk order of a 3x4 footprint whose every tile links", cycle);
    c = random_config(8, 6);
    c.width = 8;
    c.height = 6;
    c.chunk_log2 = 3;
    program_pass(c);
    build.delete();
    for (int i = 0; i < 27; i++)
      whole_pass_patch(c);
    exact_patch(c, 4, 2, 6, 5, 16);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("3x4 chunk order", 40000);
    void'(check_lists(last_model, "3x4 chunk order"));
    order = "";
    foreach (last_model.chunk_tile[i])
      order = {order, $sformatf("(%0d,%0d)", last_model.chunk_tile[i] % 64,
                                last_model.chunk_tile[i] / 64)};
    if (LANES == 4)
      expected_order = "(4,2)(5,2)(4,3)(5,3)(6,2)(6,3)(4,4)(5,4)(4,5)(5,5)(6,4)(6,5)";
    else
      expected_order = "(4,2)(5,2)(6,2)(4,3)(5,3)(6,3)(4,4)(5,4)(6,4)(4,5)(5,5)(6,5)";
    $display("3x4 chunk order: %s", order);
    if (order != expected_order)
      fail($sformatf("3x4 chunk order: chunks go to %s, expected %s", order, expected_order));

    // the same off the grid, at tx 2 to 4, ty 1 to 4
    $display("%0d: chunk order of a 3x4 footprint off the grid whose every tile links", cycle);
    program_pass(c);
    build.delete();
    for (int i = 0; i < 27; i++)
      whole_pass_patch(c);
    exact_patch(c, 2, 1, 4, 4, 16);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass("off-grid chunk order", 40000);
    void'(check_lists(last_model, "off-grid chunk order"));
    order = "";
    foreach (last_model.chunk_tile[i])
      order = {order, $sformatf("(%0d,%0d)", last_model.chunk_tile[i] % 64,
                                last_model.chunk_tile[i] / 64)};
    if (LANES == 4)
      expected_order = "(2,2)(3,2)(2,1)(3,1)(4,2)(4,1)(2,4)(3,4)(2,3)(3,3)(4,4)(4,3)";
    else
      expected_order = "(4,2)(2,2)(3,2)(4,1)(2,1)(3,1)(4,4)(2,4)(3,4)(4,3)(2,3)(3,3)";
    $display("off-grid chunk order: %s", order);
    if (order != expected_order)
      fail($sformatf("off-grid chunk order: chunks go to %s, expected %s", order, expected_order));

    // pool stalls, at different phases of the blocks
    $display("%0d: pool stalls with every lane of a group taking a chunk", cycle);
    full_group_pool(32);
    full_group_pool(45);
    full_group_pool(58);
    full_group_pool(71);
  endtask

  // RUN: REGISTERS
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] rw[$];
    bit [11:0] unmapped[$];
    int state;
    bit oom;
    bit pending;
    pass_config_t c;
    longint clear_edge;
    longint event_edge;
    int hits_before;
    int hits_same;
    int hits_after;
    bit expect_set;
    longint limit;
    int trials;

    // reset values
    $display("%0d: reset values", cycle);
    stream_probe = 1'b1;
    for (int a = 0; a < 12'h50; a += 4)
      lite_read(12'(a), value);
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_register(REG_POOL_NEXT, 32'h0, "POOL_NEXT after reset");
    for (int a = REG_PATCH_COUNT; a <= REG_RECORD_COUNT; a += 4)
      expect_register(12'(a), 32'h0, "counter after reset");

    // read and write every RW register, with strobes
    $display("%0d: read and write every RW register, with strobes", cycle);
    for (int a = REG_IRQ_ENABLE; a <= REG_POOL_END; a += 4)
      if (a != REG_CHUNK_LOG2)
        rw.push_back(12'(a));
    foreach (rw[i]) begin
      lite_write(rw[i], 32'hFFFF_FFFF);
      lite_read(rw[i], value);
      lite_write(rw[i], 32'h0);
      lite_read(rw[i], value);
      for (int k = 0; k < 6; k++) begin
        lite_write_strobe(rw[i], random32(), 4'(random32()));
        lite_read(rw[i], value);
      end
    end
    for (int v = 0; v < 8; v++) begin
      lite_write(REG_CHUNK_LOG2, 32'(v));
      lite_read(REG_CHUNK_LOG2, value);
    end
    lite_write_strobe(REG_CHUNK_LOG2, 32'h0, 4'b1110);
    lite_read(REG_CHUNK_LOG2, value);

    // read-only and unmapped addresses ignore writes and do not alias
    $display("%0d: read-only and unmapped addresses ignore writes and do not alias", cycle);
    foreach (rw[i])
      lite_write(rw[i], random32());
    for (int a = REG_PATCH_COUNT; a <= REG_RECORD_COUNT; a += 4)
      lite_write(12'(a), 32'hFFFF_FFFF);
    lite_write(REG_ID, 32'h0);
    lite_write(REG_STATUS, 32'hFFFF_FFFF);
    lite_write(REG_POOL_NEXT, 32'hFFFF_FFFF);
    unmapped.push_back(12'h038);
    unmapped.push_back(12'h03C);
    unmapped.push_back(12'h050);
    unmapped.push_back(12'h07C);
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h414);
    unmapped.push_back(12'h830);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      lite_write(unmapped[i], random32());
      lite_read(unmapped[i], value);
    end
    foreach (rw[i])
      lite_read(rw[i], value);
    expect_register(REG_ID, ID_EXPECTED, "ID after writes");
    expect_register(REG_STATUS, 32'h0, "STATUS after writes");
    expect_register(REG_POOL_NEXT, 32'h0, "POOL_NEXT after writes");
    for (int a = REG_PATCH_COUNT; a <= REG_RECORD_COUNT; a += 4)
      expect_register(12'(a), 32'h0, "counter after writes");

    // a read and a write of one address in one cycle return the old value
    $display("%0d: a read and a write of one address in one cycle return the old value", cycle);
    for (int k = 0; k < 3; k++) begin
      fork
        lite_write(REG_TILE_ORIGIN, random32());
        lite_read(REG_TILE_ORIGIN, value);
      join
      if (write_edge != read_edge)
        fail("could not place a read and a write in one cycle");
    end

    // a write waits while its response waits
    $display("%0d: a write waits while its response waits", cycle);
    @(posedge lite_clk);
    after_edge();
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = REG_POOL_END;
    s_axil_wdata = 32'h12_3456;
    s_axil_wstrb = 4'hF;
    do @(posedge lite_clk); while (!s_axil_awready);
    after_edge();
    s_axil_wdata = 32'h65_4321;
    repeat (6) @(posedge lite_clk);
    after_edge();
    s_axil_bready = 1'b1;
    do @(posedge lite_clk); while (!s_axil_awready);
    drop_write_valids();
    do @(posedge lite_clk); while (!s_axil_bvalid);
    drop_bready();
    expect_register(REG_POOL_END, 32'h65_4321, "second of two queued writes");

    // a read waits while its data waits
    $display("%0d: a read waits while its data waits", cycle);
    @(posedge lite_clk);
    after_edge();
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_POOL_END;
    do @(posedge lite_clk); while (!s_axil_arready);
    after_edge();
    s_axil_araddr = REG_ID;
    repeat (5) @(posedge lite_clk);
    after_edge();
    s_axil_rready = 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    after_edge();
    s_axil_arvalid = 1'b0;
    do @(posedge lite_clk); while (!(s_axil_rvalid && s_axil_rready));
    drop_rready();

    // slow response acceptance
    $display("%0d: slow response acceptance", cycle);
    lite_response_delay = 3;
    for (int k = 0; k < 4; k++) begin
      lite_write(REG_LIST_BASE_LO, random32());
      lite_read(REG_LIST_BASE_LO, value);
    end
    lite_response_delay = 0;

    // CONTROL reads 0, and a write without its low strobe posts nothing
    $display("%0d: CONTROL reads 0, and a write without its low strobe posts nothing", cycle);
    lite_write_strobe(REG_CONTROL, CMD_START, 4'b1110);
    wait_clk(40);
    read_status(state, oom, pending);
    if (state != ST_IDLE || pending)
      fail("CONTROL write without byte 0 strobe started a pass");
    lite_write(REG_CONTROL, CMD_ABORT | CMD_POOL_UPDATE);
    wait_clk(40);
    read_status(state, oom, pending);
    if (state != ST_IDLE || pending)
      fail("ABORT and POOL_UPDATE in IDLE changed the state");
    stream_probe = 1'b0;
    wait_clk(4);

    // a pass with events disabled, then irq follows the enables
    $display("%0d: a pass with events disabled, then irq follows the enables", cycle);
    c = random_config(4, 4);
    program_pass(c);
    lite_write(REG_POOL_END, 32'h10_0000);
    lite_write(REG_IRQ_ENABLE, 32'h0);
    build.delete();
    small_patch(c, 4);
    emit(1'b1, header_beat(random_id(), 4, 16'h0, 16'h0));
    emit(1'b1, end_beat());
    allowed_irq = EV_PASS_DONE | EV_DECODE_ERR;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    limit = cycle + 4000;
    do
      lite_read(REG_IRQ_STATUS, value);
    while (!value[0] && cycle < limit);
    if (irq !== 1'b0)
      fail("irq with every enable clear");
    expect_register(REG_IRQ_STATUS, EV_PASS_DONE | EV_DECODE_ERR, "events of a disabled pass");
    lite_write(REG_IRQ_ENABLE, EV_DECODE_ERR);
    if (irq !== 1'b0)
      fail("irq rose before the enable was registered");
    @(posedge lite_clk);
    if (irq !== 1'b1)
      fail("irq did not rise the cycle after DECODE_ERR was enabled");
    lite_write_strobe(REG_IRQ_STATUS, 32'h1F, 4'b1110);
    lite_read(REG_IRQ_STATUS, value);
    if (value[4:0] != (EV_PASS_DONE | EV_DECODE_ERR))
      fail("IRQ_STATUS cleared without its strobe");
    lite_write(REG_IRQ_STATUS, EV_PASS_DONE);
    if (irq !== 1'b1)
      fail("irq fell when only a disabled event was cleared");
    lite_write(REG_IRQ_STATUS, EV_DECODE_ERR);
    @(posedge lite_clk);
    if (irq !== 1'b0)
      fail("irq still high after the enabled event was cleared");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    lite_write(REG_IRQ_ENABLE, 32'h0);

    // event and clear in one cycle: the event wins
    $display("%0d: event and clear in one cycle: the event wins", cycle);
    c = random_config(4, 4);
    program_pass(c);
    lite_write(REG_POOL_END, 32'h10_0000);
    lite_write(REG_IRQ_ENABLE, EV_DECODE_ERR);
    allowed_irq = EV_PASS_DONE | EV_DECODE_ERR;
    l2_open_pass();
    lite_write(REG_CONTROL, CMD_START);
    wait_state(ST_RUN, 2000, "event race pass");
    hits_before = 0;
    hits_same = 0;
    hits_after = 0;
    trials = 0;
    for (int offset = -10; offset <= 14; offset += 2) begin
      wait_clk(30);
      irq_first_high = -1;
      trials++;
      fork
        begin
          wait_clk(offset < 0 ? 1 - offset : 1);
          emit_single(1'b1, header_beat(random_id(), 5, 16'h0, 16'h0));
        end
        begin
          if (offset > 0)
            wait_clk(offset);
          lite_write(REG_IRQ_STATUS, EV_DECODE_ERR);
          clear_edge = write_edge;
        end
      join
      wait_clk(16);
      if (irq_first_high < 0) begin
        fail("DECODE_ERR never reached irq");
        continue;
      end
      event_edge = irq_first_high - 4;
      expect_set = clear_edge <= event_edge;
      if (clear_edge < event_edge)
        hits_before++;
      else if (clear_edge == event_edge)
        hits_same++;
      else
        hits_after++;
      lite_read(REG_IRQ_STATUS, value);
      if (value[2] != expect_set)
        fail($sformatf("clear at cycle %0d, event at %0d: DECODE_ERR reads %b", clear_edge,
                       event_edge, value[2]));
      lite_write(REG_IRQ_STATUS, EV_DECODE_ERR);
    end
    if (hits_same == 0 || hits_before == 0 || hits_after == 0)
      fail($sformatf("event race not provoked (before %0d, same %0d, after %0d)", hits_before,
                     hits_same, hits_after));
    $display("event race: clear before %0d, in the same cycle %0d, after %0d", hits_before,
             hits_same, hits_after);
    build.delete();
    emit(1'b1, end_beat());
    send_build();
    wait_state(ST_IDLE, 4000, "end of event race pass");
    expect_register(REG_ERROR_COUNT, trials, "ERROR_COUNT after the race");
    lite_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  // RUN: RESPONSE CODES
  // Back-to-back transfers. The master holds its valid and its response ready high from one
  // transfer to the next, and moves the address on after each take.
  task automatic read_burst(input bit [11:0] addresses[$]);
    int waited;
    @(posedge lite_clk);
    after_edge();
    s_axil_rready = 1'b1;
    s_axil_arvalid = 1'b1;
    foreach (addresses[i]) begin
      s_axil_araddr = addresses[i];
      waited = 0;
      do begin
        @(posedge lite_clk);
        waited++;
      end while (!s_axil_arready && waited < 20);
      if (!s_axil_arready)
        fail($sformatf("back-to-back read of %h never accepted", addresses[i]));
      after_edge();
    end
    s_axil_arvalid = 1'b0;
    do @(posedge lite_clk); while (!s_axil_rvalid);
    drop_rready();
  endtask

  task automatic write_burst(input bit [11:0] addresses[$], input bit [31:0] data[$]);
    int waited;
    @(posedge lite_clk);
    after_edge();
    s_axil_bready = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_wstrb = 4'hF;
    foreach (addresses[i]) begin
      s_axil_awaddr = addresses[i];
      s_axil_wdata = data[i];
      waited = 0;
      do begin
        @(posedge lite_clk);
        waited++;
      end while (!s_axil_awready && waited < 20);
      if (!s_axil_awready)
        fail($sformatf("back-to-back write to %h never accepted", addresses[i]));
      after_edge();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge lite_clk); while (!s_axil_bvalid);
    drop_bready();
  endtask

  // Data for a write that must change nothing, all ones or random
  function automatic bit [31:0] stray_data();
    return chance(50) ? 32'hFFFF_FFFF : random32();
  endfunction

  task automatic test_slverr();
    bit [11:0] mapped[$];
    bit [11:0] writable[$];
    bit [11:0] unmapped[$];
    bit [11:0] misaligned[$];
    bit [11:0] reads[$];
    bit [11:0] writes[$];
    bit [31:0] data[$];
    bit [11:0] address;
    bit [31:0] value;
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    int state;
    bit oom;
    bit pending;

    for (int a = 0; a <= REG_RECORD_COUNT; a += 4)
      if (address_mapped(12'(a)))
        mapped.push_back(12'(a));
    for (int a = REG_TILE_ORIGIN; a <= REG_POOL_END; a += 4)
      writable.push_back(12'(a));
    unmapped = '{12'h038, 12'h03C, 12'h050, 12'h054, 12'h07C, 12'h080, 12'h0C4, 12'h0FC, 12'h100,
                 12'h114, 12'h200, 12'h40C, 12'h7FC, 12'h800, 12'h804, 12'h84C, 12'hFFC};
    for (int k = 0; k < 4; k++)
      unmapped.push_back(12'(4 * urange(12'h014, 12'h3FF)));
    foreach (mapped[i])
      for (int k = 1; k < 4; k++)
        misaligned.push_back(mapped[i] + 12'(k));
    foreach (unmapped[i])
      if (i < 4 || unmapped[i] == 12'hFFC)
        for (int k = 1; k < 4; k++)
          misaligned.push_back(unmapped[i] + 12'(k));

    // a pending PASS_DONE with irq high, and known configuration
    $display("%0d: a pending PASS_DONE with irq high, and known configuration", cycle);
    c = random_config(1, 1);
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, EV_PASS_DONE);
    build.delete();
    emit(1'b1, end_beat());
    m = model_of_build(shadow_config());
    allowed_irq = EV_PASS_DONE;
    l2_open_pass();
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    await_event(EV_PASS_DONE, 4000, "pass before the stray writes", seen);
    void'(compare_image(m, 1'b0, "pass before the stray writes"));
    foreach (writable[i])
      lite_write(writable[i], random32());
    wait_clk(4);
    if (irq !== 1'b1)
      fail("irq low with PASS_DONE pending and enabled");
    stream_probe = 1'b1;

    // each unmapped word, with a mapped access beside it
    $display("%0d: each unmapped word, with a mapped access beside it", cycle);
    foreach (unmapped[i]) begin
      lite_write(unmapped[i], stray_data());
      lite_read(mapped[urange(0, mapped.size() - 1)], value);
      lite_read(unmapped[i], value);
      if (chance(50))
        lite_write(writable[urange(0, writable.size() - 1)], random32());
      else
        lite_read(writable[urange(0, writable.size() - 1)], value);
    end

    // misaligned offsets of mapped and unmapped words
    $display("%0d: misaligned offsets of mapped and unmapped words", cycle);
    foreach (misaligned[i]) begin
      lite_write_strobe(misaligned[i], stray_data(), chance(75) ? 4'hF : 4'(random32()));
      lite_read(misaligned[i], value);
      if (i % 3 == 2)
        lite_read(misaligned[i] & 12'hFFC, value);
    end

    // responses held while the master waits
    $display("%0d: responses held while the master waits", cycle);
    lite_response_delay = 3;
    for (int k = 0; k < 3; k++) begin
      lite_write(unmapped[urange(0, unmapped.size() - 1)], stray_data());
      lite_write(writable[urange(0, writable.size() - 1)], random32());
      lite_read(misaligned[urange(0, misaligned.size() - 1)], value);
      lite_read(mapped[urange(0, mapped.size() - 1)], value);
    end
    lite_response_delay = 0;

    // reads and writes back to back, on both channels at once
    $display("%0d: reads and writes back to back, on both channels at once", cycle);
    for (int k = 0; k < 36; k++) begin
      case (urange(0, 2))
        0: address = mapped[urange(0, mapped.size() - 1)];
        1: address = unmapped[urange(0, unmapped.size() - 1)];
        default: address = misaligned[urange(0, misaligned.size() - 1)];
      endcase
      reads.push_back(address);
      case (urange(0, 2))
        0: begin
          address = writable[urange(0, writable.size() - 1)];
          data.push_back(random32());
        end
        1: begin
          address = unmapped[urange(0, unmapped.size() - 1)];
          data.push_back(stray_data());
        end
        default: begin
          address = misaligned[urange(0, misaligned.size() - 1)];
          data.push_back(stray_data());
        end
      endcase
      writes.push_back(address);
    end
    fork
      read_burst(reads);
      write_burst(writes, data);
    join

    // nothing changed but the mapped writes
    $display("%0d: nothing changed but the mapped writes", cycle);
    stream_probe = 1'b0;
    foreach (writable[i])
      lite_read(writable[i], value);
    expect_register(REG_IRQ_ENABLE, EV_PASS_DONE, "IRQ_ENABLE after stray writes");
    expect_register(REG_IRQ_STATUS, EV_PASS_DONE, "IRQ_STATUS after stray writes");
    expect_register(REG_ID, ID_EXPECTED, "ID after stray writes");
    read_status(state, oom, pending);
    if (state != ST_IDLE || pending)
      fail($sformatf("stray writes posted a command: state %0d pending %b", state, pending));
    if (irq !== 1'b1)
      fail("irq fell during stray writes");
    lite_write(REG_IRQ_STATUS, EV_PASS_DONE);
    wait_clk(4);
    if (irq !== 1'b0)
      fail("irq still high after PASS_DONE was cleared");

    // lite_rst_n after an error response returns both codes to OKAY
    $display("%0d: lite_rst_n after an error response returns both codes to OKAY", cycle);
    allowed_irq = 5'h0;
    lite_write(unmapped[urange(0, unmapped.size() - 1)], stray_data());
    lite_read(misaligned[urange(0, misaligned.size() - 1)], value);
    wait_clk(6);
    pulse_lite_rst_n(1);
    wait_clk(6);
    lite_read(unmapped[urange(0, unmapped.size() - 1)], value);
    lite_read(REG_ID, value);
    lite_write(unmapped[urange(0, unmapped.size() - 1)], stray_data());
    lite_write(REG_TILE_ORIGIN, random32());
  endtask

  task automatic emit_single(input bit last, input bit [255:0] data);
    beat_t b;
    b.last = last;
    b.data = data;
    stream_queue.push_back(b);
  endtask

  // RUN: RESETS
  task automatic quick_pass(input string label);
    pass_config_t c;
    c = random_config(6, 4);
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    build.delete();
    for (int i = 0; i < 20; i++)
      small_patch(c, urange(3, 16));
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    run_pass(label, 20000);
  endtask

  task automatic expect_core_idle(input string label);
    int state;
    bit oom;
    bit pending;
    read_status(state, oom, pending);
    if (state != ST_IDLE || oom || pending)
      fail($sformatf("%s: STATUS state %0d oom %b pending %b, expected IDLE", label, state, oom,
                     pending));
  endtask

  task automatic test_resets();
    pass_config_t c;
    pass_model m;
    bit [4:0] seen;
    bit [31:0] value;
    int state;
    bit oom;
    bit pending;
    longint predicted;
    int total_beats;
    bit ran;
    pass_config_t start_config;

    quick_pass("after minimum resets");

    // rst_n alone in mid-traffic
    $display("%0d: rst_n alone in mid-traffic", cycle);
    for (int round = 0; round < 2; round++) begin
      c = group_config();
      program_pass(c);
      build.delete();
      for (int i = 0; i < 200; i++)
        workload_patch(c);
      emit(1'b1, end_beat());
      total_beats = build.size();
      set_pool_for_build(shadow_config());
      allowed_irq = 5'h0;
      l2_open_pass();
      stream_accepted = 0;
      aw_ready_pct = urange(50, 100);
      send_build();
      lite_write(REG_CONTROL, CMD_START);
      for (int i = 0; i < 20000 && stream_accepted < urange(1, total_beats - 2); i++)
        @(posedge clk);
      wait_clk(urange(0, 7));
      // a beat offered through the reset and a stray response in its first cycle after
      stream_probe = 1'b1;
      stray_b_after_reset = 1'b1;
      pulse_rst_n(round == 0 ? 2 : 5);
      stray_b_after_reset = 1'b0;
      read_status(state, oom, pending);
      if (state != ST_CLEAR && state != ST_IDLE)
        fail($sformatf("state %0d after rst_n", state));
      expect_register(REG_PATCH_COUNT, 32'h0, "PATCH_COUNT after rst_n");
      expect_register(REG_RECORD_COUNT, 32'h0, "RECORD_COUNT after rst_n");
      expect_register(REG_POOL_NEXT, 32'h0, "POOL_NEXT after rst_n");
      for (int i = 5; i < 13; i++)
        lite_read(12'(4 * i), value);
      wait_idle_after_reset();
      wait_clk(40);
      expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
      stream_probe = 1'b0;
      wait_clk(4);
      l2_always_ready();
      quick_pass("pass after rst_n");
    end

    // registers while rst_n is held
    $display("%0d: registers while rst_n is held", cycle);
    allowed_irq = 5'h0;
    stream_probe = 1'b1;
    fork
      begin
        @(posedge clk);
        after_edge();
        rst_n = 1'b0;
        stream_queue.delete();
        wait_clk(160);
        after_edge();
        rst_n = 1'b1;
      end
      begin
        wait_clk(6);
        read_status(state, oom, pending);
        if (state != ST_CLEAR || oom || pending)
          fail($sformatf("STATUS during rst_n: state %0d oom %b pending %b", state, oom, pending));
        expect_register(REG_PATCH_COUNT, 32'h0, "PATCH_COUNT during rst_n");
        expect_register(REG_POOL_NEXT, 32'h0, "POOL_NEXT during rst_n");
        lite_write(REG_CONTROL, CMD_POOL_UPDATE);
        wait_clk(6);
        read_status(state, oom, pending);
        if (state != ST_CLEAR || pending)
          fail($sformatf("STATUS after a command written during rst_n: state %0d pending %b", state,
                         pending));
        if (rst_n)
          fail("the register accesses outlasted rst_n");
      end
    join
    wait_idle_after_reset();
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a long rst_n");
    stream_probe = 1'b0;
    wait_clk(4);
    quick_pass("pass after a long rst_n");

    // lite_rst_n alone in mid-traffic: the pass completes
    $display("%0d: lite_rst_n alone in mid-traffic: the pass completes", cycle);
    c = group_config();
    program_pass(c);
    lite_write(REG_IRQ_ENABLE, 32'h1F);
    build.delete();
    for (int i = 0; i < 200; i++)
      workload_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    m = model_of_build(shadow_config());
    allowed_irq = EV_PASS_DONE;
    l2_open_pass();
    stream_accepted = 0;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    for (int i = 0; i < 20000 && stream_accepted < 300; i++)
      @(posedge clk);
    pulse_lite_rst_n(1);
    // access in the first cycle after lite_rst_n
    $display("%0d: access in the first cycle after lite_rst_n", cycle);
    lite_write_strobe_now(REG_TILE_ORIGIN, 32'h0123_0456);
    for (int i = 0; i < 20; i++)
      lite_read(12'(4 * i), value);
    if (irq !== 1'b0)
      fail("irq after lite_rst_n");
    state = ST_RUN;
    for (int i = 0; i < 4000 && state != ST_IDLE; i++)
      read_status(state, oom, pending);
    if (state != ST_IDLE)
      fail("pass did not complete after lite_rst_n");
    if (!l2_quiet())
      fail("pass after lite_rst_n ended with writes owed");
    void'(compare_image(m, 1'b0, "pass across lite_rst_n"));
    expect_register(REG_IRQ_STATUS, EV_PASS_DONE, "PASS_DONE after lite_rst_n");
    expect_register(REG_PATCH_COUNT, m.patch_count, "PATCH_COUNT across lite_rst_n");
    expect_register(REG_POOL_NEXT, m.pool_next, "POOL_NEXT across lite_rst_n");
    lite_write(REG_IRQ_STATUS, 32'h1F);

    // both resets in mid-traffic, then a clean pass
    $display("%0d: both resets in mid-traffic, then a clean pass", cycle);
    c = random_config(16, 8);
    program_pass(c);
    build.delete();
    for (int i = 0; i < 150; i++)
      random_patch(c);
    emit(1'b1, end_beat());
    set_pool_for_build(shadow_config());
    allowed_irq = EV_PASS_DONE | EV_DECODE_ERR;
    l2_open_pass();
    stream_accepted = 0;
    send_build();
    lite_write(REG_CONTROL, CMD_START);
    for (int i = 0; i < 20000 && stream_accepted < 200; i++)
      @(posedge clk);
    @(posedge lite_clk);
    after_edge();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    stream_queue.delete();
    @(posedge lite_clk);
    after_edge();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    allowed_irq = 5'h0;
    wait_idle_after_reset();
    for (int i = 0; i < 20; i++)
      lite_read(12'(4 * i), value);
    quick_pass("pass after both resets");

    // START at each phase of rst_n
    $display("%0d: START at each phase of rst_n", cycle);
    for (int offset = -3; offset <= 3; offset++) begin
      c = random_config(4, 2);
      program_pass(c);
      lite_write(REG_IRQ_ENABLE, 32'h1F);
      allowed_irq = 5'h0;
      stream_probe = offset >= -1;
      l2_open_pass();
      start_config = shadow_config();
      @(posedge lite_clk);
      // driven after the next lite_clk edge, seen at the one after and taken at the third
      predicted = cycle + 6;
      fork
        lite_write(REG_CONTROL, CMD_START);
        begin
          while (cycle < predicted + offset - 1)
            @(posedge clk);
          after_edge();
          rst_n = 1'b0;
          repeat (2) @(posedge clk);
          after_edge();
          rst_n = 1'b1;
        end
      join
      if (write_edge != predicted)
        fail($sformatf("START completed at cycle %0d, predicted %0d", write_edge, predicted));
      wait_clk(800);
      read_status(state, oom, pending);
      ran = state != ST_IDLE || pending;
      if (offset >= -1 && ran)
        fail($sformatf("START %0d cycles from rst_n ran after the reset (state %0d)", -offset,
                       state));
      if (offset <= -2 && !ran)
        fail($sformatf("START after rst_n ended (offset %0d) was lost", offset));
      stream_probe = 1'b0;
      wait_clk(4);
      if (ran) begin
        build.delete();
        emit(1'b1, end_beat());
        m = model_of_build(start_config);
        allowed_irq = EV_PASS_DONE;
        send_build();
        await_event(EV_PASS_DONE, 4000, "START after rst_n", seen);
        check_pass(m, seen, EV_PASS_DONE, "START after rst_n", 1'b1);
        wait_clk(600);
        expect_core_idle("single run of a START");
      end else
        expect_register(REG_IRQ_STATUS, 32'h0, "events after a dropped START");
    end

    // START at each phase of lite_rst_n
    $display("%0d: START at each phase of lite_rst_n", cycle);
    for (int offset = -2; offset <= 4; offset += 2) begin
      c = random_config(4, 2);
      program_pass(c);
      lite_write(REG_IRQ_ENABLE, 32'h1F);
      allowed_irq = 5'h0;
      l2_open_pass();
      start_config = shadow_config();
      stream_probe = offset <= 0;
      @(posedge lite_clk);
      predicted = cycle + 6;
      fork
        lite_write(REG_CONTROL, CMD_START);
        begin
          // low at exactly one lite_clk edge, predicted + offset
          while (cycle < predicted + offset - 2)
            @(posedge clk);
          after_edge();
          lite_rst_n = 1'b0;
          @(posedge lite_clk);
          after_edge();
          lite_rst_n = 1'b1;
        end
      join
      wait_clk(8);
      lite_write(REG_IRQ_ENABLE, 32'h1F);
      wait_clk(800);
      read_status(state, oom, pending);
      ran = state != ST_IDLE || pending;
      if (offset <= 0 && ran)
        fail($sformatf("START written into lite_rst_n (offset %0d) ran", offset));
      if (offset >= 4 && !ran)
        fail($sformatf("START posted %0d cycles before lite_rst_n was lost", offset));
      if (offset == 2)
        $display("START one cycle before lite_rst_n: %s", ran ? "ran" : "dropped");
      stream_probe = 1'b0;
      wait_clk(4);
      if (ran) begin
        build.delete();
        emit(1'b1, end_beat());
        m = model_of_build(start_config);
        allowed_irq = EV_PASS_DONE;
        send_build();
        state = ST_RUN;
        for (int i = 0; i < 400 && state != ST_IDLE; i++)
          read_status(state, oom, pending);
        if (state != ST_IDLE)
          fail("pass across lite_rst_n did not end");
        void'(compare_image(m, 1'b0, "START across lite_rst_n"));
        wait_clk(600);
        expect_core_idle("single run of a START across lite_rst_n");
        lite_write(REG_IRQ_STATUS, 32'h1F);
      end
    end

    // lite_rst_n at each phase of PASS_DONE
    // The pass leaves WAIT at the edge after its last response, which is where the ABORT
    // sweep of test=abort puts the change from PASS_DONE to ABORT_DONE. PASS_DONE is kept
    // only when lite_rst_n was high from that edge on. A reset after it clears the event,
    // and one across it hides it.
    $display("%0d: lite_rst_n at each phase of PASS_DONE", cycle);
    for (int parity = 0; parity < 2; parity++) begin
      bit kept_seen;
      bit lost_seen;
      bit kept;
      kept_seen = 1'b0;
      lost_seen = 1'b0;
      for (int offset = -8; offset <= 8; offset += 2) begin
        c = random_config(1, 1);
        program_pass(c);
        lite_write(REG_IRQ_ENABLE, 32'h1F);
        build.delete();
        emit(1'b1, end_beat());
        m = model_of_build(shadow_config());
        allowed_irq = EV_PASS_DONE;
        l2_open_pass();
        hold_b = 1'b1;
        send_build();
        lite_write(REG_CONTROL, CMD_START);
        for (int i = 0; i < 2000 && l2_writes < m.image.num(); i++)
          @(posedge clk);
        if (l2_writes < m.image.num())
          fail("START after lite_rst_n around PASS_DONE was not taken");
        wait_clk(20);
        if (cycle % 2 != parity)
          @(posedge clk);
        predicted = cycle;
        fork
          begin
            wait_clk(8);
            after_edge();
            hold_b = 1'b0;
          end
          begin
            wait_clk(offset + 8);
            pulse_lite_rst_n(1);
          end
        join
        wait_clk(40);
        lite_read(REG_IRQ_STATUS, value);
        state = ST_RUN;
        for (int i = 0; i < 200 && state != ST_IDLE; i++)
          read_status(state, oom, pending);
        if (state != ST_IDLE || pending)
          fail($sformatf("pass around lite_rst_n: STATUS state %0d pending %b", state, pending));
        if (!l2_quiet())
          fail("PASS_DONE around lite_rst_n with writes owed");
        void'(compare_image(m, 1'b0, "pass around lite_rst_n"));
        lite_read(REG_IRQ_STATUS, value);
        kept = b_take_cycle + 1 > lite_low_edge;
        if (value[4:0] != (kept ? EV_PASS_DONE : 5'h0))
          fail($sformatf("lite_rst_n low up to edge %0d, last response at %0d: IRQ_STATUS %h, expected %h",
                         lite_low_edge, b_take_cycle, value, kept ? EV_PASS_DONE : 5'h0));
        if (kept)
          kept_seen = 1'b1;
        else
          lost_seen = 1'b1;
        if (irq !== 1'b0)
          fail("irq high after lite_rst_n with IRQ_ENABLE back at 0");
        lite_write(REG_IRQ_STATUS, 32'h1F);
        wait_clk(60);
        expect_register(REG_IRQ_STATUS, 32'h0, "event raised twice around lite_rst_n");
      end
      if (!kept_seen || !lost_seen)
        fail("lite_rst_n around PASS_DONE: the sweep did not reach both outcomes");
    end
    quick_pass("pass after lite_rst_n around PASS_DONE");
  endtask

  // Write whose valids are driven in the first cycle after lite_rst_n ends
  task automatic lite_write_strobe_now(input bit [11:0] address, input bit [31:0] data);
    int waited;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    waited = 0;
    do begin
      @(posedge lite_clk);
      waited++;
    end while (!s_axil_awready && waited < 20);
    if (!s_axil_awready)
      fail("write in the first cycle after lite_rst_n never accepted");
    if (waited != 2)
      fail($sformatf("write in the first cycle after lite_rst_n took %0d cycles", waited));
    drop_write_valids();
    s_axil_bready = 1'b1;
    do @(posedge lite_clk); while (!s_axil_bvalid);
    drop_bready();
  endtask

  // SEQUENCER
  string test = "workload";
  bit reset_done = 1'b0;
  bit run_done = 1'b0;
  string runs[$] = '{"workload", "rated", "random", "malformed", "axi_errors", "pool", "abort", "passes",
                     "registers", "resets", "slverr", "groups"};

  initial begin
    int seed;
    trace = $test$plusargs("trace");
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0001_0000_0001);
    for (int i = 0; i < 8; i++)
      void'(random32());
    $display("binner_tb: test %s, %0d lanes, clk period %0.3f ns", test, LANES, period_ns);

    if (test == "resets") begin
      initial_reset(2, 1);
      lite_write_strobe_now(REG_IRQ_ENABLE, 32'h0);
    end else
      initial_reset(8, 4);
    wait_idle_after_reset();
    if (runs.find_first_index(name) with (name == test).size() == 0) begin
      fail($sformatf("unknown test %s", test));
      run_done = 1'b1;
    end
    reset_done = 1'b1;

    wait (run_done);
    wait_clk(20);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

  // RUNS
  // Each run is a process of its own. Every task is inlined into the process that calls it, and
  // a single process holding all runs took most of an hour to compile.
  initial begin
    wait (reset_done);
    // The workload run also sends the footprint streams, and the rated run a pass under
    // back-pressure after its own, since sign-off takes at most twelve runs.
    if (test == "workload" || test == "rated") begin
      string kinds[$];
      kinds = test == "workload" ? '{"workload"} : '{"rated", "backpressure"};
      foreach (kinds[i])
        test_workload(kinds[i]);
      if (test == "workload") begin
        test_off_grid();
        test_footprints();
      end
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "random") begin
      test_random();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "malformed") begin
      test_malformed();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "axi_errors") begin
      test_axi_errors();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "pool") begin
      test_pool();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "abort") begin
      test_abort();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "passes") begin
      test_passes();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "resets") begin
      test_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "slverr") begin
      test_slverr();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (reset_done);
    if (test == "groups") begin
      test_groups();
      run_done = 1'b1;
    end
  end

endmodule
