const
  M : 7;
  R : 3;
  WINDOW : R - 1;
  INVALID : M;
  SLACK : 1;

  -- each switch below set to false gives a variant that must fail
  DROP_DISABLED : true;
  WAIT_INACTIVE : true;
  ALIGN_AT_BOUNDARY : true;
  COUNT_SCAN_WORDS : true;
  CHECK_WITHIN_WINDOW : true;

type
  time_t : 0..M-1;
  entry_t : 0..M;
  member_t : 0..2;
  group_t : 0..1;
  slot_t : 0..1;
  position_t : 0..1;
  ring_slot_t : 0..R-1;

  kind_t : enum { WORD, INVALIDATE };
  align_t : enum { NOT_ALIGNING, PENDING, CLEARING, SCANNING };
  chunk_phase_t : enum { NO_CHUNK, CHECKING, READING };

  order_entry_t : record
    time : entry_t;
    writer : member_t;
  end;

  ring_word_t : record
    time : time_t;
    writer : member_t;
  end;

  group_state_t : record
    enable : boolean;
    aligned : boolean;
    align : align_t;
    align_position : position_t;
    newest : time_t;
    t : time_t;
    p : ring_slot_t;
    chunk : chunk_phase_t;
    chunk_position : position_t;
    chunk_time : time_t;
    chunk_slot : ring_slot_t;
    next_chunk : time_t;
  end;

var
  sending : array [member_t] of boolean;
  next_time : array [member_t] of time_t;
  backlog : array [member_t] of 0..SLACK;
  order : array [slot_t] of order_entry_t;
  ring : array [slot_t] of array [ring_slot_t] of ring_word_t;
  group : array [group_t] of group_state_t;

-- group 0 holds members 0 and 1 in slots 0 and 1. Group 1 holds member 2 and
-- reuses slot 0 and its ring, so the two groups may never run together.
function group_of(m : member_t) : group_t;
begin
  if m = 2 then
    return 1;
  endif;
  return 0;
end;

function slot_of(m : member_t) : slot_t;
begin
  if m = 1 then
    return 1;
  endif;
  return 0;
end;

function last_position(g : group_t) : position_t;
begin
  if g = 0 then
    return 1;
  endif;
  return 0;
end;

function member_at(g : group_t; k : position_t) : member_t;
begin
  if g = 1 then
    return 2;
  endif;
  return k;
end;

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

function at_or_beyond(e : entry_t; t : time_t) : boolean;
begin
  if e = INVALID then
    return false;
  endif;
  if CHECK_WITHIN_WINDOW then
    return ahead(e, t) < R - 1;
  endif;
  return ahead(e, t) <= M / 2;
end;

function needed(s : slot_t; r : ring_slot_t) : boolean;
begin
  for g : group_t do
    if group[g].chunk = READING & group[g].chunk_slot = r then
      for k := group[g].chunk_position to last_position(g) do
        if slot_of(member_at(g, k)) = s then
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- forget the ring words of the group's own members that no chunk in
-- progress still has to read
procedure forget(g : group_t);
var s : slot_t;
begin
  for k := 0 to last_position(g) do
    s := slot_of(member_at(g, k));
    for r : ring_slot_t do
      if !isundefined(ring[s][r].time) then
        if group_of(ring[s][r].writer) = g & !needed(s, r) then
          undefine ring[s][r];
        endif;
      endif;
    endfor;
  endfor;
end;

procedure start_clear(g : group_t);
begin
  group[g].align := CLEARING;
  group[g].align_position := 0;
  undefine group[g].newest;
  undefine group[g].next_chunk;
  forget(g);
end;

procedure realign(g : group_t);
begin
  alias s : group[g] do
    s.aligned := false;
    undefine s.t;
    undefine s.p;
    undefine s.next_chunk;
    if s.chunk = CHECKING then
      s.chunk := NO_CHUNK;
      undefine s.chunk_position;
    endif;
    if s.chunk = READING & ALIGN_AT_BOUNDARY then
      s.align := PENDING;
      undefine s.align_position;
      undefine s.newest;
    else
      start_clear(g);
    endif;
  endalias;
end;

procedure go_idle(g : group_t);
begin
  alias s : group[g] do
    s.aligned := false;
    s.align := NOT_ALIGNING;
    s.chunk := NO_CHUNK;
    undefine s.align_position;
    undefine s.newest;
    undefine s.t;
    undefine s.p;
    undefine s.chunk_position;
    undefine s.chunk_time;
    undefine s.chunk_slot;
    undefine s.next_chunk;
  endalias;
  forget(g);

  -- the entries of an idle group are cleared before they are read again, so
  -- they are left undefined, and a read of one stops the check.
  for k := 0 to last_position(g) do
    if !group[1 - g].enable then
      undefine order[slot_of(member_at(g, k))];
    endif;
  endfor;
