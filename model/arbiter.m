const
  SEND : 0;
  ACK : 1;
  CONTINUATION : 2;
  TIMER : 3;
  NO_REQUESTER : 4;

  -- false gives a plain rotation that takes the next valid requester and
  -- holds it for a cycle when it conflicts with the previous issue
  BANK_AWARE_ARBITRATION : true;

  -- false leaves the cycle after a pass-over empty while the requester is
  -- still held, as before the freeing rule
  FREEING_AFTER_PASS : true;

  -- false lets a held requester be passed over in every cycle
  PASS_OVER_LIMIT : true;

  -- false lets the send/ack tie-break hold back the same head again before
  -- it has issued
  TIE_BREAK_ONCE : true;

  -- longest wait of the requester that holds the turn, in cycles
  WAIT_BOUND : 5;

type
  qp_t : enum { QP0, QP4, QP1, QP5 };
  bank_t : 0..1;
  requester_t : 0..3;
  choice_t : 0..4;
  lookahead_t : 0..1;
  wait_t : 0..WAIT_BOUND;

var
  head : array [requester_t] of qp_t;
  -- event behind the send and ack heads, undefined while not in view
  upcoming : array [lookahead_t] of qp_t;
  previous : qp_t;
  turn : requester_t;
  passed : boolean;
  deferred : array [lookahead_t] of boolean;

  -- sends keep to banks 0, 1, 0, 1 (QPs 0 and 1) and ACKs to the same bank
  -- order for other QPs (4 and 5), and neither source ever goes idle
  aligned : boolean;
  waited : wait_t;

function bank(qp : qp_t) : bank_t;
begin
  if qp = QP1 | qp = QP5 then
    return 1;
  endif;
  return 0;
end;

function conflicts(qp : qp_t) : boolean;
begin
  return !isundefined(previous) & bank(previous) = bank(qp) & previous != qp;
end;

function offered(requester : requester_t) : boolean;
begin
  return !isundefined(head[requester]);
end;

function bank_clear(requester : requester_t) : boolean;
begin
  return offered(requester) & !conflicts(head[requester]);
end;

-- an event of another bank or of the held QP lets the held head go next
function frees(requester : requester_t; held : requester_t) : boolean;
begin
  return bank(head[requester]) != bank(head[held]) | head[requester] = head[held];
end;

function held(requester : requester_t) : boolean;
begin
  return offered(requester) & conflicts(head[requester]);
end;

-- send/ack tie-break
function next_frees(source : lookahead_t) : boolean;
begin
  return !isundefined(upcoming[source]) & bank(upcoming[source]) != bank(head[source]);
end;

function next_fills(source : lookahead_t) : boolean;
begin
  return next_frees(source) | (!isundefined(upcoming[source]) & upcoming[source] = head[source]);
end;

function heads_clear() : boolean;
begin
  return bank_clear(SEND) & bank_clear(ACK)
    & bank(head[SEND]) = bank(head[ACK]) & head[SEND] != head[ACK]
    & !passed
    & !(TIE_BREAK_ONCE & (deferred[SEND] | deferred[ACK]));
end;

function send_first() : boolean;
begin
  return heads_clear()
    & ((next_frees(SEND) & !next_frees(ACK))
       | (!next_frees(ACK) & next_fills(SEND) & !next_fills(ACK)));
end;

function ack_first() : boolean;
begin
  return heads_clear()
    & ((next_frees(ACK) & !next_frees(SEND))
       | (!next_frees(SEND) & next_fills(ACK) & !next_fills(SEND)));
end;

function eligible(requester : requester_t) : boolean;
begin
  if requester = ACK & send_first() then
    return false;
  endif;
  if requester = SEND & ack_first() then
    return false;
  endif;
  return offered(requester);
end;

-- round robin from the turn, as the intake grants
function first_eligible() : choice_t;
var requester : requester_t;
begin
  for k := 0 to 3 do
    requester := (turn + k) % 4;
    if eligible(requester) then
      return requester;
    endif;
  endfor;
  return NO_REQUESTER;
end;

