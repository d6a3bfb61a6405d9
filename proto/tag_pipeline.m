const
  SLOT_COUNT:  2;   -- tag entries
  TILE_COUNT:  3;
  BANK_COUNT:  2;
  STAGES:      6;   -- compare register to filter input register
  QUEUE_SIZE:  6;   -- replay queue, pixel pairs
  WRITE_BOUND: 2;   -- cycles a fill write yields to reads before it reserves its bank
  MAX_SEQ:     14;  -- pairs in flight, with room to detect an overrun

type
  slot_t:  1..SLOT_COUNT;
  tile_t:  scalarset(TILE_COUNT);
  bank_t:  scalarset(BANK_COUNT);
  stage_t: 1..STAGES;
  queue_t: 1..QUEUE_SIZE;
  seq_t:   0..MAX_SEQ;   -- pairs ahead of this one still to reach the filter
  lane_t:  0..1;
  passed_t: 0..SLOT_COUNT;

  tag_state_t: enum { Invalid, Pending, Valid, Prefetched };
  fill_kind_t: enum { Demand, Prefetch };
  part_t:      enum { Whole, First, Second };   -- First and Second are the lanes of a split pair

  request_t: record
    tile: tile_t;
    bank: bank_t;
  end;

  pair_t: array [lane_t] of request_t;

  entry_t: record
    valid:   boolean;
    seq:     seq_t;
    part:    part_t;
    pair:    pair_t;                    -- kept up to the arbitration stage
    slot:    array [lane_t] of slot_t;  -- slot each lane found, kept up to arbitration
    replay:  boolean;                   -- compare register only
  end;

  tag_t: record
    state: tag_state_t;
    tile:  tile_t;
    kind:  fill_kind_t;
  end;

  fill_write_t: record
    full:    boolean;
    slot:    slot_t;
    waiting: array [bank_t] of boolean;   -- banks still to be written
    wait:    0..WRITE_BOUND + STAGES;
  end;

var
  tags:        array [slot_t] of tag_t;
  stage:       array [stage_t] of entry_t;   -- stage 1 is the compare register
  second_half: entry_t;                      -- lane 1 of a split pair, issued next cycle
  queue:       array [queue_t] of entry_t;
  queue_count: 0..QUEUE_SIZE;
  next_seq:    seq_t;
  pair_hold:   boolean;
  reserved:    array [bank_t] of boolean;
  fill_write:  fill_write_t;

  -- probe that missed at its compare and has not yet allocated
  probe_held:  boolean;
  held_tile:   tile_t;
  last_alloc:  tile_t;   -- tile allocated in the previous cycle, undefined for none

  -- inputs of the current cycle, undefined between cycles
  offer:       pair_t;
  probe_tile:  tile_t;

-- ENTRY HELPERS

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

function reads(e: entry_t; l: lane_t): boolean;
begin
  return e.valid & (e.part = Whole | (e.part = First & l = 0) | (e.part = Second & l = 1));
end;

function refers(e: entry_t; s: slot_t): boolean;
begin
  return e.valid & exists l: lane_t do !isundefined(e.slot[l]) & e.slot[l] = s endexists;
end;

function referenced(s: slot_t): boolean;
begin
  return refers(second_half, s)
       | (exists n: stage_t do refers(stage[n], s) endexists)
       | (exists q: queue_t do q <= queue_count & refers(queue[q], s) endexists);
end;

function needs_reserved(p: pair_t): boolean;
begin
  return exists l: lane_t do reserved[p[l].bank] endexists;
end;

-- Both lanes on one bank are taken to need two indices of it. Lanes that share a
-- quad need one read and are not modelled.
function split_needed(p: pair_t): boolean;
begin
  return p[0].bank = p[1].bank;
end;

-- QUEUE

procedure push_back(e: entry_t);
begin
  assert queue_count < QUEUE_SIZE "replay queue overflow";
  queue_count := queue_count + 1;
  queue[queue_count] := e;
