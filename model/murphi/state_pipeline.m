-- State tracker pipeline, one rule firing per core clock cycle.

const
  ROWS: 3;
  DIES: 2;
  CHUNKS: 3;
  DELTA_DEPTH: 2;

  -- true drops the rule that an earlier chunk not yet launched blocks every
  -- later merge, which lets the model show the race that rule closes
  OLD_MERGE_RULE: false;

  -- true lets a merge pass the walks of a chunk that is launched but not yet
  -- taken by the assembler, as if only the assembler's chunk held them back
  IGNORE_WAITING_WALKS: false;

  -- true makes the assembler take a chunk only once its walks have ended
  HANDOFF_AFTER_WALKS: false;

  -- early launch with its merge fence, and the shared walk read, as built
  -- above two lanes
  EARLY_LAUNCH: true;
  SHARED_READ: true;

  -- true opens the fence in W + 1, on a search that ran before the write
  FENCE_ONE_CYCLE_EARLY: false;

  -- true searches again from the fence row for every fenced walk, also for
  -- one still below the fence
  RESEARCH_EVERY_FENCED_WALK: false;

  -- true leaves a fenced walk's position uncapped for the merge rule
  NO_POSITION_CAP: false;

  -- true keeps the delta count of an early launch as it was at the launch
  COUNT_WITHOUT_MERGE_FLAG: false;

  -- true offers a chunk's mask only once its merge is done or held back by
  -- an earlier walk, as when the mask comes from the transform long after
  -- the state flit; the traces then read as bench cases
  LATE_MASK: false;

type
  row_t: 0..ROWS - 1;
  count_t: 0..ROWS;
  die_t: 0..DIES - 1;
  draws_t: 0..DIES;
  chunk_t: 0..CHUNKS - 1;
  chunk_count_t: 0..CHUNKS;
  slot_t: 0..DELTA_DEPTH - 1;
  held_t: 0..DELTA_DEPTH;
  word_t: 0..1;
  fence_t: enum { NO_FENCE, FENCE_CLOSED, FENCE_WRITTEN };
  mask_code_t: 0..(1 << DIES) - 1;
  table_code_t: 0..(1 << ROWS) - 1;
  row_words_t: array [row_t] of word_t;
  row_flags_t: array [row_t] of boolean;
  die_flags_t: array [die_t] of boolean;
  die_counts_t: array [die_t] of count_t;

  flit_t: record
    row: row_t;
    differs: boolean;
    word: word_t;
    chunk: chunk_t;
  end;

  engine_t: record
    -- walk position, the next row to read, or ROWS while a fenced walk has
    -- no row left
    walking: boolean;
    next_row: count_t;
    walk_chunk: chunk_t;

    -- search result, taken in the cycle after a read
    following: count_t;

    -- compare stage, the cycle after the read
    compare_valid: boolean;
    compare_row: row_t;
    compare_master: word_t;
    compare_shadow: word_t;

    -- the cycle after a compare, when the engine is not yet free
    compare_seen: boolean;

    -- delta buffer, oldest flit in slot 0
    held: held_t;
    slot: array [slot_t] of flit_t;
  end;

  assembler_t: record
    busy: boolean;
    chunk: chunk_t;
    mask: die_flags_t;
    header_pending: die_flags_t;
    deltas_left: die_counts_t;
  end;

  die_model_t: record
    words: row_words_t;
    last_row: row_t;
    has_drawn: boolean;
    last_drawn: chunk_t;
  end;

  tracker_t: record
    master: row_words_t;
    shadow: array [die_t] of row_words_t;
    dirty: array [die_t] of row_flags_t;
    dirty_count: die_counts_t;
    engine: array [die_t] of engine_t;
    last_grant: die_t;

    -- merge, read then write
    merge_valid: boolean;
    merge_row: row_t;
    merge_old: word_t;
    merge_new: word_t;

    -- state write offered by ingress, for chunk st_next
    st_next: chunk_count_t;
    st_offered: boolean;
    st_row: row_t;
    st_word: word_t;

    -- chunks whose merges are done, launched, and taken by the assembler
    merged: chunk_count_t;
    launched: chunk_count_t;
    taken: chunk_count_t;

    -- Fence of an early launch, on the walks of chunk launched - 1. It is
    -- closed from the launch to the merge write (cycle W), written in W + 1
    -- while the search runs on the new flags, and gone from W + 2.
    fence: fence_t;
    fence_row: row_t;

    -- delta counts kept from the launch while the chunk waits, with the
    -- flags that its own merge sets after an early launch
    launched_count: die_counts_t;

    -- destination mask offered by the ownership test, for chunk taken
    own_offered: boolean;
    own_mask: die_flags_t;

    assembler: assembler_t;

    -- reference state in stream order
    api: row_words_t;
    api_after: array [chunk_t] of row_words_t;
    draws_left: array [chunk_t] of draws_t;

    die: array [die_t] of die_model_t;
  end;

