-- CONSTANTS

const
  LANES : 2;                             -- one tile per lane
  PATCHES : 3;                           -- per pass
  ENTRIES : 2;                           -- patch IDs per data granule
  PENDING : ENTRIES - 1;
  CHUNK : 2;                             -- one data granule and the link
  POOL_CHUNKS : 7;
  CHUNKS : LANES + POOL_CHUNKS;
  SLOTS : CHUNKS * CHUNK;
  ADDRESSES : SLOTS + PATCHES;           -- list granules, then bound records
  GROUPS_AHEAD : 3;
  FIFO_DEPTH : 2;
  QUEUE_DEPTH : 2;                       -- lane queue entries
  RECORD_DEPTH : 1;
  CHANNEL_DEPTH : 1;                     -- AW queue and W queue
  OUTSTANDING_LIMIT : 3;
  END_MARKER : 0;

-- TYPES

type
  lane_t : 0..LANES-1;
  patch_t : 1..PATCHES;
  entry_t : 0..PATCHES;                  -- END_MARKER or a patch ID
  chunk_t : 0..CHUNKS-1;
  slot_t : 0..SLOTS-1;
  address_t : 0..ADDRESSES-1;
  outstanding_t : 0..OUTSTANDING_LIMIT;

  pass_state_t : enum { IDLE, BANK_CLEAR, RUN, DRAIN, WAIT, ABORT };
  walker_state_t : enum { WALK, FLUSH, FINISHED };
  lane_state_t : enum { READY, WAIT_GRANT };
  kind_t : enum { DATA, LINK, BOUND_RECORD };

  fifo_entry_t : record
    marker : boolean;
    patch : patch_t;
    mask : 1..3;
  end;

  group_t : record
    flush : boolean;
    member : boolean;
    patch : patch_t;
  end;

  payload_t : record
    kind : kind_t;
    tile : lane_t;
    entries : array [0..ENTRIES-1] of entry_t;
    target : chunk_t;
    patch : patch_t;
  end;

  write_t : record
    address : address_t;
    payload : payload_t;
  end;

  queue_entry_t : record                 -- data granule with its link attached
    address : slot_t;
    payload : payload_t;
    link : boolean;
    target : chunk_t;
  end;

  lane_regs_t : record
    state : lane_state_t;
    pending : array [0..PENDING-1] of patch_t;
    count : 0..PENDING;
    pointer : slot_t;
    flushed : boolean;
    groups : array [0..GROUPS_AHEAD-1] of group_t;
    group_count : 0..GROUPS_AHEAD;
    held : payload_t;                    -- data granule waiting for its link
    grant : chunk_t;
    granted : boolean;
    queue : array [0..QUEUE_DEPTH-1] of queue_entry_t;
    queue_count : 0..QUEUE_DEPTH;
  end;

  expected_t : record
    length : 0..PATCHES;
    list : array [0..PATCHES-1] of patch_t;
  end;

-- STATE

var
  -- software and pass control
  start_posted : boolean;
  abort_posted : boolean;
  pass : pass_state_t;
  stream_open : boolean;
  next_patch : 1..PATCHES+1;

  -- bound FIFO and walker
  fifo : array [0..FIFO_DEPTH-1] of fifo_entry_t;
  fifo_count : 0..FIFO_DEPTH;
  walker : walker_state_t;
  next_record : 0..PATCHES;

  -- lanes and allocator
  lanes : array [lane_t] of lane_regs_t;
  requests : array [0..LANES-1] of lane_t;
  request_count : 0..LANES;
  pool_next : 0..CHUNKS;
  owner : array [chunk_t] of lane_t;

  -- write master
  records : array [0..RECORD_DEPTH-1] of write_t;
  record_count : 0..RECORD_DEPTH;
  aw_queue : array [0..CHANNEL_DEPTH-1] of address_t;
  aw_count : 0..CHANNEL_DEPTH;
  w_queue : array [0..CHANNEL_DEPTH-1] of payload_t;
  w_count : 0..CHANNEL_DEPTH;
  outstanding : outstanding_t;
  link_owed : boolean;
  owed : write_t;

  -- L2
  accepted_aw : array [0..OUTSTANDING_LIMIT-1] of address_t;
  accepted_aw_count : outstanding_t;
  accepted_w : array [0..OUTSTANDING_LIMIT-1] of payload_t;
  accepted_w_count : outstanding_t;
  responses : outstanding_t;
  memory : array [address_t] of payload_t;

  expected : array [lane_t] of expected_t;

