-- SIZES

const
  STREAMS: 2;
  SLOTS: 2;
  TILES: 2;                -- tiles in a frame, one block writes one tile
  WAYS: 2;
  MISSES: 2;
  DEPTH: 2;                -- blocks from descriptor to validity set

type
  stream_t: scalarset(STREAMS);
  way_t: scalarset(WAYS);
  miss_t: scalarset(MISSES);
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  position_t: 0..TILES;
  age_t: 0..2;             -- frame starts of its stream since the block's own
  index_t: 0..DEPTH-1;
  count_t: 0..DEPTH;

  stage_t: enum { QUEUED, LOOKED_UP, BLENDED, WRITTEN, RESPONDED, DONE };

  block_t: record
    stage: stage_t;
    stream: stream_t;
    age: age_t;
    tile: tile_t;          -- tile this block writes
    write_slot: slot_t;
    use_ref: boolean;
    ref_tile: tile_t;      -- tile its motion vector reads
    read_slot: slot_t;
    way: way_t;
    releasing: boolean;    -- tk_release on its way to FC
  end;

  line_state_t: enum { INVALID, PENDING, FILLED };

  line_t: record
    state: line_state_t;
    stream: stream_t;
    slot: slot_t;
    tile: tile_t;
    fresh: boolean;        -- holds the latest frame written to its slot
    miss: miss_t;
    pins: count_t;
  end;

  miss_entry_t: record
    busy: boolean;
    issued: boolean;
    way: way_t;
    stream: stream_t;
    slot: slot_t;
    tile: tile_t;
  end;

  read_t: record           -- AXI read in the fabric, indexed by ID
    busy: boolean;
    stream: stream_t;
    slot: slot_t;
    tile: tile_t;
  end;

  ring_t: record
    write_slot: slot_t;
    position: position_t;
    have: boolean;
    use_ref: boolean;
    clearing: boolean;
    dropping: boolean;
  end;

-- STATE

var
  queue: array[index_t] of block_t;
  count: count_t;
  lines: array[way_t] of line_t;
  misses: array[miss_t] of miss_entry_t;
  reads: array[miss_t] of read_t;
  responses: array[index_t] of boolean;   -- write responses left in the fabric by a core reset
  ring: array[stream_t] of ring_t;
  valid: array[stream_t] of array[slot_t] of boolean;   -- one granule covers the frame
  fresh: array[stream_t] of array[slot_t] of array[tile_t] of boolean;
  core_reset: boolean;
  calm: boolean;           -- no more descriptors or resets

-- HELPERS

function rank(stage: stage_t): 0..4;
begin
  switch stage
    case QUEUED: return 0;
    case LOOKED_UP: return 1;
    case BLENDED: return 2;
    case WRITTEN, RESPONDED: return 3;
    case DONE: return 4;
  endswitch;
end;

function before(stage: stage_t; i: index_t): boolean;
begin
  return forall j: index_t do j < i -> rank(queue[j].stage) > rank(stage) endforall;
end;

function matches(w: way_t; s: stream_t; k: slot_t; t: tile_t): boolean;
begin
  return lines[w].state != INVALID
       & lines[w].stream = s & lines[w].slot = k & lines[w].tile = t;
end;


