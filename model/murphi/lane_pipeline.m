-- One merge lane, cycle by cycle: ingress and declaration queues, E0 to E2, write slot and release read

const
  -- 0 is the design. A fault is a deliberate bug that the check must catch:
  -- 1 a read at the edge of a write to its word keeps the macro's old data,
  -- 2 a result moving into E2 misses the write of that edge,
  -- 3 in A1 a declaration yields while three results wait, even to no merge.
  FAULT : 0;

  -- Held E1 and E2 take writes to their word. The model passes without this.
  HELD_SNOOP : true;

  QUEUE_DEPTH : 3;
  DECL_DEPTH : 2;
  RESULTS : 4;
  ARRIVALS_PER_CYCLE : 3;
  RELEASES : 4;

type
  buffer_t : 0..1;
  word_t : 0..1;
  sample_t : 0..1;
  mask_t : array [sample_t] of boolean;
  revision_t : enum { A0, A1 };

  record_t : record
    expected : mask_t;
    received : mask_t;
  end;

  -- after and drop are checker fields: the record this result must leave,
  -- folded in acceptance order, and whether it must be dropped
  result_t : record
    buffer : buffer_t;
    word : word_t;
    sample : sample_t;
    after : record_t;
    drop : boolean;
  end;

  -- one entry declares both rows of a quad column, so it takes two writes
  decl_t : record
    buffer : buffer_t;
    masks : array [word_t] of mask_t;
    next : word_t;
  end;

  stage_t : record
    valid : boolean;
    result : result_t;
    data : record_t;
  end;

var
  revision : revision_t;

  queue : array [0..QUEUE_DEPTH - 1] of result_t;
  queue_count : 0..QUEUE_DEPTH;
  decl_queue : array [0..DECL_DEPTH - 1] of decl_t;
  decl_count : 0..DECL_DEPTH;
  e1 : stage_t;
  e2 : stage_t;

  macro : array [buffer_t] of array [word_t] of record_t;
  declared : array [buffer_t] of array [word_t] of boolean;
  done : array [buffer_t] of array [word_t] of boolean;

  -- checker
  ghost : array [buffer_t] of array [word_t] of record_t;
  decl_pushed : array [buffer_t] of boolean;
  results_left : 0..RESULTS;

  -- inputs taken at the coming edge
  arrivals_now : 0..ARRIVALS_PER_CYCLE;
  last_arrival : 0..7;
  decl_now : array [buffer_t] of boolean;

function covers(outer : mask_t; inner : mask_t) : boolean;
begin
  for s : sample_t do
    if inner[s] & !outer[s] then
      return false;
    end;
  end;
  return true;
end;

function mask_of(code : 0..2) : mask_t;
var m : mask_t;
begin
  m[0] := code >= 1;
  m[1] := code = 2;
  return m;
end;

-- Each buffer has one quad column here, so the buffer names the entry's words
function decl_queued(b : buffer_t) : boolean;
begin
  for i : 0..DECL_DEPTH - 1 do
    if i < decl_count then
      if decl_queue[i].buffer = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function must_drop(is_declared : boolean; data : record_t; s : sample_t) : boolean;
begin
  return !is_declared | !data.expected[s] | data.received[s];
end;

function merged(data : record_t; s : sample_t) : record_t;
var next : record_t;
begin
  next := data;
  next.received[s] := true;
  return next;
end;

ruleset start_revision : revision_t do
  startstate "reset"
  begin
    revision := start_revision;
    undefine queue;
    queue_count := 0;
    undefine decl_queue;
    decl_count := 0;
    e1.valid := false;
    undefine e1.result;
    undefine e1.data;
    e2.valid := false;
    undefine e2.result;
    undefine e2.data;

    -- a macro powers up with any contents, and zero is as good as any
    for b : buffer_t do
      decl_pushed[b] := false;
      decl_now[b] := false;
      for w : word_t do
        declared[b][w] := false;
        done[b][w] := false;
        for s : sample_t do
          macro[b][w].expected[s] := false;
          macro[b][w].received[s] := false;
        end;
        undefine ghost[b][w];
      end;
    end;
    results_left := RESULTS;
    arrivals_now := 0;
    last_arrival := 0;
  end;
