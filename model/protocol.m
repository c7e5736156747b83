const
  PSN_MODULUS : 8;
  WINDOW_DEPTH : 4;
  WR_SLOTS : 2;
  MAX_PACKETS : 2;
  MAX_RETRIES : 1;
  DATA_CAPACITY : 1;
  ACK_CAPACITY : 2;
  CONTINUATION_CAPACITY : 2;
  TIMER_EVENT_CAPACITY : 2;
  ID_MODULUS : WR_SLOTS;

  -- false leaves the QP open at a fatal NAK until its continuation passes X
  FATAL_ENDS_QP_AT_NAK : true;

  -- false arms the timer and clears progress at every send to an idle QP,
  -- whatever timer pending holds
  SEND_CHECKS_TIMER_PENDING : true;

type
  psn_t : 0..PSN_MODULUS-1;
  distance_t : 0..PSN_MODULUS-1;
  offset_t : -PSN_MODULUS..PSN_MODULUS;
  bit_t : 0..WINDOW_DEPTH-1;
  slot_t : 0..WR_SLOTS-1;
  wr_count_t : 0..WR_SLOTS;
  packets_t : 1..MAX_PACKETS;
  id_t : 0..ID_MODULUS-1;
  copies_t : 0..DATA_CAPACITY;
  ack_slot_t : scalarset(ACK_CAPACITY);
  queue_index_t : 0..CONTINUATION_CAPACITY-1;
  timer_event_index_t : 0..TIMER_EVENT_CAPACITY-1;

  qp_state_t : enum { CLOSED, OPEN, IN_ERROR };
  ack_kind_t : enum { ACK, NAK, SACK, FATAL_NAK };
  continuation_kind_t : enum { CONT_RTX, CONT_FATAL };
  status_t : enum { DONE, RETRY_LIMIT, FATAL, FLUSHED };

  wr_record_t : record
    id : id_t;
    first : psn_t;
    count : packets_t;
  end;

  ack_message_t : record
    kind : ack_kind_t;
    cumulative : psn_t;
    first : psn_t;
    last : psn_t;
  end;

  continuation_t : record
    kind : continuation_kind_t;
    resume : psn_t;
  end;

var
  -- engine context of the QP
  qp_state : qp_state_t;
  base : psn_t;
  next_psn : psn_t;
  bitmap : array [bit_t] of boolean;
  records : array [slot_t] of wr_record_t;
  head : slot_t;
  wr_count : wr_count_t;
  retry : 0..MAX_RETRIES+1;
  progress : boolean;
  mark : boolean;
  timer_pending : boolean;

  -- timer scan, with an arming and its live deadline taken as one. a fresh
  -- flag is true when its deadline was armed at or after the last progress.
  deadline_armed : boolean;
  deadline_fresh : boolean;
  timer_events : 0..TIMER_EVENT_CAPACITY;
  event_fresh : array [timer_event_index_t] of boolean;

  -- timer event queue, continuation entries in order
  continuations : array [queue_index_t] of continuation_t;
  continuation_count : 0..CONTINUATION_CAPACITY;

  -- network
  in_flight : array [psn_t] of copies_t;
  duplicates : copies_t;
  acknowledgements : array [ack_slot_t] of ack_message_t;

  -- receiver
  expected : psn_t;
  held : array [psn_t] of boolean;
  fatal_sent : boolean;

  -- application and its own record of the WRs it posted
  quiet : boolean;
  next_id : id_t;
  oldest_id : id_t;
  posted : array [id_t] of wr_record_t;

function distance(origin : psn_t; target : psn_t) : distance_t;
begin
  return (target + PSN_MODULUS - origin) % PSN_MODULUS;
end;

function step(p : psn_t; n : offset_t) : psn_t;
begin
  return (p + n + PSN_MODULUS) % PSN_MODULUS;
end;

function outstanding(p : psn_t) : boolean;
begin
  return distance(base, p) < distance(base, next_psn);
end;

function within(p : psn_t) : boolean;
begin
  return distance(base, p) <= distance(base, next_psn);
end;

function acknowledged(p : psn_t) : boolean;
begin
  return bitmap[p % WINDOW_DEPTH];
