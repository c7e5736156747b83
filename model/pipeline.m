const
  -- I1 to G2, and a fire mask of one QP
  IN_FLIGHT_STAGES : 6;
  FIRE_MASK : 1;
  QUEUE_ENTRIES : IN_FLIGHT_STAGES + FIRE_MASK;

  -- each false gives the rule as it stood before the corresponding fix
  QUEUE_RESERVATION : true;
  SAME_BANK_HOLD : true;

type
  qp_t : enum { QP0, QP4, QP1 };
  bank_t : 0..1;
  macro_t : enum { CONTEXT, BITMAP, WORK_REQUEST };
  -- ACK, timer and continuation events hold a queue reservation and write the
  -- context and bitmap words, so beyond I1 the pipeline treats them alike
  kind_t : enum { SEND, RESERVING };
  source_t : enum { SEND_SOURCE, ACK_SOURCE, TIMER_ENTRY, CONTINUATION_ENTRY, NO_SOURCE };
  stage_t : enum { I1, R, C, X, W1, W2 };
  entry_kind_t : enum { TIMER, CONTINUATION };
  distance_t : 1..3;
  queue_count_t : 0..QUEUE_ENTRIES;
  word_t : array [macro_t] of boolean;

  -- word holds the read data in R, the operands in C (read path only) and the
  -- result from X on. a flag is true while that copy is the latest version.
  event_t : record
    kind : kind_t;
    qp : qp_t;
    read : boolean;
    distance : distance_t;
    word : word_t;
    continuation : boolean;
  end;

  buffer_t : record
    qp : qp_t;
    enables : word_t;
    word : word_t;
  end;

var
  pipe : array [stage_t] of event_t;
  buffer : buffer_t;
  memory : array [qp_t] of word_t;

  -- the timer event queue is kept as counts. an event leaving it may be for
  -- any QP, which covers every order the real queue can present.
  fire_mask_loaded : boolean;
  queued : array [entry_kind_t] of queue_count_t;

  -- events between I1 and G2 that hold an entry, kept with the pipeline
  reserved : 0..IN_FLIGHT_STAGES;

function bank(qp : qp_t) : bank_t;
begin
  if qp = QP1 then
    return 1;
  endif;
  return 0;
end;

function writes(kind : kind_t; macro : macro_t) : boolean;
begin
  switch kind
    case SEND : return macro = CONTEXT | macro = WORK_REQUEST;
  else
    return macro = CONTEXT | macro = BITMAP;
  endswitch;
end;

function valid(stage : stage_t) : boolean;
begin
  return !isundefined(pipe[stage].kind);
end;

function buffer_full() : boolean;
begin
  return !isundefined(buffer.qp);
end;


function queue_count() : 0..2*QUEUE_ENTRIES;
begin
  return queued[TIMER] + queued[CONTINUATION];
end;

-- queue credits of a source, before the bank rule
function may_issue(source : source_t) : boolean;
begin
  switch source
    case ACK_SOURCE :
      if QUEUE_RESERVATION then
        return queue_count() + reserved < QUEUE_ENTRIES;
      endif;
      return queue_count() < QUEUE_ENTRIES;
    case TIMER_ENTRY :
      return queued[TIMER] > 0 & (QUEUE_RESERVATION | queue_count() < QUEUE_ENTRIES);
    case CONTINUATION_ENTRY :
      return queued[CONTINUATION] > 0 & (QUEUE_RESERVATION | queue_count() < QUEUE_ENTRIES);
  else
    return true;
  endswitch;
end;

function conflicts(qp : qp_t) : boolean;
begin
  return SAME_BANK_HOLD & valid(I1) & bank(pipe[I1].qp) = bank(qp) & pipe[I1].qp != qp;
end;

startstate
begin
  undefine pipe;
  undefine buffer;
  for qp : qp_t do
    for macro : macro_t do
      memory[qp][macro] := true;
    endfor;
  endfor;
  fire_mask_loaded := false;
  queued[TIMER] := 0;
  queued[CONTINUATION] := 0;
  reserved := 0;
end;

