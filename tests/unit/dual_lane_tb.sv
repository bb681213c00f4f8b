// Unit testbench of the four dual-bank append lanes and the chunk allocator.
`timescale 1ns/1ps

module dual_lane_tb;

  localparam int LANES = 4;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic [2:0]              cfg_chunk_log2 = 3'd3;
  logic                    clear_valid = 1'b0;
  logic [7:0]              clear_addr = '0;
  logic                    pass_start = 1'b0;
  logic                    group_valid = 1'b0;
  logic                    group_flush = 1'b0;
  logic                    group_bank = 1'b0;
  logic [3:0]              group_col = '0;
  logic [4:0]              group_row = '0;    // origin ty
  logic [5:0]              group_tx0 = '0;
  logic [5:0]              group_tx1 = '0;
  logic [4:0]              group_ty1 = '0;
  logic [31:0]             group_id = '0;
  logic [23:0]             pool_end = '0;
  logic [LANES-1:0]        chunk_request;
  logic [LANES-1:0][23:0]  chunk_grant;
  logic                    pool_headroom;
  logic [23:0]             pool_next;
  logic [LANES-1:0]        granule_valid;
  logic [LANES-1:0]        granule_ready = '0;
  logic [127:0]            granule_data [LANES];
  logic [29:0]             granule_pointer [LANES];
  logic [LANES-1:0]        granule_link;
  logic [29:0]             granule_link_pointer [LANES];
  logic [3:0]              queue_free [LANES];
  logic [LANES-1:0]        lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dual_bank_lane #(.LANE(lane)) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .cfg_chunk_log2  (cfg_chunk_log2),
      .clear_valid     (clear_valid),
      .clear_addr      (clear_addr),
      .group_valid     (group_valid),
      .group_flush     (group_flush),
      .group_bank      (group_bank),
      .group_col       (group_col),
      .group_row       (group_row),
      .group_tx0       (group_tx0),
      .group_tx1       (group_tx1),
      .group_ty1       (group_ty1),
      .group_id        (group_id),
      .chunk_request   (chunk_request[lane]),
      .chunk_grant     (chunk_grant[lane]),
      .granule_valid   (granule_valid[lane]),
      .granule_ready   (granule_ready[lane]),
      .granule_data    (granule_data[lane]),
      .granule_pointer (granule_pointer[lane]),
      .granule_link    (granule_link[lane]),
      .granule_link_pointer (granule_link_pointer[lane]),
      .queue_free      (queue_free[lane]),
      .lane_idle       (lane_idle[lane])
    );
  end

  chunk_allocator #(.LANES(LANES)) u_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .chunk_request (chunk_request),
    .pool_end      (pool_end),
    .chunk_grant   (chunk_grant),
    .pool_headroom (pool_headroom),
    .pool_next     (pool_next)
  );

  // REFERENCE MODEL
  logic [31:0]  model_entry [2048][3];
  int unsigned  model_count [2048];
  int unsigned  model_pointer [2048];
  int unsigned  model_pool;
  logic [188:0] expected [LANES][$];    // {link pointer, link, pointer, data}
  bit           written [logic [29:0]];
  int           errors = 0;
  int           granules = 0;
  int           links = 0;
  int           same_tile = 0;
  int           across_bank = 0;
  int           back_to_back = 0;
  int           wide_requests = 0;
  int           stall_cycles = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 10)
      $fatal(1, "too many errors");
  endfunction

  function automatic void model_clear(input int chunk_log2);
    for (int tile = 0; tile < 2048; tile++) begin
      model_count[tile] = 0;
      model_pointer[tile] = tile << chunk_log2;
    end
    model_pool = 2048;
    written.delete();
  endfunction

  function automatic void model_emit(input int lane, input int unsigned pointer, input logic [127:0] data);
    expected[lane].push_back({30'd0, 1'b0, pointer[29:0], data});
  endfunction

  // The link granule rides with the data granule before it.
  function automatic void model_link(input int lane, input int unsigned pointer, input int unsigned target);
    logic [188:0] last;
    last = expected[lane][$];
    if (last[157:128] + 30'd1 != pointer[29:0])
      fail("link does not follow its data granule");
    last[188:158] = {target[29:0], 1'b1};
    expected[lane][$] = last;
  endfunction

  function automatic void model_append(input int lane, input int tile, input logic [31:0] id, input int chunk_log2);
    int unsigned mask;
    if (model_count[tile] < 3) begin
      model_entry[tile][model_count[tile]] = id;
      model_count[tile]++;
      return;
    end
    model_emit(lane, model_pointer[tile], {id, model_entry[tile][2], model_entry[tile][1], model_entry[tile][0]});
    model_count[tile] = 0;
    model_pointer[tile]++;
    mask = (1 << chunk_log2) - 1;
    if ((model_pointer[tile] & mask) == mask) begin
      if (model_pool >= pool_end)
        fail("pool overdrawn");
      model_link(lane, model_pointer[tile], model_pool << chunk_log2);
      model_pointer[tile] = model_pool << chunk_log2;
      model_pool++;
    end
  endfunction

  function automatic void model_flush(input int lane, input int tile);
    logic [127:0] data;
    data = {4{END_MARK}};
    for (int slot = 0; slot < 3; slot++)
      if (slot < model_count[tile])
        data[32*slot +: 32] = model_entry[tile][slot];
    model_emit(lane, model_pointer[tile], data);
  endfunction

  // CHECK EMITTED GRANULES
  // A link is checked as the granule that the write master will build from
  // the entry, at the pointer after its data granule.
  function automatic void take_address(input logic [29:0] pointer);
    if (written.exists(pointer))
      fail($sformatf("pointer %h written twice", pointer));
    written[pointer] = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (granule_valid[lane] && granule_ready[lane]) begin
          logic [188:0] seen;
          seen = {granule_link[lane] ? granule_link_pointer[lane] : 30'd0, granule_link[lane], granule_pointer[lane], granule_data[lane]};
          if (expected[lane].size() == 0) begin
            fail($sformatf("lane %0d emitted %h with nothing expected", lane, seen));
          end else begin
            if (expected[lane][0] !== seen)
              fail($sformatf("lane %0d emitted %h, expected %h", lane, seen, expected[lane][0]));
            take_address(granule_pointer[lane]);
            granules++;
            if (granule_link[lane]) begin
              take_address(granule_pointer[lane] + 30'd1);
              links++;
            end
            void'(expected[lane].pop_front());
          end
        end
      end
      if ($countones(chunk_request) > 2)
        wide_requests++;
    end
  end

  // CHECK LANE IDLE
  // A group is in a lane from its G stage to its W stage, and only in G
  // where its tile is outside the footprint.
  int busy_until [LANES];
  int busy_before [LANES];    // as it stood in the previous cycle

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      busy_until[lane] = -1;
      busy_before[lane] = -1;
    end
  end

  always @(posedge clk) begin
    if (rst_n)
      for (int lane = 0; lane < LANES; lane++)
        if (lane_idle[lane] !== (cycle > busy_before[lane]))
          fail($sformatf("lane %0d lane_idle %b", lane, lane_idle[lane]));
    for (int lane = 0; lane < LANES; lane++)
      busy_before[lane] <= busy_until[lane];
  end

  // CHECK POOL HEADROOM
  logic expected_headroom = 1'b0;

  always @(posedge clk) begin
    if (rst_n && pool_headroom !== expected_headroom)
      fail($sformatf("pool_headroom %b, expected %b", pool_headroom, expected_headroom));
    expected_headroom <= rst_n && {1'b0, pool_end} >= {1'b0, pool_next} + 25'd32;
  end

  // WALKER
  int          issue_cycle [$];
  int          ready_percent = 100;
  int          chunk_log2 = 3;
  logic [3:0]  last_col = '0;
  logic [4:0]  last_row = '0;
  logic        last_bank = 1'b0;
  logic [9:0]  bank_last [2] = '{10'h3FF, 10'h3FF};  // last group issued to each bank
  int          last_issue = -10;

  function automatic bit credits_ok();
    int in_flight = 0;
    foreach (issue_cycle[index])
      if (issue_cycle[index] >= cycle - 5)
        in_flight++;
    for (int lane = 0; lane < LANES; lane++)
      if (int'(queue_free[lane]) < in_flight + 1)
        return 1'b0;
    return 1'b1;
  endfunction

  // A bank 0 group enters on even cycles and a bank 1 group on odd ones. The
  // group's origin row is the top row of the footprint or a row two, four or
  // more below it, as the walker steps, so a lane's tile is never above ty0,
  // which the lane therefore does not take.
  // Credits are read in the issuing cycle here, so the least safe rule is
  // used: one entry for each group of the last five cycles and one for the new
  // group. The walker registers its flag and keeps one entry more.
  task automatic issue(input bit flush, input logic bank, input logic [3:0] col, input logic [4:0] row,
                       input logic [5:0] tx0, input logic [5:0] tx1, input logic [4:0] ty0, input logic [4:0] ty1,
                       input logic [31:0] id);
    do begin
      @(negedge clk);
      group_valid = 1'b0;
      if (!flush && !pool_headroom && credits_ok()) begin
        stall_cycles++;
        if (stall_cycles % 40 == 0)
          pool_end = pool_end + 24'd8;
      end
    end while (cycle % 2 != int'(bank) || !credits_ok() || !(flush || pool_headroom));
    group_valid = 1'b1;
    group_flush = flush;
    group_bank = bank;
    group_col = col;
    group_row = row;
    group_tx0 = tx0;
    group_tx1 = tx1;
    group_ty1 = ty1;
    group_id = id;
    issue_cycle.push_back(cycle);
    for (int lane = 0; lane < LANES; lane++)
      busy_until[lane] = cycle + 1 > busy_until[lane] ? cycle + 1 : busy_until[lane];
    if (issue_cycle.size() > 6)
      void'(issue_cycle.pop_front());
    if (!flush) begin
      if (bank_last[bank] == {bank, row, col} && last_issue == cycle - 2)
        same_tile++;
      if (bank_last[!bank] == {!bank, row, col} && last_issue == cycle - 1)
        across_bank++;
      if (last_issue == cycle - 1)
        back_to_back++;
      bank_last[bank] = {bank, row, col};
      last_issue = cycle;
      last_col = col;
      last_row = row;
      last_bank = bank;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int tx;
      int ty;
      tx = 4 * col + 2 * bank + lane % 2;
      ty = int'(row) + (lane / 2 + int'(row) % 2) % 2;
      if (int'(row) < int'(ty0))
        fail($sformatf("bench: group row %0d above the footprint's top row %0d", row, ty0));
      if (tx >= tx0 && tx <= tx1 && ty <= ty1) begin
        busy_until[lane] = cycle + 5;
        if (flush)
          model_flush(lane, 64 * ty + tx);
        else
          model_append(lane, 64 * ty + tx, id, chunk_log2);
      end
    end
  endtask

  // Groups stay on the inputs until the next negative edge, so a group can
  // follow in the next cycle. Anything else that waits ends the group first.
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      group_valid = 1'b0;
    end
  endtask

  task automatic issue_random(input int cols, input int rows, input int width, input int height, input int repeat_percent);
    logic [3:0]  col;
    logic [4:0]  row;
    logic        bank;
    int          x0;
    int          x1;
    int          y0;
    int          y1;
    int          limit;
    col = ($urandom % 100 < repeat_percent) ? last_col : 4'($urandom % cols);
    row = ($urandom % 100 < repeat_percent) ? last_row : 5'($urandom % (2 * rows));
    bank = ($urandom % 100 < 70) ? !last_bank : last_bank;
    if (4 * col + 2 * bank >= width)
      bank = 1'b0;
    x0 = 4 * col + 2 * bank + $urandom % 2;
    x1 = 4 * col + 2 * bank + $urandom % 2;
    y0 = int'(row) - 2 * int'($urandom % 2);
    y1 = int'(row) + int'($urandom % 3);
    if ($urandom % 2 == 0) begin
      x0 = 4 * col - $urandom % 8;
      x1 = 4 * col + 3 + $urandom % 8;
    end
    if (x0 > x1)
      {x0, x1} = {x1, x0};
    y0 = y0 < 0 ? 0 : y0;
    x0 = x0 < 0 ? 0 : x0;
    limit = width - 1;
    x1 = x1 > limit ? limit : x1;
    limit = height - 1;
    y1 = y1 > limit ? limit : y1;
    issue(1'b0, bank, col, row, 6'(x0), 6'(x1), 5'(y0), 5'(y1), {1'b0, 31'($urandom)});
  endtask

  // GRANULE READY
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      granule_ready[lane] <= $urandom % 100 < ready_percent;
  end

  // PASS STEPS
  task automatic clear_banks(input int new_chunk_log2);
    idle_cycles(1);
    chunk_log2 = new_chunk_log2;
    cfg_chunk_log2 = 3'(new_chunk_log2);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    for (int address = 0; address < 256; address++) begin
      clear_valid = 1'b1;
      clear_addr = 8'(address);
      @(negedge clk);
    end
    clear_valid = 1'b0;
    model_clear(new_chunk_log2);
  endtask

  task automatic flush_pass(input int width, input int height);
    for (int row = 0; row < (height + 1) / 2; row++)
      for (int column = 0; column < (width + 1) / 2; column++)
        issue(1'b1, 1'(column % 2), 4'(column / 2), 5'(2 * row), 6'd0, 6'(width - 1), 5'd0, 5'(height - 1), 32'd0);
  endtask

  task automatic drain();
    int limit;
    limit = cycle + 2000;
    idle_cycles(1);
    while (!(&lane_idle) || |granule_valid) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("lanes never drained");
        break;
      end
    end
    repeat (4) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (expected[lane].size() != 0)
        fail($sformatf("lane %0d lost %0d granules", lane, expected[lane].size()));
    if (pool_next != 24'(model_pool))
      fail($sformatf("pool_next %0d, expected %0d", pool_next, model_pool));
  endtask

  task automatic run_pass(input int new_chunk_log2, input int width, input int height, input int groups, input int repeat_percent);
    int cols;
    int rows;
    cols = (width + 3) / 4;
    rows = (height + 1) / 2;
    clear_banks(new_chunk_log2);

    // The first group lands where the last pass wrote last, so forwarding
    // from before the clear shows up as a mismatch.
    issue(1'b0, last_bank, last_col, last_row, 6'd0, 6'(width - 1), 5'd0, 5'(height - 1), 32'h1000_0000);

    // All lanes reach a chunk boundary in the same group.
    ready_percent = 100;
    for (int index = 0; index < 70; index++)
      issue(1'b0, last_bank, last_col, last_row, 6'd0, 6'(width - 1), 5'd0, 5'(height - 1), 32'h2000_0000 + 32'(index));

    // Both banks of one group column in turn, so every other group comes back
    // to the same tile with the other bank's group between, and consecutive
    // groups share a bank address.
    for (int index = 0; index < 70; index++)
      issue(1'b0, 1'(index % 2), last_col, last_row, 6'd0, 6'(width - 1), 5'd0, 5'(height - 1), 32'h2800_0000 + 32'(index));

    // Random tiles at full rate, then with gaps and back-pressure.
    for (int index = 0; index < groups; index++) begin
      if (index == groups / 2)
        ready_percent = 60;
      if (index > groups / 2 && $urandom % 10 == 0)
        idle_cycles($urandom % 5);
      issue_random(cols, rows, width, height, repeat_percent);
    end
    ready_percent = 100;

    // Pool limit: the walker waits, and the limit is raised by eight chunks
    // after every 40 cycles of waiting.
    pool_end = pool_next + 24'd34;
    for (int index = 0; index < 80; index++)
      issue_random(cols, rows, width, height, repeat_percent);
    pool_end = 24'hFF_FFFF;

    // Last write at a known place, then the end of the pass.
    last_col = 4'd0;
    last_row = 5'd0;
    last_bank = 1'b0;
    issue(1'b0, last_bank, last_col, last_row, 6'd0, 6'(width - 1), 5'd0, 5'(height - 1), 32'h3000_0000);
    flush_pass(width, height);
    drain();
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int limit;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    pool_end = 24'hFF_FFFF;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_pass(3, 7, 4, 4000, 40);
    run_pass(5, 64, 32, 4000, 10);
    run_pass(3, 8, 2, 3000, 60);
    run_pass(4, 16, 6, 2000, 30);
    run_pass(6, 5, 3, 1000, 50);

    $display("granules %0d links %0d same-tile groups %0d same address in the other bank %0d back-to-back groups %0d cycles with more than two requests %0d pool stall cycles %0d",
             granules, links, same_tile, across_bank, back_to_back, wide_requests, stall_cycles);
    if (links == 0 || same_tile == 0 || across_bank == 0 || back_to_back == 0 || wide_requests == 0 || stall_cycles == 0)
      fail("a case was not reached");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $fatal(1, "watchdog");
  end

endmodule