-- FUNCTIONS

function active() : boolean;
begin
  return pass = BANK_CLEAR | pass = RUN | pass = DRAIN | pass = WAIT;
end;

function in_flight(l : lane_t) : 0..GROUPS_AHEAD+1;
begin
  if lanes[l].state = WAIT_GRANT then
    return lanes[l].group_count + 1;
  endif;
  return lanes[l].group_count;
end;

function credits_ok() : boolean;
begin
  for l : lane_t do
    if in_flight(l) + 1 > GROUPS_AHEAD then
      return false;
    endif;
    if QUEUE_DEPTH - lanes[l].queue_count < in_flight(l) + 1 then
      return false;
    endif;
  endfor;
  return true;
end;

function lanes_idle() : boolean;
begin
  for l : lane_t do
    if lanes[l].group_count > 0 | lanes[l].state != READY | lanes[l].queue_count > 0 then
      return false;
    endif;
  endfor;
  return request_count = 0 & record_count = 0 & !link_owed;
end;

procedure lane_push(l : lane_t; address : slot_t; payload : payload_t; link : boolean; target : chunk_t);
begin
  alias lane : lanes[l] do
  assert lane.queue_count < QUEUE_DEPTH "lane queue overflow";
  lane.queue[lane.queue_count].address := address;
  lane.queue[lane.queue_count].payload := payload;
  lane.queue[lane.queue_count].link := link;
  if link then
    lane.queue[lane.queue_count].target := target;
  endif;
  lane.queue_count := lane.queue_count + 1;
  endalias;
end;

procedure end_pass();
begin
  pass := IDLE;
  stream_open := false;
  undefine next_patch;
  undefine fifo;
  fifo_count := 0;
  undefine walker;
  undefine next_record;
  undefine lanes;
  undefine requests;
  request_count := 0;
  undefine pool_next;
  undefine owner;
  undefine records;
  record_count := 0;
  undefine aw_queue;
  aw_count := 0;
  undefine w_queue;
  w_count := 0;
  outstanding := 0;
  link_owed := false;
  undefine owed;
  undefine accepted_aw;
  accepted_aw_count := 0;
  undefine accepted_w;
  accepted_w_count := 0;
  responses := 0;
  undefine memory;
  undefine expected;
end;

procedure check_lists();
var
  slot : slot_t;
  taken : 0..PATCHES;
  steps : 0..SLOTS;
  ended : boolean;
begin
  for l : lane_t do
    slot := l * CHUNK;
    taken := 0;
    steps := 0;
    ended := false;
    while !ended do
      assert steps < SLOTS "list never ends";
      assert !isundefined(memory[slot].kind) "list runs into an unwritten granule";
      if slot % CHUNK = CHUNK - 1 then
        assert memory[slot].kind = LINK "data where the link belongs";
        slot := memory[slot].target * CHUNK;
      else
        assert memory[slot].kind = DATA "link on a data slot";
        for e := 0 to ENTRIES - 1 do
          if !ended then
            if memory[slot].entries[e] = END_MARKER then
              ended := true;
            else
              assert taken < expected[l].length "granule holds a patch never appended";
              assert memory[slot].entries[e] = expected[l].list[taken] "list out of patch order";
              taken := taken + 1;
            endif;
          else
            assert memory[slot].entries[e] = END_MARKER "entry after the end marker";
          endif;
        endfor;
        slot := slot + 1;
      endif;
      steps := steps + 1;
    endwhile;
    assert taken = expected[l].length "list lost an entry";
  endfor;

  for r : 0..PATCHES-1 do
    if r < next_record then
      assert memory[SLOTS + r].kind = BOUND_RECORD & memory[SLOTS + r].patch = r + 1 "bound record missing";
    endif;
  endfor;
end;

-- SOFTWARE

rule "software posts START"
  !start_posted
==>
begin
  start_posted := true;
end;

rule "software posts ABORT"
  !abort_posted
==>
begin
  abort_posted := true;
end;

-- PASS CONTROL

