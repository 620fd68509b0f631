-- Claim pipeline model

-- QPs 0 and 1 share index word 0 (lanes 0 and 1), QP 2 sits in word 1 (lane 0).
-- Lane 2 of each word belongs to no modelled QP and must never change.
-- Indices count modulo 4, and the driver posts at most 2 buffers on QPs 0
-- and 1. QP 2 takes doorbells and ring reads but no claims, which keeps the
-- state space small and still puts ops on another word between two ops on
-- word 0. A doorbell enters the buffer in the cycle it is rung if there is
-- room, so the port handshake is left to the message model. A register file
-- read of a word written at the same edge returns an undefined word.

const
  AGE_LIMIT: 4;
  QUEUE_DEPTH: 2;
  DOORBELL_SLOTS: 2;

type
  qp_t: 0..2;
  word_t: 0..1;
  lane_t: 0..2;
  index_t: 0..3;
  wait_t: 0..AGE_LIMIT+1;
  count_t: 0..DOORBELL_SLOTS;
  slot_t: 0..DOORBELL_SLOTS-1;
  kind_t: enum { CLAIM, DOORBELL, RING_READ, RING_WRITE };
  file_t: enum { PRODUCER, CONSUMER };
  lanes_t: array [lane_t] of index_t;
  op_t: record
    valid: boolean;
    kind: kind_t;
    qp: qp_t;
    file: file_t;
    value: index_t;
  end;
  doorbell_t: record
    qp: qp_t;
    value: index_t;
  end;

var
  -- register files
  producer_file: array [word_t] of lanes_t;
  consumer_file: array [word_t] of lanes_t;

  -- pipeline
  s1: op_t;
  s2: op_t;
  s2_forward: boolean;
  read_producer: lanes_t;
  read_consumer: lanes_t;
  forward_producer: lanes_t;
  forward_consumer: lanes_t;

  -- side operations
  doorbell_fifo: array [slot_t] of doorbell_t;
  doorbell_count: count_t;
  doorbell_wait: wait_t;
  ring_pending: op_t;
  ring_wait: wait_t;

  -- environment
  ring_busy: boolean;
  qp1_active: boolean;
  host_producer: array [qp_t] of index_t;

  -- reference state
  spec_producer: array [word_t] of lanes_t;
  spec_consumer: array [word_t] of lanes_t;

function WordOf(qp: qp_t): word_t;
begin
  if qp = 2 then return 1; else return 0; endif;
end;

function LaneOf(qp: qp_t): lane_t;
begin
  if qp = 1 then return 1; else return 0; endif;
end;

function Posted(qp: qp_t): index_t;
begin
  return (host_producer[qp] + 4 - spec_consumer[WordOf(qp)][LaneOf(qp)]) % 4;
end;