end;

function any_acknowledged() : boolean;
begin
  return exists i : bit_t do bitmap[i] endexists;
end;

function packets_in_flight() : 0..PSN_MODULUS*DATA_CAPACITY;
var total : 0..PSN_MODULUS*DATA_CAPACITY;
begin
  total := duplicates;
  for p : psn_t do
    total := total + in_flight[p];
  endfor;
  return total;
end;

function ack_room() : boolean;
begin
  return exists s : ack_slot_t do isundefined(acknowledgements[s].kind) endexists;
end;

function network_empty() : boolean;
begin
  return packets_in_flight() = 0
         & forall s : ack_slot_t do isundefined(acknowledgements[s].kind) endforall;
end;

function record_end(slot : slot_t) : psn_t;
begin
  return step(records[slot].first, records[slot].count);
end;

function records_consistent() : boolean;
var slot : slot_t;
var previous_end : psn_t;
begin
  if wr_count = 0 then
    return true;
  endif;
  if distance(records[head].first, base) >= records[head].count then
    return false;
  endif;
  previous_end := records[head].first;
  for k := 0 to wr_count - 1 do
    slot := (head + k) % WR_SLOTS;
    if records[slot].first != previous_end then
      return false;
    endif;
    previous_end := record_end(slot);
  endfor;
  return previous_end = next_psn;
end;

function bitmap_true() : boolean;
var p : psn_t;
begin
  p := expected;
  while p != next_psn do
    if acknowledged(p) & !held[p] then
      return false;
    endif;
    p := step(p, 1);
  end;
  return true;
end;

function bitmap_inside_window() : boolean;
var used : array [bit_t] of boolean;
var p : psn_t;
begin
  for i : bit_t do
    used[i] := false;
  endfor;
  p := base;
  while p != next_psn do
    used[p % WINDOW_DEPTH] := true;
    p := step(p, 1);
  end;
  return forall i : bit_t do bitmap[i] -> used[i] endforall;
end;

-- whether the receiver still holds later packets once p is delivered
function held_after_delivery(p : psn_t) : boolean;
var first_missing : psn_t;
begin
  if p != expected then
    return true;
  endif;
  first_missing := step(expected, 1);
  while held[first_missing] do
    first_missing := step(first_missing, 1);
  end;
  return exists q : psn_t do
    held[q] & distance(expected, q) > distance(expected, first_missing)
  endexists;
end;

-- an ACK at base can no longer change the engine, because base only moves
-- forward and is never acknowledged, so it is dropped as if lost
function no_effect(kind : ack_kind_t; cumulative : psn_t) : boolean;
begin
  return qp_state = OPEN & kind = ACK & cumulative = base;
end;

procedure transmit(p : psn_t);
begin
  assert outstanding(p) "packet sent outside the window";
  if packets_in_flight() < DATA_CAPACITY then
    if distance(base, p) < distance(base, expected) then
      duplicates := duplicates + 1;
    else
      in_flight[p] := in_flight[p] + 1;
    endif;
  endif;
end;

procedure post_acknowledgement(kind : ack_kind_t; first : psn_t; last : psn_t);
begin
  if no_effect(kind, expected) then
    return;
  endif;
  for s : ack_slot_t do
    if isundefined(acknowledgements[s].kind) then
      acknowledgements[s].kind := kind;
      acknowledgements[s].cumulative := expected;
      if kind = SACK then
        acknowledgements[s].first := first;
        acknowledgements[s].last := last;
      endif;
      return;
    endif;
  endfor;
end;

procedure post_continuation(kind : continuation_kind_t; resume : psn_t);
begin
  assert continuation_count < CONTINUATION_CAPACITY "continuation posted without a reserved entry";
  continuations[continuation_count].kind := kind;
  if kind = CONT_RTX then
    continuations[continuation_count].resume := resume;
  endif;
  continuation_count := continuation_count + 1;
end;

