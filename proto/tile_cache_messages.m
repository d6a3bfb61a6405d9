const
  SLOT_COUNT:   2;   -- tag entries
  TILE_COUNT:   3;   -- distinct source tiles of a frame
  ROW_PAIRS:    2;   -- row pairs of one tile
  BURST_LIMIT:  4;   -- bursts outstanding on the read port, two row pairs
  LANE_COUNT:   2;   -- demand requesters

type
  slot_t:     1..SLOT_COUNT;
  tile_t:     1..TILE_COUNT;
  data_t:     0..TILE_COUNT;   -- tile whose quads a bank entry holds, 0 for none of this frame
  row_pair_t: 0..ROW_PAIRS-1;
  count_t:    0..ROW_PAIRS;
  lane_t:     1..LANE_COUNT;
  burst_t:    1..BURST_LIMIT;
  fill_id_t:  0..1;

  tag_state_t: enum { Invalid, Pending, Valid, Prefetched };   -- Prefetched is filled and not yet read
  fill_kind_t: enum { Demand, Prefetch };
  half_t:      enum { Even, Odd };
  response_t:  enum { Okay, Failed };
  lane_state_t: enum { Idle, Waiting, Reading };

  tag_t: record
    state:    tag_state_t;
    tile:     tile_t;
    kind:     fill_kind_t;
    issued:   count_t;   -- row pairs whose bursts are issued
    written:  count_t;   -- row pairs written to the banks
    live:     boolean;   -- the raster has not passed the last line that needs the tile
  end;

  burst_rec_t: record
    id:       fill_id_t;
    slot:     slot_t;
    tile:     tile_t;
    row_pair: row_pair_t;
    half:     half_t;
    earlier:  boolean;   -- issued during an earlier frame
  end;

  row_buffer_t: record
    full:     boolean;
    burst:    burst_rec_t;
  end;

  write_t: record
    full:     boolean;
    slot:     slot_t;
    tile:     tile_t;
    row_pair: row_pair_t;
    earlier:  boolean;
  end;

  lane_rec_t: record
    state:    lane_state_t;
    tile:     tile_t;
    slot:     slot_t;    -- defined while the lane holds a slot
  end;

var
  tags:          array [slot_t] of tag_t;
  bank:          array [slot_t] of array [row_pair_t] of data_t;
  lanes:         array [lane_t] of lane_rec_t;

  odd_next:      boolean;   -- even burst issued, its odd burst must follow
  odd_slot:      slot_t;
  odd_row_pair:  row_pair_t;

  bursts:        array [burst_t] of burst_rec_t;
  burst_count:   0..BURST_LIMIT;

  row_buffer:    row_buffer_t;
  fill_write:    write_t;

  frame_running: boolean;
  raster_started: boolean;  -- the frame's first pair has been issued
  raster_done:   boolean;   -- the frame's last pair has been issued
  probe_waiting: boolean;   -- a probe that found no slot holds the lookahead
  probe_tile:    tile_t;
  clock_on:      boolean;
  axi_error:     boolean;

-- TAG HELPERS

function holds(s: slot_t; t: tile_t): boolean;
begin
  return tags[s].state != Invalid & tags[s].tile = t;
end;

function cached(t: tile_t): boolean;
begin
  return exists s: slot_t do holds(s, t) endexists;
end;

function referenced(s: slot_t): boolean;
begin
  return exists l: lane_t do
    lanes[l].state != Idle & !isundefined(lanes[l].slot) & lanes[l].slot = s
  endexists;
end;

-- A demand miss may take any filled slot that no lane holds, live or not.
function demand_victim(s: slot_t): boolean;
begin
  return tags[s].state = Invalid
       | ((tags[s].state = Valid | tags[s].state = Prefetched) & !referenced(s));
end;

-- A probe may take only a slot whose lines the raster has passed.
function prefetch_victim(s: slot_t): boolean;
begin
  return tags[s].state = Invalid
       | ((tags[s].state = Valid | tags[s].state = Prefetched) & !tags[s].live & !referenced(s));
end;

