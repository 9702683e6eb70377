-- Credit-pool bank pipeline

const
  WORDS: 2;
  NUM_VC: 1;
  COUNTER_MAX: 3;
  UPDATE_MAX: 2;
  RETURN_DEPTH: 2;

type
  Word: 0..WORDS-1;
  Vc: 0..NUM_VC-1;
  Counter: 0..COUNTER_MAX;
  UpdateCount: 1..UPDATE_MAX;
  Data: array [Vc] of Counter;
  QueueIndex: 0..RETURN_DEPTH-1;
  QueueCount: 0..RETURN_DEPTH;

  Update: record
    valid: boolean;
    word: Word;
    vc: Vc;
    count: UpdateCount;
  end;

  ReadStage: record
    valid: boolean;
    is_return: boolean;
    known: boolean;
    word: Word;
    vc: Vc;
    count: UpdateCount;
    expect: Data;
  end;

  ModifyStage: record
    valid: boolean;
    is_return: boolean;
    word: Word;
    data: Data;
    lane: Data;
    expect: Data;
  end;

  WriteStage: record
    valid: boolean;
    word: Word;
    data: Data;
  end;

var
  -- register file and its registered read
  memory: array [Word] of Data;
  read_data: Data;

  -- tables
  known: array [Word] of boolean;
  pending: array [Word] of boolean;
  above: array [Word] of boolean;
  candidate_valid: boolean;
  candidate_word: Word;

  -- pipeline
  update_q: Update;
  s1: ReadStage;
  s2: ModifyStage;
  written: WriteStage;

  -- return queue towards the ring
  queue: array [QueueIndex] of Data;
  queue_used: QueueCount;
  outstanding: QueueCount;

  -- checker only: every word as if operations took effect at issue
  reference: array [Word] of Data;

function Saturate(a: Counter; b: Counter): Counter;
begin
  if a + b > COUNTER_MAX then
    return COUNTER_MAX;
  end;
  return a + b;
end;

function FirstPending(mask_above: boolean): Word;
begin
  for w: Word do
    if pending[w] & (!mask_above | above[w]) then
      return w;
    end;
  end;
  return 0;
end;

function AnyPendingAbove(): boolean;
begin
  return exists w: Word do pending[w] & above[w] end;
end;

function AnyPending(): boolean;
begin
  return exists w: Word do pending[w] end;
end;

function ZeroData(): Data;
var
  data: Data;
begin
  for v: Vc do
    data[v] := 0;
  end;
  return data;
end;

-- Start after reset with any stale word contents

ruleset stale: Counter do
  startstate
  begin
    for w: Word do
      for v: Vc do
        memory[w][v] := stale;
      end;
      known[w] := false;
      pending[w] := false;
      above[w] := true;
      reference[w] := ZeroData();
    end;
    undefine read_data;
    candidate_valid := false;
    undefine candidate_word;
    undefine update_q;
    update_q.valid := false;
    undefine s1;
    s1.valid := false;
    undefine s2;
    s2.valid := false;
    undefine written;
    written.valid := false;
    undefine queue;
    queue_used := 0;
    outstanding := 0;
  end;
end;

-- One clock cycle

procedure Clock(input: Update; ring_credit: boolean);
var
  return_issue: boolean;
  op_valid: boolean;
  op_word: Word;
  s1_hit: boolean;
  current: Data;
  write_data: Data;
  push: boolean;
  pop: boolean;
  next_s1: ReadStage;
  next_s2: ModifyStage;
  next_written: WriteStage;
  next_read: Data;
  next_candidate_valid: boolean;
  next_candidate_word: Word;
