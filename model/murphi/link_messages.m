-- Messages between the router and the dies: chunks with their state deltas,
-- credits, tokens, link resets and core resets, at the smallest size where
-- they collide. Die 0 is the local die and die 1 the one remote die.

const
  WINDOW: 2;
  SEQ_COUNT: 4;
  QUEUE_CHUNKS: 2;
  FIFO_FLITS: 1;
  BUFFER_FLITS: 2;
  TOKEN_LIMIT: 4;
  LINK_RESETS: 1;
  CORE_RESETS: 1;

  -- reset rules of the specification, each false restores the earlier policy
  FLUSH_ALL_QUEUED: true;
  EXCUSE_FLUSHED: true;
  FULL_STATE_AFTER_DROP: true;
  DROP_OLD_TOKENS: true;
  DISCARD_ON_ANY_FALL: true;

type
  seq_t: 0..SEQ_COUNT-1;
  position_t: 0..WINDOW;
  die_t: 0..1;
  flit_kind_t: enum { HEAD, TAIL };

  -- value is the delta when delta is set. Otherwise it is the state that the
  -- chunk must be drawn with, which only the checks read.
  chunk_t: record
    seq: seq_t;
    epoch: boolean;
    delta: boolean;
    value: boolean;
  end;

  flit_t: record
    kind: flit_kind_t;
    chunk: chunk_t;
  end;

  queue_t: array [0..QUEUE_CHUNKS-1] of chunk_t;
  queue_count_t: 0..QUEUE_CHUNKS;
  slot_index_t: 0..WINDOW-1;

  slot_t: record
    used: boolean;
    seq: seq_t;
    mask: array [die_t] of boolean;
    owed: array [die_t] of boolean;
    sent_to: array [die_t] of boolean;
    drawn: array [die_t] of boolean;
    excused: boolean;
  end;

var
  -- router, core clock
  core_reset: boolean;
  core_reset_unseen: boolean;
  epoch: boolean;
  master: boolean;
  next_seq: seq_t;
  oldest: seq_t;
  in_window: position_t;
  slots: array [0..WINDOW-1] of slot_t;
  dirty: array [die_t] of boolean;
  remote_shadow_valid: boolean;
  local_queue: queue_t;
  local_count: queue_count_t;
  remote_queue: queue_t;
  remote_count: queue_count_t;
  remote_head_sent: boolean;
  credits: 0..BUFFER_FLITS;
  link_core: boolean;

  -- crossings
  fifo: array [0..FIFO_FLITS-1] of flit_t;
  fifo_count: 0..FIFO_FLITS;
  credits_in_flight: 0..BUFFER_FLITS;
  tokens_in_flight: 0..TOKEN_LIMIT;

  -- d2d clock and remote die
  d2d_reset: boolean;
  link_d2d: boolean;
  buffer: array [0..BUFFER_FLITS-1] of flit_t;
  buffer_count: 0..BUFFER_FLITS;
  partial: chunk_t;
  partial_valid: boolean;
  cleanup_pending: boolean;
  announced: boolean;

  -- both dies
  die_state: array [die_t] of boolean;
  die_epoch: array [die_t] of boolean;
  pending_tokens: array [die_t] of 0..TOKEN_LIMIT;

  link_resets_left: 0..LINK_RESETS;
  core_resets_left: 0..CORE_RESETS;

function slot_of(seq: seq_t): slot_index_t;
begin
  return seq % WINDOW;
end;

function position_of(seq: seq_t): seq_t;
begin
  return (seq + SEQ_COUNT - oldest) % SEQ_COUNT;
end;

function in_flight(seq: seq_t): boolean;
begin
  return position_of(seq) < in_window;
end;

-- queues
procedure push_chunk(var queue: queue_t; var count: queue_count_t; chunk: chunk_t);
begin
  assert count < QUEUE_CHUNKS "queue overflow";
  queue[count] := chunk;
  count := count + 1;
end;