rule "ABORT taken"
  abort_posted
==>
begin
  abort_posted := false;
  if active() then
    pass := ABORT;
    undefine fifo;
    fifo_count := 0;
  endif;
end;

rule "START taken"
  pass = IDLE & start_posted & !abort_posted
==>
begin
  assert outstanding = 0 & responses = 0 "START taken with a write outstanding";
  start_posted := false;
  pass := BANK_CLEAR;
  -- The pass owns the stream from the start of its clear, so an ABORT there discards it too.
  stream_open := true;
  next_patch := 1;
  walker := WALK;
  next_record := 0;
  pool_next := LANES;
  for l : lane_t do
    owner[l] := l;
    expected[l].length := 0;
    lanes[l].state := READY;
    lanes[l].count := 0;
    lanes[l].pointer := l * CHUNK;
    lanes[l].flushed := false;
    lanes[l].group_count := 0;
    lanes[l].granted := false;
    lanes[l].queue_count := 0;
  endfor;
end;

rule "bank clear ends"
  pass = BANK_CLEAR
==>
begin
  pass := RUN;
end;

rule "drain ends"
  pass = DRAIN & walker = FINISHED & lanes_idle()
==>
begin
  pass := WAIT;
end;

rule "pass done"
  pass = WAIT & outstanding = 0
==>
begin
  assert responses = 0 & accepted_aw_count = 0 & accepted_w_count = 0 "write left over at PASS_DONE";
  check_lists();
  end_pass();
end;

rule "abort done"
  pass = ABORT & !stream_open & lanes_idle() & outstanding = 0
==>
begin
  assert aw_count = 0 & w_count = 0 "write half left in a queue";
  assert responses = 0 & accepted_aw_count = 0 & accepted_w_count = 0 "write split by ABORT";
  end_pass();
end;

-- PATCH STREAM AND BOUND FIFO

ruleset mask : 1..3 do
  rule "patch"
    pass = RUN & stream_open & next_patch <= PATCHES & fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count].marker := false;
    fifo[fifo_count].patch := next_patch;
    fifo[fifo_count].mask := mask;
    fifo_count := fifo_count + 1;
    next_patch := next_patch + 1;
  end;
endruleset;

rule "end-of-pass beat"
  pass = RUN & stream_open & fifo_count < FIFO_DEPTH
==>
begin
  fifo[fifo_count].marker := true;
  fifo_count := fifo_count + 1;
  stream_open := false;
  pass := DRAIN;
end;

-- The decoder of an aborted pass discards beats through the end-of-pass beat.
rule "end-of-pass beat discarded"
  pass = ABORT & stream_open
==>
begin
  stream_open := false;
end;

-- WALKER

procedure fifo_pop();
begin
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

rule "group issued"
  (pass = RUN | pass = DRAIN) & walker = WALK & fifo_count > 0 & !fifo[0].marker & credits_ok()
  & POOL_CHUNKS + LANES - pool_next >= LANES * GROUPS_AHEAD & record_count < RECORD_DEPTH
==>
var member : boolean;
begin
  for l : lane_t do
    member := (l = 0 & fifo[0].mask != 2) | (l = 1 & fifo[0].mask != 1);
    alias lane : lanes[l] do
    lane.groups[lane.group_count].flush := false;
    lane.groups[lane.group_count].member := member;
    lane.groups[lane.group_count].patch := fifo[0].patch;
    lane.group_count := lane.group_count + 1;
    endalias;
    if member then
      expected[l].list[expected[l].length] := fifo[0].patch;
      expected[l].length := expected[l].length + 1;
    endif;
  endfor;

  records[record_count].address := SLOTS + next_record;
  undefine records[record_count].payload;
  records[record_count].payload.kind := BOUND_RECORD;
  records[record_count].payload.patch := fifo[0].patch;
  record_count := record_count + 1;
  next_record := next_record + 1;
  fifo_pop();
end;

-- The end marker has no record and takes no group, so it is popped without the
-- pool check, which would otherwise hold a finished pass behind an empty pool.
rule "end-of-pass marker reached"
  pass = DRAIN & walker = WALK & fifo_count > 0 & fifo[0].marker
==>
begin
  fifo_pop();
  walker := FLUSH;
end;

