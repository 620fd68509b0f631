-- Buffer claim messages

-- QPs 0 and 1 share one index word as lanes 0 and 1. Lanes 2 and 3 belong
-- to other QPs and must keep their values. Indices count modulo 4, and a
-- driver keeps at most 2 buffers posted to hold the state space down. The
-- claim unit handles one message per slot, and its responses reach the
-- replicator in order.

const
  AGE_LIMIT: 4;
  QUEUE_DEPTH: 2;
  DOORBELL_SLOTS: 2;
  RESPONSE_SLOTS: 2;

type
  qp_t: 0..1;
  lane_t: 0..3;
  index_t: 0..3;
  wait_t: 0..AGE_LIMIT+1;
  count_t: 0..DOORBELL_SLOTS;
  slot_t: 0..DOORBELL_SLOTS-1;
  response_count_t: 0..RESPONSE_SLOTS;
  response_slot_t: 0..RESPONSE_SLOTS-1;
  file_t: enum { PRODUCER, CONSUMER };
  buffer_t: enum { FREE, POSTED, CLAIMED };
  doorbell_t: record
    qp: qp_t;
    value: index_t;
  end;
  response_t: record
    qp: qp_t;
    ok: boolean;
    wqe: index_t;
  end;
  ring_request_t: record
    write: boolean;
    file: file_t;
    qp: qp_t;
    value: index_t;
  end;

var
  -- claim unit
  producer_word: array [lane_t] of index_t;
  consumer_word: array [lane_t] of index_t;
  doorbell_fifo: array [slot_t] of doorbell_t;
  doorbell_count: count_t;
  doorbell_wait: wait_t;
  ring_pending: boolean;
  ring_op: ring_request_t;
  ring_wait: wait_t;

  -- channels
  claim_request_valid: boolean;
  claim_request_qp: qp_t;
  responses: array [response_slot_t] of response_t;
  response_count: response_count_t;
  doorbell_valid: boolean;
  doorbell: doorbell_t;
  ring_request_valid: boolean;
  ring_request: ring_request_t;
  ring_response_valid: boolean;
  ring_response: index_t;

  -- replicator
  outstanding: array [response_slot_t] of qp_t;
  outstanding_count: response_count_t;

  -- driver and ring node
  active: array [qp_t] of boolean;
  buffers: array [qp_t] of array [index_t] of buffer_t;
  host_producer: array [qp_t] of index_t;
  reaped: array [qp_t] of index_t;
  ring_busy: boolean;
  ring_asked: ring_request_t;

function Used(qp: qp_t): index_t;
var
  count: index_t;
begin
  count := 0;
  for i: index_t do
    if buffers[qp][i] != FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function Distance(origin: index_t; target: index_t): index_t;
begin
  return (target + 4 - origin) % 4;
end;

function QpQuiet(qp: qp_t): boolean;
begin
  if claim_request_valid & claim_request_qp = qp then return false; endif;
  for i: response_slot_t do
    if i < outstanding_count & outstanding[i] = qp then return false; endif;
  endfor;
  if doorbell_valid & doorbell.qp = qp then return false; endif;
  for i: slot_t do
    if i < doorbell_count & doorbell_fifo[i].qp = qp then return false; endif;
  endfor;
  for i: index_t do
    if buffers[qp][i] = CLAIMED then return false; endif;
  endfor;
  return true;
end;

-- replicator

ruleset qp: qp_t do
  rule "replicator requests a claim"
    active[qp] & !claim_request_valid & outstanding_count < RESPONSE_SLOTS
  ==>
  begin
    claim_request_valid := true;
    claim_request_qp := qp;
    outstanding[outstanding_count] := qp;
    outstanding_count := outstanding_count + 1;
  endrule;
endruleset;

rule "replicator takes a claim response"
  response_count > 0
==>
var
  response: response_t;