-- messages and continuations that fall behind base are rewritten to base, or
-- their stale part dropped, which the engine treats in the same way. this keeps
-- the 3-bit PSNs of the model unambiguous, as the 2^23 half range does for the
-- 24-bit PSN.
procedure move_base(target : psn_t);
var shift : distance_t;
begin
  shift := distance(base, target);
  for s : ack_slot_t do
    if !isundefined(acknowledgements[s].kind) then
      if distance(base, acknowledgements[s].cumulative) < shift then
        acknowledgements[s].cumulative := target;
      endif;
      if acknowledgements[s].kind = SACK & !isundefined(acknowledgements[s].first) then
        if distance(base, acknowledgements[s].last) < shift then
          undefine acknowledgements[s].first;
          undefine acknowledgements[s].last;
        elsif distance(base, acknowledgements[s].first) < shift then
          acknowledgements[s].first := target;
        endif;
      endif;
    endif;
  endfor;
  for i : queue_index_t do
    if !isundefined(continuations[i].resume) then
      if distance(base, continuations[i].resume) < shift then
        undefine continuations[i].resume;
      endif;
    endif;
  endfor;
  base := target;

  for s : ack_slot_t do
    if !isundefined(acknowledgements[s].kind) then
      if no_effect(acknowledgements[s].kind, acknowledgements[s].cumulative) then
        undefine acknowledgements[s];
      endif;
    endif;
  endfor;
end;

-- a QP that is not open ignores acknowledgements, and the receiver is reset
-- when the QP reopens, so the network is emptied at once
procedure empty_network();
begin
  for p : psn_t do
    in_flight[p] := 0;
    held[p] := false;
  endfor;
  duplicates := 0;
  undefine acknowledgements;
  expected := next_psn;
end;

procedure complete(count : wr_count_t; status : status_t);
var slot : slot_t;
var newest : id_t;
begin
  newest := records[(head + count - 1) % WR_SLOTS].id;
  assert newest = (oldest_id + count - 1) % ID_MODULUS "completion out of posting order";

  for k := 1 to count do
    slot := head;
    assert records[slot].id = oldest_id "WR retired out of posting order";
    assert records[slot].first = posted[oldest_id].first & records[slot].count = posted[oldest_id].count
           "WR record differs from the posted WR";
    if status = DONE then
      assert distance(records[slot].first, expected) >= records[slot].count
             & distance(records[slot].first, expected) <= distance(records[slot].first, next_psn)
             "WR completed DONE before the receiver had all its packets";
    endif;
    if status = FATAL then
      assert fatal_sent "WR completed FATAL without a fatal NAK from the receiver";
    endif;
    undefine posted[oldest_id];
    oldest_id := (oldest_id + 1) % ID_MODULUS;
    undefine records[slot];
    head := (head + 1) % WR_SLOTS;
    wr_count := wr_count - 1;
  endfor;
end;

procedure arm_timer();
begin
  deadline_armed := true;
  deadline_fresh := true;
  timer_pending := true;
end;

-- progress is a base advance or a send to an idle QP. a QP that is opened,
-- closed or failed is marked too, because its owed timer can start a run only
-- after a send to the idle QP, and marking it early merges states.
procedure note_progress();
begin
  if deadline_armed then
    deadline_fresh := false;
  endif;
  for i : timer_event_index_t do
    if i < timer_events then
      event_fresh[i] := false;
    endif;
  endfor;
end;

-- fields that are not read again before the next OPEN
procedure idle_context();
begin
  for i : bit_t do
    bitmap[i] := false;
  endfor;
  undefine retry;
  undefine progress;
  undefine mark;
  undefine head;
  fatal_sent := false;
end;

procedure end_qp(state : qp_state_t; status : status_t);
begin
  if wr_count > 0 then
    complete(wr_count, status);
  endif;
  base := next_psn;
  qp_state := state;
  idle_context();
  empty_network();
  note_progress();
end;