begin
  -- issue stage, update has priority
  return_issue := candidate_valid & !update_q.valid & outstanding < RETURN_DEPTH;
  op_valid := update_q.valid | return_issue;
  if update_q.valid then
    op_word := update_q.word;
  elsif return_issue then
    op_word := candidate_word;
  else
    undefine op_word;
  end;

  -- modify stage with bypass of the write one ahead
  if s2.valid then
    if written.valid & written.word = s2.word then
      current := written.data;
    else
      current := s2.data;
    end;
    for v: Vc do
      if s2.is_return then
        write_data[v] := 0;
      else
        write_data[v] := Saturate(current[v], s2.lane[v]);
      end;
    end;
    if s2.is_return then
      assert current = s2.expect "return carries the wrong credits";
    else
      assert write_data = s2.expect "update writes the wrong credits";
    end;
  else
    undefine current;
    undefine write_data;
  end;

  -- read stage, taking the write that lands on the sampling edge from its register
  undefine next_s2;
  next_s2.valid := s1.valid;
  if s1.valid then
    next_s2.is_return := s1.is_return;
    next_s2.word := s1.word;
    next_s2.expect := s1.expect;
    s1_hit := written.valid & written.word = s1.word;
    if s1_hit then
      next_s2.data := written.data;
    elsif s1.known then
      next_s2.data := read_data;
    else
      next_s2.data := ZeroData();
    end;
    for v: Vc do
      if !s1.is_return & s1.vc = v then
        next_s2.lane[v] := s1.count;
      else
        next_s2.lane[v] := 0;
      end;
    end;
  end;

  -- issue into the read stage and the reference
  undefine next_s1;
  next_s1.valid := op_valid;
  undefine next_read;
  if op_valid then
    next_s1.is_return := !update_q.valid;
    next_s1.known := known[op_word];
    next_s1.word := op_word;
    next_read := memory[op_word];
    if update_q.valid then
      next_s1.vc := update_q.vc;
      next_s1.count := update_q.count;
      reference[op_word][update_q.vc] := Saturate(reference[op_word][update_q.vc], update_q.count);
      next_s1.expect := reference[op_word];
    else
      next_s1.expect := reference[op_word];
      reference[op_word] := ZeroData();
    end;
  end;

  -- write stage
  undefine next_written;
  next_written.valid := s2.valid;
  if s2.valid then
    next_written.word := s2.word;
    next_written.data := write_data;
    memory[s2.word] := write_data;
    known[s2.word] := true;
  end;

  -- return queue
  push := s2.valid & s2.is_return;
  pop := queue_used > 0 & ring_credit;
  if pop then
    for i: QueueIndex do
      if i + 1 < queue_used then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_used := queue_used - 1;
    undefine queue[queue_used];
  end;
  if push then
    assert queue_used < RETURN_DEPTH "return queue overflow";
    queue[queue_used] := current;
    queue_used := queue_used + 1;
  end;
  if return_issue & !pop then
    outstanding := outstanding + 1;
  elsif !return_issue & pop then
    outstanding := outstanding - 1;
  end;

  -- return engine: candidate from the old pending bits and mask
  if AnyPending() then
    next_candidate_valid := !return_issue;
    if AnyPendingAbove() then
      next_candidate_word := FirstPending(true);
    else
      next_candidate_word := FirstPending(false);
    end;
  else
    next_candidate_valid := false;
  end;
  if return_issue then
    for w: Word do
      above[w] := w > candidate_word;
    end;
  end;
  if update_q.valid then
    pending[update_q.word] := true;
  elsif return_issue then
    pending[candidate_word] := false;
  end;
  candidate_valid := next_candidate_valid;
  if next_candidate_valid then
    candidate_word := next_candidate_word;
  else
    undefine candidate_word;
  end;

  -- advance
  s1 := next_s1;
  s2 := next_s2;
  written := next_written;
  read_data := next_read;
  update_q := input;
end;

ruleset ring_credit: boolean do

  rule "cycle without update"
    true
  ==>
  var
    input: Update;
  begin
    undefine input;
    input.valid := false;
    Clock(input, ring_credit);
  end;

  ruleset w: Word; v: Vc; count: UpdateCount do
    rule "cycle with update"
      true
    ==>
    var
      input: Update;
    begin
      input.valid := true;
      input.word := w;
      input.vc := v;
      input.count := count;
      Clock(input, ring_credit);
    end;
  end;

end;

-- Properties

invariant "held credits have a pending return"
  forall w: Word do
    (exists v: Vc do reference[w][v] != 0 end) -> pending[w]
  end;

invariant "returns issued fit the queue"
  queue_used <= outstanding & outstanding <= RETURN_DEPTH;

liveness "every credit can reach the ring"
  !update_q.valid & !s1.valid & !s2.valid & queue_used = 0
  & forall w: Word do
      forall v: Vc do reference[w][v] = 0 end
    end;
