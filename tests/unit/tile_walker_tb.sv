// Unit testbench of the tile walker against a model of its FIFO, lanes and record queue.
`timescale 1ns/1ps

module tile_walker_tb #(
  parameter int LANES = 8
);

  // Eight lanes take 4x2 groups from the footprint's corner, so their column
  // and row are the origin tile. Four lanes take the 2x2 groups of the grid
  // in two banks, whose bank is bit 0 of the group column.
  localparam int QUEUE_DEPTH = LANES == 4 ? 8 : 6;
  localparam int COL_BITS = LANES == 4 ? 5 : 6;
  localparam int ROW_BITS = 5;
  localparam int GROUP_WIDTH = LANES == 4 ? 2 : 4;
  localparam int RECORD_DEPTH = 4;

  typedef struct {
    bit          marker;
    bit [31:0]   id;
    bit [5:0]    tx0;
    bit [5:0]    tx1;
    bit [4:0]    ty0;
    bit [4:0]    ty1;
    bit [10:0]   rx0;
    bit [10:0]   rx1;
    bit [9:0]    ry0;
    bit [9:0]    ry1;
    longint      arrival;
  } record_t;

  typedef struct {
    bit        flush;
    bit [5:0]  col;
    bit [4:0]  row;
    bit [5:0]  tx0;
    bit [5:0]  tx1;
    bit [4:0]  ty0;
    bit [4:0]  ty1;
    bit [31:0] id;
  } group_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               pass_start = 1'b0;
  logic               walk_stop = 1'b0;
  logic [5:0]         cfg_width_m1 = '0;
  logic [4:0]         cfg_height_m1 = '0;
  logic               record_valid = 1'b0;
  logic               record_ready;
  logic               record_marker = 1'b0;
  logic [31:0]        record_id = '0;
  logic [5:0]         record_tx0 = '0;
  logic [5:0]         record_tx1 = '0;
  logic [4:0]         record_ty0 = '0;
  logic [4:0]         record_ty1 = '0;
  logic [10:0]        record_rx0 = '0;
  logic [10:0]        record_rx1 = '0;
  logic [9:0]         record_ry0 = '0;
  logic [9:0]         record_ry1 = '0;
  logic               record_push;
  logic [127:0]       record_data;
  logic [3:0]         record_free = 4'(RECORD_DEPTH);
  logic               group_valid;
  logic               group_flush;
  logic [COL_BITS-1:0] group_col;
  logic [ROW_BITS-1:0] group_row;
  logic [5:0]         group_tx0;
  logic [5:0]         group_tx1;
  logic [4:0]         group_ty0;
  logic [4:0]         group_ty1;
  logic [31:0]        group_id;
  logic [LANES*4-1:0] queue_free = '0;
  logic               pool_headroom = 1'b1;
  logic               oom_stall;
  logic               flush_done;
  logic               count_record;
  logic               walker_idle;

  tile_walker #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  always #5 clk = !clk;

  // TESTBENCH STATE
  longint  cycle = 0;
  int      errors = 0;
  record_t source[$];
  group_t  expected_groups[$];
  record_t expected_records[$];
  int      sequence_number = 0;
  int      occupancy [LANES];
  bit      push_delay [5];
  int      entries_per_group = 1;
  int      drain_percent = 100;
  int      record_drain_percent = 100;
  int      headroom_percent = 100;
  bit      stuck_lane_on = 0;
  int      stuck_lane = 0;
  int      record_occupancy = 0;
  longint  first_group_cycle = -1;
  longint  last_group_cycle = -1;
  bit      first_bank = 0;
  int      groups_seen = 0;
  longint  last_take_cycle = 0;
  int      takes = 0;
  longint  worst_take_wait = 0;
  int      covered [64][32];
  bit      flush_seen_done = 0;
  int      oom_cycles = 0;
  bit      headroom_before = 1;
  bit      stop_before = 0;
  bit      flush_pending = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // FIFO HEAD
  always @(negedge clk) begin
    if (source.size() > 0 && source[0].arrival <= cycle) begin
      record_valid <= 1'b1;
      record_marker <= source[0].marker;
      record_id <= source[0].id;
      record_tx0 <= source[0].tx0;
      record_tx1 <= source[0].tx1;
      record_ty0 <= source[0].ty0;
      record_ty1 <= source[0].ty1;
      record_rx0 <= source[0].rx0;
      record_rx1 <= source[0].rx1;
      record_ry0 <= source[0].ry0;
      record_ry1 <= source[0].ry1;
    end else begin
      record_valid <= 1'b0;
      record_marker <= 1'b0;
    end
  end

  // LANE QUEUES, RECORD QUEUE AND POOL
  // Every group pushes one entry (a granule with its link, if any) into every
  // lane at the end of the fifth cycle after its group_valid cycle.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      foreach (occupancy[lane])
        occupancy[lane] = 0;
      foreach (push_delay[stage])
        push_delay[stage] = 0;
      record_occupancy = 0;
    end else begin
      if (push_delay[4])
        foreach (occupancy[lane])
          occupancy[lane] += entries_per_group;
      for (int stage = 4; stage > 0; stage--)
        push_delay[stage] = push_delay[stage-1];
      push_delay[0] = group_valid;
      foreach (occupancy[lane]) begin
        if (occupancy[lane] > QUEUE_DEPTH)
          fail($sformatf("lane %0d queue overflow, %0d entries", lane, occupancy[lane]));
        if (occupancy[lane] > 0 && $urandom_range(99) < drain_percent && !(stuck_lane_on && lane == stuck_lane))
          occupancy[lane]--;
      end
      if (record_push) begin
        if (record_occupancy >= RECORD_DEPTH)
          fail("record pushed into a full queue");
        record_occupancy++;
      end
      if (record_occupancy > 0 && $urandom_range(99) < record_drain_percent)
        record_occupancy--;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      queue_free[4*lane +: 4] <= 4'(QUEUE_DEPTH - occupancy[lane]);
    record_free <= 4'(RECORD_DEPTH - record_occupancy);
    if (headroom_percent == 100)
      pool_headroom <= 1'b1;
    else
      pool_headroom <= $urandom_range(99) < headroom_percent;
  end

  // EXPECTED GROUPS
  task automatic expect_walk(input bit flush, input bit [31:0] id, input bit [5:0] tx0, input bit [5:0] tx1,
                             input bit [4:0] ty0, input bit [4:0] ty1);
    group_t group;
    int     row_first;
    int     row_last;
    int     row_step;
    int     col_first;
    int     col_last;
    int     col_step;
    row_first = int'(ty0);
    row_last = int'(ty1);
    row_step = 2;
    if (LANES == 4) begin
      col_first = int'(tx0) / GROUP_WIDTH;
      col_last = int'(tx1) / GROUP_WIDTH;
      col_step = 1;
    end else begin
      col_first = int'(tx0);
      col_last = int'(tx1);
      col_step = GROUP_WIDTH;
    end
    for (int row = row_first; row <= row_last; row += row_step)
      for (int col = col_first; col <= col_last; col += col_step) begin
        group.flush = flush;
        group.col = 6'(col);
        group.row = 5'(row);
        group.tx0 = tx0;
        group.tx1 = tx1;
        group.ty0 = ty0;
        group.ty1 = ty1;
        group.id = id;
        expected_groups.push_back(group);
      end
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      if (record_valid && record_ready) begin
        if (walk_stop)
          fail("record taken during walk_stop");
        if (cycle - source[0].arrival > worst_take_wait)
          worst_take_wait = cycle - source[0].arrival;
        last_take_cycle = cycle;
        takes++;
        if (source[0].marker) begin
          expect_walk(1'b1, 32'd0, 6'd0, cfg_width_m1, 5'd0, cfg_height_m1);
          flush_pending = 1;
        end else begin
          expect_walk(1'b0, source[0].id, source[0].tx0, source[0].tx1, source[0].ty0, source[0].ty1);
          expected_records.push_back(source[0]);
        end
        void'(source.pop_front());
      end

      if (group_valid) begin
        if (stop_before)
          fail("group issued after walk_stop");
        if (first_group_cycle < 0) begin
          first_group_cycle = cycle;
          first_bank = group_col[0];
        end
        if (LANES == 8 && (cycle - first_group_cycle) % 2 != 0)
          fail("group issued on the wrong parity");
        if (LANES == 4 && (cycle - first_group_cycle) % 2 != (int'(group_col[0]) ^ int'(first_bank)))
          fail("group issued on the other bank's parity");
        if (walker_idle)
          fail("walker idle while a group is issued");
        if (!group_flush && !headroom_before)
          fail("group issued without pool headroom");
        last_group_cycle = cycle;
        groups_seen++;
        if (expected_groups.size() == 0) begin
          fail("unexpected group");
        end else begin
          group_t want;
          want = expected_groups.pop_front();
          if (want.flush != group_flush || want.col != 6'(group_col) || want.row != 5'(group_row)
              || want.tx0 != group_tx0 || want.tx1 != group_tx1 || want.ty0 != group_ty0
              || want.ty1 != group_ty1 || (!want.flush && want.id != group_id))
            fail($sformatf("group got flush %0d col %0d row %0d rect %0d-%0d %0d-%0d id %h, want flush %0d col %0d row %0d rect %0d-%0d %0d-%0d id %h",
                           group_flush, group_col, group_row, group_tx0, group_tx1, group_ty0, group_ty1, group_id,
                           want.flush, want.col, want.row, want.tx0, want.tx1, want.ty0, want.ty1, want.id));
        end
        if (group_flush)
          for (int lane = 0; lane < LANES; lane++) begin
            int tx;
            int ty;
            if (LANES == 4)
              tx = GROUP_WIDTH * int'(group_col) + lane % GROUP_WIDTH;
            else
              tx = int'(group_col) + (lane % GROUP_WIDTH - int'(group_col) % GROUP_WIDTH + GROUP_WIDTH) % GROUP_WIDTH;
            ty = int'(group_row) + (lane / GROUP_WIDTH - int'(group_row) % 2 + 2) % 2;
            if (tx <= int'(group_tx1) && ty <= int'(group_ty1))
              covered[tx][ty]++;
          end
      end

      if (flush_done) begin
        if (!(group_valid && group_flush) || expected_groups.size() != 0 || !flush_pending)
          fail("flush_done not with the last flush group");
        flush_seen_done = 1;
        flush_pending = 0;
      end

      if (record_push != count_record)
        fail("count_record differs from record_push");
      if (record_push) begin
        if (expected_records.size() == 0) begin
          fail("unexpected record push");
        end else begin
          record_t want;
          logic [127:0] want_data;
          want = expected_records.pop_front();
          want_data = {want.ry1, want.ry0, want.rx1, want.rx0, want.ty1, want.ty0, want.tx1, want.tx0,
                       32'(sequence_number), want.id};
          if (record_data != want_data)
            fail($sformatf("record data %h, want %h", record_data, want_data));
          sequence_number++;
        end
      end

      if (oom_stall)
        oom_cycles++;
    end
    headroom_before = pool_headroom;
    stop_before = walk_stop;
  end

  // STIMULUS
  task automatic add_record(input bit [31:0] id, input int tx0, input int tx1, input int ty0, input int ty1,
                            input longint arrival);
    record_t r;
    r.marker = 0;
    r.id = id;
    r.tx0 = 6'(tx0);
    r.tx1 = 6'(tx1);
    r.ty0 = 5'(ty0);
    r.ty1 = 5'(ty1);
    r.rx0 = 11'(32 * tx0 + $urandom_range(31));
    r.rx1 = 11'(32 * tx1 + $urandom_range(31));
    r.ry0 = 10'(32 * ty0 + $urandom_range(31));
    r.ry1 = 10'(32 * ty1 + $urandom_range(31));
    r.arrival = arrival;
    source.push_back(r);
  endtask

  task automatic add_marker(input longint arrival);
    record_t r;
    r = '{default: 0};
    r.marker = 1;
    r.arrival = arrival;
    source.push_back(r);
  endtask

  task automatic add_random_record(input longint arrival);
    int tx0;
    int ty0;
    int tx1;
    int ty1;
    tx0 = $urandom_range(int'(cfg_width_m1));
    ty0 = $urandom_range(int'(cfg_height_m1));
    if ($urandom_range(3) == 0) begin
      tx1 = $urandom_range(int'(cfg_width_m1), tx0);
      ty1 = $urandom_range(int'(cfg_height_m1), ty0);
    end else begin
      tx1 = tx0 + $urandom_range(3);
      ty1 = ty0 + $urandom_range(3);
      if (tx1 > int'(cfg_width_m1))
        tx1 = int'(cfg_width_m1);
      if (ty1 > int'(cfg_height_m1))
        ty1 = int'(cfg_height_m1);
    end
    add_record($urandom, tx0, tx1, ty0, ty1, arrival);
  endtask

  task automatic start_pass(input int width_m1, input int height_m1);
    @(negedge clk);
    cfg_width_m1 = 6'(width_m1);
    cfg_height_m1 = 5'(height_m1);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    sequence_number = 0;
    foreach (covered[x, y])
      covered[x][y] = 0;
    flush_seen_done = 0;
  endtask

  task automatic wait_idle(input string name);
    int timeout;
    timeout = 0;
    while ((source.size() > 0 || !walker_idle || expected_groups.size() > 0 || record_push) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000)
      fail($sformatf("%s: walker never went idle", name));
    if (expected_records.size() != 0)
      fail($sformatf("%s: %0d records never pushed", name, expected_records.size()));
  endtask

  task automatic check_flush(input string name);
    int missing;
    int doubled;
    missing = 0;
    doubled = 0;
    for (int x = 0; x < 64; x++)
      for (int y = 0; y < 32; y++) begin
        if (x <= int'(cfg_width_m1) && y <= int'(cfg_height_m1)) begin
          if (covered[x][y] == 0)
            missing++;
          if (covered[x][y] > 1)
            doubled++;
        end else if (covered[x][y] != 0) begin
          doubled++;
        end
      end
    if (!flush_seen_done || missing != 0 || doubled != 0)
      fail($sformatf("%s: flush walk done %0d, %0d tiles missed, %0d wrong", name, flush_seen_done, missing, doubled));
  endtask

  task automatic random_pass(input string name, input int records, input int gap);
    longint arrival;
    start_pass($urandom_range(63), $urandom_range(31));
    arrival = cycle;
    for (int i = 0; i < records; i++) begin
      add_random_record(arrival);
      arrival += $urandom_range(gap);
    end
    add_marker(arrival);
    wait_idle(name);
    check_flush(name);
    $display("%s: %0d groups, pass %0dx%0d", name, groups_seen, cfg_width_m1 + 1, cfg_height_m1 + 1);
  endtask

  initial begin
    longint start;
    longint wait_limit;
    int     groups_before;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // RANDOM FOOTPRINTS
    for (int pass = 0; pass < 6; pass++)
      random_pass($sformatf("random pass %0d", pass), 150, 12);

    // FULL RATE
    // Two-group footprints (3x4 tiles in one group column) arriving every
    // five cycles must be taken as they come, with no backlog.
    start_pass(63, 31);
    worst_take_wait = 0;
    start = cycle + 2;
    for (int i = 0; i < 300; i++) begin
      int col;
      int row;
      col = 4 * $urandom_range(15) + $urandom_range(1);
      row = 2 * $urandom_range(14);
      add_record(32'(i), col, col + 2, row, row + 3, start + 5 * i);
    end
    takes = 0;
    wait_idle("full rate");
    if (worst_take_wait > 2)
      fail($sformatf("full rate: a record waited %0d cycles", worst_take_wait));
    if (last_take_cycle - start > 5 * 299 + 2)
      fail($sformatf("full rate: 300 records took %0d cycles", last_take_cycle - start));
    $display("full rate: 300 two-group records in %0d cycles, longest wait %0d cycles", last_take_cycle - start,
             worst_take_wait);

    // FULL RATE OFF THE GRID
    // A 3x4 footprint is two groups at eight lanes and four at four lanes
    // wherever it lies, so the same rate holds at any tile offset.
    begin
      worst_take_wait = 0;
      start = cycle + 2;
      for (int i = 0; i < 300; i++) begin
        int col;
        int row;
        col = $urandom_range(61);
        row = $urandom_range(28);
        add_record(32'(i), col, col + 2, row, row + 3, start + 5 * i);
      end
      wait_idle("full rate off the grid");
      if (worst_take_wait > 2)
        fail($sformatf("full rate off the grid: a record waited %0d cycles", worst_take_wait));
      if (last_take_cycle - start > 5 * 299 + 2)
        fail($sformatf("full rate off the grid: 300 records took %0d cycles", last_take_cycle - start));
      $display("full rate off the grid: 300 records in %0d cycles, longest wait %0d cycles",
               last_take_cycle - start, worst_take_wait);
    end

    // BACK TO BACK
    // With the FIFO never empty the walker issues a group in every slot. At
    // four lanes this footprint alternates banks, so every cycle is a slot.
    entries_per_group = 1;
    start = cycle + 2;
    groups_before = groups_seen;
    for (int i = 0; i < 200; i++)
      add_record(32'(i), 8, 10, 4, 7, start);
    wait_idle("back to back");
    if (last_group_cycle - start > (LANES == 4 ? 1 : 2) * (groups_seen - groups_before) + 3)
      fail($sformatf("back to back: %0d groups took %0d cycles", groups_seen - groups_before,
                     last_group_cycle - start));
    $display("back to back: %0d groups in %0d cycles", groups_seen - groups_before, last_group_cycle - start);
    entries_per_group = 1;

    // LATENCY
    // An idle walker puts a record's first group out within two cycles, at
    // four lanes within three when the group waits for its bank's parity.
    for (int i = 0; i < 8; i++) begin
      repeat ($urandom_range(5)) @(negedge clk);
      groups_before = groups_seen;
      add_record(32'(i), 4 * i, 4 * i, 2, 2, 0);
      @(posedge clk);
      while (!record_valid)
        @(posedge clk);
      start = cycle;
      while (groups_seen == groups_before && cycle <= start + 3)
        @(posedge clk);
      if (groups_seen == groups_before || last_group_cycle - start > (LANES == 4 ? 3 : 2))
        fail($sformatf("latency: first group %0d cycles after the record", last_group_cycle - start));
      wait_idle("latency");
    end
    add_marker(cycle);
    wait_idle("full rate marker");
    check_flush("full rate pass");

    // CREDIT AND HEADROOM STALLS
    drain_percent = 30;
    record_drain_percent = 20;
    headroom_percent = 70;
    for (int pass = 0; pass < 4; pass++)
      random_pass($sformatf("stall pass %0d", pass), 100, 6);
    drain_percent = 100;
    record_drain_percent = 100;
    headroom_percent = 100;

    // STUCK LANE
    // A lane whose queue never drains stops the walker before it overflows.
    start_pass(15, 7);
    stuck_lane_on = 1;
    stuck_lane = LANES - 3;
    groups_before = groups_seen;
    for (int i = 0; i < 20; i++)
      add_random_record(cycle);
    repeat (200) @(negedge clk);
    if (groups_seen - groups_before > QUEUE_DEPTH)
      fail($sformatf("stuck lane: %0d groups issued", groups_seen - groups_before));
    stuck_lane_on = 0;
    add_marker(cycle);
    wait_idle("stuck lane");
    check_flush("stuck lane");

    // POOL EXHAUSTED
    // The flush walk of the end of the pass needs no headroom.
    start_pass(31, 15);
    headroom_percent = 0;
    oom_cycles = 0;
    groups_before = groups_seen;
    add_random_record(cycle);
    add_random_record(cycle);
    repeat (100) @(negedge clk);
    if (groups_seen != groups_before)
      fail("group issued with the pool exhausted");
    if (oom_cycles < 95)
      fail($sformatf("oom_stall high for %0d of 100 cycles", oom_cycles));
    headroom_percent = 100;
    @(negedge clk);
    @(negedge clk);
    if (oom_stall)
      fail("oom_stall still high with headroom");
    add_marker(cycle);
    wait_idle("pool exhausted");
    headroom_percent = 0;
    add_marker(cycle);
    wait_idle("flush without pool");
    if (oom_stall)
      fail("oom_stall during the flush walk");
    headroom_percent = 100;

    // WALK STOP
    start_pass(63, 31);
    for (int i = 0; i < 40; i++)
      add_random_record(cycle);
    repeat (37) @(negedge clk);
    walk_stop = 1'b1;
    repeat (10) @(negedge clk);
    source.delete();
    expected_groups.delete();
    expected_records.delete();
    repeat (5) @(negedge clk);
    walk_stop = 1'b0;
    repeat (3) @(negedge clk);
    if (!walker_idle)
      fail("walker busy after walk_stop");
    start_pass(7, 3);
    random_pass("pass after stop", 30, 4);

    $display("%0d groups checked", groups_seen);
    if (errors == 0)
      $display("UNIT PASS tile_walker");
    else
      $display("UNIT FAIL tile_walker, %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("UNIT FAIL tile_walker, watchdog");
    $finish;
  end

endmodule
