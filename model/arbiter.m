const
  SEND_SOURCE : 0;
  ACK_SOURCE : 1;
  TIMER_QUEUE : 2;
  NO_SOURCE : 3;

  -- false gives a plain rotation that takes the next valid source and holds
  -- it for a cycle when it conflicts with the previous issue
  BANK_AWARE_ARBITRATION : true;

type
  qp_t : enum { QP0, QP4, QP1, QP5 };
  bank_t : 0..1;
  source_t : 0..2;
  choice_t : 0..3;

var
  head : array [source_t] of qp_t;
  previous : qp_t;
  last_served : source_t;
  priority : choice_t;

  -- sends keep to banks 0, 1, 0, 1 (QPs 0 and 1) and ACKs to the same bank
  -- order for other QPs (4 and 5), and neither source ever goes idle
  aligned : boolean;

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

function offered(source : source_t) : boolean;
begin
  return !isundefined(head[source]);
end;

function eligible(source : source_t) : boolean;
begin
  return offered(source) & !conflicts(head[source]);
end;

function winner() : choice_t;
var source : source_t;
begin
  if BANK_AWARE_ARBITRATION & priority != NO_SOURCE then
    if eligible(priority) then
      return priority;
    endif;
  endif;
  for k := 1 to 3 do
    source := (last_served + k) % 3;
    if (BANK_AWARE_ARBITRATION & eligible(source)) | (!BANK_AWARE_ARBITRATION & offered(source)) then
      return source;
    endif;
  endfor;
  return NO_SOURCE;
end;

-- first source in rotation order held by the bank rule
function held_source(served : source_t) : choice_t;
var source : source_t;
begin
  for k := 1 to 2 do
    source := (served + k) % 3;
    if offered(source) & conflicts(head[source]) then
      return source;
    endif;
  endfor;
  return NO_SOURCE;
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
    undefine head;
    undefine previous;
    last_served := TIMER_QUEUE;
    priority := NO_SOURCE;
    if aligned then
      head[SEND_SOURCE] := QP0;
      head[ACK_SOURCE] := QP4;
    endif;
  end;
endruleset;

ruleset source : source_t; qp : qp_t do
  rule "request arrives"
    !aligned & !offered(source)
  ==>
  begin
    head[source] := qp;
  endrule;
endruleset;

rule "clock edge"
  true
==>
var choice : choice_t;
begin
  choice := winner();
  if choice != NO_SOURCE & !conflicts(head[choice]) then
    priority := held_source(choice);
    previous := head[choice];
    last_served := choice;
    if aligned then
      head[choice] := next_in_stream(head[choice]);
    else
      undefine head[choice];
    endif;
  else
    assert !exists source : source_t do eligible(source) endexists
      "I1 held for a cycle while another source could issue";
    assert !aligned "aligned send and ACK streams lost a cycle";
    priority := NO_SOURCE;
    undefine previous;
  endif;
endrule;