procedure start_run(start : psn_t);
var slot : slot_t;
var hole_end : psn_t;
var run_end : psn_t;
var clipped : boolean;
var offset : distance_t;
var length : distance_t;
var id : id_t;
begin
  assert outstanding(start) "retransmit run outside the window";
  cover "resend of a packet that a SACK acknowledged" acknowledged(start);

  for k := 0 to wr_count - 1 do
    if distance(records[(head + k) % WR_SLOTS].first, start) < records[(head + k) % WR_SLOTS].count then
      slot := (head + k) % WR_SLOTS;
    endif;
  endfor;

  hole_end := step(start, 1);
  while hole_end != next_psn & !acknowledged(hole_end) do
    hole_end := step(hole_end, 1);
  end;

  clipped := distance(start, record_end(slot)) < distance(start, hole_end);
  if clipped then
    run_end := record_end(slot);
  else
    run_end := hole_end;
  endif;
  cover "run clipped at the end of its WR" clipped;

  -- command against the application's record of the WR
  id := records[slot].id;
  offset := distance(records[slot].first, start);
  length := distance(start, run_end);
  assert !isundefined(posted[id].first) "retransmit command names a retired WR";
  assert step(posted[id].first, offset) = start "retransmit offset does not match the WR";
  assert offset + length <= posted[id].count "retransmit run leaves its WR";

  for k := 0 to length - 1 do
    transmit(step(start, k));
  endfor;
  mark := true;

  if clipped then
    post_continuation(CONT_RTX, run_end);
  endif;
end;

procedure take_acknowledgement(message : ack_message_t);
var p : psn_t;
var old_base : psn_t;
var retired : wr_count_t;
begin
  if qp_state != OPEN then
    return;
  endif;

  if !within(message.cumulative) then
    error "acknowledgement beyond the next PSN";
  endif;

  -- SACK range
  if message.kind = SACK & !isundefined(message.first) then
    if distance(message.first, message.last) >= PSN_MODULUS / 2 then
      error "SACK range with its first PSN after its last";
    endif;
    for k := 0 to distance(message.first, message.last) do
      p := step(message.first, k);
      if !outstanding(p) then
        error "SACK range beyond the next PSN";
      endif;
      bitmap[p % WINDOW_DEPTH] := true;
    endfor;
  endif;

  -- window advance
  p := message.cumulative;
  while p != next_psn & acknowledged(p) do
    p := step(p, 1);
  end;
  old_base := base;
  if p != base then
    while base != p do
      bitmap[base % WINDOW_DEPTH] := false;
      move_base(step(base, 1));
    end;
    retry := 0;
    progress := true;
    mark := false;
    note_progress();
    cover "window wraps past PSN zero" base < old_base;
  endif;

  -- progress is not read again before the next send sets it
  if base = next_psn then
    undefine progress;
  endif;

  -- retirement
  retired := 0;
  while retired < wr_count & distance(records[(head + retired) % WR_SLOTS].first, base)
                                >= records[(head + retired) % WR_SLOTS].count do
    retired := retired + 1;
  end;
  if retired > 0 then
    complete(retired, DONE);
  endif;

  -- retransmission
  if message.kind = NAK & base != next_psn then
    start_run(base);
  endif;
  if message.kind = SACK & !mark & any_acknowledged() then
    start_run(base);
  endif;

  if message.kind = FATAL_NAK then
    post_continuation(CONT_FATAL, 0);
    if FATAL_ENDS_QP_AT_NAK then
      qp_state := IN_ERROR;
      empty_network();
      note_progress();
    endif;
  endif;
end;

procedure take_continuation(continuation : continuation_t);
begin
  if continuation.kind = CONT_RTX then
    if qp_state = OPEN & !isundefined(continuation.resume) then
      if outstanding(continuation.resume) then
        start_run(continuation.resume);
      endif;
    endif;
  elsif FATAL_ENDS_QP_AT_NAK then
    if qp_state = IN_ERROR & wr_count > 0 then
      end_qp(IN_ERROR, FATAL);
    endif;
  elsif qp_state = OPEN then
    assert fatal_sent "fatal continuation ends a QP that had no fatal NAK";
    end_qp(IN_ERROR, FATAL);
  endif;
end;