end;

procedure end_chunk(g : group_t);
begin
  alias s : group[g] do
    s.chunk := NO_CHUNK;
    undefine s.chunk_position;
    if !s.enable then
      go_idle(g);
    elsif s.aligned then
      s.next_chunk := (s.chunk_time + 1) % M;
      s.t := (s.t + 1) % M;
      s.p := (s.p + 1) % R;
    elsif s.align = PENDING then
      start_clear(g);
    endif;
    undefine s.chunk_time;
    undefine s.chunk_slot;
  endalias;
end;

-- write lane

procedure take(m : member_t; kind : kind_t; time : time_t);
var
  g : group_t;
  s : slot_t;
  d : time_t;
  r : ring_slot_t;
begin
  g := group_of(m);
  s := slot_of(m);

  if !group[g].enable & DROP_DISABLED then
    return;
  endif;

  switch kind
  case INVALIDATE:
    order[s].time := INVALID;
    undefine order[s].writer;
    if group[g].enable then
      realign(g);
    endif;

  case WORD:
    alias a : group[g] do
      if a.aligned & (a.align = NOT_ALIGNING | !a.enable) then
        d := ahead(time, a.t);
        if d > M / 2 then
          -- behind the read time, dropped
        elsif d >= WINDOW then
          realign(g);
        else
          r := (a.p + d) % R;
          assert isundefined(ring[s][r].time) "word overwritten before it was read";
          ring[s][r].time := time;
          ring[s][r].writer := m;
          order[s].time := time;
          order[s].writer := m;
        endif;
      elsif !a.aligned & (a.align != NOT_ALIGNING | !a.enable) then
        order[s].time := time;
        order[s].writer := m;
        if COUNT_SCAN_WORDS & (a.align = CLEARING | a.align = SCANNING) then
          a.newest := newer(a.newest, time);
        endif;
      else
        error "word for a group that is neither aligned nor aligning";
      endif;
    endalias;

  else
    error "unexpected message at the write lane";
  endswitch;
end;

-- only differences of time indices matter, and the two groups never compare
-- each other's, so the times of each group (its members, its read state and
-- the words its members wrote) are kept relative to the frame phase of its
-- lowest sending member. This folds states that differ by an offset.
function shift(time : time_t; n : time_t) : time_t;
begin
  return (time + M - n) % M;
end;

procedure rotate(g : group_t; n : time_t);
begin
  for m : member_t do
    if group_of(m) = g & !isundefined(next_time[m]) then
      next_time[m] := shift(next_time[m], n);
    endif;
  endfor;
  for s : slot_t do
    if !isundefined(order[s].writer) then
      if group_of(order[s].writer) = g then
        order[s].time := shift(order[s].time, n);
      endif;
    endif;
    for r : ring_slot_t do
      if !isundefined(ring[s][r].writer) then
        if group_of(ring[s][r].writer) = g then
          ring[s][r].time := shift(ring[s][r].time, n);
        endif;
      endif;
    endfor;
  endfor;
  alias a : group[g] do
    if !isundefined(a.newest) then
      a.newest := shift(a.newest, n);
    endif;
    if !isundefined(a.t) then
      a.t := shift(a.t, n);
    endif;
    if !isundefined(a.chunk_time) then
      a.chunk_time := shift(a.chunk_time, n);
    endif;
    if !isundefined(a.next_chunk) then
      a.next_chunk := shift(a.next_chunk, n);
    endif;
  endalias;
end;

procedure normalize();
var done : array [group_t] of boolean;
begin
  for g : group_t do
    done[g] := false;
  endfor;
  for m : member_t do
    if sending[m] & !done[group_of(m)] then
      rotate(group_of(m), (next_time[m] + backlog[m]) % M);
      done[group_of(m)] := true;
    endif;
  endfor;
end;

startstate
begin
  for m : member_t do
    sending[m] := false;
    undefine next_time[m];
    undefine backlog[m];
  endfor;
  for s : slot_t do
    order[s].time := INVALID;
    undefine order[s].writer;
    undefine ring[s];
  endfor;
  for g : group_t do
    group[g].enable := false;
  endfor;
  for g : group_t do
    go_idle(g);
  endfor;
end;

-- partitions

-- every member completes words at the same rate. A member may fall behind
-- the frame by up to SLACK words, so its phase against the others is fixed
-- from its start, whatever that phase is.
rule "frame advances by one word"
  forall m : member_t do !sending[m] | backlog[m] < SLACK endforall