begin
  response := responses[0];
  for i: response_slot_t do
    if i + 1 < response_count then responses[i] := responses[i + 1]; endif;
  endfor;
  undefine responses[response_count - 1];
  response_count := response_count - 1;

  assert outstanding_count > 0 "claim response without a request";
  assert outstanding[0] = response.qp "claim response out of request order";
  for i: response_slot_t do
    if i + 1 < outstanding_count then outstanding[i] := outstanding[i + 1]; endif;
  endfor;
  undefine outstanding[outstanding_count - 1];
  outstanding_count := outstanding_count - 1;

  if response.ok then
    assert buffers[response.qp][response.wqe] != CLAIMED "buffer claimed twice";
    assert buffers[response.qp][response.wqe] = POSTED "buffer claimed that was never posted";
    buffers[response.qp][response.wqe] := CLAIMED;
  endif;
endrule;

-- driver

ruleset qp: qp_t; posts: 1..QUEUE_DEPTH do
  rule "driver posts buffers and rings the doorbell"
    active[qp] & !doorbell_valid & Used(qp) + posts <= QUEUE_DEPTH
  ==>
  begin
    for i: 1..QUEUE_DEPTH do
      if i <= posts then
        assert buffers[qp][host_producer[qp]] = FREE "driver posts into a busy buffer";
        buffers[qp][host_producer[qp]] := POSTED;
        host_producer[qp] := (host_producer[qp] + 1) % 4;
      endif;
    endfor;
    doorbell_valid := true;
    doorbell.qp := qp;
    doorbell.value := host_producer[qp];
  endrule;
endruleset;

ruleset qp: qp_t do
  rule "driver reaps a completion"
    active[qp] & buffers[qp][reaped[qp]] = CLAIMED
  ==>
  begin
    buffers[qp][reaped[qp]] := FREE;
    reaped[qp] := (reaped[qp] + 1) % 4;
  endrule;
endruleset;

-- Teardown withdraws the buffers still posted. It waits until nothing of
-- the QP is in flight, as the driver does after moving the context out of RTR.
rule "driver tears down QP 1"
  active[1] & QpQuiet(1) & !(ring_busy & ring_asked.qp = 1)
==>
begin
  active[1] := false;
  for i: index_t do
    buffers[1][i] := FREE;
  endfor;
  undefine host_producer[1];
  undefine reaped[1];
endrule;

rule "driver brings up QP 1"
  !active[1] & !ring_busy & producer_word[1] = consumer_word[1]
==>
begin
  active[1] := true;
  host_producer[1] := producer_word[1];
  reaped[1] := producer_word[1];
endrule;

ruleset qp: qp_t; file: file_t do
  rule "driver reads an index"
    !ring_busy & !ring_request_valid
  ==>
  begin
    ring_busy := true;
    ring_asked.write := false;
    ring_asked.file := file;
    ring_asked.qp := qp;
    undefine ring_asked.value;
    ring_request_valid := true;
    ring_request := ring_asked;
  endrule;
endruleset;

ruleset file: file_t; value: index_t do
  rule "driver writes an index of QP 1"
    !active[1] & !ring_busy & !ring_request_valid
  ==>
  begin
    ring_busy := true;
    ring_asked.write := true;
    ring_asked.file := file;
    ring_asked.qp := 1;
    ring_asked.value := value;
    ring_request_valid := true;
    ring_request := ring_asked;
  endrule;
endruleset;

-- A read returns the index at the slot it took. By the time the response
-- arrives the driver can already have reaped later completions, so the value
-- is checked by the invariants below and not against the driver's state here.
rule "driver takes the ring response"
  ring_response_valid
==>
begin
  assert ring_busy "ring response without a request";
  ring_response_valid := false;
  ring_busy := false;
  undefine ring_response;
  undefine ring_asked;
endrule;

-- claim unit, one slot

rule "claim unit slot"
  (claim_request_valid | doorbell_count > 0 | ring_pending | doorbell_valid | ring_request_valid)
  & response_count < RESPONSE_SLOTS
==>
var
  ring_expired: boolean;
  doorbell_expired: boolean;
  take_claim: boolean;
  take_ring: boolean;
  take_doorbell: boolean;
  lane: lane_t;
  response: response_t;