procedure pop_chunk(var queue: queue_t; var count: queue_count_t);
begin
  for i := 0 to QUEUE_CHUNKS-1 do
    if i + 1 < count then
      queue[i] := queue[i+1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

procedure clear_chunks(var queue: queue_t; var count: queue_count_t);
begin
  undefine queue;
  count := 0;
end;

procedure pop_fifo();
begin
  for i := 0 to FIFO_FLITS-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_buffer();
begin
  for i := 0 to BUFFER_FLITS-1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i+1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- a die draws a chunk
procedure draw(die: die_t; chunk: chunk_t);
var s: slot_index_t;
begin
  if chunk.epoch = epoch & die_epoch[die] = epoch then
    s := slot_of(chunk.seq);
    assert in_flight(chunk.seq) & slots[s].used & slots[s].seq = chunk.seq
      "chunk drawn that the router has retired";
    assert slots[s].sent_to[die] "chunk drawn by a die outside its mask";
    assert !slots[s].drawn[die] "chunk drawn twice";

    -- order: every older chunk for this die is drawn or excused
    for p := 0 to WINDOW-1 do
      if p < position_of(chunk.seq) then
        alias older: slots[(oldest + p) % WINDOW] do
          assert !older.sent_to[die] | older.drawn[die] | (die = 1 & older.excused)
            "chunk drawn ahead of an older chunk";
        end;
      end;
    end;
    slots[s].drawn[die] := true;
  else
    -- a chunk from before a core reset, allowed only until the die cleans up
    assert chunk.epoch = die_epoch[die] "chunk from before a core reset drawn after the die cleared its state";
  end;

  if chunk.delta then
    die_state[die] := chunk.value;
  end;
  assert die_state[die] = chunk.value "die state differs from the chunk's state";

  assert pending_tokens[die] < TOKEN_LIMIT "token count bound";
  pending_tokens[die] := pending_tokens[die] + 1;
end;

-- a token reaches the retire window
procedure take_token(die: die_t);
var found: boolean;
begin
  found := false;
  for p := 0 to WINDOW-1 do
    if !found & p < in_window then
      alias slot: slots[(oldest + p) % WINDOW] do
        if slot.used & slot.owed[die] then
          found := true;
          assert slot.drawn[die] "token retires a chunk that the die has not drawn";
          slot.owed[die] := false;
          slot.mask[die] := false;
        end;
      end;
    end;
  end;
end;

-- d2d_link_up falls, as seen by the adapter and the remote die
procedure link_falls(core_caused: boolean);
begin
  link_d2d := false;
  announced := false;
  if DISCARD_ON_ANY_FALL | !core_caused then
    undefine buffer;
    buffer_count := 0;
    undefine partial;
    partial_valid := false;
  end;
  cleanup_pending := true;
end;

-- router state after core reset
procedure router_reset();
begin
  master := false;
  next_seq := 0;
  oldest := 0;
  in_window := 0;
  for s := 0 to WINDOW-1 do
    slots[s].used := false;
    undefine slots[s].seq;
    undefine slots[s].mask;
    undefine slots[s].owed;
    undefine slots[s].sent_to;
    undefine slots[s].drawn;
    undefine slots[s].excused;
  end;
  for d: die_t do
    dirty[d] := false;
  end;
  remote_shadow_valid := true;
  clear_chunks(local_queue, local_count);
  clear_chunks(remote_queue, remote_count);
  remote_head_sent := false;
  credits := 0;
  link_core := false;
end;

startstate
begin
  epoch := false;
  router_reset();
  core_reset := false;
  core_reset_unseen := false;
  undefine fifo;
  fifo_count := 0;
  credits_in_flight := 0;
  tokens_in_flight := 0;
  d2d_reset := false;
  link_d2d := false;
  undefine buffer;
  buffer_count := 0;
  undefine partial;
  partial_valid := false;
  cleanup_pending := false;
  announced := false;
  for d: die_t do
    die_state[d] := false;
    die_epoch[d] := false;
    pending_tokens[d] := 0;
  end;
  link_resets_left := LINK_RESETS;
  core_resets_left := CORE_RESETS;
end;

-- chunk launch: merge, mask and walk for every destination
ruleset to_local: boolean; to_remote: boolean; toggle: boolean do
  rule "launch chunk"
    !core_reset & in_window < WINDOW
  ==>
  var s: slot_index_t;
  var chunk: chunk_t;
  var sends: array [die_t] of boolean;
  begin
    if toggle then
      master := !master;
      for d: die_t do
        dirty[d] := true;
      end;
    end;

    -- remote bit cleared while the link is down
    sends[0] := to_local;
    sends[1] := to_remote & link_core;

    s := slot_of(next_seq);
    assert !slots[s].used "window slot reused";
    slots[s].used := true;
    slots[s].seq := next_seq;
    slots[s].excused := false;
    for d: die_t do
      slots[s].mask[d] := sends[d];
      slots[s].sent_to[d] := sends[d];
      slots[s].owed[d] := false;
      slots[s].drawn[d] := false;
    end;

    chunk.seq := next_seq;
    chunk.epoch := epoch;
    chunk.value := master;
    if sends[0] then
      chunk.delta := dirty[0];
      dirty[0] := false;
      push_chunk(local_queue, local_count, chunk);
    end;
    if sends[1] then
      chunk.delta := dirty[1] | !remote_shadow_valid;
      dirty[1] := false;
      remote_shadow_valid := true;
      push_chunk(remote_queue, remote_count, chunk);
    end;

    next_seq := (next_seq + 1) % SEQ_COUNT;
    in_window := in_window + 1;
  end;
end;

-- local port, one chunk per transfer
rule "local issue"
  !core_reset & local_count > 0
==>
var s: slot_index_t;
begin
  s := slot_of(local_queue[0].seq);
  assert in_flight(local_queue[0].seq) "local header outside the window";
  slots[s].owed[0] := true;
  draw(0, local_queue[0]);
  pop_chunk(local_queue, local_count);
end;

rule "local token"
  !core_reset & pending_tokens[0] > 0
==>
begin
  pending_tokens[0] := pending_tokens[0] - 1;
  take_token(0);
end;

-- remote issue: one flit per credit into the crossing FIFO
rule "remote issue"
  !core_reset & link_core & credits > 0 & remote_count > 0 & fifo_count < FIFO_FLITS
==>
var s: slot_index_t;
begin
  s := slot_of(remote_queue[0].seq);
  credits := credits - 1;
  if !remote_head_sent then
    assert in_flight(remote_queue[0].seq) "remote header outside the window";
    slots[s].owed[1] := true;
    fifo[fifo_count].kind := HEAD;
    fifo[fifo_count].chunk := remote_queue[0];
    remote_head_sent := true;
  else
    fifo[fifo_count].kind := TAIL;
    fifo[fifo_count].chunk := remote_queue[0];
    remote_head_sent := false;
    pop_chunk(remote_queue, remote_count);
  end;
  fifo_count := fifo_count + 1;
end;

rule "credit arrives"
  !core_reset & link_core & credits_in_flight > 0
==>
begin
  assert credits < BUFFER_FLITS "more credits than the adapter's buffer";
  credits := credits + 1;
  credits_in_flight := credits_in_flight - 1;
end;

rule "remote token arrives"
  !core_reset & link_core & tokens_in_flight > 0
==>
begin
  tokens_in_flight := tokens_in_flight - 1;
  take_token(1);
end;

rule "retire oldest"
  !core_reset & in_window > 0 & !slots[slot_of(oldest)].mask[0] & !slots[slot_of(oldest)].mask[1]
==>
begin
  alias slot: slots[slot_of(oldest)] do
    assert slot.used "oldest slot empty";
    for d: die_t do
      assert !slot.sent_to[d] | slot.drawn[d] | (d = 1 & slot.excused)
        "chunk retired before its die drew it";
    end;
    slot.used := false;
    undefine slot.seq;
    undefine slot.mask;
    undefine slot.owed;
    undefine slot.sent_to;
    undefine slot.drawn;
    undefine slot.excused;
  end;
  oldest := (oldest + 1) % SEQ_COUNT;
  in_window := in_window - 1;
end;

-- d2d side of the crossing
rule "d2d send"
  link_d2d & fifo_count > 0
==>
begin
  assert buffer_count < BUFFER_FLITS "flit sent to a full adapter buffer";
  buffer[buffer_count] := fifo[0];
  buffer_count := buffer_count + 1;
  pop_fifo();
end;

rule "d2d drain"
  !link_d2d & fifo_count > 0
==>
begin
  pop_fifo();
end;

-- remote die takes one flit from the adapter's buffer
rule "die takes flit"
  buffer_count > 0
==>
begin
  alias flit: buffer[0] do
    if flit.kind = HEAD then
      assert !partial_valid "header inside a chunk";
      partial := flit.chunk;
      partial_valid := true;
    else
      assert partial_valid "draw flit without a header";
      assert partial.seq = flit.chunk.seq & partial.epoch = flit.chunk.epoch "draw flit of another chunk";
      draw(1, partial);
      undefine partial;
      partial_valid := false;
    end;
  end;
  pop_buffer();
  if link_d2d then
    assert credits_in_flight < BUFFER_FLITS "credit count bound";
    credits_in_flight := credits_in_flight + 1;
  end;
end;

-- A token is counted only while the link is up. Under the rule, a token
-- held at a fall of the link waits for the clean-up, which drops it.
rule "die returns token"
  pending_tokens[1] > 0 & (!DROP_OLD_TOKENS | !cleanup_pending)
==>
begin
  pending_tokens[1] := pending_tokens[1] - 1;
  if link_d2d then
    assert tokens_in_flight < TOKEN_LIMIT "token count bound";
    tokens_in_flight := tokens_in_flight + 1;
  end;
end;

-- the die finishes or discards what it received before the fall
rule "die cleans up"
  cleanup_pending
==>
begin
  if DROP_OLD_TOKENS then
    pending_tokens[1] := 0;
  end;
  die_state[1] := false;
  die_epoch[1] := epoch;
  cleanup_pending := false;
end;

rule "adapter announces credits"
  link_d2d & !announced & !cleanup_pending
==>
begin
  credits_in_flight := BUFFER_FLITS - buffer_count;
  announced := true;
end;

-- link state handshake
rule "d2d link rises"
  !link_d2d & !d2d_reset & !core_reset & !core_reset_unseen & !link_core & fifo_count = 0
==>
begin
  link_d2d := true;
  credits_in_flight := 0;
  tokens_in_flight := 0;
end;

rule "core sees link up"
  !core_reset & link_d2d & !link_core
==>
begin
  link_core := true;
end;

-- link drop in the core: flush, excuse and invalidate the remote die
rule "core sees link down"
  !core_reset & !link_d2d & link_core
==>
begin
  link_core := false;
  credits := 0;
  if FULL_STATE_AFTER_DROP then
    remote_shadow_valid := false;
  end;

  -- the earlier policy dropped only the rest of a partly sent chunk
  if FLUSH_ALL_QUEUED then
    clear_chunks(remote_queue, remote_count);
  elsif remote_head_sent then
    pop_chunk(remote_queue, remote_count);
  end;
  remote_head_sent := false;

  -- excused: issued chunks, and flushed ones under the rule
  for s := 0 to WINDOW-1 do
    if slots[s].used & slots[s].mask[1] & (slots[s].owed[1] | (FLUSH_ALL_QUEUED & EXCUSE_FLUSHED)) then
      slots[s].mask[1] := false;
      slots[s].owed[1] := false;
      slots[s].excused := true;
    end;
  end;
end;

-- resets
rule "d2d reset"
  link_resets_left > 0 & !d2d_reset
==>
begin
  link_resets_left := link_resets_left - 1;
  d2d_reset := true;
  if link_d2d then
    link_falls(false);
  end;
end;

rule "d2d reset ends"
  d2d_reset
==>
begin
  d2d_reset := false;
end;

rule "core reset"
  core_resets_left > 0 & !core_reset
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset := true;
  core_reset_unseen := true;
  epoch := !epoch;
  router_reset();

  -- the local die resets with the router
  die_state[0] := false;
  die_epoch[0] := epoch;
  pending_tokens[0] := 0;
end;

rule "d2d side sees core reset"
  core_reset_unseen
==>
begin
  core_reset_unseen := false;
  if link_d2d then
    link_falls(true);
  else
    cleanup_pending := true;
  end;
end;

-- the state clear pass is folded into the end of core reset
rule "core reset ends"
  core_reset & !core_reset_unseen
==>
begin
  core_reset := false;
end;

-- no more resets, so that a state that needs one to move on shows as a deadlock
rule "no more resets"
  link_resets_left > 0 | core_resets_left > 0
==>
begin
  link_resets_left := 0;
  core_resets_left := 0;
end;

-- ownership of the adapter's buffer space
invariant "credits conserved while the link is up"
  (link_core & link_d2d & announced & !cleanup_pending)
  -> credits + fifo_count + buffer_count + credits_in_flight = BUFFER_FLITS;

invariant "no flit in the adapter while the link is down"
  (!link_d2d & DISCARD_ON_ANY_FALL) -> buffer_count = 0;

liveness "every chunk retires"
  in_window = 0;
