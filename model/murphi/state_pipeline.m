-- State tracker pipeline, one rule firing per core clock cycle.

const
  ROWS: 3;
  DIES: 2;
  CHUNKS: 3;

  -- true drops the rule that an earlier chunk not yet launched blocks every
  -- later merge, which lets the model show the race that rule closes
  OLD_MERGE_RULE: false;

type
  row_t: 0..ROWS - 1;
  count_t: 0..ROWS;
  die_t: 0..DIES - 1;
  draws_t: 0..DIES;
  chunk_t: 0..CHUNKS - 1;
  chunk_count_t: 0..CHUNKS;
  word_t: 0..1;
  mask_code_t: 0..(1 << DIES) - 1;
  row_words_t: array [row_t] of word_t;
  row_flags_t: array [row_t] of boolean;
  die_flags_t: array [die_t] of boolean;

  engine_t: record
    -- walk position, the next row to read
    walking: boolean;
    next_row: row_t;

    -- search result, taken in the cycle after a read
    following: count_t;

    -- compare stage, the cycle after the read
    compare_valid: boolean;
    compare_row: row_t;
    compare_master: word_t;
    compare_shadow: word_t;

    -- delta register toward the queue
    out_valid: boolean;
    out_row: row_t;
    out_mask: word_t;
    out_word: word_t;
  end;

  die_model_t: record
    words: row_words_t;
    receiving: boolean;
    chunk: chunk_t;
    deltas_left: count_t;
    last_row: row_t;
    has_drawn: boolean;
    last_drawn: chunk_t;
  end;

  tracker_t: record
    master: row_words_t;
    shadow: array [die_t] of row_words_t;
    dirty: array [die_t] of row_flags_t;
    dirty_count: array [die_t] of count_t;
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

    -- chunks whose merges are done, and chunks launched
    merged: chunk_count_t;
    launched: chunk_count_t;

    -- destination mask offered by the ownership test, for chunk launched
    own_offered: boolean;
    own_mask: die_flags_t;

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

-- A walk has passed the row it is comparing.
function position(e: engine_t): count_t;
begin
  if !e.walking then
    return ROWS;
  elsif e.compare_valid then
    return e.compare_row + 1;
  else
    return e.next_row;
  end;
end;

-- merge rule
function merge_allowed(t: tracker_t; row: row_t): boolean;
begin
  if !OLD_MERGE_RULE & t.launched != t.st_next then
    return false;
  end;
  for k: die_t do
    if row >= position(t.engine[k]) then
      return false;
    end;
  end;
  return true;
end;

function engine_free(e: engine_t): boolean;
begin
  return !e.walking & !e.compare_valid & !e.out_valid;
end;

procedure clear_engine(var e: engine_t);
begin
  e.walking := false;
  undefine e.next_row;
  undefine e.following;
  e.compare_valid := false;
  undefine e.compare_row;
  undefine e.compare_master;
  undefine e.compare_shadow;
  e.out_valid := false;
  undefine e.out_row;
  undefine e.out_mask;
  undefine e.out_word;
end;

procedure reset_tracker(var t: tracker_t);
begin
  undefine t;
  for r: row_t do
    t.master[r] := 0;
    t.api[r] := 0;
  end;
  for k: die_t do
    for r: row_t do
      t.shadow[k][r] := 0;
      t.dirty[k][r] := false;
      t.die[k].words[r] := 0;
    end;
    t.dirty_count[k] := 0;
    clear_engine(t.engine[k]);
    t.die[k].receiving := false;
    t.die[k].has_drawn := false;
  end;
  t.last_grant := DIES - 1;
  t.merge_valid := false;
  t.st_next := 0;
  t.st_offered := false;
  t.merged := 0;
  t.launched := 0;
  t.own_offered := false;
end;

-- the die draws a chunk once its last delta is in
procedure draw(var t: tracker_t; k: die_t);
  var c: chunk_t;
begin
  c := t.die[k].chunk;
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
  t.die[k].receiving := false;
  undefine t.die[k].chunk;
  undefine t.die[k].deltas_left;
  undefine t.die[k].last_row;
  t.draws_left[c] := t.draws_left[c] - 1;
  if t.draws_left[c] = 0 then
    undefine t.api_after[c];
    undefine t.draws_left[c];
  end;
end;

startstate "after init"
begin
  reset_tracker(s);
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

-- the ownership test offers the next chunk's mask and holds it
ruleset code: mask_code_t do
  rule "mask offered"
    !s.own_offered & s.launched < CHUNKS
  ==>
  begin
    s.own_offered := true;
    s.own_mask := decode_mask(code);
  end;
end;

-- every chunk done and every die idle: start again
rule "restart"
  s.launched = CHUNKS & !s.merge_valid
  & forall k: die_t do engine_free(s.engine[k]) & !s.die[k].receiving end
==>
begin
  for c: chunk_t do
    assert isundefined(s.draws_left[c]) "chunk launched but not drawn by every die in its mask";
  end;
  reset_tracker(s);
end;