end;

-- Inputs fire between two cycle rules and belong to the edge between them.
-- A result may only come an edge after its declaration, which the arbiter
-- and the spine make sure of. Results of one edge enter the queue sorted by
-- buffer, word and sample, to keep the state space small.
ruleset b : buffer_t; w : word_t; s : sample_t do
  rule "result arrives"
    results_left > 0 & queue_count < QUEUE_DEPTH & arrivals_now < ARRIVALS_PER_CYCLE
    & decl_pushed[b] & !decl_now[b]
    & (arrivals_now = 0 | b * 4 + w * 2 + s >= last_arrival)
  ==>
  var incoming : result_t;
  begin
    incoming.buffer := b;
    incoming.word := w;
    incoming.sample := s;
    incoming.drop := must_drop(declared[b][w], ghost[b][w], s);
    if incoming.drop then
      incoming.after := ghost[b][w];
    else
      incoming.after := merged(ghost[b][w], s);
      ghost[b][w] := incoming.after;
    end;
    queue[queue_count] := incoming;
    queue_count := queue_count + 1;
    results_left := results_left - 1;
    arrivals_now := arrivals_now + 1;
    last_arrival := b * 4 + w * 2 + s;
  end;
end;

-- A declaration sets the declared bits of its pixels at once. Buffer 1 only
-- takes full masks, to keep the state space small.
ruleset b : buffer_t; mask0 : 0..2; mask1 : 0..2 do
  rule "declaration arrives"
    decl_count < DECL_DEPTH & !decl_pushed[b] & !decl_now[0] & !decl_now[1]
    & (b = 0 | (mask0 = 2 & mask1 = 2))
  ==>
  begin
    decl_queue[decl_count].buffer := b;
    decl_queue[decl_count].masks[0] := mask_of(mask0);
    decl_queue[decl_count].masks[1] := mask_of(mask1);
    decl_queue[decl_count].next := 0;
    for w : word_t do
      declared[b][w] := true;
      ghost[b][w].expected := mask_of(w = 0 ? mask0 : mask1);
      for s : sample_t do
        ghost[b][w].received[s] := false;
      end;
    end;
    decl_count := decl_count + 1;
    decl_pushed[b] := true;
    decl_now[b] := true;
  end;
end;