end;

procedure push_front(e: entry_t);
begin
  assert queue_count < QUEUE_SIZE "replay queue overflow";
  for q := QUEUE_SIZE to 2 by -1 do
    if q <= queue_count + 1 then
      queue[q] := queue[q - 1];
    endif;
  endfor;
  queue[1] := e;
  queue_count := queue_count + 1;
end;

procedure pop_front();
begin
  for q: queue_t do
    if q < queue_count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  clear_entry(queue[queue_count]);
  queue_count := queue_count - 1;
end;

procedure offer_to_queue();
var e: entry_t;
begin
  clear_entry(e);
  e.valid := true;
  e.seq := next_seq;
  e.part := Whole;
  e.pair := offer;
  e.replay := false;
  push_back(e);
  next_seq := next_seq + 1;
end;

-- TAGS

function cached(t: tile_t): boolean;
begin
  return exists s: slot_t do tags[s].state != Invalid & tags[s].tile = t endexists;
end;

function demand_victim(s: slot_t; e: entry_t): boolean;
begin
  return (tags[s].state = Invalid
          | ((tags[s].state = Valid | tags[s].state = Prefetched) & !referenced(s)))
       & !refers(e, s);
end;

-- A probe takes a filled slot only once the raster has passed the tile's lines,
-- which the cycle's input names: slot passed, or 0 for none.
function prefetch_victim(s: slot_t; e: entry_t; passed: passed_t): boolean;
begin
  return (tags[s].state = Invalid
          | (passed = s & (tags[s].state = Valid | tags[s].state = Prefetched) & !referenced(s)))
       & !refers(e, s);
end;

procedure allocate(s: slot_t; t: tile_t; k: fill_kind_t);
begin
  tags[s].state := Pending;
  tags[s].tile := t;
  tags[s].kind := k;
end;

-- Both lanes look up their tile. A missing tile takes the lowest free slot, one
-- slot a cycle, and a pair that misses or meets a pending tile is marked for
-- replay.
procedure compare(var e: entry_t; var allocated: tile_t);
var found: boolean;
begin
  e.replay := false;
  for l: lane_t do
    if l = 1 & e.pair[1].tile = e.pair[0].tile then
      if isundefined(e.slot[0]) then
        undefine e.slot[1];
      else
        e.slot[1] := e.slot[0];
      endif;
    else
      found := false;
      for s: slot_t do
        if !found & tags[s].state != Invalid & tags[s].tile = e.pair[l].tile then
          found := true;
          e.slot[l] := s;
          if tags[s].state = Pending then
            e.replay := true;
          else
            tags[s].state := Valid;
          endif;
        endif;
      endfor;
      if !found then
        e.replay := true;
        undefine e.slot[l];
        for s: slot_t do
          if !found & isundefined(allocated) & demand_victim(s, e) then
            found := true;
            allocate(s, e.pair[l].tile, Demand);
            allocated := e.pair[l].tile;
            e.slot[l] := s;
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

-- A held probe allocates one cycle after its compare at the earliest, and only
-- in a cycle without a demand allocation. Its compare did not see the
-- allocation of the cycle it was made in, so it is dropped when the previous
-- cycle allocated its tile. With no victim it waits.
procedure probe_allocate(var e: entry_t; passed: passed_t; var allocated: tile_t);
var found: boolean;
begin
  if !isundefined(last_alloc) & last_alloc = held_tile then
    probe_held := false;
    undefine held_tile;
  elsif isundefined(allocated) then
    found := false;
    for s: slot_t do
      if !found & prefetch_victim(s, e, passed) then
        found := true;
        allocate(s, held_tile, Prefetch);
        allocated := held_tile;
        probe_held := false;
        undefine held_tile;
      endif;
    endfor;
  endif;
end;

-- ONE CYCLE