var
  s: tracker_t;

function decode_mask(code: mask_code_t): die_flags_t;
  var m: die_flags_t;
begin
  for k: die_t do
    m[k] := ((code >> k) & 1) = 1;
  end;
  return m;
end;

-- The walk sees no change above its position while it runs, so searching the
-- flags of the read cycle gives the row it will read next.
function first_dirty(flags: row_flags_t; start: count_t): count_t;
begin
  for r: row_t do
    if r >= start & flags[r] then
      return r;
    end;
  end;
  return ROWS;
end;

function popcount(flags: row_flags_t): count_t;
  var n: count_t;
begin
  n := 0;
  for r: row_t do
    if flags[r] then
      n := n + 1;
    end;
  end;
  return n;
end;

function fenced(t: tracker_t; k: die_t): boolean;
begin
  return t.fence != NO_FENCE & t.engine[k].walking & t.engine[k].walk_chunk + 1 = t.launched;
end;

-- no compare, and the search offers the fence row or above, or nothing
function waits_at_fence(t: tracker_t; k: die_t): boolean;
begin
  return fenced(t, k) & !t.engine[k].compare_valid & t.engine[k].next_row >= t.fence_row;
end;

-- A walk has passed the row it is comparing. A fenced walk counts as being
-- at the fence row at most.
function position(t: tracker_t; k: die_t): count_t;
  var p: count_t;
begin
  if !t.engine[k].walking then
    p := ROWS;
  elsif t.engine[k].compare_valid then
    p := t.engine[k].compare_row + 1;
  else
    p := t.engine[k].next_row;
  end;
  if !NO_POSITION_CAP & fenced(t, k) & p > t.fence_row then
    p := t.fence_row;
  end;
  return p;
end;

-- Merge rule. The merge passes only the walks that it fences, those of its
-- own chunk after an early launch.
function merge_allowed(t: tracker_t; row: row_t): boolean;
  var ignored: boolean;
begin
  if !OLD_MERGE_RULE & t.launched < t.st_next then
    return false;
  end;
  for k: die_t do
    ignored := t.engine[k].walking & t.engine[k].walk_chunk = t.st_next;
    if IGNORE_WAITING_WALKS & t.launched > t.taken & t.engine[k].walking then
      ignored := ignored | t.engine[k].walk_chunk = t.taken;
    end;
    if !ignored & row >= position(t, k) then
      return false;
    end;
  end;
  return true;
end;

function engine_free(e: engine_t): boolean;
begin
  return !e.walking & !e.compare_valid & !e.compare_seen;
end;

-- word a die will hold in a row once the flits in its buffer are taken
function expected_word(t: tracker_t; k: die_t; r: row_t): word_t;
  var w: word_t;
begin
  w := t.die[k].words[r];
  for i: slot_t do
    if i < t.engine[k].held & t.engine[k].slot[i].row = r then
      w := t.engine[k].slot[i].word;
    end;
  end;
  return w;
end;

function finished(t: tracker_t): boolean;
begin
  if t.taken < CHUNKS | t.assembler.busy | t.merge_valid | t.fence != NO_FENCE then
    return false;
  end;
  for k: die_t do
    if !engine_free(t.engine[k]) | t.engine[k].held > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_walk(var e: engine_t);
