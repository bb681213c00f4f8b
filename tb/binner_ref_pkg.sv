package binner_ref_pkg;

  localparam int TILES = 2048;
  localparam bit [31:0] END_ID = 32'hFFFF_FFFF;
  localparam bit [31:0] LINK_ID = 32'hFFFF_FFFE;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_TILE_ORIGIN = 12'h014;
  localparam bit [11:0] REG_PASS_SIZE = 12'h018;
  localparam bit [11:0] REG_CHUNK_LOG2 = 12'h01C;
  localparam bit [11:0] REG_LIST_BASE_LO = 12'h020;
  localparam bit [11:0] REG_LIST_BASE_HI = 12'h024;
  localparam bit [11:0] REG_RECORD_BASE_LO = 12'h028;
  localparam bit [11:0] REG_RECORD_BASE_HI = 12'h02C;
  localparam bit [11:0] REG_POOL_END = 12'h030;
  localparam bit [11:0] REG_POOL_NEXT = 12'h034;
  localparam bit [11:0] REG_PATCH_COUNT = 12'h040;
  localparam bit [11:0] REG_CULL_COUNT = 12'h044;
  localparam bit [11:0] REG_ERROR_COUNT = 12'h048;
  localparam bit [11:0] REG_RECORD_COUNT = 12'h04C;

  // REVISION
  localparam int REVISION = 1;
  localparam bit [31:0] ID_VALUE = {24'h424E_00, 8'(REVISION)};

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // BLOCK IDENTIFIER
  // ID[31:8] tells the lane counts apart, and the revision byte is common.
  localparam bit [23:0] FOUR_LANE_BLOCK_ID = 24'h424E04;

  function automatic bit [31:0] id_value_of(int lanes);
    return {lanes == 4 ? FOUR_LANE_BLOCK_ID : ID_VALUE[31:8], ID_VALUE[7:0]};
  endfunction

  localparam bit [31:0] CMD_START = 32'h1;
  localparam bit [31:0] CMD_ABORT = 32'h2;
  localparam bit [31:0] CMD_POOL_UPDATE = 32'h4;

  localparam int ST_IDLE = 0;
  localparam int ST_CLEAR = 1;
  localparam int ST_RUN = 2;
  localparam int ST_DRAIN = 3;
  localparam int ST_WAIT = 4;
  localparam int ST_ABORT = 5;

  localparam bit [4:0] EV_PASS_DONE = 5'h01;
  localparam bit [4:0] EV_ABORT_DONE = 5'h02;
  localparam bit [4:0] EV_DECODE_ERR = 5'h04;
  localparam bit [4:0] EV_AXI_ERR = 5'h08;
  localparam bit [4:0] EV_OOM = 5'h10;

  // Aligned register offsets
  function automatic bit address_mapped(bit [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    return address <= REG_POOL_NEXT || (address >= REG_PATCH_COUNT && address <= REG_RECORD_COUNT);
  endfunction

  // Revision 1 answers OKAY to every address, and later revisions SLVERR where nothing is mapped
  function automatic bit [1:0] expected_response(bit [11:0] address);
    if (REVISION >= 2 && !address_mapped(address))
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // Writable bits of every RW register, and what reset leaves there
  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      REG_IRQ_ENABLE: return 32'h0000_001F;
      REG_TILE_ORIGIN: return 32'h07FF_07FF;
      REG_PASS_SIZE: return 32'h001F_003F;
      REG_CHUNK_LOG2: return 32'h0000_0007;
      REG_LIST_BASE_LO: return 32'hFFFF_FFF0;
      REG_LIST_BASE_HI: return 32'h0000_00FF;
      REG_RECORD_BASE_LO: return 32'hFFFF_FFF0;
      REG_RECORD_BASE_HI: return 32'h0000_00FF;
      REG_POOL_END: return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CHUNK_LOG2: return 32'd3;
      default: return 32'h0;
    endcase
  endfunction

  // Strobed write into a RW register, with the CHUNK_LOG2 clamp
  function automatic bit [31:0] register_merge(bit [11:0] address, bit [31:0] old_value,
                                               bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged;
    bit [31:0] mask;
    mask = register_mask(address);
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    merged &= mask;
    if (address == REG_CHUNK_LOG2 && strobe[0]) begin
      if (merged[2:0] < 3)
        merged[2:0] = 3;
      if (merged[2:0] > 6)
        merged[2:0] = 6;
    end
    return merged;
  endfunction

  typedef struct {
    int origin_x;
    int origin_y;
    int width;
    int height;
    bit [39:0] list_base;
    bit [39:0] record_base;
    int chunk_log2;
    int pool_end;
  } pass_config_t;

  typedef bit [31:0] register_file_t[20];

  // Register values, indexed by word, as the core copies them at START
  function automatic pass_config_t config_from_registers(register_file_t regs);
    pass_config_t c;
    c.origin_x = int'(signed'(regs[REG_TILE_ORIGIN >> 2][10:0]));
    c.origin_y = int'(signed'(regs[REG_TILE_ORIGIN >> 2][26:16]));
    c.width = int'(regs[REG_PASS_SIZE >> 2][5:0]) + 1;
    c.height = int'(regs[REG_PASS_SIZE >> 2][20:16]) + 1;
    c.list_base = {regs[REG_LIST_BASE_HI >> 2][7:0], regs[REG_LIST_BASE_LO >> 2][31:4], 4'h0};
    c.record_base = {regs[REG_RECORD_BASE_HI >> 2][7:0], regs[REG_RECORD_BASE_LO >> 2][31:4], 4'h0};
    c.chunk_log2 = int'(regs[REG_CHUNK_LOG2 >> 2][2:0]);
    c.pool_end = int'(regs[REG_POOL_END >> 2][23:0]);
    return c;
  endfunction

  // BEAT BUILDERS
  function automatic bit [255:0] header_beat(bit [31:0] id, int count, bit [15:0] bound,
                                             bit [15:0] scale);
    bit [255:0] d;
    d = '0;
    d[31:0] = id;
    d[36:32] = count[4:0];
    d[63:48] = bound;
    d[79:64] = scale;
    return d;
  endfunction

  function automatic bit [255:0] end_beat();
    bit [255:0] d;
    d = '0;
    d[37] = 1'b1;
    return d;
  endfunction

  function automatic bit [63:0] point_slot(int x, int y, int inverse_w);
    bit [63:0] s;
    s[23:0] = x[23:0];
    s[47:24] = y[23:0];
    s[63:48] = inverse_w[15:0];
    return s;
  endfunction

  // MARGIN
  // Returns 1 when the margin covers the whole pass; else the margin in 1/256 pixel.
  function automatic bit margin_of(bit [15:0] bound, bit [15:0] scale, int unsigned wmax,
                                   output longint margin);
    longint mb, ms, product;
    int eb, es, k;
    margin = 0;
    if (bound[14:10] == 5'd31 || scale[14:10] == 5'd31)
      return 1'b1;
    mb = (bound[14:10] == 0) ? longint'(bound[9:0]) : 1024 + longint'(bound[9:0]);
    eb = (bound[14:10] == 0) ? 1 : int'(bound[14:10]);
    ms = (scale[14:10] == 0) ? longint'(scale[9:0]) : 1024 + longint'(scale[9:0]);
    es = (scale[14:10] == 0) ? 1 : int'(scale[14:10]);
    product = mb * ms * longint'(wmax);
    k = eb + es - 57;
    if (k >= 0)
      margin = product << k;
    else
      margin = (product + (longint'(1) << -k) - 1) >> -k;
    return margin >= (longint'(1) << 23);
  endfunction

  // TILE MAPPING
  // Eight lanes own one bank each and take 4x2 groups. Four lanes own two banks
  // each and take 2x2 groups, with bank tx[1]. The bank address is {ty[4:1], tx[5:2]}
  // for both.
  function automatic int lane_of(int lanes, int tx, int ty);
    return lanes == 4 ? tx % 2 + 2 * (ty % 2) : tx % 4 + 4 * (ty % 2);
  endfunction

  function automatic int bank_of(int lanes, int tx);
    return lanes == 4 ? (tx >> 1) % 2 : 0;
  endfunction

  function automatic int group_width(int lanes);
    return lanes == 4 ? 2 : 4;
  endfunction

  class pass_model;
    pass_config_t cfg;
    int lanes;

    bit [127:0] image[bit [39:0]];
    int collisions;
    int patch_count;
    int cull_count;
    int error_count;
    int record_count;
    int pool_next;
    int chunk_max;
    bit closed;
    int beats_seen;

    // tile state
    longint pointer[TILES];
    int fill[TILES];
    bit [31:0] pending[TILES][3];

    // decoder
    int state;                    // 0 header, 1 points, 2 discard
    int count;
    int beats_left;
    int points;
    bit [31:0] id;
    bit [15:0] bound;
    bit [15:0] scale;
    int xs[16];
    int ys[16];
    int ws[16];

    // chunks in the order they were taken, and each tile's own
    int chunk_tile[$];
    int chunk_group[$];
    int tile_chunks[TILES][$];
    bit [31:0] history[TILES][$];
    bit records[bit [39:0]];
    int groups;

    function new(pass_config_t c, int lane_count = 8);
      cfg = c;
      lanes = lane_count;
      pool_next = 2048;
      chunk_max = -1;
      for (int t = 0; t < TILES; t++) begin
        pointer[t] = longint'(t) << cfg.chunk_log2;
        fill[t] = 0;
      end
    endfunction

    function bit [39:0] granule_address(longint p);
      return cfg.list_base + 40'(p * 16);
    endfunction

    function void put(bit [39:0] address, bit [127:0] data);
      if (image.exists(address))
        collisions++;
      image[address] = data;
    endfunction

    function void append(int t, bit [31:0] patch_id);
      longint mask;
      longint fresh;
      int chunk;
      history[t].push_back(patch_id);
      if (fill[t] < 3) begin
        pending[t][fill[t]] = patch_id;
        fill[t]++;
        return;
      end
      put(granule_address(pointer[t]), {patch_id, pending[t][2], pending[t][1], pending[t][0]});
      fill[t] = 0;
      pointer[t]++;
      mask = (longint'(1) << cfg.chunk_log2) - 1;
      if ((pointer[t] & mask) == mask) begin
        chunk = pool_next;
        pool_next++;
        chunk_tile.push_back(t);
        chunk_group.push_back(groups);
        tile_chunks[t].push_back(chunk);
        if (chunk > chunk_max)
          chunk_max = chunk;
        fresh = longint'(chunk) << cfg.chunk_log2;
        put(granule_address(pointer[t]), {64'h0, 2'b00, fresh[29:0], LINK_ID});
        pointer[t] = fresh;
      end
    endfunction

    function void bin_patch();
      int xmin, xmax, ymin, ymax;
      int unsigned wmax;
      longint margin;
      bit whole;
      longint x0, x1, y0, y1;
      longint rx0, rx1, ry0, ry1;
      int tx0, tx1, ty0, ty1;
      int seq_number;
      int width;
      patch_count++;
      xmin = xs[0];
      xmax = xs[0];
      ymin = ys[0];
      ymax = ys[0];
      wmax = 0;
      for (int i = 0; i < count; i++) begin
        if (xs[i] < xmin) xmin = xs[i];
        if (xs[i] > xmax) xmax = xs[i];
        if (ys[i] < ymin) ymin = ys[i];
        if (ys[i] > ymax) ymax = ys[i];
        if (ws[i] > int'(wmax)) wmax = ws[i];
      end
      whole = margin_of(bound, scale, wmax, margin);
      if (whole) begin
        rx0 = 0;
        rx1 = 32 * cfg.width - 1;
        ry0 = 0;
        ry1 = 32 * cfg.height - 1;
      end else begin
        x0 = (longint'(xmin) - margin) >>> 8;
        x1 = (longint'(xmax) + margin) >>> 8;
        y0 = (longint'(ymin) - margin) >>> 8;
        y1 = (longint'(ymax) + margin) >>> 8;
        rx0 = x0 - 32 * cfg.origin_x;
        rx1 = x1 - 32 * cfg.origin_x;
        ry0 = y0 - 32 * cfg.origin_y;
        ry1 = y1 - 32 * cfg.origin_y;
        if (rx1 < 0 || rx0 > 32 * cfg.width - 1 || ry1 < 0 || ry0 > 32 * cfg.height - 1) begin
          cull_count++;
          return;
        end
        if (rx0 < 0) rx0 = 0;
        if (ry0 < 0) ry0 = 0;
        if (rx1 > 32 * cfg.width - 1) rx1 = 32 * cfg.width - 1;
        if (ry1 > 32 * cfg.height - 1) ry1 = 32 * cfg.height - 1;
      end
      tx0 = int'(rx0 >> 5);
      tx1 = int'(rx1 >> 5);
      ty0 = int'(ry0 >> 5);
      ty1 = int'(ry1 >> 5);

      // record
      seq_number = record_count;
      record_count++;
      records[cfg.record_base + 40'(longint'(seq_number) * 16)] = 1'b1;
      put(cfg.record_base + 40'(longint'(seq_number) * 16),
          {ry1[9:0], ry0[9:0], rx1[10:0], rx0[10:0], ty1[4:0], ty0[4:0], tx1[5:0], tx0[5:0],
           seq_number[31:0], id});

      // Groups in issue order, lanes in order inside a group. Group rows start
      // at the footprint's top row. Four lanes step the 2-wide columns of the
      // fixed grid, eight lanes 4-wide windows from the footprint's left column.
      width = group_width(lanes);
      if (lanes == 4) begin
        for (int gy = ty0; gy <= ty1; gy += 2)
          for (int gx = tx0 / width; gx <= tx1 / width; gx++) begin
            for (int lane = 0; lane < lanes; lane++) begin
              int tx, ty;
              tx = width * gx + lane % width;
              ty = gy + (lane / width - gy % 2 + 2) % 2;
              if (tx >= tx0 && tx <= tx1 && ty <= ty1)
                append(64 * ty + tx, id);
            end
            groups++;
          end
      end else begin
        for (int gy = ty0; gy <= ty1; gy += 2)
          for (int gx = tx0; gx <= tx1; gx += width) begin
            for (int lane = 0; lane < lanes; lane++) begin
              int tx, ty;
              tx = gx + (lane % width - gx % width + width) % width;
              ty = gy + (lane / width - gy % 2 + 2) % 2;
              if (tx <= tx1 && ty <= ty1)
                append(64 * ty + tx, id);
            end
            groups++;
          end
      end
    endfunction

    // One accepted beat of the pass; returns 1 on the end-of-pass beat
    function bit beat(bit last, bit [255:0] data);
      beats_seen++;
      case (state)
        0: begin
          if (data[37] && last) begin
            closed = 1;
            return 1;
          end
          count = int'(data[36:32]);
          id = data[31:0];
          bound = data[63:48];
          scale = data[79:64];
          if (data[37] || last || count < 3 || count > 16 || id == END_ID || id == LINK_ID) begin
            error_count++;
            state = last ? 0 : 2;
          end else begin
            beats_left = (count + 3) / 4;
            points = 0;
            state = 1;
          end
        end
        1: begin
          for (int k = 0; k < 4; k++)
            if (points < count) begin
              xs[points] = signed'(data[64*k +: 24]);
              ys[points] = signed'(data[64*k + 24 +: 24]);
              ws[points] = int'(data[64*k + 48 +: 16]);
              points++;
            end
          beats_left--;
          if (last && beats_left > 0) begin
            error_count++;
            state = 0;
          end else if (!last && beats_left == 0) begin
            error_count++;
            state = 2;
          end else if (last) begin
            bin_patch();
            state = 0;
          end
        end
        default: begin
          if (last)
            state = 0;
        end
      endcase
      return 0;
    endfunction

    // Last granule of every tile of the pass
    function void flush();
      for (int ty = 0; ty < cfg.height; ty++)
        for (int tx = 0; tx < cfg.width; tx++) begin
          int t;
          bit [127:0] g;
          t = 64 * ty + tx;
          g = {4{END_ID}};
          for (int i = 0; i < fill[t]; i++)
            g[32*i +: 32] = pending[t][i];
          put(granule_address(pointer[t]), g);
        end
    endfunction
  endclass

  // The same stream at two lane counts. Lists, entries and records must agree once each pool
  // chunk of one image is renamed to the chunk that the same tile took at the same place in the
  // other. Returns the number of differences.
  function automatic int renamed_mismatches(pass_model from, pass_model to);
    int rename[int];
    int bad;
    longint granule;
    longint chunk;
    bit [39:0] address;
    bit [127:0] data;
    bit [127:0] translated[bit [39:0]];
    bad = 0;
    for (int t = 0; t < TILES; t++) begin
      if (from.tile_chunks[t].size() != to.tile_chunks[t].size())
        bad++;
      else
        foreach (from.tile_chunks[t][k])
          rename[from.tile_chunks[t][k]] = to.tile_chunks[t][k];
    end
    foreach (from.image[a]) begin
      address = a;
      data = from.image[a];
      if (!from.records.exists(a)) begin
        granule = longint'(40'(a - from.cfg.list_base) >> 4);
        chunk = granule >> from.cfg.chunk_log2;
        if (chunk >= 2048 && rename.exists(int'(chunk)))
          address = from.granule_address((longint'(rename[int'(chunk)]) << from.cfg.chunk_log2)
                                         | (granule & ((longint'(1) << from.cfg.chunk_log2) - 1)));
        if (data[31:0] == LINK_ID) begin
          chunk = longint'(data[61:32]) >> from.cfg.chunk_log2;
          if (rename.exists(int'(chunk)))
            data[61:32] = 30'(longint'(rename[int'(chunk)]) << from.cfg.chunk_log2);
        end
      end
      translated[address] = data;
    end
    foreach (translated[a])
      if (!to.image.exists(a) || to.image[a] != translated[a])
        bad++;
    if (translated.num() != to.image.num())
      bad++;
    return bad;
  endfunction

endpackage
