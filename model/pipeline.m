const
  M : 7;
  R : 3;
  LANES : 2;
  WINDOW : R - 1;
  INVALID : M;
  SLACK : 1;
  STRAY : 2;

  -- each switch below set to false, or WINDOW raised, gives a variant that
  -- must fail
  DROP_DISABLED : true;
  COUNT_SCAN_WORDS : true;
  COUNT_SET_WORD : true;
  ALIGN_AT_BOUNDARY : true;
  CHECK_WITHIN_WINDOW : true;
  UNALIGNED_ENTRIES : true;

type
  time_t : 0..M-1;
  entry_t : 0..M;
  member_t : 0..1;
  writer_t : 0..2;
  ring_slot_t : 0..R-1;
  lane_t : 0..LANES-1;

  input_t : enum { NO_INPUT, FRAME, WORD, INVALIDATE, START, STRAY_WORD };
  software_t : enum { NO_WRITE, ENABLE, DISABLE };
  align_t : enum { NOT_ALIGNING, PENDING, CLEARING, SCANNING, SETTING };
  chunk_phase_t : enum { NO_CHUNK, CHECKING, READING };

  order_entry_t : record
    time : entry_t;
    writer : writer_t;
  end;

  ring_word_t : record
    time : time_t;
    writer : writer_t;
  end;

  read_request_t : record
    valid : boolean;
    member : member_t;
    last : boolean;
    slot : ring_slot_t;
    time : time_t;
  end;

var
  sending : array [member_t] of boolean;
  next_time : array [member_t] of time_t;
  backlog : array [member_t] of 0..SLACK;

  order : array [member_t] of order_entry_t;
  ring : array [member_t] of array [ring_slot_t] of ring_word_t;

  enable : boolean;
  aligned : boolean;
  align : align_t;
  align_position : member_t;
  newest : time_t;
  t : time_t;
  p : ring_slot_t;

  chunk : chunk_phase_t;
  check_position : member_t;
  read_lane : lane_t;
  read_member : member_t;
  chunk_time : time_t;
  chunk_slot : ring_slot_t;
  request : read_request_t;
  next_chunk : time_t;

function ahead(a : time_t; b : time_t) : time_t;
begin
  return (a + M - b) % M;
end;

function newer(a : time_t; b : time_t) : time_t;
begin
  if isundefined(a) then
    return b;
  endif;
  if ahead(b, a) <= M / 2 then
    return b;
  endif;
  return a;
end;

function at_or_beyond(e : entry_t; time : time_t) : boolean;
begin
  if e = INVALID then
    return false;
  endif;
  if CHECK_WITHIN_WINDOW then
    return ahead(e, time) < R - 1;
  endif;
  return ahead(e, time) <= M / 2;
end;

function needed(m : member_t; r : ring_slot_t) : boolean;
begin
  if request.valid & request.member = m & request.slot = r then
    return true;
  endif;
  if chunk = READING & chunk_slot = r then
    return read_lane < LANES - 1 | read_member <= m;
  endif;
  return false;
end;

-- forget ring words that no read in progress still needs
procedure forget();
begin
  for m : member_t do
    for r : ring_slot_t do
      if !needed(m, r) then
        undefine ring[m][r];
      endif;
    endfor;
  endfor;
end;

procedure start_clear();
begin
  align := CLEARING;
  align_position := 0;
  undefine newest;
  undefine next_chunk;
  forget();
end;

procedure realign();
begin
  aligned := false;
  undefine t;
  undefine p;
  undefine next_chunk;
  if chunk = CHECKING then
    chunk := NO_CHUNK;
    undefine check_position;
  endif;
  if chunk = READING & ALIGN_AT_BOUNDARY then
    align := PENDING;
    undefine align_position;
    undefine newest;
  else
    start_clear();
  endif;
end;

procedure go_idle();
begin
  aligned := false;
  align := NOT_ALIGNING;
  chunk := NO_CHUNK;
  undefine align_position;
  undefine newest;
  undefine t;
  undefine p;
  undefine check_position;
  undefine read_lane;
  undefine read_member;
  undefine chunk_time;
  undefine chunk_slot;
  undefine next_chunk;
  forget();

  -- the entries of an idle group are cleared before they are read again, so
  -- they are left undefined, and a read of one stops the check.
  undefine order;
end;

procedure end_chunk();
begin
  chunk := NO_CHUNK;
  undefine read_lane;
  undefine read_member;
  if !enable then
    go_idle();
  elsif aligned then
    next_chunk := (chunk_time + 1) % M;
    t := (t + 1) % M;
    p := (p + 1) % R;
  elsif align = PENDING then
    start_clear();
  endif;
  undefine chunk_time;
  undefine chunk_slot;
end;

-- only differences of time indices matter, so every time is kept relative
-- to the frame phase of the lowest sending member.
function shift(time : time_t; n : time_t) : time_t;
begin
  return (time + M - n) % M;