-- the context checks depend on the engine and on what the receiver holds,
-- which only grows, so they are made after each engine event
procedure check_context();
begin
  assert distance(base, next_psn) <= WINDOW_DEPTH "window exceeds its depth";
  assert qp_state = OPEN -> within(expected) "base passed a packet the receiver lacks";
  assert qp_state = OPEN -> bitmap_true() "bitmap marks a packet the receiver lacks";
  assert bitmap_inside_window() "bitmap bit set outside the window";
  assert (qp_state = OPEN & base != next_psn) -> !acknowledged(base) "base is not the first hole";
  assert (wr_count = 0) = (base = next_psn) "WR count disagrees with the window";
  assert records_consistent() "WR records are not contiguous up to the next PSN";
  assert (qp_state = OPEN & base != next_psn) -> (deadline_armed | timer_events > 0)
         "open QP with packets outstanding and no timer armed";
  assert timer_pending = (deadline_armed | timer_events > 0) "timer pending disagrees with the timer scan";
end;

startstate
begin
  qp_state := CLOSED;
  base := 0;
  next_psn := 0;
  undefine records;
  wr_count := 0;
  timer_pending := false;
  deadline_armed := false;
  undefine deadline_fresh;
  timer_events := 0;
  undefine event_fresh;
  idle_context();
  undefine continuations;
  continuation_count := 0;
  empty_network();

  quiet := false;
  next_id := 0;
  oldest_id := 0;
  undefine posted;
end;

-- application requests

ruleset count : packets_t do
  rule "application sends a WR"
    !quiet
  ==>
  var slot : slot_t;
  begin
    if qp_state = OPEN & wr_count < WR_SLOTS & distance(base, next_psn) + count <= WINDOW_DEPTH then
      cover "window full" distance(base, next_psn) + count = WINDOW_DEPTH;
      slot := (head + wr_count) % WR_SLOTS;
      assert isundefined(posted[next_id].first) "WR id reused while outstanding";
      records[slot].id := next_id;
      records[slot].first := next_psn;
      records[slot].count := count;
      posted[next_id] := records[slot];
      next_id := (next_id + 1) % ID_MODULUS;
      wr_count := wr_count + 1;
      if base = next_psn then
        note_progress();
        if timer_pending & SEND_CHECKS_TIMER_PENDING then
          cover "send to an idle QP whose timer event is still owed" timer_events > 0;
          progress := true;
        else
          arm_timer();
          progress := false;
        endif;
      endif;
      next_psn := step(next_psn, count);
      for k := 0 to count - 1 do
        transmit(step(next_psn, k - count));
      endfor;
    endif;
    check_context();
  endrule;
endruleset;

-- a QP is reopened only once the network holds nothing of its previous
-- incarnation, because the engine cannot tell the two apart. the peer
-- reconnects at the same initial PSN.
ruleset initial : psn_t do
  rule "application opens the QP"
    !quiet
  ==>
  begin
    if wr_count > 0 then
      complete(wr_count, FLUSHED);
    endif;
    cover "open with a timer event owed" timer_events > 0;
    qp_state := OPEN;
    base := initial;
    next_psn := initial;
    retry := 0;
    undefine progress;
    mark := false;
    head := 0;
    for i : bit_t do
      bitmap[i] := false;
    endfor;
    fatal_sent := false;
    empty_network();
    note_progress();
    next_id := 0;
    oldest_id := 0;
    check_context();
  endrule;
endruleset;

rule "application closes the QP"
  !quiet & qp_state != CLOSED
==>
begin
  end_qp(CLOSED, FLUSHED);
  check_context();
endrule;

rule "application stops making requests"
  !quiet
==>
begin
  quiet := true;
endrule;

-- engine events

ruleset s : ack_slot_t do
  rule "engine takes an acknowledgement"
    !isundefined(acknowledgements[s].kind) & continuation_count < CONTINUATION_CAPACITY
  ==>
  var message : ack_message_t;
  begin
    message := acknowledgements[s];
    undefine acknowledgements[s];
    take_acknowledgement(message);
    check_context();
  endrule;
endruleset;

-- the deadline expires at any time, and its timer event waits in the fire
-- mask or the timer event queue
rule "deadline expires"
  deadline_armed
==>
begin
  assert timer_events < TIMER_EVENT_CAPACITY "more timer events in flight than the model holds";
  event_fresh[timer_events] := deadline_fresh;
  timer_events := timer_events + 1;
  deadline_armed := false;
  undefine deadline_fresh;
