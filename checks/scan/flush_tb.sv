// Shifts a known pattern through every scan chain of the netlist.
`timescale 1ns/1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP binner
`endif

module flush_tb;
  parameter int CHAINS = 48;
  parameter string TABLE = "chains.txt";
  localparam int LEAD = 256;      // compared cycles after the longest chain fills

  // CHAIN TABLE
  // One line a chain: index, clock (0 clk, 1 lite_clk, 2 none or other), flops, polarity, and 0 when the trace
  // found no fault.
  int length [CHAINS];
  int polarity [CHAINS];
  int clock_code [CHAINS];
  int fault [CHAINS];
  int structure_faults;
  int cycles;

  initial begin
    int file;
    int count;
    int chain;
    file = $fopen(TABLE, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", TABLE);
    count = $fscanf(file, "chains %d faults %d\n", chain, structure_faults);
    if (count != 2 || chain != CHAINS)
      $fatal(1, "%s gives %0d chains, the netlist has %0d", TABLE, chain, CHAINS);
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      count = $fscanf(file, "%d %d %d %d %d\n", chain, clock_code[i], length[i], polarity[i], fault[i]);
      if (count != 5 || chain != i)
        $fatal(1, "%s: bad line for chain %0d", TABLE, i);
      if (length[i] > cycles)
        cycles = length[i];
    end
    $fclose(file);
    cycles += LEAD;
  end

  function automatic string clock_name(int code);
    case (code)
      0: return "clk";
      1: return "lite_clk";
      default: return "none";
    endcase
  endfunction

  // CLOCKS AT THE SHIFT PERIOD
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DESIGN_TOP dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .lite_clk       (lite_clk),
    .lite_rst_n     (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (256'd0),
    .s_axis_tlast   (1'b0),
    .m_axi_awready  (1'b0),
    .m_axi_wready   (1'b0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bresp    (2'd0),
    .m_axi_bid      (4'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // A walking one across the chains first, then runs of growing length, then a sequence from a
  // 16-bit LFSR seeded differently for each chain.
  logic [CHAINS-1:0] stimulus [];

  task automatic make_pattern();
    logic [15:0] lfsr [CHAINS];
    logic [CHAINS-1:0] word;
    int run;
    int left;
    stimulus = new[cycles];
    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 16'hACE1 ^ 16'(i * 977);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      run = 1;
      left = cycle - CHAINS;
      while (run <= 12 && left >= run) begin
        left -= run;
        run++;
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle < CHAINS) begin
          word[i] = cycle == i;
        end else if (run <= 12) begin
          word[i] = run[0];
        end else begin
          lfsr[i] = {lfsr[i][14:0], lfsr[i][15] ^ lfsr[i][13] ^ lfsr[i][12] ^ lfsr[i][10]};
          word[i] = lfsr[i][0];
        end
      end
      stimulus[cycle] = word;
    end
  endtask

  // SHIFT AND COMPARE
  // scan_out is sampled 1 ns before each rising edge. In cycle m it must show the bit sent in cycle
  // m - length, inverted once for each inverting stage. Icarus reports a variable bit select as unknown
  // in $isunknown, so each bit is compared instead.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int compared [CHAINS];

  initial begin
    int failed;
    int flops;
    logic [CHAINS-1:0] sent;
    logic expected;
    #1;
    make_pattern();
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_error[i] = -1;
      compared[i] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      for (int i = 0; i < CHAINS; i++) begin
        if (fault[i] == 0 && cycle >= length[i]) begin
          sent = stimulus[cycle - length[i]];
          expected = sent[i] ^ polarity[i][0];
          compared[i]++;
          if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
            unknowns[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (first_error[i] < 0)
              first_error[i] = cycle;
          end
        end
      end
      scan_in = stimulus[cycle];
      #1;
      clk = 1'b1;
      lite_clk = 1'b1;
      #5;
      clk = 1'b0;
      lite_clk = 1'b0;
    end

    // REPORT
    failed = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      flops += length[i];
      if (fault[i] != 0) begin
        failed++;
        $display("chain %2d  %-8s %4d flops  FAIL  broken in the netlist", i, clock_name(clock_code[i]), length[i]);
      end else if (mismatches[i] != 0 || compared[i] < 16) begin
        failed++;
        $display("chain %2d  %-8s %4d flops  FAIL  %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 i, clock_name(clock_code[i]), length[i], mismatches[i], compared[i], unknowns[i], first_error[i]);
      end else begin
        $display("chain %2d  %-8s %4d flops  %s  pass  %0d bits", i, clock_name(clock_code[i]), length[i],
                 polarity[i] ? "inverting" : "true     ", compared[i]);
      end
    end
    if (failed == 0 && structure_faults == 0)
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains failed, %0d structure faults", failed, CHAINS, structure_faults);
    $finish;
  end

endmodule