function fills_drained(): boolean;
begin
  return burst_count = 0 & !odd_next & !row_buffer.full & !fill_write.full
       & forall s: slot_t do tags[s].state != Pending endforall;
end;

procedure allocate(s: slot_t; t: tile_t; k: fill_kind_t);
begin
  tags[s].state := Pending;
  tags[s].tile := t;
  tags[s].kind := k;
  tags[s].issued := 0;
  tags[s].written := 0;
  tags[s].live := true;
  for r: row_pair_t do
    bank[s][r] := 0;
  endfor;
end;

procedure clear_tag(s: slot_t);
begin
  tags[s].state := Invalid;
  undefine tags[s].tile;
  undefine tags[s].kind;
  undefine tags[s].issued;
  undefine tags[s].written;
  undefine tags[s].live;
  for r: row_pair_t do
    bank[s][r] := 0;
  endfor;
end;

procedure release_lane(l: lane_t);
begin
  lanes[l].state := Idle;
  undefine lanes[l].tile;
  undefine lanes[l].slot;
end;

procedure push_burst(s: slot_t; r: row_pair_t; h: half_t);
begin
  burst_count := burst_count + 1;
  bursts[burst_count].id := 0;
  bursts[burst_count].slot := s;
  bursts[burst_count].tile := tags[s].tile;
  bursts[burst_count].row_pair := r;
  bursts[burst_count].half := h;
  bursts[burst_count].earlier := false;
end;

procedure pop_burst(i: burst_t);
begin
  for j: burst_t do
    if j >= i & j < burst_count then
      bursts[j] := bursts[j + 1];
    endif;
  endfor;
  undefine bursts[burst_count];
  burst_count := burst_count - 1;
end;

-- The bus may return a burst ahead of older ones only when their IDs differ.
function may_return(i: burst_t): boolean;
begin
  return i <= burst_count
       & forall j: burst_t do j >= i | bursts[j].id != bursts[i].id endforall;
end;

-- START

startstate
begin
  for s: slot_t do
    clear_tag(s);
  endfor;
  for l: lane_t do
    release_lane(l);
  endfor;
  odd_next := false;
  undefine odd_slot;
  undefine odd_row_pair;
  undefine bursts;
  burst_count := 0;
  row_buffer.full := false;
  undefine row_buffer.burst;
  fill_write.full := false;
  undefine fill_write.slot;
  undefine fill_write.tile;
  undefine fill_write.row_pair;
  undefine fill_write.earlier;
  frame_running := true;
  raster_started := false;
  raster_done := false;
  probe_waiting := false;
  undefine probe_tile;
  clock_on := true;
  axi_error := false;
end;

-- DEMAND LOOKUP
-- A new request and the replay of a waiting one take the same lookup. The victim
-- is left free among the slots that the rules allow, which covers every age order.

ruleset l: lane_t; t: tile_t; v: slot_t do
  rule "demand lookup"
    frame_running
    & ((lanes[l].state = Idle & raster_started & !raster_done) | (lanes[l].state = Waiting & lanes[l].tile = t))
    & (cached(t) | demand_victim(v)
       | !exists s: slot_t do demand_victim(s) endexists)
  ==>
  begin
    lanes[l].tile := t;
    if cached(t) then
      for s: slot_t do
        if holds(s, t) then
          lanes[l].slot := s;
          tags[s].live := true;
          if tags[s].state = Pending then
            cover tags[s].kind = Prefetch "demand meets a prefetch fill";
            lanes[l].state := Waiting;
          else
            tags[s].state := Valid;
            lanes[l].state := Reading;
          endif;
        endif;
      endfor;
    elsif demand_victim(v) then
      cover tags[v].state = Prefetched "demand miss takes an unused prefetched tile";
      allocate(v, t, Demand);
      lanes[l].slot := v;
      lanes[l].state := Waiting;
    else
      undefine lanes[l].slot;
      lanes[l].state := Waiting;
    endif;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "bank read"
    lanes[l].state = Reading
  ==>
  var s: slot_t;
  begin
    s := lanes[l].slot;
    assert tags[s].state = Valid & tags[s].tile = lanes[l].tile
      "hit on a slot that no longer holds its tile";
    for r: row_pair_t do
      assert bank[s][r] = lanes[l].tile
        "hit reads quads of another tile or an earlier frame";
    endfor;
    release_lane(l);
  endrule;