function first_clear(freeing : boolean) : choice_t;
var requester : requester_t;
begin
  for k := 0 to 3 do
    requester := (turn + k) % 4;
    if eligible(requester) & bank_clear(requester) & (!freeing | frees(requester, turn)) then
      return requester;
    endif;
  endfor;
  return NO_REQUESTER;
end;

function winner() : choice_t;
var first : choice_t;
var freeing : choice_t;
begin
  first := first_eligible();
  if first = NO_REQUESTER then
    return NO_REQUESTER;
  endif;

  if !BANK_AWARE_ARBITRATION then
    return first;
  endif;

  if bank_clear(first) | first != turn then
    return first_clear(false);
  endif;

  if !FREEING_AFTER_PASS then
    if passed & PASS_OVER_LIMIT then
      return NO_REQUESTER;
    endif;
    return first_clear(false);
  endif;

  freeing := first_clear(true);
  if freeing != NO_REQUESTER | (passed & PASS_OVER_LIMIT) then
    return freeing;
  endif;
  return first_clear(false);
end;

-- the rules as the specification states them, kept apart from winner()
function issuable(requester : requester_t) : boolean;
begin
  if !bank_clear(requester) then
    return false;
  endif;
  if passed & held(turn) then
    return frees(requester, turn);
  endif;
  return true;
end;

function next_in_stream(qp : qp_t) : qp_t;
begin
  switch qp
    case QP0 : return QP1;
    case QP1 : return QP0;
    case QP4 : return QP5;
  else
    return QP4;
  endswitch;
end;

ruleset mode : boolean do
  startstate
  begin
    aligned := mode;
    waited := 0;
    undefine head;
    undefine upcoming;
    undefine previous;
    turn := SEND;
    passed := false;
    for source : lookahead_t do
      deferred[source] := false;
    endfor;
    if aligned then
      head[SEND] := QP0;
      head[ACK] := QP4;
      upcoming[SEND] := QP1;
      upcoming[ACK] := QP5;
    endif;
  end;
endruleset;

ruleset requester : requester_t; qp : qp_t do
  rule "request arrives"
    !aligned & !offered(requester)
  ==>
  begin
    head[requester] := qp;
  endrule;
endruleset;

ruleset source : lookahead_t; qp : qp_t do
  rule "next request comes into view"
    !aligned & offered(source) & isundefined(upcoming[source])
  ==>
  begin
    upcoming[source] := qp;
  endrule;
endruleset;

rule "clock edge"
  true
==>
var choice : choice_t;
var first : choice_t;
var tie_send : boolean;
var tie_ack : boolean;
var issued : boolean;
var holder : requester_t;
begin
  choice := winner();
  first := first_eligible();
  tie_send := send_first();
  tie_ack := ack_first();
  issued := choice != NO_REQUESTER & !conflicts(head[choice]);

  -- checks against the rules
  if issued then
    assert issuable(choice) "I1 issued an event that the rules hold";
  else
    assert !exists requester : requester_t do issuable(requester) endexists
      "I1 held for a cycle while another source could issue";
    assert !aligned "aligned send and ACK streams lost a cycle";
  endif;

  -- turn and pass-over
  holder := turn;
  if first != NO_REQUESTER & !bank_clear(first) then
    turn := first;
    passed := issued;
  else
    if issued then
      turn := (choice + 1) % 4;
    endif;
    passed := false;
  endif;

  if turn = holder & offered(holder) & !(issued & choice = holder) then
    assert waited < WAIT_BOUND "the requester with the turn waited past the bound";
    waited := waited + 1;
  else
    waited := 0;
  endif;

  -- tie-break deferrals
  deferred[ACK] := (deferred[ACK] | tie_send) & !(issued & choice = ACK);
  deferred[SEND] := (deferred[SEND] | tie_ack) & !(issued & choice = SEND);

  -- issue and refill
  if issued then
    previous := head[choice];
    if aligned then
      head[choice] := next_in_stream(head[choice]);
      if choice <= ACK then
        upcoming[choice] := next_in_stream(head[choice]);
      endif;
    elsif choice <= ACK & !isundefined(upcoming[choice]) then
      head[choice] := upcoming[choice];
      undefine upcoming[choice];
    else
      undefine head[choice];
    endif;
  else
    undefine previous;
  endif;
endrule;