procedure retire();
begin
  for n: stage_t do
    if stage[n].valid then
      stage[n].seq := stage[n].seq - 1;
    endif;
  endfor;
  for q: queue_t do
    if q <= queue_count then
      queue[q].seq := queue[q].seq - 1;
    endif;
  endfor;
  if second_half.valid then
    second_half.seq := second_half.seq - 1;
  endif;
  next_seq := next_seq - 1;
end;

procedure cycle(offered: boolean; probed: boolean; passed: passed_t; arrival: slot_t; arrived: boolean);
var
  granted:  array [bank_t] of boolean;
  allocated: tile_t;
  probe_miss: boolean;
  leaving:  entry_t;
  entry:    entry_t;
  replayed: boolean;
  taken:    boolean;
  done:     boolean;
begin
  -- probe compare sees the tags as they stand at the start of the cycle
  undefine allocated;
  probe_miss := probed & !cached(probe_tile);

  -- filter input
  leaving := stage[STAGES];
  clear_entry(stage[STAGES]);
  if leaving.valid then
    assert leaving.seq = 0 "pair reaches the filter out of order, lost or twice";
    if leaving.part = First then
      assert stage[STAGES - 1].valid & stage[STAGES - 1].seq = 0 & stage[STAGES - 1].part = Second
        "lane 1 of a split pair does not follow lane 0";
    else
      retire();
    endif;
  endif;

  -- hit path shift
  for n := STAGES to 3 by -1 do
    stage[n] := stage[n - 1];
  endfor;

  -- bank arbitration, reads first
  for b: bank_t do
    granted[b] := false;
  endfor;
  entry := stage[1];
  clear_entry(stage[2]);
  if entry.valid & !entry.replay then
    for l: lane_t do
      if reads(entry, l) then
        assert tags[entry.slot[l]].state = Valid & tags[entry.slot[l]].tile = entry.pair[l].tile
          "hit path reads a slot that no longer holds its tile";
        granted[entry.pair[l].bank] := true;
      endif;
    endfor;
    stage[2] := entry;
    undefine stage[2].pair;
    undefine stage[2].slot;
    undefine stage[2].replay;
  endif;

  -- fill write takes every bank that no read needs
  if fill_write.full then
    for b: bank_t do
      if fill_write.waiting[b] & !granted[b] then
        fill_write.waiting[b] := false;
      endif;
    endfor;
    if forall b: bank_t do !fill_write.waiting[b] endforall then
      if tags[fill_write.slot].kind = Demand then
        tags[fill_write.slot].state := Valid;
      else
        tags[fill_write.slot].state := Prefetched;
      endif;
      undefine tags[fill_write.slot].kind;
      undefine fill_write;
      fill_write.full := false;
    else
      assert fill_write.wait <= WRITE_BOUND + 1 "fill write waits past its bound and two cycles";
      fill_write.wait := fill_write.wait + 1;
    endif;
  endif;

  -- replay from the compare register
  replayed := stage[1].valid & stage[1].replay;
  if replayed then
    entry := stage[1];
    entry.part := Whole;
    entry.replay := false;
    push_front(entry);
    clear_entry(second_half);
  endif;
  clear_entry(stage[1]);

  -- tag compare
  clear_entry(entry);
  taken := false;
  if replayed then
    if offered then
      offer_to_queue();
    endif;
  elsif second_half.valid then
    stage[1] := second_half;
    clear_entry(second_half);
    if offered then
      offer_to_queue();
    endif;
  else
    if queue_count > 0 then
      if !needs_reserved(queue[1].pair) then
        entry := queue[1];
        pop_front();
        taken := true;
      endif;
      if offered then
        offer_to_queue();
      endif;
    elsif offered then
      if needs_reserved(offer) then
        offer_to_queue();
      else
        entry.valid := true;
        entry.seq := next_seq;
        entry.pair := offer;
        next_seq := next_seq + 1;
        taken := true;
      endif;
    endif;
    if taken then
      compare(entry, allocated);
      if split_needed(entry.pair) then
        entry.part := First;
        second_half := entry;
        second_half.part := Second;
        second_half.replay := false;
      else
        entry.part := Whole;
      endif;
      stage[1] := entry;
    endif;
  endif;
  if probe_held then
    probe_allocate(entry, passed, allocated);
  endif;
  if probe_miss & !probe_held then
    probe_held := true;
    held_tile := probe_tile;
  endif;
  if probe_held & !isundefined(allocated) then
    last_alloc := allocated;
  else
    undefine last_alloc;
  endif;

  -- fill data for a pending slot reaches the write register
  if arrived then
    fill_write.full := true;
    fill_write.slot := arrival;
    for b: bank_t do
      fill_write.waiting[b] := true;
    endfor;
    fill_write.wait := 0;
  endif;

  -- registered outputs
  for b: bank_t do
    reserved[b] := fill_write.full & fill_write.wait >= WRITE_BOUND & fill_write.waiting[b];
  endfor;
  pair_hold := queue_count > 0 | second_half.valid;

  undefine offer;
  undefine probe_tile;
