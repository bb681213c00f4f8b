// Hands out list chunks from the pool to the lanes, in lane order.
module chunk_allocator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   pass_start,
  input  logic [LANES-1:0]       chunk_request,
  input  logic [23:0]            pool_end,
  output logic [LANES-1:0][23:0] chunk_grant,
  output logic                   pool_headroom,
  output logic [23:0]            pool_next
);

  localparam int COUNT_WIDTH = $clog2(LANES + 1);
  localparam int LEVELS = $clog2(LANES);
  localparam logic [23:0] POOL_FIRST = 24'd2048;
  localparam logic [23:0] HEADROOM = 24'd32;    // eight chunks for each of four groups

  logic [LANES:0][COUNT_WIDTH-1:0] requests_below;
  logic [23-COUNT_WIDTH:0]           high_next;    // high bits of pool_next, plus one
  logic [23-COUNT_WIDTH:0]           high_after;
  logic [LANES:0][23:0]            bumped;
  logic [LANES:0]                  carry;        // the count carries into the high bits
  logic                            grant_clk;
  logic [24:0]                     pool_room;

  // REQUESTS BELOW EACH LANE
  // Prefix counts in a log-depth tree, so the count of the top lane waits
  // for no ripple through the lanes below it.
  always_comb begin
    logic [LANES-1:0][COUNT_WIDTH-1:0] upto;
    logic [LANES-1:0][COUNT_WIDTH-1:0] previous;
    for (int lane = 0; lane < LANES; lane++)
      upto[lane] = COUNT_WIDTH'(chunk_request[lane]);
    for (int level = 0; level < LEVELS; level++) begin
      previous = upto;
      for (int lane = 0; lane < LANES; lane++)
        if (lane >= 1 << level)
          upto[lane] = previous[lane] + previous[lane - (1 << level)];
    end
    requests_below[0] = '0;
    for (int lane = 1; lane <= LANES; lane++)
      requests_below[lane] = upto[lane-1];
  end

  // POINTER PLUS COUNT
  // Only the low COUNT_WIDTH bits add the count, and they carry at most once.
  // The high bits choose between the pointer and its increment, which is
  // a register of its own, so the loop holds one short add and a mux. A
  // 20-bit increment from pool_next, fanned out to nine muxes, left the
  // grants with too little margin at placement.
  assign high_after = high_next + 1'b1;

  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      logic [COUNT_WIDTH:0] low_sum;
      low_sum = {1'b0, pool_next[COUNT_WIDTH-1:0]} + (COUNT_WIDTH + 1)'(requests_below[lane]);
      carry[lane] = low_sum[COUNT_WIDTH];
      bumped[lane] = {carry[lane] ? high_next : pool_next[23:COUNT_WIDTH], low_sum[COUNT_WIDTH-1:0]};
    end
  end

  // BUMP POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_next <= '0;
      high_next <= (24-COUNT_WIDTH)'(1);
    end else if (pass_start) begin
      pool_next <= POOL_FIRST;
      high_next <= POOL_FIRST[23:COUNT_WIDTH] + 1'b1;
    end else begin
      pool_next <= bumped[LANES];
      if (carry[LANES])
        high_next <= high_after;
    end
  end

  // GRANTS
  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (|chunk_request),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      chunk_grant[lane] <= bumped[lane];
  end

  // POOL HEADROOM
  // Taken from the registered pointer, so the walker sees it two cycles
  // after a grant. The threshold allows for that.
  assign pool_room = {1'b0, pool_end} - {1'b0, pool_next};

  always_ff @(posedge clk) begin
    if (!rst_n)
      pool_headroom <= 1'b0;
    else
      pool_headroom <= !pool_room[24] && pool_room[23:0] >= HEADROOM;
  end

endmodule