procedure ClearOp(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.qp;
  undefine op.file;
  undefine op.value;
end;

function QpBusy(qp: qp_t): boolean;
begin
  if s1.valid & s1.qp = qp then return true; endif;
  if s2.valid & s2.qp = qp then return true; endif;
  for i: slot_t do
    if i < doorbell_count & doorbell_fifo[i].qp = qp then return true; endif;
  endfor;
  return false;
end;

-- execute the op in stage 2 and check it against the reference
procedure Execute(var write_producer: boolean; var write_consumer: boolean;
                  var new_producer: lanes_t; var new_consumer: lanes_t);
var
  word: word_t;
  lane: lane_t;
  available: boolean;
begin
  word := WordOf(s2.qp);
  lane := LaneOf(s2.qp);

  -- take the forwarded word or the register file output
  for l: lane_t do
    if s2_forward then
      assert !isundefined(forward_producer[l]) & !isundefined(forward_consumer[l]) "forwarded word is incomplete";
      new_producer[l] := forward_producer[l];
      new_consumer[l] := forward_consumer[l];
    else
      assert !isundefined(read_producer[l]) & !isundefined(read_consumer[l]) "op uses a corrupted register file read";
      new_producer[l] := read_producer[l];
      new_consumer[l] := read_consumer[l];
    endif;
  endfor;
  assert new_producer = spec_producer[word] & new_consumer = spec_consumer[word] "stale or corrupted index word";

  -- apply the op
  switch s2.kind
  case CLAIM:
    available := new_producer[lane] != new_consumer[lane];
    if available then
      assert Posted(s2.qp) != 0 "claim of a buffer that was never posted";
      new_consumer[lane] := (new_consumer[lane] + 1) % 4;
    endif;
    write_consumer := true;
  case DOORBELL:
    new_producer[lane] := s2.value;
    write_producer := true;
  case RING_WRITE:
    if s2.file = PRODUCER then
      new_producer[lane] := s2.value;
      write_producer := true;
    else
      new_consumer[lane] := s2.value;
      write_consumer := true;
    endif;
    ring_busy := false;
  case RING_READ:
    ring_busy := false;
  endswitch;

  -- update the reference, one lane only
  switch s2.kind
  case CLAIM:
    if spec_producer[word][lane] != spec_consumer[word][lane] then
      spec_consumer[word][lane] := (spec_consumer[word][lane] + 1) % 4;
    endif;
  case DOORBELL:
    spec_producer[word][lane] := s2.value;
  case RING_WRITE:
    if s2.file = PRODUCER then
      spec_producer[word][lane] := s2.value;
    else
      spec_consumer[word][lane] := s2.value;
    endif;
  else
  endswitch;
  assert new_producer = spec_producer[word] & new_consumer = spec_consumer[word] "neighbour lane changed";
end;

-- one clock cycle
procedure Cycle(claim_choice: 0..2; doorbell_choice: 0..5; ring_choice: 0..7);
var
  write_producer: boolean;
  write_consumer: boolean;
  new_producer: lanes_t;
  new_consumer: lanes_t;
  next_read_producer: lanes_t;
  next_read_consumer: lanes_t;
  ring_expired: boolean;
  doorbell_expired: boolean;
  claim_ready: boolean;
  select_ring: boolean;
  select_doorbell: boolean;
  next_op: op_t;
  qp: qp_t;
  posts: 0..3;
begin
  write_producer := false;
  write_consumer := false;
  undefine new_producer;
  undefine new_consumer;
  ClearOp(next_op);

  -- stage 2
  if s2.valid then
    Execute(write_producer, write_consumer, new_producer, new_consumer);
  endif;

  -- register file read for stage 1, before this edge's write
  if s1.valid & write_producer & WordOf(s1.qp) = WordOf(s2.qp) then
    undefine next_read_producer;
  elsif s1.valid then
    next_read_producer := producer_file[WordOf(s1.qp)];
  else
    undefine next_read_producer;
  endif;
  if s1.valid & write_consumer & WordOf(s1.qp) = WordOf(s2.qp) then
    undefine next_read_consumer;
  elsif s1.valid then
    next_read_consumer := consumer_file[WordOf(s1.qp)];
  else
    undefine next_read_consumer;
  endif;

  -- register file write, one lane
  if write_producer then
    producer_file[WordOf(s2.qp)][LaneOf(s2.qp)] := new_producer[LaneOf(s2.qp)];
  endif;
  if write_consumer then
    consumer_file[WordOf(s2.qp)][LaneOf(s2.qp)] := new_consumer[LaneOf(s2.qp)];
  endif;

  -- arbitrate the slot
  ring_expired := ring_pending.valid & ring_wait >= AGE_LIMIT;
  doorbell_expired := doorbell_count > 0 & doorbell_wait >= AGE_LIMIT;
  claim_ready := !ring_expired & !doorbell_expired;
  select_ring := false;
  select_doorbell := false;
  if ring_expired then
    select_ring := true;
  elsif doorbell_expired then
    select_doorbell := true;
  elsif claim_choice != 2 & claim_ready then
    next_op.valid := true;
    next_op.kind := CLAIM;
    next_op.qp := claim_choice;
  elsif ring_pending.valid then
    select_ring := true;
  elsif doorbell_count > 0 then
    select_doorbell := true;
  endif;
  if select_ring then
    next_op := ring_pending;
  endif;
  if select_doorbell then
    next_op.valid := true;
    next_op.kind := DOORBELL;
    next_op.qp := doorbell_fifo[0].qp;
    next_op.value := doorbell_fifo[0].value;
  endif;

  -- age the waiting side ops
  if ring_pending.valid & !select_ring then
    assert ring_wait < AGE_LIMIT "ring op starved";
    ring_wait := ring_wait + 1;
  else
    ring_wait := 0;
  endif;
  if doorbell_count > 0 & !select_doorbell then
    assert doorbell_wait < AGE_LIMIT + 1 "doorbell starved";
    doorbell_wait := doorbell_wait + 1;
  else
    doorbell_wait := 0;
  endif;
  if select_ring then
    ClearOp(ring_pending);
  endif;

  -- doorbell buffer
  if select_doorbell then
    if doorbell_count = 2 then
      doorbell_fifo[0] := doorbell_fifo[1];
    endif;
    undefine doorbell_fifo[doorbell_count - 1];
    doorbell_count := doorbell_count - 1;
  endif;

  -- driver posts buffers and rings a doorbell, taken while the buffer has room
  if doorbell_choice != 0 & doorbell_count < DOORBELL_SLOTS then
    qp := (doorbell_choice - 1) / 2;
    posts := (doorbell_choice - 1) % 2 + 1;
    if qp = 2 then
      host_producer[qp] := (host_producer[qp] + 1) % 4;
      doorbell_fifo[doorbell_count].qp := qp;
      doorbell_fifo[doorbell_count].value := host_producer[qp];
      doorbell_count := doorbell_count + 1;
    elsif (qp != 1 | qp1_active) & Posted(qp) + posts <= QUEUE_DEPTH then
      host_producer[qp] := (host_producer[qp] + posts) % 4;
      doorbell_fifo[doorbell_count].qp := qp;
      doorbell_fifo[doorbell_count].value := host_producer[qp];
      doorbell_count := doorbell_count + 1;
    endif;
  endif;

  -- ring access, one outstanding
  -- A read checks the whole word at stage 2, so only its word matters here.
  if ring_choice >= 1 & ring_choice <= 2 & !ring_busy then
    ring_busy := true;
    ring_pending.valid := true;
    ring_pending.kind := RING_READ;
    if ring_choice = 1 then ring_pending.qp := 0; else ring_pending.qp := 2; endif;
    ring_pending.file := PRODUCER;
    undefine ring_pending.value;
  endif;
  -- Ring writes go to the consumer index only, which claims to the neighbour
  -- write too. Doorbells take the same path into the producer file.
  if ring_choice >= 3 & ring_choice <= 6 & !ring_busy & !qp1_active then
    ring_busy := true;
    ring_pending.valid := true;
    ring_pending.kind := RING_WRITE;
    ring_pending.qp := 1;
    ring_pending.file := CONSUMER;
    ring_pending.value := ring_choice - 3;
  endif;

  -- QP 1 is torn down when nothing of it is in flight, and brought up empty
  if ring_choice = 7 & qp1_active & !QpBusy(1) & claim_choice != 1 then
    qp1_active := false;
    undefine host_producer[1];
  elsif ring_choice = 7 & !qp1_active & !ring_busy & spec_producer[0][1] = spec_consumer[0][1] then
    qp1_active := true;
    host_producer[1] := spec_producer[0][1];
  endif;

  -- advance the pipeline
  s2_forward := s1.valid & s2.valid & WordOf(s1.qp) = WordOf(s2.qp);
  if s2_forward then
    forward_producer := new_producer;
    forward_consumer := new_consumer;
  else
    undefine forward_producer;
    undefine forward_consumer;
  endif;
  s2 := s1;
  s1 := next_op;
  read_producer := next_read_producer;
  read_consumer := next_read_consumer;
end;

startstate
begin
  for w: word_t do
    for l: lane_t do
      producer_file[w][l] := 0;
      consumer_file[w][l] := 0;
      spec_producer[w][l] := 0;
      spec_consumer[w][l] := 0;
    endfor;
  endfor;
  ClearOp(s1);
  ClearOp(s2);
  s2_forward := false;
  undefine read_producer;
  undefine read_consumer;
  undefine forward_producer;
  undefine forward_consumer;
  undefine doorbell_fifo;
  doorbell_count := 0;
  doorbell_wait := 0;
  ClearOp(ring_pending);
  ring_wait := 0;
  ring_busy := false;
  qp1_active := true;
  for q: qp_t do
    host_producer[q] := 0;
  endfor;
endstartstate;

-- Each rule is one clock edge with the inputs of that cycle. Choices that
-- would change nothing are cut by the guard to keep duplicate successors down.
ruleset claim_choice: 0..2; doorbell_choice: 0..5; ring_choice: 0..7 do
  rule "clock"
    (claim_choice != 1 | qp1_active)
    & (doorbell_choice = 0
       | (doorbell_count < DOORBELL_SLOTS & doorbell_choice = 5)
       | (doorbell_count < DOORBELL_SLOTS
          & doorbell_choice <= 4
          & ((doorbell_choice - 1) / 2 != 1 | qp1_active)
          & Posted((doorbell_choice - 1) / 2) + (doorbell_choice - 1) % 2 + 1 <= QUEUE_DEPTH))
    & (ring_choice = 0
       | (ring_choice <= 2 & !ring_busy)
       | (ring_choice <= 6 & !ring_busy & !qp1_active)
       | (ring_choice = 7 & qp1_active & !QpBusy(1) & claim_choice != 1)
       | (ring_choice = 7 & !qp1_active & !ring_busy & spec_producer[0][1] = spec_consumer[0][1]))
  ==>
  begin
    Cycle(claim_choice, doorbell_choice, ring_choice);
  endrule;
endruleset;