end;

-- START

startstate
begin
  for s: slot_t do
    tags[s].state := Invalid;
    undefine tags[s].tile;
    undefine tags[s].kind;
  endfor;
  for n: stage_t do
    clear_entry(stage[n]);
  endfor;
  clear_entry(second_half);
  for q: queue_t do
    clear_entry(queue[q]);
  endfor;
  queue_count := 0;
  next_seq := 0;
  pair_hold := false;
  for b: bank_t do
    reserved[b] := false;
  endfor;
  undefine fill_write;
  fill_write.full := false;
  probe_held := false;
  undefine held_tile;
  undefine last_alloc;
  undefine offer;
  undefine probe_tile;
end;

-- CYCLE RULES
-- The front end offers a pair or not, the lookahead probes a tile or not, and fill
-- data for one pending slot may arrive.

function arrival_allowed(s: slot_t): boolean;
begin
  return !fill_write.full & tags[s].state = Pending;
end;

ruleset t0: tile_t; b0: bank_t; t1: tile_t; b1: bank_t do
  ruleset p: tile_t; d: passed_t do
    rule "pair and probe"
      !pair_hold
    ==>
    begin
      offer[0].tile := t0;
      offer[0].bank := b0;
      offer[1].tile := t1;
      offer[1].bank := b1;
      probe_tile := p;
      cycle(true, true, d, 1, false);
    endrule;
  endruleset;

  ruleset s: slot_t do
    rule "pair and fill data"
      !pair_hold & arrival_allowed(s)
    ==>
    begin
      offer[0].tile := t0;
      offer[0].bank := b0;
      offer[1].tile := t1;
      offer[1].bank := b1;
      cycle(true, false, 0, s, true);
    endrule;
  endruleset;

  rule "pair"
    !pair_hold
  ==>
  begin
    offer[0].tile := t0;
    offer[0].bank := b0;
    offer[1].tile := t1;
    offer[1].bank := b1;
    cycle(true, false, 0, 1, false);
  endrule;
endruleset;

ruleset p: tile_t; d: passed_t do
  rule "probe"
  begin
    probe_tile := p;
    cycle(false, true, d, 1, false);
  endrule;
endruleset;

ruleset s: slot_t do
  rule "fill data"
    arrival_allowed(s)
  ==>
  begin
    cycle(false, false, 0, s, true);
  endrule;
endruleset;

rule "idle cycle"
begin
  cycle(false, false, 0, 1, false);
end;

-- PROPERTIES

invariant "one slot per tile"
  forall s: slot_t do forall d: slot_t do
    s = d | tags[s].state = Invalid | tags[d].state = Invalid | tags[s].tile != tags[d].tile
  endforall endforall;

liveness "every pair reaches the filter"
  queue_count = 0 & !second_half.valid & forall n: stage_t do !stage[n].valid endforall;