begin
  e.walking := false;
  undefine e.next_row;
  undefine e.walk_chunk;
  undefine e.following;
end;

procedure clear_slot(var e: engine_t; i: slot_t);
begin
  undefine e.slot[i];
end;

-- Idle pipeline over tables that earlier chunks left. Every master word is 0,
-- which loses nothing because the words of each row can be flipped together.
-- Only the last die starts with dirty rows, to keep the run short. Its row r
-- is dirty when bit r of dirty_code is set, and its shadow then holds bit r
-- of held_code.
procedure reset_tracker(var t: tracker_t; dirty_code: table_code_t; held_code: table_code_t);
begin
  undefine t;
  for r: row_t do
    t.master[r] := 0;
    t.api[r] := 0;
  end;
  for k: die_t do
    t.dirty_count[k] := 0;
    for r: row_t do
      t.dirty[k][r] := (k = DIES - 1) & ((dirty_code >> r) & 1) = 1;
      if t.dirty[k][r] then
        t.shadow[k][r] := (held_code >> r) & 1;
        t.dirty_count[k] := t.dirty_count[k] + 1;
      else
        t.shadow[k][r] := 0;
      end;
      t.die[k].words[r] := t.shadow[k][r];
    end;
    clear_walk(t.engine[k]);
    t.engine[k].compare_valid := false;
    t.engine[k].compare_seen := false;
    t.engine[k].held := 0;
    t.die[k].has_drawn := false;
  end;
  t.last_grant := DIES - 1;
  t.merge_valid := false;
  t.st_next := 0;
  t.st_offered := false;
  t.merged := 0;
  t.launched := 0;
  t.taken := 0;
  t.fence := NO_FENCE;
  t.own_offered := false;
  t.assembler.busy := false;
end;

-- the die draws a chunk when its draw flit arrives
procedure draw(var t: tracker_t; k: die_t; c: chunk_t);
begin
  for i: slot_t do
    if i < t.engine[k].held then
      assert t.engine[k].slot[i].chunk != c "walk sends more deltas than announced at launch";
    end;
  end;
  if t.engine[k].walking then
    assert t.engine[k].walk_chunk != c "walk sends more deltas than announced at launch";
  end;
  for r: row_t do
    if t.die[k].words[r] != t.api_after[c][r] then
      error "die draws a chunk with state other than stream order gives";
    end;
  end;
  if t.die[k].has_drawn then
    if c <= t.die[k].last_drawn then
      error "die draws chunks out of stream order";
    end;
  end;
  t.die[k].has_drawn := true;
  t.die[k].last_drawn := c;
  undefine t.die[k].last_row;
  t.draws_left[c] := t.draws_left[c] - 1;
  if t.draws_left[c] = 0 then
    undefine t.api_after[c];
    undefine t.draws_left[c];
  end;
end;

ruleset dirty_code: table_code_t; held_code: table_code_t do
  startstate "idle after earlier chunks"
  begin
    reset_tracker(s, dirty_code, held_code);
  end;
end;

-- ingress offers the next state write and holds it until it is taken
ruleset row: row_t; word: word_t do
  rule "state write offered"
    !s.st_offered & s.st_next < CHUNKS
  ==>
  begin
    s.st_offered := true;
    s.st_row := row;
    s.st_word := word;
  end;
end;

-- the ownership test offers the next chunk's mask and holds it until the
-- assembler takes the chunk
ruleset code: mask_code_t do
  rule "mask offered"
    !s.own_offered & s.taken < CHUNKS
    & (!LATE_MASK | s.merged > s.taken
       | s.st_offered & s.st_next = s.taken & !merge_allowed(s, s.st_row))
  ==>
  begin
    s.own_offered := true;
    s.own_mask := decode_mask(code);
  end;
end;

-- every chunk drawn and the pipeline idle: start again with clean tables
rule "restart"
  finished(s)
==>
begin
  for c: chunk_t do
    assert isundefined(s.draws_left[c]) "chunk launched but not drawn by every die in its mask";
  end;
  reset_tracker(s, 0, 0);