endruleset;

-- RASTER
-- The first pair waits until the lookahead holds no probe. The raster passes the
-- last line that needs a tile at any time while pairs are issued, and stops after
-- the frame's last pair, so a live slot stays live before and after.

rule "first pair of the frame"
  frame_running & !raster_started & !probe_waiting
==>
begin
  raster_started := true;
end;

ruleset s: slot_t do
  rule "raster passes a tile's lines"
    frame_running & raster_started & !raster_done & tags[s].state != Invalid & tags[s].live
  ==>
  begin
    tags[s].live := false;
  endrule;
endruleset;

rule "last pair of the frame"
  frame_running & raster_started & !raster_done
==>
begin
  raster_done := true;
end;

-- PREFETCH PROBE
-- A probe that finds no slot it may take waits and holds the lookahead. It is
-- dropped when the raster passes its line, once the frame's last pair is out, and
-- at once before the first pair, since no slot can free while the raster waits.

ruleset t: tile_t do
  rule "probe hit"
    frame_running & !probe_waiting & cached(t)
  ==>
  begin
    for s: slot_t do
      if holds(s, t) then
        tags[s].live := true;
      endif;
    endfor;
  endrule;

  rule "probe waits"
    frame_running & !raster_done & !probe_waiting & !cached(t)
    & !exists s: slot_t do prefetch_victim(s) endexists
  ==>
  begin
    probe_waiting := true;
    probe_tile := t;
  endrule;
endruleset;

ruleset t: tile_t; v: slot_t do
  rule "probe miss"
    frame_running & !raster_done & !probe_waiting & !cached(t) & prefetch_victim(v)
  ==>
  begin
    allocate(v, t, Prefetch);
  endrule;
endruleset;

ruleset v: slot_t do
  rule "waiting probe takes a slot"
    probe_waiting & !raster_done & !cached(probe_tile) & prefetch_victim(v)
  ==>
  begin
    cover tags[v].state = Prefetched "waiting probe takes a passed prefetched tile";
    allocate(v, probe_tile, Prefetch);
    probe_waiting := false;
    undefine probe_tile;
  endrule;
endruleset;

rule "waiting probe ends"
  probe_waiting & (cached(probe_tile) | raster_done | !raster_started)
==>
begin
  probe_waiting := false;
  undefine probe_tile;
end;

rule "waiting probe passed by the raster"
  probe_waiting & raster_started & !raster_done
==>
begin
  probe_waiting := false;
  undefine probe_tile;
end;

-- ADDRESS ISSUE
-- The two bursts of a row pair go out back to back, so a demand fill can pass a
-- prefetch fill only between row pairs.

ruleset s: slot_t do
  rule "issue even burst"
    clock_on & !odd_next & burst_count <= BURST_LIMIT - 2
    & tags[s].state = Pending & tags[s].issued < ROW_PAIRS
    & (tags[s].kind = Demand
       | !exists d: slot_t do
            tags[d].state = Pending & tags[d].kind = Demand & tags[d].issued < ROW_PAIRS
          endexists)
  ==>
  begin
    push_burst(s, tags[s].issued, Even);
    odd_next := true;
    odd_slot := s;
    odd_row_pair := tags[s].issued;
  endrule;
endruleset;

rule "issue odd burst"
  clock_on & odd_next
==>
begin
  assert burst_count < BURST_LIMIT "no credit for the odd burst";
  push_burst(odd_slot, odd_row_pair, Odd);
  tags[odd_slot].issued := tags[odd_slot].issued + 1;
  odd_next := false;
  undefine odd_slot;
  undefine odd_row_pair;
endrule;

-- READ RESPONSES
-- The fill engine takes every response as the oldest burst it issued.