==>
begin
  for m : member_t do
    if sending[m] then
      backlog[m] := backlog[m] + 1;
    endif;
  endfor;
  normalize();
end;

ruleset m : member_t; time : time_t do
  rule "member starts at a K4 multiframe"
    !sending[m]
  ==>
  begin
    sending[m] := true;
    next_time[m] := time;
    backlog[m] := 0;
    normalize();
  end;
endruleset;

ruleset m : member_t do
  rule "write lane takes a word"
    sending[m] & backlog[m] > 0
  ==>
  begin
    backlog[m] := backlog[m] - 1;
    take(m, WORD, next_time[m]);
    next_time[m] := (next_time[m] + 1) % M;
  end;

  rule "member stops and the write lane takes its invalidate"
    sending[m] & backlog[m] = 0
  ==>
  begin
    sending[m] := false;
    undefine next_time[m];
    undefine backlog[m];
    take(m, INVALIDATE, 0);
    normalize();
  end;
endruleset;

-- read scheduler

ruleset g : group_t do
  rule "scheduler clears a slot"
    group[g].align = CLEARING
  ==>
  var s : slot_t;
  begin
    alias a : group[g] do
      s := slot_of(member_at(g, a.align_position));
      order[s].time := INVALID;
      undefine order[s].writer;
      if a.align_position = last_position(g) then
        a.align := SCANNING;
        a.align_position := 0;
      else
        a.align_position := a.align_position + 1;
      endif;
    endalias;
  end;

  rule "scheduler scans a valid slot"
    group[g].align = SCANNING
    & order[slot_of(member_at(g, group[g].align_position))].time != INVALID
  ==>
  var k : position_t;
  begin
    alias a : group[g] do
      k := a.align_position;
      alias e : order[slot_of(member_at(g, k))] do
        assert e.writer = member_at(g, k) "order entry written by a member of another group";
        a.newest := newer(a.newest, e.time);
      endalias;
      if k = last_position(g) then
        a.t := (a.newest + 1) % M;
        a.p := 0;
        a.aligned := true;
        a.align := NOT_ALIGNING;
        undefine a.align_position;
        undefine a.newest;
      else
        a.align_position := k + 1;
      endif;
    endalias;
  end;

  rule "scheduler checks an order entry"
    group[g].enable & group[g].aligned & group[g].align = NOT_ALIGNING
    & group[g].chunk != READING
  ==>
  var k : position_t;
  begin
    alias a : group[g] do
      if a.chunk = NO_CHUNK then
        k := 0;
      else
        k := a.chunk_position;
      endif;
      alias e : order[slot_of(member_at(g, k))] do
        if at_or_beyond(e.time, a.t) then
          assert e.writer = member_at(g, k) "order entry written by a member of another group";
          if k = last_position(g) then
            a.chunk := READING;
            a.chunk_position := 0;
            a.chunk_time := a.t;
            a.chunk_slot := a.p;
            assert isundefined(a.next_chunk) | a.chunk_time = a.next_chunk "chunk out of order";
          else
            a.chunk := CHECKING;
            a.chunk_position := k + 1;
          endif;
        else
          a.chunk := NO_CHUNK;
          undefine a.chunk_position;
        endif;
      endalias;
    endalias;
  end;

  rule "scheduler reads a member word"
    group[g].chunk = READING
  ==>
  var
    k : position_t;
    m : member_t;
  begin
    alias a : group[g] do
      k := a.chunk_position;
      m := member_at(g, k);
      alias w : ring[slot_of(m)][a.chunk_slot] do
        assert !isundefined(w.time) "ring word not written since alignment";
        assert w.writer = m "ring word written by another member";
        assert w.time = a.chunk_time "ring word has the wrong time index";
        undefine w;
      endalias;
      if k = last_position(g) then
        end_chunk(g);
      else
        a.chunk_position := k + 1;
      endif;
    endalias;
  end;
endruleset;

-- register access

ruleset g : group_t do
  rule "software enables a group"
    !group[g].enable & !group[1 - g].enable
    & (!WAIT_INACTIVE | group[1 - g].chunk != READING)
  ==>
  begin
    group[g].enable := true;
    realign(g);
  end;

  rule "software disables a group"
    group[g].enable
  ==>
  begin
    group[g].enable := false;
    if group[g].chunk != READING then
      go_idle(g);
    endif;
  end;
endruleset;

invariant "an aligned group has a valid entry for every member"
  forall g : group_t do
    group[g].enable & group[g].aligned ->
      forall k : position_t do
        k > last_position(g) | order[slot_of(member_at(g, k))].time != INVALID
      endforall
  endforall;

liveness "group 0 reads chunks" group[0].chunk = READING;
liveness "group 1 reads chunks" group[1].chunk = READING;