rule "flush group issued"
  pass = DRAIN & walker = FLUSH & credits_ok()
==>
begin
  for l : lane_t do
    alias lane : lanes[l] do
    lane.groups[lane.group_count].flush := true;
    lane.groups[lane.group_count].member := true;
    undefine lane.groups[lane.group_count].patch;
    lane.group_count := lane.group_count + 1;
    endalias;
  endfor;
  walker := FINISHED;
end;

-- LANES

procedure groups_pop(l : lane_t);
begin
  alias lane : lanes[l] do
  for i : 0..GROUPS_AHEAD-1 do
    if i + 1 < lane.group_count then
      lane.groups[i] := lane.groups[i + 1];
    endif;
  endfor;
  undefine lane.groups[lane.group_count - 1];
  lane.group_count := lane.group_count - 1;
  endalias;
end;

ruleset l : lane_t do
  rule "lane takes a group"
    pass != IDLE & lanes[l].group_count > 0 & lanes[l].state = READY
  ==>
  var
    head : group_t;
    granule : payload_t;
  begin
    alias lane : lanes[l] do
    head := lane.groups[0];
    groups_pop(l);
    assert pass = RUN | pass = DRAIN | pass = ABORT "group outside a pass";
    assert !lane.flushed "group after the flush";
    undefine granule;
    granule.kind := DATA;
    granule.tile := l;

    if head.flush then
      for e := 0 to ENTRIES - 1 do
        if e < lane.count then
          granule.entries[e] := lane.pending[e];
        else
          granule.entries[e] := END_MARKER;
        endif;
      endfor;
      lane_push(l, lane.pointer, granule, false, 0);
      lane.flushed := true;
      undefine lane.pending;
      lane.count := 0;

    elsif head.member then
      if lane.count < PENDING then
        lane.pending[lane.count] := head.patch;
        lane.count := lane.count + 1;
      else
        for e := 0 to PENDING - 1 do
          granule.entries[e] := lane.pending[e];
        endfor;
        granule.entries[PENDING] := head.patch;
        undefine lane.pending;
        lane.count := 0;
        if (lane.pointer + 1) % CHUNK = CHUNK - 1 then
          assert request_count < LANES "request queue overflow";
          requests[request_count] := l;
          request_count := request_count + 1;
          lane.held := granule;
          lane.state := WAIT_GRANT;
        else
          lane_push(l, lane.pointer, granule, false, 0);
          lane.pointer := lane.pointer + 1;
        endif;
      endif;
    endif;
    endalias;
  end;

  rule "lane takes a grant"
    pass != IDLE & lanes[l].granted
  ==>
  begin
    alias lane : lanes[l] do
    assert lane.state = WAIT_GRANT "grant that the lane did not ask for";
    lane_push(l, lane.pointer, lane.held, true, lane.grant);
    undefine lane.held;
    lane.pointer := lane.grant * CHUNK;
    lane.state := READY;
    lane.granted := false;
    undefine lane.grant;
    endalias;
  end;
endruleset;

-- ALLOCATOR

rule "chunk granted"
  request_count > 0
==>
var l : lane_t;
begin
  l := requests[0];
  for i : 0..LANES-1 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  undefine requests[request_count - 1];
  request_count := request_count - 1;

  assert pool_next < CHUNKS "pool overdrawn";
  assert isundefined(owner[pool_next]) "chunk given twice";
  assert !lanes[l].granted "second grant before the first was used";
  owner[pool_next] := l;
  lanes[l].grant := pool_next;
  lanes[l].granted := true;
  pool_next := pool_next + 1;
end;

-- WRITE MASTER

procedure queue_write(w : write_t);
begin
  aw_queue[aw_count] := w.address;
  aw_count := aw_count + 1;
  w_queue[w_count] := w.payload;
  w_count := w_count + 1;
  outstanding := outstanding + 1;
end;