ruleset i: burst_t; response: response_t do
  rule "read response"
    clock_on & may_return(i) & !fill_write.full
    & (bursts[i].half = Odd | !row_buffer.full)
  ==>
  var b: burst_rec_t;
  begin
    b := bursts[i];
    assert i = 1 "response out of request order";
    cover bursts[1].slot != bursts[burst_count].slot "bursts of two tiles in flight";
    if response = Failed then
      cover b.half = Odd "error response on an odd row";
      axi_error := true;
    endif;

    if b.half = Even then
      row_buffer.full := true;
      row_buffer.burst := b;
    else
      assert row_buffer.full "odd row without its even row";
      assert row_buffer.burst.slot = b.slot & row_buffer.burst.row_pair = b.row_pair
        "odd row paired with the even row of another row pair";
      fill_write.full := true;
      fill_write.slot := b.slot;
      fill_write.tile := b.tile;
      fill_write.row_pair := b.row_pair;
      fill_write.earlier := b.earlier;
      row_buffer.full := false;
      undefine row_buffer.burst;
    endif;
    pop_burst(i);
  endrule;
endruleset;

-- BANK WRITE AND COMPLETION
-- A burst with an error response is written like any other, so the slot never
-- keeps quads of the tile it held before.

rule "bank write"
  clock_on & fill_write.full
==>
var s: slot_t;
begin
  s := fill_write.slot;
  assert !fill_write.earlier "fill write from an earlier frame";
  assert tags[s].state = Pending & tags[s].tile = fill_write.tile
    "fill write into a slot that does not expect it";
  assert forall l: lane_t do lanes[l].state != Reading | lanes[l].slot != s endforall
    "fill write into a slot being read";
  bank[s][fill_write.row_pair] := fill_write.tile;
  tags[s].written := tags[s].written + 1;
  if tags[s].written = ROW_PAIRS then
    if tags[s].kind = Demand then
      tags[s].state := Valid;
    else
      tags[s].state := Prefetched;
    endif;
    undefine tags[s].kind;
    undefine tags[s].issued;
    undefine tags[s].written;
  endif;
  fill_write.full := false;
  undefine fill_write.slot;
  undefine fill_write.tile;
  undefine fill_write.row_pair;
  undefine fill_write.earlier;
endrule;

-- FRAMES AND CLOCK GATE

rule "frame end"
  frame_running & raster_done & !probe_waiting & forall l: lane_t do lanes[l].state = Idle endforall
==>
begin
  frame_running := false;
end;

rule "clock gate closes"
  !frame_running & clock_on & fills_drained()
==>
begin
  clock_on := false;
end;

-- Tags are cleared before the first lookup of a frame, and only once every
-- earlier fill has been written.
rule "frame start"
  !frame_running & fills_drained()
==>
begin
  cover exists s: slot_t do tags[s].state = Valid endexists "frame start clears valid tags";
  for s: slot_t do
    clear_tag(s);
  endfor;
  for i: burst_t do
    if i <= burst_count then
      bursts[i].earlier := true;
    endif;
  endfor;
  if row_buffer.full then
    row_buffer.burst.earlier := true;
  endif;
  if fill_write.full then
    fill_write.earlier := true;
  endif;
  axi_error := false;
  frame_running := true;
  raster_started := false;
  raster_done := false;
  clock_on := true;
end;

-- PROPERTIES

invariant "one slot per tile"
  forall s: slot_t do forall d: slot_t do
    s = d | tags[s].state = Invalid | tags[d].state = Invalid | tags[s].tile != tags[d].tile
  endforall endforall;

invariant "one fill per slot"
  forall i: burst_t do
    i > burst_count | bursts[i].earlier
    | (tags[bursts[i].slot].state = Pending & tags[bursts[i].slot].tile = bursts[i].tile)
  endforall;

invariant "waiting lane holds a pending or filled slot"
  forall l: lane_t do
    lanes[l].state != Waiting | isundefined(lanes[l].slot)
    | holds(lanes[l].slot, lanes[l].tile)
  endforall;

invariant "burst credits"
  burst_count + (odd_next ? 1 : 0) <= BURST_LIMIT;

invariant "clock runs while fills are outstanding"
  clock_on | fills_drained();

liveness "every demand is served"
  forall l: lane_t do lanes[l].state = Idle endforall;

liveness "every frame ends"
  !frame_running;