function holders(w: way_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if queue[i].use_ref & (queue[i].stage = LOOKED_UP | queue[i].releasing) then
        if queue[i].way = w then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

-- A frame start must wait until no block of its stream still reads or writes the new write slot.
function frame_start_ready(s: stream_t): boolean;
var k: slot_t;
begin
  k := (ring[s].write_slot + 1) % SLOTS;
  return !ring[s].clearing & !ring[s].dropping
       & forall i: index_t do i < count ->
           (queue[i].stream != s
            | ((!queue[i].use_ref | queue[i].read_slot != k
                | (queue[i].stage != QUEUED & queue[i].stage != LOOKED_UP & !queue[i].releasing))
               & (queue[i].write_slot != k | queue[i].stage = DONE)))
         endforall;
end;

procedure free_line(w: way_t);
begin
  lines[w].state := INVALID;
  lines[w].pins := 0;
  undefine lines[w].stream;
  undefine lines[w].slot;
  undefine lines[w].tile;
  undefine lines[w].fresh;
  undefine lines[w].miss;
end;

procedure free_miss(m: miss_t);
begin
  misses[m].busy := false;
  misses[m].issued := false;
  undefine misses[m].way;
  undefine misses[m].stream;
  undefine misses[m].slot;
  undefine misses[m].tile;
end;

procedure free_read(m: miss_t);
begin
  reads[m].busy := false;
  undefine reads[m].stream;
  undefine reads[m].slot;
  undefine reads[m].tile;
end;

procedure reset_ring(s: stream_t);
begin
  -- F resets to all ones, so the first frame writes slot 0.
  ring[s].write_slot := SLOTS - 1;
  ring[s].position := TILES;
  ring[s].have := false;
  ring[s].use_ref := false;
  ring[s].clearing := false;
  ring[s].dropping := false;
end;

procedure evict(w: way_t);
begin
  assert lines[w].pins = 0 "pinned line evicted";
  assert lines[w].state != PENDING "line refilled while its fill is outstanding";
  free_line(w);
end;

procedure leave();
begin
  while count > 0 & queue[0].stage = DONE & !queue[0].releasing do
    for i: index_t do
      if i < count - 1 then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    count := count - 1;
    undefine queue[count];
  endwhile;
end;

-- Older data in the new write slot is marked stale, so a line that escapes the drop is caught.
procedure age_slot(s: stream_t; k: slot_t);
begin
  for t: tile_t do
    fresh[s][k][t] := false;
  endfor;
  for w: way_t do
    if lines[w].state = FILLED then
      if lines[w].stream = s & lines[w].slot = k then
        lines[w].fresh := false;
      endif;
    endif;
  endfor;
  for i: index_t do
    if i < count then
      if queue[i].stream = s & queue[i].age < 2 then
        queue[i].age := queue[i].age + 1;
      endif;
    endif;
  endfor;
end;

-- RESET STATE

startstate
begin
  for i: index_t do
    undefine queue[i];
    responses[i] := false;
  endfor;
  count := 0;
  for w: way_t do
    free_line(w);
  endfor;
  for m: miss_t do
    free_miss(m);
    free_read(m);
  endfor;
  for s: stream_t do
    reset_ring(s);
    for k: slot_t do
      for t: tile_t do
        -- Validity macros are not reset, so they start with stale ones.
        fresh[s][k][t] := false;
      endfor;
      valid[s][k] := true;
    endfor;
  endfor;
  core_reset := false;
  calm := false;
end;

-- DESCRIPTORS AND FRAME START

ruleset s: stream_t; ref: tile_t; start: boolean do
  rule "descriptor"
    !calm & !core_reset & count < DEPTH
    & (start | ring[s].position < TILES)
    & (!start | frame_start_ready(s))
  ==>
  var
    block: block_t;
  begin
    if start then
      ring[s].write_slot := (ring[s].write_slot + 1) % SLOTS;
      ring[s].use_ref := ring[s].have & ring[s].position = TILES;
      ring[s].have := true;
      ring[s].position := 0;
      ring[s].clearing := true;
      ring[s].dropping := true;
      age_slot(s, ring[s].write_slot);
    endif;

    undefine block;
    block.stage := QUEUED;
    block.stream := s;
    block.age := 0;
    block.tile := ring[s].position;
    block.write_slot := ring[s].write_slot;
    block.use_ref := ring[s].use_ref;
    block.releasing := false;
    if block.use_ref then
      block.ref_tile := ref;
      block.read_slot := (ring[s].write_slot + 1) % SLOTS;
    endif;
    ring[s].position := ring[s].position + 1;

    queue[count] := block;
    count := count + 1;
  end;
end;

-- LOOKUP AND PIN

ruleset i: index_t do
  rule "lookup pass-through"
    !core_reset & i < count
    & queue[i].stage = QUEUED & before(QUEUED, i) & !ring[queue[i].stream].dropping & !queue[i].use_ref
  ==>
  begin
    queue[i].stage := LOOKED_UP;
  end;
end;

ruleset i: index_t; w: way_t do
  rule "lookup hit"
    !core_reset & i < count
    & queue[i].stage = QUEUED & before(QUEUED, i) & !ring[queue[i].stream].dropping & queue[i].use_ref
    & matches(w, queue[i].stream, queue[i].read_slot, queue[i].ref_tile)
  ==>
  begin
    lines[w].pins := lines[w].pins + 1;
    queue[i].way := w;
    queue[i].stage := LOOKED_UP;
  end;
end;

ruleset i: index_t; w: way_t; m: miss_t do
  rule "lookup miss"
    !core_reset & i < count
    & queue[i].stage = QUEUED & before(QUEUED, i) & !ring[queue[i].stream].dropping & queue[i].use_ref
    & !(exists v: way_t do matches(v, queue[i].stream, queue[i].read_slot, queue[i].ref_tile) endexists)
    & lines[w].pins = 0 & !misses[m].busy
  ==>
  begin
    if lines[w].state != INVALID then
      evict(w);
    endif;
    lines[w].state := PENDING;
    lines[w].stream := queue[i].stream;
    lines[w].slot := queue[i].read_slot;
    lines[w].tile := queue[i].ref_tile;
    lines[w].miss := m;
    lines[w].pins := 1;
    misses[m].busy := true;
    misses[m].issued := false;
    misses[m].way := w;
    misses[m].stream := queue[i].stream;
    misses[m].slot := queue[i].read_slot;
    misses[m].tile := queue[i].ref_tile;
    queue[i].way := w;
    queue[i].stage := LOOKED_UP;
  end;
end;

-- FETCH AND FILL

ruleset m: miss_t do
  rule "fetch after validity"
    !core_reset & misses[m].busy & !misses[m].issued
    & valid[misses[m].stream][misses[m].slot]
  ==>
  begin
    assert !reads[m].busy "AXI ID reused while its read is outstanding";
    misses[m].issued := true;
    reads[m].busy := true;
    reads[m].stream := misses[m].stream;
    reads[m].slot := misses[m].slot;
    reads[m].tile := misses[m].tile;
  end;

  rule "fill"
    reads[m].busy
  ==>
  var
    w: way_t;
  begin
    if !core_reset then
      if !misses[m].busy then
        error "fill without a miss";
      endif;
      assert misses[m].issued "fill before its read was issued";
      w := misses[m].way;
      assert lines[w].state = PENDING & lines[w].miss = m "fill to a line its miss does not own";
      lines[w].state := FILLED;
      lines[w].fresh := fresh[reads[m].stream][reads[m].slot][reads[m].tile];
      undefine lines[w].miss;
      free_miss(m);
    endif;
    free_read(m);
  end;
end;

-- BLEND AND RELEASE

ruleset i: index_t do
  rule "blend"
    !core_reset & i < count
    & queue[i].stage = LOOKED_UP & before(LOOKED_UP, i)
    & (!queue[i].use_ref | lines[queue[i].way].state = FILLED)
  ==>
  begin
    if queue[i].use_ref then
      alias line: lines[queue[i].way] do
        assert line.state = FILLED "blend from a line that is not filled";
        assert line.stream = queue[i].stream & line.slot = queue[i].read_slot
             & line.tile = queue[i].ref_tile "blend from a line of another tile";
        assert line.fresh & queue[i].age = 0 "blend from stale reference data";
      endalias;
      queue[i].releasing := true;
    endif;
    queue[i].stage := BLENDED;
  end;

  rule "release"
    !core_reset & i < count & queue[i].releasing
    & forall j: index_t do j < i -> !queue[j].releasing endforall
  ==>
  begin
    assert lines[queue[i].way].pins > 0 "release of a line with no pin";
    lines[queue[i].way].pins := lines[queue[i].way].pins - 1;
    queue[i].releasing := false;
    leave();
  end;
end;

-- WRITE-BACK AND VALIDITY SET

ruleset i: index_t do
  rule "write"
    !core_reset & i < count
    & queue[i].stage = BLENDED & before(BLENDED, i)
  ==>
  begin
    fresh[queue[i].stream][queue[i].write_slot][queue[i].tile] := queue[i].age < 2;
    queue[i].stage := WRITTEN;
  end;

  rule "write response"
    !core_reset & i < count & queue[i].stage = WRITTEN
  ==>
  begin
    queue[i].stage := RESPONDED;
  end;

  -- Responses retire in AW order, and a set waits while its stream clears a slot.
  rule "retire and set validity"
    !core_reset & i < count
    & queue[i].stage = RESPONDED & before(RESPONDED, i)
    & !(ring[queue[i].stream].clearing & ring[queue[i].stream].write_slot = queue[i].write_slot)
  ==>
  begin
    assert fresh[queue[i].stream][queue[i].write_slot][queue[i].tile] & queue[i].age < 2
      "validity set for data that is not in memory";
    if queue[i].tile = TILES - 1 then
      valid[queue[i].stream][queue[i].write_slot] := true;
    endif;
    queue[i].stage := DONE;
    leave();
  end;
end;

-- VALIDITY CLEAR AND LINE DROP

ruleset s: stream_t do
  rule "validity clear"
    !core_reset & ring[s].clearing
  ==>
  begin
    valid[s][ring[s].write_slot] := false;
    ring[s].clearing := false;
  end;
end;

ruleset s: stream_t do
  rule "frame start drop"
    !core_reset & ring[s].dropping
  ==>
  begin
    for w: way_t do
      if lines[w].state != INVALID then
        if lines[w].stream = s & lines[w].slot = ring[s].write_slot then
          assert lines[w].pins = 0 & lines[w].state = FILLED "drop of a pinned line";
          free_line(w);
        endif;
      endif;
    endfor;
    ring[s].dropping := false;
  end;
end;

-- FAB RESET

rule "fab reset"
  !calm
==>
begin
  -- The fabric resets with the fab side, so reads and writes in it are lost.
  for m: miss_t do
    free_miss(m);
    free_read(m);
  endfor;
  for i: index_t do
    responses[i] := false;
  endfor;
  for w: way_t do
    free_line(w);
  endfor;
  for s: stream_t do
    ring[s].have := false;
    ring[s].use_ref := false;
    ring[s].dropping := false;
  endfor;

  -- A release still on its way to FC is dropped with the pins it would clear.
  for i: index_t do
    if i < count then
      queue[i].releasing := false;
      switch queue[i].stage
        case QUEUED, LOOKED_UP:
          queue[i].use_ref := false;
          undefine queue[i].ref_tile;
          undefine queue[i].read_slot;
          undefine queue[i].way;
        case BLENDED, WRITTEN, RESPONDED:
          queue[i].stage := DONE;
      endswitch;
    endif;
  endfor;
  leave();
end;

-- CORE RESET

rule "core reset"
  !calm & !core_reset
==>
begin
  -- The fab side finishes issued writes with WSTRB zero and drops their responses.
  for i: index_t do
    if i < count then
      responses[i] := queue[i].stage = WRITTEN;
    endif;
    undefine queue[i];
  endfor;
  count := 0;

  for w: way_t do
    free_line(w);
  endfor;
  for m: miss_t do
    free_miss(m);
  endfor;
  for s: stream_t do
    reset_ring(s);
    for k: slot_t do
      for t: tile_t do
        fresh[s][k][t] := false;
      endfor;
    endfor;
  endfor;

  core_reset := true;
end;

ruleset i: index_t do
  rule "drained response"
    responses[i]
  ==>
  begin
    if !core_reset then
      error "write response after the core left reset";
    endif;
    responses[i] := false;
  end;
end;

rule "core reset ends"
  core_reset
  & forall m: miss_t do !reads[m].busy endforall
  & forall i: index_t do !responses[i] endforall
==>
begin
  core_reset := false;
end;

-- INPUT STOPS

-- Once calm, every rule moves work forward, so a state with no rule enabled is a deadlock.
rule "calm"
  !calm
==>
begin
  calm := true;
end;

rule "drained"
  calm & count = 0 & !core_reset
  & forall m: miss_t do !misses[m].busy & !reads[m].busy endforall
==>
begin
end;

-- PROPERTIES

invariant "one line per tag"
  forall a: way_t do forall b: way_t do
    (a != b & lines[a].state != INVALID & lines[b].state != INVALID)
    -> !(lines[a].stream = lines[b].stream & lines[a].slot = lines[b].slot
         & lines[a].tile = lines[b].tile)
  endforall endforall;

invariant "pins count the blocks that hold them"
  forall w: way_t do lines[w].pins = holders(w) endforall;

invariant "pending line is owned by its miss"
  forall w: way_t do
    lines[w].state = PENDING
    -> (misses[lines[w].miss].busy & misses[lines[w].miss].way = w)
  endforall;

invariant "blocks stay in order"
  forall i: index_t do forall j: index_t do
    (i < j & j < count) -> rank(queue[i].stage) >= rank(queue[j].stage)
  endforall endforall;