-- one core clock cycle; queue space of each die is chosen per cycle
ruleset space_code: mask_code_t do
  rule "cycle"
    true
  ==>
  var
    n: tracker_t;
    space: die_flags_t;
    request: die_flags_t;
    grant: die_flags_t;
    granted: boolean;
    merge_write: boolean;
    merge_read: boolean;
    launch: boolean;
    accesses: 0..DIES + 2;
    changed: boolean;
    k: die_t;
    c: chunk_t;
    found: count_t;
  begin
    n := s;
    space := decode_mask(space_code);

    -- A walk launched in this cycle counts as at row 0 under either rule.
    launch := s.launched < s.merged & s.own_offered;
    if launch then
      for j: die_t do
        if s.own_mask[j] & !engine_free(s.engine[j]) then
          launch := false;
        end;
      end;
    end;

    -- master port: merge write, then merge read, then walk reads by round robin
    merge_write := s.merge_valid;
    merge_read := !merge_write & !launch & s.st_offered & merge_allowed(s, s.st_row);
    for j: die_t do
      request[j] := s.engine[j].walking & !s.engine[j].compare_valid & space[j];
      grant[j] := false;
    end;
    granted := false;
    if !merge_write & !merge_read then
      for i: 1..DIES do
        k := (s.last_grant + i) % DIES;
        if !granted & request[k] then
          grant[k] := true;
          granted := true;
          n.last_grant := k;
        end;
      end;
    end;

    -- ownership of the master port and the shadows
    accesses := 0;
    if merge_write then accesses := accesses + 1; end;
    if merge_read then accesses := accesses + 1; end;
    for j: die_t do
      if grant[j] then accesses := accesses + 1; end;
      assert !(grant[j] & s.engine[j].compare_valid) "shadow read and write in one cycle";
    end;
    assert accesses <= 1 "two master accesses in one cycle";

    -- merge write, setting the row's flag for every die when it changes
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
          end;
        end;
      end;
      n.merge_valid := false;
      undefine n.merge_row;
      undefine n.merge_old;
      undefine n.merge_new;
      n.merged := s.merged + 1;
    end;

    -- merge read
    if merge_read then
      n.merge_valid := true;
      n.merge_row := s.st_row;
      n.merge_old := s.master[s.st_row];
      n.merge_new := s.st_word;
      n.api[s.st_row] := s.st_word;
      n.api_after[s.st_next] := n.api;
      n.st_next := s.st_next + 1;
      n.st_offered := false;
      undefine n.st_row;
      undefine n.st_word;
    end;

    -- launch, with the counts and flags of this cycle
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
          if found < ROWS then
            n.engine[j].walking := true;
            n.engine[j].next_row := found;
          end;
          n.die[j].receiving := true;
          n.die[j].chunk := c;
          n.die[j].deltas_left := s.dirty_count[j];
          if s.dirty_count[j] = 0 then
            draw(n, j);
          end;
        end;
      end;
      n.launched := c + 1;
      n.own_offered := false;
      undefine n.own_mask;
    end;

    for j: die_t do
      -- delta leaves for the queue
      if s.engine[j].out_valid & space[j] then
        assert n.die[j].receiving "delta for a die that expects none";
        assert n.die[j].deltas_left > 0 "more deltas than announced";
        if !isundefined(n.die[j].last_row) then
          assert s.engine[j].out_row > n.die[j].last_row "deltas out of row order";
        end;
        assert (s.engine[j].out_mask = 1) = (s.engine[j].out_word != n.die[j].words[s.engine[j].out_row])
          "delta mask differs from what the die holds";
        n.die[j].words[s.engine[j].out_row] := s.engine[j].out_word;
        n.die[j].last_row := s.engine[j].out_row;
        n.die[j].deltas_left := n.die[j].deltas_left - 1;
        n.engine[j].out_valid := false;
        undefine n.engine[j].out_row;
        undefine n.engine[j].out_mask;
        undefine n.engine[j].out_word;
        if n.die[j].deltas_left = 0 then
          draw(n, j);
        end;
      end;

      -- compare stage: write the shadow, clear the flag, load the delta and
      -- take the next row
      if s.engine[j].compare_valid then
        assert !s.engine[j].out_valid | space[j] "delta register overwritten";
        n.shadow[j][s.engine[j].compare_row] := s.engine[j].compare_master;
        if s.dirty[j][s.engine[j].compare_row] then
          n.dirty[j][s.engine[j].compare_row] := false;
          n.dirty_count[j] := n.dirty_count[j] - 1;
        end;
        n.engine[j].out_valid := true;
        n.engine[j].out_row := s.engine[j].compare_row;
        n.engine[j].out_mask := (s.engine[j].compare_master != s.engine[j].compare_shadow) ? 1 : 0;
        n.engine[j].out_word := s.engine[j].compare_master;
        n.engine[j].compare_valid := false;
        undefine n.engine[j].compare_row;
        undefine n.engine[j].compare_master;
        undefine n.engine[j].compare_shadow;
        if s.engine[j].following < ROWS then
          n.engine[j].next_row := s.engine[j].following;
        else
          n.engine[j].walking := false;
          undefine n.engine[j].next_row;
        end;
        undefine n.engine[j].following;
      end;

      -- walk read of master and shadow, and the search for the next row
      if grant[j] then
        n.engine[j].compare_valid := true;
        n.engine[j].compare_row := s.engine[j].next_row;
        n.engine[j].compare_master := s.master[s.engine[j].next_row];
        n.engine[j].compare_shadow := s.shadow[j][s.engine[j].next_row];
        n.engine[j].following := first_dirty(s.dirty[j], s.engine[j].next_row + 1);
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

-- what a die holds plus the delta on its way equals its shadow
invariant "shadow tracks the die"
  forall k: die_t do
    forall r: row_t do
      s.engine[k].out_valid & s.engine[k].out_row = r
        ? s.shadow[k][r] = s.engine[k].out_word
        : s.shadow[k][r] = s.die[k].words[r]
    end
  end;

invariant "walk belongs to a chunk the die is receiving"
  forall k: die_t do
    (s.engine[k].walking | s.engine[k].compare_valid | s.engine[k].out_valid)
      -> s.die[k].receiving
  end;

invariant "receiving die has a walk in progress"
  forall k: die_t do
    s.die[k].receiving
      -> (s.engine[k].walking | s.engine[k].compare_valid | s.engine[k].out_valid)
  end;
