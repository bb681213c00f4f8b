-- CONSTANTS

const
  BANKS : 2;
  ADDRESSES : 2;                         -- bank entries per bank
  TILES : BANKS * ADDRESSES;             -- tile = bank * ADDRESSES + bank address
  PATCHES : 5;                           -- groups that cover the lane, per pass
  ENTRIES : 2;                           -- patch IDs per data granule
  PENDING : ENTRIES - 1;
  END_MARK : 0;
  CHUNK : 2;                             -- one data granule and the link
  OWN_CHUNKS : PATCHES / ENTRIES;        -- pool chunks this lane can take
  LOCAL_CHUNKS : TILES + OWN_CHUNKS;
  SLOTS : LOCAL_CHUNKS * CHUNK;
  OTHER_LANES : 3;
  POOL_CHUNKS : 32;                      -- POOL_END - POOL_NEXT at START
  HEADROOM : 32;
  QUEUE_DEPTH : 8;
  CREDIT_SPARE : 2;                      -- entries beyond the groups counted in flight

  -- Compare the tile address without the bank bit. The group of the other
  -- bank then forwards a state that belongs to another tile.
  FORWARD_WITHOUT_BANK : false;

  -- Load the written-state register before the grant is folded in. A group
  -- that follows a chunk request on its tile then loses the new chunk.
  WRITTEN_BEFORE_GRANT : false;

-- TYPES

type
  bank_t : 0..BANKS-1;
  address_t : 0..ADDRESSES-1;
  tile_t : 0..TILES-1;
  patch_t : 1..PATCHES;
  entry_t : 0..PATCHES;                  -- END_MARK or a patch ID
  patch_count_t : 0..PATCHES;
  count_t : 0..PENDING;
  local_t : 0..LOCAL_CHUNKS-1;           -- head chunks, then this lane's pool chunks
  slot_t : 0..SLOTS-1;
  queue_count_t : 0..QUEUE_DEPTH;
  pool_t : 0..POOL_CHUNKS;
  kind_t : enum { DATA, LINK, LAST };

  tile_state_t : record
    pending : array [0..PENDING-1] of patch_t;
    count : count_t;
    pointer : slot_t;
  end;

  group_t : record                       -- I, G and R
    valid : boolean;
    flush : boolean;
    tile : tile_t;
    patch : patch_t;
  end;

  read_t : record                        -- C
    group : group_t;
    data : tile_state_t;
  end;

  update_t : record                      -- U
    group : group_t;
    forward : boolean;
    count : count_t;
    data : tile_state_t;
  end;

  write_t : record                       -- W
    valid : boolean;
    tile : tile_t;
    state : tile_state_t;                -- before the grant
    link : boolean;
  end;

  written_t : record
    valid : boolean;
    tile : tile_t;
    state : tile_state_t;
  end;

  granule_t : record
    kind : kind_t;
    tile : tile_t;
    entries : array [0..ENTRIES-1] of entry_t;
    target : local_t;
  end;

  queue_entry_t : record
    slot : slot_t;
    granule : granule_t;
    link : boolean;
    target : local_t;
  end;

  commit_t : record                      -- pushed in U, counted at the end of W
    valid : boolean;
    entry : queue_entry_t;
  end;

  expected_t : record
    length : patch_count_t;
    list : array [0..PATCHES-1] of patch_t;
  end;

-- STATE

var
  phase : bank_t;                        -- bank whose groups may hold group_valid
  recent : array [0..4] of boolean;      -- group_valid of the five cycles before
  credit_ok : boolean;
  headroom : boolean;
  stream_open : boolean;
  next_patch : 1..PATCHES+1;
  next_flush : 0..TILES;
  issued : group_t;                      -- group_valid and the group fields

  g : group_t;
  r : group_t;
  c : read_t;
  u : update_t;
  request : boolean;                     -- chunk_request, registered in C
  w : write_t;
  grant : local_t;
  written : written_t;
  bank : array [tile_t] of tile_state_t;
  commit : commit_t;
  queue : array [0..QUEUE_DEPTH-1] of queue_entry_t;
  occupancy : queue_count_t;

  pool_taken : pool_t;                   -- POOL_NEXT less its value at START
  own_count : 0..OWN_CHUNKS;
  memory : array [slot_t] of granule_t;
  owner : array [local_t] of tile_t;
  expected : array [tile_t] of expected_t;

-- FUNCTIONS

function bank_of(t : tile_t) : bank_t;
begin
  return t / ADDRESSES;