end;

procedure normalize();
var n : time_t;
begin
  if sending[0] then
    n := (next_time[0] + backlog[0]) % M;
  elsif sending[1] then
    n := (next_time[1] + backlog[1]) % M;
  else
    return;
  endif;

  for m : member_t do
    if sending[m] then
      next_time[m] := shift(next_time[m], n);
    endif;
    if !isundefined(order[m].time) & order[m].time != INVALID then
      order[m].time := shift(order[m].time, n);
    endif;
    for r : ring_slot_t do
      if !isundefined(ring[m][r].time) then
        ring[m][r].time := shift(ring[m][r].time, n);
      endif;
    endfor;
  endfor;
  if !isundefined(newest) then
    newest := shift(newest, n);
  endif;
  if !isundefined(t) then
    t := shift(t, n);
  endif;
  if !isundefined(chunk_time) then
    chunk_time := shift(chunk_time, n);
  endif;
  if !isundefined(next_chunk) then
    next_chunk := shift(next_chunk, n);
  endif;
  if request.valid then
    request.time := shift(request.time, n);
  endif;
end;

procedure cycle(kind : input_t; m : member_t; time : time_t;
                credit : boolean; conflict : boolean; software : software_t);
var
  reading : boolean;
  was_aligned : boolean;
  table_busy : boolean;
  bank_write : boolean;
  write_slot : ring_slot_t;
  trigger : boolean;
  counted : boolean;
  word_time : time_t;
  d : time_t;
  k : member_t;
  last_read : boolean;
begin
  reading := chunk = READING;
  was_aligned := aligned;
  table_busy := false;
  bank_write := false;
  trigger := false;
  counted := false;
  last_read := false;

  -- partitions and write lane
  switch kind
  case NO_INPUT:

  case FRAME:
    for n : member_t do
      if sending[n] then
        backlog[n] := backlog[n] + 1;
      endif;
    endfor;

  case START:
    sending[m] := true;
    next_time[m] := time;
    backlog[m] := 0;

  case WORD:
    word_time := next_time[m];
    next_time[m] := (next_time[m] + 1) % M;
    backlog[m] := backlog[m] - 1;
    if !enable then
      -- dropped
    elsif aligned & align = NOT_ALIGNING then
      d := ahead(word_time, t);
      if d > M / 2 then
        -- behind the read time, dropped
      elsif d >= WINDOW then
        trigger := true;
      else
        write_slot := (p + d) % R;
        assert isundefined(ring[m][write_slot].time) "word overwritten before it was read";
        ring[m][write_slot].time := word_time;
        ring[m][write_slot].writer := m;
        bank_write := true;
        order[m].time := word_time;
        order[m].writer := m;
        table_busy := true;
      endif;
    elsif !aligned & align != NOT_ALIGNING then
      if UNALIGNED_ENTRIES then
        order[m].time := word_time;
        order[m].writer := m;
        table_busy := true;
      endif;
      counted := true;
    else
      error "word for a group that is neither aligned nor aligning";
    endif;

  case INVALIDATE:
    sending[m] := false;
    undefine next_time[m];
    undefine backlog[m];
    if enable then
      order[m].time := INVALID;
      undefine order[m].writer;
      table_busy := true;
      trigger := true;
    endif;

  case STRAY_WORD:
    -- a member of a disabled group that used to own slot 0 and ring 0
    if !DROP_DISABLED then
      order[0].time := time;
      order[0].writer := STRAY;
      table_busy := true;
    endif;

  else
    error "unexpected input at the write lane";
  endswitch;

  -- alignment, which loses the order table port to the write lane
  if enable then
    switch align
    case NOT_ALIGNING, PENDING:

    case CLEARING:
      if counted & COUNT_SCAN_WORDS then
        newest := newer(newest, word_time);
      endif;
      if !table_busy then
        order[align_position].time := INVALID;
        undefine order[align_position].writer;
        if align_position = 1 then
          align := SCANNING;
          align_position := 0;
        else
          align_position := 1;
        endif;
      endif;

    case SCANNING:
      if counted & COUNT_SCAN_WORDS then
        newest := newer(newest, word_time);
      endif;
      if !table_busy & order[align_position].time != INVALID then
        assert order[align_position].writer = align_position "order entry written by a member of another group";
        newest := newer(newest, order[align_position].time);
        if align_position = 1 then
          align := SETTING;
          undefine align_position;
        else
          align_position := 1;
        endif;
      endif;

    case SETTING:
      if counted & COUNT_SET_WORD then
        newest := newer(newest, word_time);
      endif;
      t := (newest + 1) % M;
      p := 0;
      aligned := true;
      align := NOT_ALIGNING;
      undefine newest;

    else
      error "unexpected alignment state";
    endswitch;
  endif;

  -- chunk check, which also loses the port to the write lane
  if enable & was_aligned & align = NOT_ALIGNING & !reading & !table_busy then
    if chunk = NO_CHUNK then
      k := 0;
    else
      k := check_position;
    endif;
    if at_or_beyond(order[k].time, t) then
      assert order[k].writer = k "order entry written by a member of another group";
      if k = 1 then
        chunk := READING;
        undefine check_position;
        read_lane := 0;
        read_member := 0;
        chunk_time := t;
        chunk_slot := p;
        assert isundefined(next_chunk) | chunk_time = next_chunk "chunk out of order";
      else
        chunk := CHECKING;
        check_position := 1;
      endif;
    else
      chunk := NO_CHUNK;
      undefine check_position;
    endif;
  endif;

  -- bank read in the request register
  if request.valid then
    if bank_write & (conflict | (request.member = m & request.slot = write_slot)) then
      -- the write wins the bank and the read is issued again
    else
      alias w : ring[request.member][request.slot] do
        assert !isundefined(w.time) "ring word not written since alignment";
        assert w.writer = request.member "ring word written by another member";
        assert w.time = request.time "ring word has the wrong time index";
        if request.last then
          undefine w;
        endif;
      endalias;
      undefine request;
      request.valid := false;
    endif;
  endif;

  -- next read of the chunk, against egress credit
  if reading & credit & !request.valid then
    request.valid := true;
    request.member := read_member;
    request.last := read_lane = LANES - 1;
    request.slot := chunk_slot;
    request.time := chunk_time;
    if read_member = 1 then
      read_member := 0;
      if read_lane = LANES - 1 then
        last_read := true;
      else
        read_lane := read_lane + 1;
      endif;
    else
      read_member := 1;
    endif;
  endif;

  -- t and p move on as soon as the last read is in the request register,
  -- which may still have to issue it again
  if last_read then
    end_chunk();
  endif;

  if trigger then
    realign();
  endif;

  -- register writes land at the end of the cycle
  switch software
  case NO_WRITE:

  case ENABLE:
    enable := true;
    realign();

  case DISABLE:
    enable := false;
    if chunk != READING then
      go_idle();
    endif;

  else
    error "unexpected register write";
  endswitch;

  normalize();