-- A link is queued as the write right after its data granule.
ruleset l : lane_t do
  rule "granule queued for L2"
    pass != IDLE & lanes[l].queue_count > 0 & aw_count < CHANNEL_DEPTH & w_count < CHANNEL_DEPTH
    & outstanding < OUTSTANDING_LIMIT & !link_owed
  ==>
  var data : write_t;
  begin
    alias lane : lanes[l] do
    data.address := lane.queue[0].address;
    data.payload := lane.queue[0].payload;
    queue_write(data);
    if lane.queue[0].link then
      link_owed := true;
      owed.address := lane.queue[0].address + 1;
      undefine owed.payload;
      owed.payload.kind := LINK;
      owed.payload.tile := l;
      owed.payload.target := lane.queue[0].target;
    endif;
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < lane.queue_count then
        lane.queue[i] := lane.queue[i + 1];
      endif;
    endfor;
    undefine lane.queue[lane.queue_count - 1];
    lane.queue_count := lane.queue_count - 1;
    endalias;
  end;
endruleset;

rule "link queued for L2"
  link_owed & aw_count < CHANNEL_DEPTH & w_count < CHANNEL_DEPTH
  & outstanding < OUTSTANDING_LIMIT
==>
begin
  queue_write(owed);
  link_owed := false;
  undefine owed;
end;

rule "record queued for L2"
  record_count > 0 & aw_count < CHANNEL_DEPTH & w_count < CHANNEL_DEPTH
  & outstanding < OUTSTANDING_LIMIT & !link_owed
==>
begin
  queue_write(records[0]);
  for i : 0..RECORD_DEPTH-1 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
    endif;
  endfor;
  undefine records[record_count - 1];
  record_count := record_count - 1;
end;

rule "B response"
  responses > 0
==>
begin
  responses := responses - 1;
  assert outstanding > 0 "B response with nothing outstanding";
  outstanding := outstanding - 1;
end;

-- L2

rule "AW accepted"
  aw_count > 0 & accepted_aw_count < OUTSTANDING_LIMIT
==>
begin
  accepted_aw[accepted_aw_count] := aw_queue[0];
  accepted_aw_count := accepted_aw_count + 1;
  for i : 0..CHANNEL_DEPTH-1 do
    if i + 1 < aw_count then
      aw_queue[i] := aw_queue[i + 1];
    endif;
  endfor;
  undefine aw_queue[aw_count - 1];
  aw_count := aw_count - 1;
end;

rule "W accepted"
  w_count > 0 & accepted_w_count < OUTSTANDING_LIMIT
==>
begin
  accepted_w[accepted_w_count] := w_queue[0];
  accepted_w_count := accepted_w_count + 1;
  for i : 0..CHANNEL_DEPTH-1 do
    if i + 1 < w_count then
      w_queue[i] := w_queue[i + 1];
    endif;
  endfor;
  undefine w_queue[w_count - 1];
  w_count := w_count - 1;
end;

rule "L2 write and B"
  accepted_aw_count > 0 & accepted_w_count > 0
==>
var
  address : address_t;
  payload : payload_t;
begin
  address := accepted_aw[0];
  payload := accepted_w[0];
  for i : 0..OUTSTANDING_LIMIT-1 do
    if i + 1 < accepted_aw_count then
      accepted_aw[i] := accepted_aw[i + 1];
    endif;
    if i + 1 < accepted_w_count then
      accepted_w[i] := accepted_w[i + 1];
    endif;
  endfor;
  undefine accepted_aw[accepted_aw_count - 1];
  undefine accepted_w[accepted_w_count - 1];
  accepted_aw_count := accepted_aw_count - 1;
  accepted_w_count := accepted_w_count - 1;

  assert isundefined(memory[address].kind) "address written twice in a pass";
  if payload.kind = BOUND_RECORD then
    assert address >= SLOTS "record written into the list region";
  else
    assert address < SLOTS "granule written outside the list region";
    assert owner[address / CHUNK] = payload.tile "granule written into a chunk of another tile";
    if payload.kind = LINK then
      assert address % CHUNK = CHUNK - 1 "link granule off the last slot";
      assert owner[payload.target] = payload.tile "link to a chunk of another tile";
    else
      assert address % CHUNK != CHUNK - 1 "data granule on the link slot";
    endif;
  endif;
  memory[address] := payload;
  responses := responses + 1;
end;

-- START STATE AND PROPERTIES

startstate "after reset"
begin
  start_posted := false;
  abort_posted := false;
  end_pass();
end;

invariant "outstanding count covers every write in flight"
  outstanding = aw_count + accepted_aw_count + responses;

liveness "every pass ends"
  pass = IDLE;