-- every source may present an event for any QP at any edge, and the output
-- queues may withhold credit at any edge, so an event that is not issued
-- needs no state. this covers every arbitration order and every hold.
ruleset source : source_t; qp : qp_t; continuation : boolean; fire : boolean do
  rule "clock edge"
    (fire -> !fire_mask_loaded)
    & (continuation -> (valid(W1) & pipe[W1].kind != SEND))
    & (source = NO_SOURCE -> qp = QP0)
    & (source != NO_SOURCE -> (!conflicts(qp) & may_issue(source)))
  ==>
  var issued : event_t;
  var next : array [stage_t] of event_t;
  var next_buffer : buffer_t;
  var operands : word_t;
  var read_bank : bank_t;
  var reading : boolean;
  var draining : boolean;
  var written : qp_t;
  var bypass : stage_t;
  begin
    -- issue
    undefine issued;
    if source != NO_SOURCE then
      switch source
        case SEND_SOURCE :
          issued.kind := SEND;
        case TIMER_ENTRY :
          issued.kind := RESERVING;
          queued[TIMER] := queued[TIMER] - 1;
        case CONTINUATION_ENTRY :
          issued.kind := RESERVING;
          queued[CONTINUATION] := queued[CONTINUATION] - 1;
      else
        issued.kind := RESERVING;
      endswitch;
      issued.qp := qp;
      issued.read := false;
      if valid(I1) & pipe[I1].qp = qp then
        issued.distance := 1;
      elsif valid(R) & pipe[R].qp = qp then
        issued.distance := 2;
      elsif valid(C) & pipe[C].qp = qp then
        issued.distance := 3;
      else
        issued.read := true;
      endif;
    endif;
    cover "skip the read, bypass from W2" !isundefined(issued.kind) & !issued.read & issued.distance = 3;

    -- bank port: the read first, then the buffered write, then the new result
    reading := valid(I1) & pipe[I1].read;
    if reading then
      read_bank := bank(pipe[I1].qp);
    endif;
    next[R] := pipe[I1];
    if reading then
      next[R].word := memory[pipe[I1].qp];
    endif;

    draining := buffer_full() & !(reading & bank(buffer.qp) = read_bank);
    next_buffer := buffer;
    if draining then
      for macro : macro_t do
        if buffer.enables[macro] then
          memory[buffer.qp][macro] := buffer.word[macro];
        endif;
      endfor;
      undefine next_buffer;
    endif;

    if valid(X) then
      written := pipe[X].qp;
      if !(reading & read_bank = bank(written)) & !(draining & bank(buffer.qp) = bank(written)) then
        for macro : macro_t do
          if writes(pipe[X].kind, macro) then
            memory[written][macro] := pipe[X].word[macro];
          endif;
        endfor;
      elsif isundefined(next_buffer.qp) then
        next_buffer.qp := written;
        next_buffer.word := pipe[X].word;
        for macro : macro_t do
          next_buffer.enables[macro] := writes(pipe[X].kind, macro);
        endfor;
      else
        error "write meets a buffered write that cannot drain";
      endif;
    endif;

    -- C takes the buffered word when the buffer holds its row as the data returns
    next[C] := pipe[R];
    if valid(R) & pipe[R].read & buffer_full() then
      if buffer.qp = pipe[R].qp then
        cover "C takes the write buffer word" true;
        next[C].word := buffer.word;
      endif;
    endif;

    -- execute
    undefine next[X];
    if valid(C) then
      if pipe[C].read then
        operands := pipe[C].word;
      else
        switch pipe[C].distance
          case 1 : bypass := X;
          case 2 : bypass := W1;
        else
          bypass := W2;
        endswitch;
        assert valid(bypass) & pipe[bypass].qp = pipe[C].qp "bypass register holds another QP";
        operands := pipe[bypass].word;
      endif;
      assert operands[CONTEXT] "event in X sees a stale context word";
      assert operands[BITMAP] "event in X sees a stale bitmap word";
      assert operands[WORK_REQUEST] "event in X sees a stale WR word";
      next[X].kind := pipe[C].kind;
      next[X].qp := pipe[C].qp;
      for macro : macro_t do
        next[X].word[macro] := true;
      endfor;
    endif;

    next[W1] := pipe[X];
    next[W2] := pipe[W1];
    if valid(W1) & pipe[W1].kind != SEND then
      next[W2].continuation := continuation;
    endif;

    -- every other copy of a word the execute stage changed is now old
    if valid(C) then
      written := pipe[C].qp;
      for macro : macro_t do
        if writes(pipe[C].kind, macro) then
          memory[written][macro] := false;
          if !isundefined(next_buffer.qp) then
            if next_buffer.qp = written then
              next_buffer.word[macro] := false;
            endif;
          endif;
          for stage : stage_t do
            if stage != X & !isundefined(next[stage].kind) then
              if next[stage].qp = written & !isundefined(next[stage].word[macro]) then
                next[stage].word[macro] := false;
              endif;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- continuation from G2 into its reserved entry
    if valid(W2) & pipe[W2].kind != SEND then
      if pipe[W2].continuation then
        if !QUEUE_RESERVATION & queue_count() = QUEUE_ENTRIES then
          error "continuation lost, the timer event queue is full";
        endif;
        queued[CONTINUATION] := queued[CONTINUATION] + 1;
      endif;
    endif;

    next[I1] := issued;
    pipe := next;
    buffer := next_buffer;
    reserved := 0;
    for stage : stage_t do
      if valid(stage) & pipe[stage].kind != SEND then
        reserved := reserved + 1;
      endif;
    endfor;

    -- fire mask into free entries
    if fire then
      fire_mask_loaded := true;
    endif;
    if fire_mask_loaded then
      if (QUEUE_RESERVATION & queue_count() + reserved < QUEUE_ENTRIES)
         | (!QUEUE_RESERVATION & queue_count() < QUEUE_ENTRIES) then
        queued[TIMER] := queued[TIMER] + 1;
        fire_mask_loaded := false;
      endif;
    endif;
    cover "timer event queue full" queue_count() = QUEUE_ENTRIES;
  endrule;
endruleset;

-- properties

invariant "bank macros hold the last results when no write is pending"
  (!valid(X) & !buffer_full()) ->
    forall qp : qp_t do forall macro : macro_t do memory[qp][macro] endforall endforall;

invariant "queued events and reservations fit the timer event queue"
  QUEUE_RESERVATION -> queue_count() + reserved <= QUEUE_ENTRIES;

invariant "an event in the timer event queue never waits for an entry"
  (queued[TIMER] > 0 -> may_issue(TIMER_ENTRY)) & (queued[CONTINUATION] > 0 -> may_issue(CONTINUATION_ENTRY));

-- nothing after I1 stalls, so the pipeline empties by itself and only the
-- waiting events need a check
invariant "an event can always issue or is in flight"
  may_issue(ACK_SOURCE) | may_issue(TIMER_ENTRY) | may_issue(CONTINUATION_ENTRY)
  | buffer_full() | exists stage : stage_t do valid(stage) endexists;