end;

function same_tile(a : tile_t; b : tile_t) : boolean;
begin
  if FORWARD_WITHOUT_BANK then
    return a % ADDRESSES = b % ADDRESSES;
  endif;
  return a = b;
end;

function last_data(pointer : slot_t) : boolean;
begin
  return pointer % CHUNK = CHUNK - 2;
end;

-- Flush groups follow group columns, so the banks alternate.
function flush_tile(index : 0..TILES-1) : tile_t;
begin
  return (index % BANKS) * ADDRESSES + index / BANKS;
end;

function in_flight() : 0..6;
var n : 0..6;
begin
  n := 0;
  if issued.valid then n := n + 1; endif;
  for i : 0..4 do
    if recent[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function idle() : boolean;
begin
  return !stream_open & next_flush = TILES & !issued.valid & !g.valid & !r.valid
         & !c.group.valid & !u.group.valid & !w.valid & !commit.valid & occupancy = 0;
end;

procedure clear_group(var s : group_t);
begin
  undefine s;
  s.valid := false;
end;

-- WRITE MASTER

procedure write_granule(slot : slot_t; granule : granule_t);
begin
  assert isundefined(memory[slot].tile) "granule slot written twice";
  assert owner[slot / CHUNK] = granule.tile "granule written into a chunk of another tile";
  if granule.kind = LINK then
    assert slot % CHUNK = CHUNK - 1 "link granule off the last slot";
    assert owner[granule.target] = granule.tile "link to a chunk of another tile";
  else
    assert slot % CHUNK != CHUNK - 1 "data granule on the link slot";
  endif;
  memory[slot] := granule;
end;

-- The link leaves as the write after its data granule, at the next slot.
procedure pop();
var
  head : queue_entry_t;
  link : granule_t;
begin
  head := queue[0];
  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  occupancy := occupancy - 1;

  write_granule(head.slot, head.granule);
  if head.link then
    undefine link;
    link.kind := LINK;
    link.tile := head.granule.tile;
    link.target := head.target;
    write_granule(head.slot + 1, link);
  endif;
end;

-- ONE CLOCK CYCLE

procedure cycle(choice : 0..ADDRESSES+1; drain : boolean; others_request : boolean);
var
  credit_next : boolean;
  headroom_next : boolean;
  seen : tile_state_t;
  w_same : boolean;
  written_same : boolean;
  current : tile_state_t;
  updated : tile_state_t;
  final : tile_state_t;
  next_u : update_t;
  next_request : boolean;
  next_c : read_t;
  next_w : write_t;
  next_grant : local_t;
  next_commit : commit_t;
  next_issued : group_t;
begin
  -- walker flags from this cycle's registers
  credit_next := QUEUE_DEPTH - occupancy >= in_flight() + CREDIT_SPARE;
  headroom_next := POOL_CHUNKS - pool_taken >= HEADROOM;

  -- write master takes the queue head
  if drain then
    pop();
  endif;

  -- C, source and count that U will use
  undefine next_u;
  next_u.group.valid := false;
  next_request := false;
  if c.group.valid then
    w_same := w.valid & same_tile(w.tile, c.group.tile);
    written_same := written.valid & same_tile(written.tile, c.group.tile);
    if w_same then
      seen := w.state;
    elsif !w.valid & written_same then
      seen := written.state;
    else
      seen := c.data;
    endif;
    next_request := !c.group.flush & seen.count = PENDING & last_data(seen.pointer);
    next_u.group := c.group;
    next_u.forward := w_same | (!w.valid & written_same);
    next_u.count := seen.count;
    next_u.data := c.data;
  endif;

  -- R, bank read on the bank's own parity
  undefine next_c;
  next_c.group.valid := false;
  if r.valid then
    assert bank_of(r.tile) = phase "bank read off its parity";
    assert !(w.valid & bank_of(w.tile) = bank_of(r.tile)) "bank read and written in one cycle";
    next_c.group := r;
    next_c.data := bank[r.tile];
  endif;

  -- U, append, granule push and allocator
  undefine next_w;
  next_w.valid := false;
  undefine next_grant;
  undefine next_commit;
  next_commit.valid := false;
  if u.group.valid then
    if u.forward then
      current := written.state;
    else
      current := u.data;
    endif;
    assert current.count = u.count "look-ahead count differs from the state used";
    assert request = (!u.group.flush & u.count = PENDING & last_data(current.pointer))
      "chunk request differs from the state used";

    updated := current;
    if !u.group.flush & u.count < PENDING then
      updated.pending[u.count] := u.group.patch;
      updated.count := u.count + 1;
    else
      next_commit.valid := true;
      next_commit.entry.slot := current.pointer;
      next_commit.entry.link := request;
      next_commit.entry.granule.tile := u.group.tile;
      for e : 0..ENTRIES-1 do
        if e < u.count then
          next_commit.entry.granule.entries[e] := current.pending[e];
        elsif u.group.flush then
          next_commit.entry.granule.entries[e] := END_MARK;
        else
          next_commit.entry.granule.entries[e] := u.group.patch;
        endif;
      endfor;
      if u.group.flush then
        next_commit.entry.granule.kind := LAST;
      else
        next_commit.entry.granule.kind := DATA;
        undefine updated.pending;
        updated.count := 0;
        updated.pointer := current.pointer + 1;
      endif;

      -- The slot is written at the end of U, so it must be free now.
      assert occupancy + (commit.valid ? 1 : 0) < QUEUE_DEPTH "lane queue overflow";
    endif;

    if !u.group.flush then
      next_w.valid := true;
      next_w.tile := u.group.tile;
      next_w.state := updated;
      next_w.link := request;
    endif;

    -- This lane is lane 0, so it is granted first among the group's requests.
    if request then
      assert pool_taken < POOL_CHUNKS "pool overdrawn";
      assert own_count < OWN_CHUNKS "more pool chunks than the model holds";
      next_grant := TILES + own_count;
      owner[TILES + own_count] := u.group.tile;
      own_count := own_count + 1;
      pool_taken := pool_taken + 1;
    endif;
    if others_request then
      assert pool_taken + OTHER_LANES <= POOL_CHUNKS "pool overdrawn";
      pool_taken := pool_taken + OTHER_LANES;
    endif;
  endif;

  -- W, grant folded in, bank write, queue entry counted
  if w.valid then
    assert bank_of(w.tile) != phase "bank written off its parity";
    final := w.state;
    if w.link then
      final.pointer := grant * CHUNK;
    endif;
    bank[w.tile] := final;
    written.valid := true;
    written.tile := w.tile;
    if WRITTEN_BEFORE_GRANT then
      written.state := w.state;
    else
      written.state := final;
    endif;
  endif;
  assert (commit.valid & commit.entry.link) = (w.valid & w.link) "link without its data granule";
  if commit.valid then
    if commit.entry.link then
      commit.entry.target := grant;
    endif;
    queue[occupancy] := commit.entry;
    occupancy := occupancy + 1;
  endif;

  -- walker, group_valid for the bank of the next cycle
  clear_group(next_issued);
  if choice > 0 then
    next_issued.valid := true;
    if choice <= ADDRESSES then
      next_issued.flush := false;
      next_issued.tile := (1 - phase) * ADDRESSES + choice - 1;
      next_issued.patch := next_patch;
      alias tile : expected[next_issued.tile] do
      tile.list[tile.length] := next_patch;
      tile.length := tile.length + 1;
      endalias;
      next_patch := next_patch + 1;
    else
      next_issued.flush := true;
      next_issued.tile := flush_tile(next_flush);
      next_flush := next_flush + 1;
    endif;
  endif;

  -- registers
  if request then
    grant := next_grant;
  else
    undefine grant;
  endif;
  u := next_u;
  request := next_request;
  c := next_c;
  w := next_w;
  commit := next_commit;
  r := g;
  g := issued;
  for i := 4 to 1 by -1 do
    recent[i] := recent[i - 1];
  endfor;
  recent[0] := issued.valid;
  issued := next_issued;
  credit_ok := credit_next;
  headroom := headroom_next;
  phase := 1 - phase;
end;

-- LIST CHECK

procedure check_tile(t : tile_t);
var
  slot : slot_t;
  taken : patch_count_t;
  steps : 0..SLOTS;
  done : boolean;
begin
  alias state : bank[t]; tile : expected[t] do
  slot := t * CHUNK;
  taken := 0;
  steps := 0;
  done := false;
  while !done do
    assert steps < SLOTS "list does not end";
    assert !isundefined(memory[slot].tile) "list runs into an unwritten granule";
    if memory[slot].kind = LINK then
      slot := memory[slot].target * CHUNK;
    elsif memory[slot].kind = DATA then
      for e := 0 to ENTRIES - 1 do
        assert taken + e < tile.length "granule holds a patch never appended";
        assert memory[slot].entries[e] = tile.list[taken + e] "list out of patch order";
      endfor;
      taken := taken + ENTRIES;
      slot := slot + 1;
    else
      assert slot = state.pointer "last granule away from the tile pointer";
      assert taken + state.count = tile.length "entries lost or added";
      for e := 0 to ENTRIES - 1 do
        if e < state.count then
          assert memory[slot].entries[e] = tile.list[taken + e] "last granule out of patch order";
        else
          assert memory[slot].entries[e] = END_MARK "last granule not padded with end markers";
        endif;
      endfor;
      done := true;
    endif;
    steps := steps + 1;
  endwhile;

  assert taken + state.count = tile.length "entries lost or added";
  for e := 0 to PENDING - 1 do
    if e < state.count then
      assert state.pending[e] = tile.list[taken + e] "pending entries out of patch order";
    endif;
  endfor;
  endalias;
end;

-- START OF A PASS

procedure start_pass();
begin
  phase := 0;
  for i : 0..4 do
    recent[i] := false;
  endfor;
  credit_ok := true;
  headroom := POOL_CHUNKS >= HEADROOM;
  stream_open := true;
  next_patch := 1;
  next_flush := 0;
  clear_group(issued);
  clear_group(g);
  clear_group(r);
  undefine c;
  c.group.valid := false;
  undefine u;
  u.group.valid := false;
  request := false;
  undefine w;
  w.valid := false;
  undefine grant;
  undefine written;
  written.valid := false;
  undefine bank;
  for t : tile_t do
    bank[t].count := 0;
    bank[t].pointer := t * CHUNK;
  endfor;
  undefine commit;
  commit.valid := false;
  undefine queue;
  occupancy := 0;
  pool_taken := 0;
  own_count := 0;
  undefine memory;
  undefine owner;
  undefine expected;
  for t : tile_t do
    owner[t] := t;
    expected[t].length := 0;
  endfor;
end;

startstate "banks cleared"
begin
  start_pass();
end;

-- RULES

-- Choice 0 issues nothing, 1 to ADDRESSES a group of a patch at that bank
-- address, and ADDRESSES + 1 the next flush group. With others_request the
-- other three lanes each take a chunk in the U cycle of the group.
ruleset choice : 0..ADDRESSES+1; drain : boolean; others_request : boolean do
  rule "clock"
    (choice = 0
     | (choice <= ADDRESSES & stream_open & next_patch <= PATCHES & credit_ok & headroom)
     | (choice = ADDRESSES + 1 & !stream_open & next_flush < TILES & credit_ok
        & bank_of(flush_tile(next_flush)) != phase))
    & (!drain | occupancy > 0)
    & (!others_request | (u.group.valid & !u.group.flush))
  ==>
  begin
    cycle(choice, drain, others_request);
  end;
endruleset;

rule "end of stream"
  stream_open
==>
begin
  stream_open := false;
end;

rule "end of pass"
  idle()
==>
begin
  for t : tile_t do
    check_tile(t);
  endfor;
  start_pass();
end;

-- PROPERTIES

invariant "queue within its depth"
  occupancy + (commit.valid ? 1 : 0) <= QUEUE_DEPTH;

-- Each of these must be reached, or the check fails.
cover "a group in every stage"
  issued.valid & g.valid & r.valid & c.group.valid & u.group.valid & w.valid;

cover "same tile two groups apart, the other bank's group between"
  c.group.valid & w.valid & w.tile = c.group.tile
  & u.group.valid & bank_of(u.group.tile) != bank_of(c.group.tile);

cover "same bank address in the other bank on consecutive groups"
  c.group.valid & u.group.valid & u.group.tile != c.group.tile
  & u.group.tile % ADDRESSES = c.group.tile % ADDRESSES;

cover "written register holds the same bank address of the other bank"
  c.group.valid & !w.valid & written.valid & written.tile != c.group.tile
  & written.tile % ADDRESSES = c.group.tile % ADDRESSES;

cover "forward from the written register"
  c.group.valid & !w.valid & written.valid & written.tile = c.group.tile;

cover "forward across a chunk request"
  c.group.valid & w.valid & w.link & w.tile = c.group.tile;

cover "queue pushes in consecutive cycles"
  commit.valid & u.group.valid & (u.group.flush | u.count = PENDING);

cover "walker held by queue credits"
  !credit_ok & (stream_open | next_flush < TILES);

cover "walker held by pool headroom"
  !headroom & stream_open & next_patch <= PATCHES;

liveness "every pass can end"
  stream_open & next_patch = 1;