end;

-- A ready bit that nothing in the cycle could use is left at 0, which
-- drops firings that repeat another one and loses no behaviour.
function ready_used(t: tracker_t; ready_code: 0..(1 << (DIES + 1)) - 1): boolean;
  var done: boolean;
begin
  done := t.assembler.busy;
  for k: die_t do
    if t.assembler.busy & t.assembler.mask[k]
       & (t.assembler.header_pending[k] | t.assembler.deltas_left[k] > 0) then
      done := false;
    end;
    if ((ready_code >> k) & 1) = 1 then
      if !(t.assembler.busy & t.assembler.mask[k]
           & (t.assembler.header_pending[k] | t.assembler.deltas_left[k] > 0 & t.engine[k].held > 0)) then
        return false;
      end;
    end;
  end;
  return done | ((ready_code >> DIES) & 1) = 0;
end;

-- One core clock cycle. Bit k of ready_code gives die k's queue room for a
-- header or delta, and bit DIES lets the draw flit go. Both cover the draw
-- stream and every queue's back-pressure.
ruleset ready_code: 0..(1 << (DIES + 1)) - 1 do
  rule "cycle"
    ready_used(s, ready_code)
  ==>
  var
    n: tracker_t;
    room: die_flags_t;
    draw_ready: boolean;
    header_write: die_flags_t;
    take: die_flags_t;
    queues_done: boolean;
    finish: boolean;
    handoff: boolean;
    request: die_flags_t;
    grant: die_flags_t;
    granted: boolean;
    winner: die_t;
    merge_write: boolean;
    merge_read: boolean;
    launch: boolean;
    early: boolean;
    fence_search: boolean;
    accesses: 0..DIES + 2;
    changed: boolean;
    k: die_t;
    c: chunk_t;
    found: count_t;
    place: held_t;
  begin
    n := s;
    room := decode_mask(ready_code & ((1 << DIES) - 1));
    draw_ready := ((ready_code >> DIES) & 1) = 1;

    -- Launch, behind the chunk that waits for the assembler and never in a
    -- merge write cycle. An early launch needs the chunk's flit in the stage,
    -- with every earlier flit merged.
    early := EARLY_LAUNCH & s.merged = s.launched & s.st_offered & s.st_next = s.launched;
    launch := (s.merged > s.launched | early) & s.launched = s.taken & !s.merge_valid & s.own_offered;
    if launch then
      for j: die_t do
        if s.own_mask[j] & !engine_free(s.engine[j]) then
          launch := false;
        end;
      end;
    end;
    early := early & launch;

    -- assembler phases, from registered state
    queues_done := true;
    for j: die_t do
      header_write[j] := s.assembler.busy & s.assembler.mask[j] & s.assembler.header_pending[j] & room[j];
      take[j] := s.assembler.busy & s.assembler.mask[j] & !s.assembler.header_pending[j]
                 & s.assembler.deltas_left[j] > 0 & room[j] & s.engine[j].held > 0;
      if s.assembler.busy & s.assembler.mask[j]
         & (s.assembler.header_pending[j] | s.assembler.deltas_left[j] > 0) then
        queues_done := false;
      end;
    end;
    finish := s.assembler.busy & queues_done & draw_ready;

    -- The hand-off waits for the counts, fixed in the cycle after the
    -- chunk's merge write.
    handoff := (s.launched > s.taken | launch) & s.merged > s.taken & (!s.assembler.busy | finish);
    if HANDOFF_AFTER_WALKS & handoff then
      for j: die_t do
        if s.engine[j].walking | launch & s.own_mask[j] & s.dirty_count[j] > 0 then
          handoff := false;
        end;
      end;
    end;

    -- master port: merge write, then merge read, then walk reads by round
    -- robin; a shared read serves every engine that asks for the same row
    merge_write := s.merge_valid;
    merge_read := !merge_write & !launch & s.st_offered & merge_allowed(s, s.st_row);
    for j: die_t do
      request[j] := s.engine[j].walking & !s.engine[j].compare_valid & s.engine[j].next_row < ROWS
                    & !(fenced(s, j) & s.engine[j].next_row >= s.fence_row)
                    & (s.engine[j].held < DELTA_DEPTH | take[j]);
      grant[j] := false;
    end;
    granted := false;
    if !merge_write & !merge_read then
      for i: 1..DIES do
        k := (s.last_grant + i) % DIES;
        if !granted & request[k] then
          grant[k] := true;
          granted := true;
          winner := k;
          n.last_grant := k;
        end;
      end;
    end;
    if SHARED_READ & granted then
      for j: die_t do
        if request[j] & s.engine[j].next_row = s.engine[winner].next_row then
          grant[j] := true;
        end;
      end;
    end;

    -- ownership of the master port and the shadows
    accesses := 0;
    if merge_write then accesses := accesses + 1; end;
    if merge_read then accesses := accesses + 1; end;
    if granted then accesses := accesses + 1; end;
    for j: die_t do
      assert !(grant[j] & s.engine[j].compare_valid) "shadow read and write in one cycle";
    end;
    assert accesses <= 1 "two master accesses in one cycle";

    -- queue writes of the assembler's chunk
    for j: die_t do
      if header_write[j] then
        n.assembler.header_pending[j] := false;
        undefine n.die[j].last_row;
      end;

      if take[j] then
        assert s.engine[j].slot[0].chunk = s.assembler.chunk "delta of another chunk taken";
        if !isundefined(s.die[j].last_row) then
          assert s.engine[j].slot[0].row > s.die[j].last_row "deltas out of row order";
        end;
        assert s.engine[j].slot[0].differs = (s.engine[j].slot[0].word != s.die[j].words[s.engine[j].slot[0].row])
          "delta mask differs from what the die holds";
        n.die[j].words[s.engine[j].slot[0].row] := s.engine[j].slot[0].word;
        n.die[j].last_row := s.engine[j].slot[0].row;
        n.assembler.deltas_left[j] := s.assembler.deltas_left[j] - 1;
        for i: slot_t do
          if i + 1 < s.engine[j].held then
            n.engine[j].slot[i] := s.engine[j].slot[i + 1];
          elsif i < s.engine[j].held then
            clear_slot(n.engine[j], i);
          end;
        end;
        n.engine[j].held := s.engine[j].held - 1;
      end;
    end;

    if finish then
      for j: die_t do
        if s.assembler.mask[j] then
          draw(n, j, s.assembler.chunk);
        end;
      end;
      n.assembler.busy := false;
      undefine n.assembler.chunk;
      undefine n.assembler.mask;
      undefine n.assembler.header_pending;
      undefine n.assembler.deltas_left;
    end;

    -- Merge write, setting the row's flag for every die when it changes.
    -- Under a fence, the count of each destination gains the flag set from
    -- clear.
    if merge_write then
      assert s.master[s.merge_row] = s.merge_old "master row changed under a merge";
      n.master[s.merge_row] := s.merge_new;
      changed := s.merge_new != s.merge_old;
      if changed then
        for j: die_t do
          assert !(s.engine[j].compare_valid & s.engine[j].compare_row = s.merge_row)
            "flag set and cleared in one cycle";
          if !s.dirty[j][s.merge_row] then
            n.dirty[j][s.merge_row] := true;
            n.dirty_count[j] := n.dirty_count[j] + 1;
            if s.fence = FENCE_CLOSED & s.own_mask[j] & !COUNT_WITHOUT_MERGE_FLAG then
              n.launched_count[j] := s.launched_count[j] + 1;
            end;
          end;
        end;
      end;
      n.merge_valid := false;
      undefine n.merge_row;
      undefine n.merge_old;
      undefine n.merge_new;
      n.merged := s.merged + 1;
      if s.fence = FENCE_CLOSED then
        assert s.merge_row = s.fence_row "merge write other than the fence row under a fence";
        n.fence := FENCE_WRITTEN;
      end;
    end;

    -- merge read
    if merge_read then
      n.merge_valid := true;
      n.merge_row := s.st_row;
      n.merge_old := s.master[s.st_row];
      n.merge_new := s.st_word;
      n.api[s.st_row] := s.st_word;
      if s.launched <= s.st_next | !isundefined(s.draws_left[s.st_next]) then
        n.api_after[s.st_next] := n.api;
      end;
      n.st_next := s.st_next + 1;
      n.st_offered := false;
      undefine n.st_row;
      undefine n.st_word;
    end;

    -- launch, with the counts and flags of this cycle; an early launch
    -- starts a walk on every destination, since its merge may flag a row
    if launch then
      c := s.launched;
      n.draws_left[c] := 0;
      for j: die_t do
        if s.own_mask[j] then
          n.draws_left[c] := n.draws_left[c] + 1;
        end;
      end;
      if n.draws_left[c] = 0 then
        undefine n.api_after[c];
        undefine n.draws_left[c];
      end;
      for j: die_t do
        if s.own_mask[j] then
          found := first_dirty(s.dirty[j], 0);
          if found < ROWS | early then
            n.engine[j].walking := true;
            n.engine[j].next_row := found;
            n.engine[j].walk_chunk := c;
          end;
          n.launched_count[j] := s.dirty_count[j];
        else
          n.launched_count[j] := 0;
        end;
      end;
      n.launched := c + 1;
      if early then
        n.fence := FENCE_CLOSED;
        n.fence_row := s.st_row;
      end;
    end;

    -- hand-off, with the counts kept from the launch
    if handoff then
      c := s.taken;
      n.assembler.busy := true;
      n.assembler.chunk := c;
      n.assembler.mask := s.own_mask;
      n.assembler.header_pending := s.own_mask;
      n.assembler.deltas_left := n.launched_count;
      n.taken := c + 1;
      undefine n.launched_count;
      n.own_offered := false;
      undefine n.own_mask;
    end;

    -- The search of a walk waiting at the fence is given the fence row in W,
    -- runs on the flags of W + 1 and offers its row in W + 2. A fence opened
    -- a cycle early takes the search that ran in W, before the write.
    if FENCE_ONE_CYCLE_EARLY then
      fence_search := s.fence = FENCE_CLOSED & merge_write;
    else
      fence_search := s.fence = FENCE_WRITTEN;
    end;
    if fence_search then
      for j: die_t do
        assert !(fenced(s, j) & s.engine[j].compare_valid) "compare under a fence in its opening";
        if waits_at_fence(s, j) | RESEARCH_EVERY_FENCED_WALK & fenced(s, j) then
          found := first_dirty(s.dirty[j], s.fence_row);
          if grant[j] then
            n.engine[j].following := found;
          elsif found < ROWS then
            n.engine[j].next_row := found;
          else
            clear_walk(n.engine[j]);
          end;
        end;
      end;
      n.fence := NO_FENCE;
      undefine n.fence_row;
    end;

    for j: die_t do
      -- compare stage: write the shadow, clear the flag, put the delta into
      -- the buffer and take the next row; a fenced walk never ends
      n.engine[j].compare_seen := s.engine[j].compare_valid;
      if s.engine[j].compare_valid then
        place := n.engine[j].held;
        assert place < DELTA_DEPTH "delta buffer overflow";
        n.shadow[j][s.engine[j].compare_row] := s.engine[j].compare_master;
        if s.dirty[j][s.engine[j].compare_row] then
          n.dirty[j][s.engine[j].compare_row] := false;
          n.dirty_count[j] := n.dirty_count[j] - 1;
        end;
        n.engine[j].slot[place].row := s.engine[j].compare_row;
        n.engine[j].slot[place].differs := s.engine[j].compare_master != s.engine[j].compare_shadow;
        n.engine[j].slot[place].word := s.engine[j].compare_master;
        n.engine[j].slot[place].chunk := s.engine[j].walk_chunk;
        n.engine[j].held := place + 1;
        n.engine[j].compare_valid := false;
        undefine n.engine[j].compare_row;
        undefine n.engine[j].compare_master;
        undefine n.engine[j].compare_shadow;
        if s.engine[j].following < ROWS | fenced(s, j) then
          n.engine[j].next_row := s.engine[j].following;
          undefine n.engine[j].following;
        else
          clear_walk(n.engine[j]);
        end;
      end;

      -- walk read of master and shadow, and the search for the next row
      if grant[j] then
        n.engine[j].compare_valid := true;
        n.engine[j].compare_row := s.engine[j].next_row;
        n.engine[j].compare_master := s.master[s.engine[j].next_row];
        n.engine[j].compare_shadow := s.shadow[j][s.engine[j].next_row];
        if !(RESEARCH_EVERY_FENCED_WALK & fence_search & fenced(s, j)) then
          n.engine[j].following := first_dirty(s.dirty[j], s.engine[j].next_row + 1);
        end;
      end;
    end;

    s := n;
  end;