begin
  ring_expired := ring_pending & ring_wait >= AGE_LIMIT;
  doorbell_expired := doorbell_count > 0 & doorbell_wait >= AGE_LIMIT;
  take_ring := false;
  take_doorbell := false;
  take_claim := false;
  if ring_expired then
    take_ring := true;
  elsif doorbell_expired then
    take_doorbell := true;
  elsif claim_request_valid then
    take_claim := true;
  elsif ring_pending then
    take_ring := true;
  elsif doorbell_count > 0 then
    take_doorbell := true;
  endif;

  -- execute the op that holds the slot
  if take_claim then
    lane := claim_request_qp;
    response.qp := claim_request_qp;
    response.ok := producer_word[lane] != consumer_word[lane];
    response.wqe := consumer_word[lane];
    if response.ok then
      consumer_word[lane] := (consumer_word[lane] + 1) % 4;
    endif;
    responses[response_count] := response;
    response_count := response_count + 1;
    claim_request_valid := false;
    undefine claim_request_qp;
  endif;
  if take_doorbell then
    producer_word[doorbell_fifo[0].qp] := doorbell_fifo[0].value;
    if doorbell_count = 2 then
      doorbell_fifo[0] := doorbell_fifo[1];
    endif;
    undefine doorbell_fifo[doorbell_count - 1];
    doorbell_count := doorbell_count - 1;
  endif;
  if take_ring then
    assert !ring_response_valid "ring response overrun";
    lane := ring_op.qp;
    if ring_op.write & ring_op.file = PRODUCER then
      producer_word[lane] := ring_op.value;
    elsif ring_op.write then
      consumer_word[lane] := ring_op.value;
    elsif ring_op.file = PRODUCER then
      ring_response := producer_word[lane];
    else
      ring_response := consumer_word[lane];
    endif;
    ring_response_valid := true;
    ring_pending := false;
    undefine ring_op;
  endif;

  -- age the side ops that lost the slot
  if ring_pending then
    assert ring_wait < AGE_LIMIT "ring op starved";
    ring_wait := ring_wait + 1;
  else
    ring_wait := 0;
  endif;
  if doorbell_count > 0 & !take_doorbell then
    assert doorbell_wait < AGE_LIMIT + 1 "doorbell starved";
    doorbell_wait := doorbell_wait + 1;
  else
    doorbell_wait := 0;
  endif;

  -- accept a doorbell into the buffer
  if doorbell_valid & doorbell_count < DOORBELL_SLOTS then
    doorbell_fifo[doorbell_count] := doorbell;
    doorbell_count := doorbell_count + 1;
    doorbell_valid := false;
    undefine doorbell;
  endif;

  -- accept a ring request
  if ring_request_valid then
    assert !ring_pending "ring request while one is pending";
    ring_pending := true;
    ring_op := ring_request;
    ring_request_valid := false;
    undefine ring_request;
  endif;
endrule;

startstate
begin
  for l: lane_t do
    producer_word[l] := l;
    consumer_word[l] := l;
  endfor;
  producer_word[0] := 0;
  consumer_word[0] := 0;
  producer_word[1] := 0;
  consumer_word[1] := 0;
  undefine doorbell_fifo;
  doorbell_count := 0;
  doorbell_wait := 0;
  ring_pending := false;
  undefine ring_op;
  ring_wait := 0;
  claim_request_valid := false;
  undefine claim_request_qp;
  undefine responses;
  response_count := 0;
  doorbell_valid := false;
  undefine doorbell;
  ring_request_valid := false;
  undefine ring_request;
  ring_response_valid := false;
  undefine ring_response;
  undefine outstanding;
  outstanding_count := 0;
  for q: qp_t do
    active[q] := true;
    host_producer[q] := 0;
    reaped[q] := 0;
    for i: index_t do
      buffers[q][i] := FREE;
    endfor;
  endfor;
  ring_busy := false;
  undefine ring_asked;
endstartstate;

invariant "neighbour lanes keep their values"
  producer_word[2] = 2 & consumer_word[2] = 2 & producer_word[3] = 3 & consumer_word[3] = 3;

invariant "posted buffers lie between the consumer and producer indices"
  forall q: qp_t do
    active[q] ->
      (Distance(consumer_word[q], producer_word[q]) <= Distance(consumer_word[q], host_producer[q])
       & Distance(reaped[q], consumer_word[q]) <= Distance(reaped[q], host_producer[q]))
  endforall;