end;

function software_allowed(software : software_t) : boolean;
begin
  switch software
  case ENABLE:
    return !enable;
  case DISABLE:
    return enable;
  else
    return true;
  endswitch;
end;

startstate
begin
  for m : member_t do
    sending[m] := false;
    undefine next_time[m];
    undefine backlog[m];
  endfor;
  undefine ring;
  undefine request;
  request.valid := false;
  enable := false;
  go_idle();
end;

-- one rule firing is one clock cycle

ruleset credit : boolean; software : software_t do
  rule "idle cycle"
    (!credit | chunk = READING) & software_allowed(software)
  ==>
  begin
    cycle(NO_INPUT, 0, 0, credit, false, software);
  end;
endruleset;

ruleset m : member_t; credit : boolean; conflict : boolean; software : software_t do
  rule "write lane takes a word"
    sending[m] & backlog[m] > 0
    & (!credit | chunk = READING) & (!conflict | request.valid)
    & software_allowed(software)
  ==>
  begin
    cycle(WORD, m, 0, credit, conflict, software);
  end;
endruleset;

ruleset m : member_t; credit : boolean; software : software_t do
  rule "member stops and the write lane takes its invalidate"
    sending[m] & backlog[m] = 0
    & (!credit | chunk = READING) & software_allowed(software)
  ==>
  begin
    cycle(INVALIDATE, m, 0, credit, false, software);
  end;
endruleset;

-- register writes are left out of the cycles below, which only change the
-- partitions, to keep the run short.

ruleset credit : boolean do
  -- every member completes words at the same rate, so a member may fall
  -- behind the frame by at most SLACK words
  rule "frame advances by one word"
    (!credit | chunk = READING)
    & forall n : member_t do !sending[n] | backlog[n] < SLACK endforall
  ==>
  begin
    cycle(FRAME, 0, 0, credit, false, NO_WRITE);
  end;
endruleset;

ruleset m : member_t; time : time_t; credit : boolean do
  rule "member starts at a K4 multiframe"
    !sending[m] & (!credit | chunk = READING)
  ==>
  begin
    cycle(START, m, time, credit, false, NO_WRITE);
  end;
endruleset;

-- the time of a dropped word does not matter
ruleset time : time_t; credit : boolean do
  rule "write lane takes a word of the disabled group"
    (!DROP_DISABLED | time = 0) & (!credit | chunk = READING)
  ==>
  begin
    cycle(STRAY_WORD, 0, time, credit, false, NO_WRITE);
  end;
endruleset;

invariant "an aligned group has a valid entry for every member"
  enable & aligned ->
    forall m : member_t do order[m].time != INVALID endforall;

liveness "the group reads chunks" chunk = READING;