end;

invariant "clean row of a shadow equals the master"
  forall k: die_t do
    forall r: row_t do
      s.dirty[k][r] | s.shadow[k][r] = s.master[r]
    end
  end;

invariant "dirty count matches the flags"
  forall k: die_t do s.dirty_count[k] = popcount(s.dirty[k]) end;

-- what a die holds plus the deltas in its buffer equals its shadow
invariant "shadow tracks the die"
  forall k: die_t do
    forall r: row_t do
      s.shadow[k][r] = expected_word(s, k, r)
    end
  end;

invariant "at most one launched chunk waits for the assembler"
  s.taken <= s.launched & s.launched <= s.taken + 1;

invariant "fenced chunk handed over before its counts are fixed"
  s.fence = NO_FENCE | s.launched = s.taken + 1;

-- A header's count above what the walk still sends leaves the assembler
-- waiting; the draw checks the other way.
invariant "header announces more deltas than the walk sends"
  s.assembler.busy ->
  forall k: die_t do
    (s.assembler.mask[k] & s.assembler.deltas_left[k] > 0) ->
    (s.engine[k].walking & s.engine[k].walk_chunk = s.assembler.chunk
     | exists i: slot_t do i < s.engine[k].held & s.engine[k].slot[i].chunk = s.assembler.chunk end)
  end;