endrule;

rule "timer event passes the pipeline"
  timer_events > 0 & continuation_count < CONTINUATION_CAPACITY
==>
var fresh : boolean;
begin
  fresh := event_fresh[0];
  for i : timer_event_index_t do
    if i + 1 < timer_events then
      event_fresh[i] := event_fresh[i + 1];
    endif;
  endfor;
  timer_events := timer_events - 1;
  undefine event_fresh[timer_events];
  timer_pending := false;

  if qp_state != OPEN | base = next_psn then
    undefine progress;
  elsif progress then
    progress := false;
    arm_timer();
  else
    assert fresh "timeout from a deadline armed before the last progress";
    retry := retry + 1;
    if retry > MAX_RETRIES then
      end_qp(IN_ERROR, RETRY_LIMIT);
    else
      start_run(base);
      arm_timer();
    endif;
  endif;
  check_context();
endrule;

rule "continuation passes the pipeline"
  continuation_count > 0
==>
var continuation : continuation_t;
begin
  continuation := continuations[0];
  for i : queue_index_t do
    if i < CONTINUATION_CAPACITY - 1 then
      continuations[i] := continuations[i + 1];
    endif;
  endfor;
  undefine continuations[CONTINUATION_CAPACITY - 1];
  continuation_count := continuation_count - 1;
  take_continuation(continuation);
  check_context();
endrule;

-- network

ruleset p : psn_t do
  rule "network loses a data packet"
    in_flight[p] > 0
  ==>
  begin
    in_flight[p] := in_flight[p] - 1;
  endrule;
endruleset;

rule "network loses a duplicate packet"
  duplicates > 0
==>
begin
  duplicates := duplicates - 1;
endrule;

ruleset s : ack_slot_t do
  rule "network loses an acknowledgement"
    !isundefined(acknowledgements[s].kind)
  ==>
  begin
    if acknowledgements[s].kind = FATAL_NAK then
      fatal_sent := false;
    endif;
    undefine acknowledgements[s];
  endrule;
endruleset;

-- receiver

ruleset p : psn_t do
  ruleset response : ack_kind_t do
    rule "receiver takes a data packet"
      in_flight[p] > 0
      & (response = ACK -> p = expected)
      & (response = NAK -> p != expected)
      & (response = SACK -> held_after_delivery(p))
      & response != FATAL_NAK
    ==>
    var first : psn_t;
    var last : psn_t;
    begin
      first := 0;
      last := 0;
      in_flight[p] := in_flight[p] - 1;
      assert distance(expected, p) < distance(expected, next_psn) & distance(expected, p) < WINDOW_DEPTH
             "packet beyond the next PSN";
      held[p] := true;

      -- in-order delivery, later copies become duplicates
      while held[expected] do
        held[expected] := false;
        duplicates := duplicates + in_flight[expected];
        in_flight[expected] := 0;
        expected := step(expected, 1);
      end;

      if response = SACK then
        if held[p] then
          first := p;
        else
          first := step(expected, 1);
          while !held[first] do
            first := step(first, 1);
          end;
        endif;
        while held[step(first, -1)] do
          first := step(first, -1);
        end;
        last := first;
        while held[step(last, 1)] do
          last := step(last, 1);
        end;
      endif;

      if ack_room() then
        post_acknowledgement(response, first, last);
      endif;
    endrule;
  endruleset;
endruleset;

rule "receiver takes a duplicate packet"
  duplicates > 0
==>
begin
  duplicates := duplicates - 1;
  if ack_room() then
    post_acknowledgement(ACK, 0, 0);
  endif;
endrule;

rule "receiver reports a fatal error"
  !quiet & !fatal_sent & qp_state = OPEN & ack_room()
==>
begin
  post_acknowledgement(FATAL_NAK, 0, 0);
  fatal_sent := true;
endrule;

rule "application and network are quiescent"
  quiet & (qp_state != OPEN | base = next_psn) & continuation_count = 0 & !deadline_armed & timer_events = 0
  & network_empty()
==>
begin
endrule;