-- One clock cycle. release 0 is none, else the word that the release pointer
-- reads in this cycle.
ruleset release : 0..RELEASES do
  rule "cycle"
    release = 0
    | (declared[(release - 1) / 2][(release - 1) % 2] & done[(release - 1) / 2][(release - 1) % 2])
  ==>
  var
    three_waiting : boolean;
    e2_drop : boolean;
    e2_data : record_t;
    decl_wants : boolean;
    e2_wants : boolean;
    write_decl : boolean;
    write_merge : boolean;
    write_valid : boolean;
    write_buffer : buffer_t;
    write_word : word_t;
    write_data : record_t;
    e2_moves : boolean;
    e2_free : boolean;
    e1_moves : boolean;
    e1_free : boolean;
    e0_moves : boolean;
    release_buffer : buffer_t;
    release_word : word_t;
    old : array [buffer_t] of array [word_t] of record_t;
    head : result_t;
  begin
    old := macro;
    three_waiting := queue_count >= 3;

    -- E2 merge and drop checks
    e2_drop := false;
    e2_wants := false;
    if e2.valid then
      e2_drop := must_drop(declared[e2.result.buffer][e2.result.word], e2.data, e2.result.sample);
      e2_wants := !e2_drop;
      if e2_wants then
        e2_data := merged(e2.data, e2.result.sample);
      end;
    end;

    -- Write slot
    decl_wants := decl_count > 0;
    if revision = A1 & three_waiting & e2_wants then
      write_merge := true;
    else
      write_merge := e2_wants & !decl_wants;
    end;
    write_decl := decl_wants & !write_merge & !(FAULT = 3 & revision = A1 & three_waiting);
    write_valid := write_decl | write_merge;
    if write_decl then
      write_buffer := decl_queue[0].buffer;
      write_word := decl_queue[0].next;
      write_data.expected := decl_queue[0].masks[write_word];
      for s : sample_t do
        write_data.received[s] := false;
      end;
    elsif write_merge then
      write_buffer := e2.result.buffer;
      write_word := e2.result.word;
      write_data := e2_data;
      assert !e2.result.drop "result merged that must be dropped";
      assert write_data = e2.result.after "record written differs from its declaration and accepted results";
    end;
    if e2.valid & e2_drop then
      assert e2.result.drop "result dropped that must be merged";
    end;

    -- Stage moves
    e2_moves := e2.valid & (e2_drop | write_merge);
    e2_free := !e2.valid | e2_moves;
    e1_moves := e1.valid & e2_free;
    e1_free := !e1.valid | e1_moves;
    e0_moves := queue_count > 0 & e1_free & release = 0 & !decl_queued(queue[0].buffer);

    -- Deadlock check: every stage and queue waits only on another one that
    -- moves, so a lane that holds work must move in every cycle. The work is
    -- finite, so this also rules out a livelock.
    assert (queue_count = 0 & decl_count = 0 & !e1.valid & !e2.valid)
           | write_valid | e2_moves | e1_moves | e0_moves | release != 0
      "lane holds work and nothing moves";

    -- Macro write at the edge
    if write_valid then
      macro[write_buffer][write_word] := write_data;
      if covers(write_data.received, write_data.expected) then
        done[write_buffer][write_word] := true;
      end;
    end;
    if write_decl then
      if decl_queue[0].next = 0 then
        decl_queue[0].next := 1;
      else
        for i : 0..DECL_DEPTH - 1 do
          if i < DECL_DEPTH - 1 then
            decl_queue[i] := decl_queue[i + 1];
          end;
        end;
        undefine decl_queue[DECL_DEPTH - 1];
        decl_count := decl_count - 1;
      end;
    end;

    -- E2 register: a moving E1, or a held E2, takes the write of this edge
    if e1_moves then
      e2.valid := true;
      e2.result := e1.result;
      e2.data := e1.data;
      if FAULT != 2 & write_valid & write_buffer = e1.result.buffer & write_word = e1.result.word then
        e2.data := write_data;
      end;
    elsif e2.valid & !e2_moves then
      if HELD_SNOOP & write_valid & write_buffer = e2.result.buffer & write_word = e2.result.word then
        e2.data := write_data;
      end;
    else
      e2.valid := false;
      undefine e2.result;
      undefine e2.data;
    end;

    -- E1: the read of this edge returns the old word, so a write to the same
    -- word at the same edge is taken instead
    if e0_moves then
      head := queue[0];
      e1.valid := true;
      e1.result := head;
      e1.data := old[head.buffer][head.word];
      if FAULT != 1 & write_valid & write_buffer = head.buffer & write_word = head.word then
        e1.data := write_data;
      end;
      for i : 0..QUEUE_DEPTH - 1 do
        if i < QUEUE_DEPTH - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    elsif e1.valid & !e1_moves then
      if HELD_SNOOP & write_valid & write_buffer = e1.result.buffer & write_word = e1.result.word then
        e1.data := write_data;
      end;
    else
      e1.valid := false;
      undefine e1.result;
      undefine e1.data;
    end;

    -- Release read, ahead of E0 on the read slot
    if release != 0 then
      release_buffer := (release - 1) / 2;
      release_word := (release - 1) % 2;
      assert old[release_buffer][release_word] = ghost[release_buffer][release_word]
        "released record differs from its declaration and accepted results";
      declared[release_buffer][release_word] := false;
      done[release_buffer][release_word] := false;

      -- The released word is never read again, so the model clears it and
      -- its checker copy to keep finished records out of the state.
      for s : sample_t do
        macro[release_buffer][release_word].expected[s] := false;
        macro[release_buffer][release_word].received[s] := false;
        ghost[release_buffer][release_word].expected[s] := false;
        ghost[release_buffer][release_word].received[s] := false;
      end;
    end;

    arrivals_now := 0;
    last_arrival := 0;
    for b : buffer_t do
      decl_now[b] := false;
    end;
  end;
end;

invariant "done only when every expected sample is in"
  forall b : buffer_t do
    forall w : word_t do
      (declared[b][w] & done[b][w]) -> covers(ghost[b][w].received, ghost[b][w].expected)
    end
  end;