-- The case of a long walk that outlasts the next chunk: chunk 0 still walks
-- die DIES - 1, chunk 1 has merged behind it and waits for that engine, and
-- chunk 2 offers a row behind the walk.
cover "next chunk waits for a busy engine while a later merge is offered"
  s.taken = 1 & s.launched = 1 & s.merged = 2 & s.own_offered
  & s.own_mask[DIES - 1] & s.engine[DIES - 1].walking
  & s.st_offered & s.st_next = 2 & s.st_row < position(s, DIES - 1);

-- The covers below hold in every state of a run without the early launch or
-- the shared read, since rumur counts a cover never reached as an error.

-- early launch whose merge waits behind an earlier chunk's walk
cover "early launch while an earlier walk holds its merge back"
  !EARLY_LAUNCH
  | s.fence = FENCE_CLOSED & s.st_offered & s.st_next + 1 = s.launched
  & exists k: die_t do
      s.engine[k].walking & s.engine[k].walk_chunk + 1 < s.launched & s.st_row >= position(s, k)
    end;

-- the case of R7-1
cover "fenced walk still below the fence when the fence is written"
  !EARLY_LAUNCH
  | s.fence = FENCE_WRITTEN
  & exists k: die_t do fenced(s, k) & s.engine[k].next_row < s.fence_row end;

-- the case of DR-19: the search offers a row above the fence row that the
-- merge has just flagged
cover "fenced walk offered a row above a newly flagged fence row"
  !EARLY_LAUNCH
  | s.fence = FENCE_WRITTEN
  & exists k: die_t do
      waits_at_fence(s, k) & s.dirty[k][s.fence_row]
      & s.engine[k].next_row > s.fence_row & s.engine[k].next_row < ROWS
    end;

cover "one read serves two engines"
  !SHARED_READ
  | exists k: die_t do
      exists j: die_t do
        j != k & s.engine[k].compare_valid & s.engine[j].compare_valid
        & s.engine[k].compare_row = s.engine[j].compare_row
      end
    end;
