-- ===========================================================================
-- protocol.m  read-return message protocol of one slice
-- ===========================================================================

const
  LINE_COUNT    : 3;
  STREAM_COUNT  : 2;
  INGRESS_DEPTH : 1;
  RETURN_DEPTH  : 1;

type
  line_t   : scalarset(LINE_COUNT);
  stream_t : scalarset(STREAM_COUNT);
  half_t   : 0..1;
  slot_t   : 0..1;

  sector_t : record
    line   : line_t;
    half   : half_t;
    poison : boolean;
  end;

  kind_t : enum { ALLOCATE, FLIT };

  message_t : record
    kind     : kind_t;
    line     : line_t;
    stream   : stream_t;
    crit     : half_t;
    count    : 1..2;
    sector   : array [slot_t] of sector_t;
  end;

  beat_t : record
    stream   : stream_t;
    line     : line_t;
    half     : half_t;
    poison   : boolean;
    last     : boolean;
    order_on : boolean;
  end;

  -- request side and memory
  tag_t : record
    busy    : boolean;
    stream  : stream_t;
    crit    : half_t;
    pending : array [half_t] of boolean;
    poison  : array [half_t] of boolean;
    sent    : half_t;
    first   : boolean;
  end;

  -- slice line state
  line_state_t : record
    allocated : boolean;
    stream    : stream_t;
    crit      : half_t;
    arrived   : array [half_t] of boolean;
    poison    : array [half_t] of boolean;
    sent      : array [half_t] of boolean;
  end;

  order_t : record
    count : 0..LINE_COUNT;
    line  : array [0..LINE_COUNT-1] of line_t;
  end;

var
  tag        : array [line_t] of tag_t;
  expected   : array [stream_t] of order_t;
  ingress    : array [0..INGRESS_DEPTH-1] of message_t;
  in_count   : 0..INGRESS_DEPTH;
  slice_line : array [line_t] of line_state_t;
  bank       : array [line_t] of array [half_t] of boolean;
  stream_order : array [stream_t] of order_t;
  ret        : array [0..RETURN_DEPTH-1] of beat_t;
  ret_count  : 0..RETURN_DEPTH;
  crit_first : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure push_order(var order : order_t; l : line_t);
begin
  assert order.count < LINE_COUNT "stream list overflow";
  order.line[order.count] := l;
  order.count := order.count + 1;
end;

procedure pop_order(var order : order_t);
begin
  for i : 0..LINE_COUNT-2 do
    if i + 1 < order.count then
      order.line[i] := order.line[i + 1];
    endif;
  endfor;
  order.count := order.count - 1;
  undefine order.line[order.count];
end;

procedure push_ingress(m : message_t);
begin
  ingress[in_count] := m;
  in_count := in_count + 1;
end;

function first_half(crit : half_t; on : boolean) : half_t;
begin
  if on then
    return crit;
  endif;
  return 0;
end;

-- Second beat is the half not yet sent, whatever the control bit says now.
function next_half(l : line_t) : half_t;
begin
  if slice_line[l].sent[0] then
    return 1;
  endif;
  if slice_line[l].sent[1] then
    return 0;
  endif;
  return first_half(slice_line[l].crit, crit_first);
end;

procedure free_slice_line(l : line_t);
begin
  slice_line[l].allocated := false;
  undefine slice_line[l].stream;
  undefine slice_line[l].crit;
  for h : half_t do
    slice_line[l].arrived[h] := false;
    slice_line[l].sent[h] := false;
    undefine slice_line[l].poison[h];
  endfor;
end;

procedure land_sector(s : sector_t);
begin
  assert slice_line[s.line].allocated "sector for an unallocated line";
  assert !slice_line[s.line].arrived[s.half] "duplicate sector";
  slice_line[s.line].arrived[s.half] := true;
  slice_line[s.line].poison[s.half] := s.poison;
  bank[s.line][s.half] := s.poison;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate "reset"
begin
  for l : line_t do
    tag[l].busy := false;
    undefine tag[l].stream;
    undefine tag[l].crit;
    for h : half_t do
      tag[l].pending[h] := false;
      undefine tag[l].poison[h];
    endfor;
    undefine tag[l].sent;
    tag[l].first := false;
    free_slice_line(l);
    for h : half_t do
      undefine bank[l][h];
    endfor;
  endfor;
  for s : stream_t do
    expected[s].count := 0;
    undefine expected[s].line;
    stream_order[s].count := 0;
    undefine stream_order[s].line;
  endfor;
  undefine ingress;
  in_count := 0;
  undefine ret;
  ret_count := 0;
  crit_first := true;
end;

-- ===========================================================================
-- Request side
-- ===========================================================================

-- A tag is reused only after its ret_last beat has been accepted.
ruleset l : line_t; s : stream_t; c : half_t do
  rule "allocate"
    !tag[l].busy & in_count < INGRESS_DEPTH
  ==>
  var m : message_t;
  begin
    tag[l].busy := true;
    tag[l].stream := s;
    tag[l].crit := c;
    tag[l].first := false;
    undefine tag[l].sent;
    for h : half_t do
      tag[l].pending[h] := true;
      undefine tag[l].poison[h];
    endfor;
    push_order(expected[s], l);

    undefine m;
    m.kind := ALLOCATE;
    m.line := l;
    m.stream := s;
    m.crit := c;
    push_ingress(m);
  end;
end;

-- ===========================================================================
-- Link
-- ===========================================================================

-- One sector in a flit, either half, good or poisoned.
ruleset l : line_t; h : half_t; p : boolean do
  rule "flit with one sector"
    tag[l].busy & tag[l].pending[h] & in_count < INGRESS_DEPTH
  ==>
  var m : message_t;
  begin
    tag[l].pending[h] := false;
    tag[l].poison[h] := p;
    undefine m;
    m.kind := FLIT;
    m.count := 1;
    m.sector[0].line := l;
    m.sector[0].half := h;
    m.sector[0].poison := p;
    push_ingress(m);
  end;
end;

-- Two sectors in one flit, from one line or two.
ruleset l0 : line_t; h0 : half_t; p0 : boolean;
        l1 : line_t; h1 : half_t; p1 : boolean do
  rule "flit with two sectors"
    (l0 != l1 | h0 != h1)
    & tag[l0].busy & tag[l0].pending[h0]
    & tag[l1].busy & tag[l1].pending[h1]
    & in_count < INGRESS_DEPTH
  ==>
  var m : message_t;
  begin
    tag[l0].pending[h0] := false;
    tag[l0].poison[h0] := p0;
    tag[l1].pending[h1] := false;
    tag[l1].poison[h1] := p1;
    undefine m;
    m.kind := FLIT;
    m.count := 2;
    m.sector[0].line := l0;
    m.sector[0].half := h0;
    m.sector[0].poison := p0;
    m.sector[1].line := l1;
    m.sector[1].half := h1;
    m.sector[1].poison := p1;
    push_ingress(m);
  end;
end;

-- ===========================================================================
-- Slice ingress
-- ===========================================================================

-- Allocations and sectors reach the slice in the order in which they enter
-- the block, because the allocation path is the shorter one.
rule "slice takes a message"
  in_count > 0
==>
var m : message_t;
begin
  m := ingress[0];
  for i : 0..INGRESS_DEPTH-1 do
    if i + 1 < in_count then
      ingress[i] := ingress[i + 1];
    endif;
  endfor;
  in_count := in_count - 1;
  undefine ingress[in_count];

  if m.kind = ALLOCATE then
    assert !slice_line[m.line].allocated "allocation of a busy line";
    slice_line[m.line].allocated := true;
    slice_line[m.line].stream := m.stream;
    slice_line[m.line].crit := m.crit;
    push_order(stream_order[m.stream], m.line);
  else
    land_sector(m.sector[0]);
    if m.count = 2 then
      land_sector(m.sector[1]);
    endif;
  endif;
end;

-- ===========================================================================
-- Slice release
-- ===========================================================================

-- The line is freed when both sent bits are set, not on the bus.
ruleset s : stream_t do
  rule "slice sends a beat"
    stream_order[s].count > 0 & ret_count < RETURN_DEPTH
    & slice_line[stream_order[s].line[0]].arrived[next_half(stream_order[s].line[0])]
  ==>
  var l    : line_t;
      h    : half_t;
      beat : beat_t;
  begin
    l := stream_order[s].line[0];
    h := next_half(l);
    beat.stream := s;
    beat.line := l;
    beat.half := h;
    beat.poison := bank[l][h];
    assert beat.poison = slice_line[l].poison[h] "bank and poison bit disagree";
    beat.last := slice_line[l].sent[0] | slice_line[l].sent[1];
    beat.order_on := crit_first;
    undefine bank[l][h];
    ret[ret_count] := beat;
    ret_count := ret_count + 1;
    slice_line[l].sent[h] := true;
    if beat.last then
      free_slice_line(l);
      pop_order(stream_order[s]);
    endif;
  end;
end;

-- ===========================================================================
-- Return bus
-- ===========================================================================

-- Any cycle without this rule is a cycle with ret_ready low.
rule "beat accepted"
  ret_count > 0
==>
var beat : beat_t;
    l    : line_t;
begin
  beat := ret[0];
  for i : 0..RETURN_DEPTH-1 do
    if i + 1 < ret_count then
      ret[i] := ret[i + 1];
    endif;
  endfor;
  ret_count := ret_count - 1;
  undefine ret[ret_count];

  l := beat.line;
  assert tag[l].busy "beat for a free tag";
  assert expected[beat.stream].count > 0 "beat on an idle stream";
  assert expected[beat.stream].line[0] = l "line out of order";
  assert tag[l].stream = beat.stream "beat on the wrong stream";
  assert beat.poison = tag[l].poison[beat.half] "poison lost or moved";
  assert beat.last = tag[l].first "last flag wrong";
  if tag[l].first then
    assert beat.half != tag[l].sent "second beat repeats a half";
    tag[l].busy := false;
    tag[l].first := false;
    undefine tag[l].sent;
    undefine tag[l].crit;
    undefine tag[l].stream;
    for h : half_t do
      undefine tag[l].poison[h];
    endfor;
    pop_order(expected[beat.stream]);
  else
    assert beat.half = first_half(tag[l].crit, beat.order_on)
      "first beat is not the expected half";
    tag[l].first := true;
    tag[l].sent := beat.half;
  endif;
end;

-- ===========================================================================
-- Control register
-- ===========================================================================

rule "toggle critical chunk first"
  true
==>
begin
  crit_first := !crit_first;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "slice line owned by exactly one allocation"
  forall l : line_t do
    slice_line[l].allocated ->
      (tag[l].busy & slice_line[l].stream = tag[l].stream)
  endforall;

invariant "line listed once"
  forall l : line_t do
    (exists s : stream_t do
       exists i : 0..LINE_COUNT-1 do
         i < stream_order[s].count & stream_order[s].line[i] = l
       endexists
     endexists) -> slice_line[l].allocated
  endforall;

-- The slice's list for a stream is a run of the request side's list.
invariant "slice order follows allocation order"
  forall s : stream_t do
    exists start : 0..LINE_COUNT-1 do
      forall i : 0..LINE_COUNT-1 do
        i < stream_order[s].count ->
          (start + i < expected[s].count
           & expected[s].line[start + i] = stream_order[s].line[i])
      endforall
    endexists
  endforall;

-- Deadlock freedom. Every rule of the slice and the return bus moves a busy
-- line closer to release, so it is enough that one of them, or a link
-- delivery that the line still waits for, is enabled while a tag is busy.
invariant "a busy line can always progress"
  (exists l : line_t do tag[l].busy endexists) ->
    (in_count > 0 | ret_count > 0
     | (exists l : line_t do
          exists h : half_t do tag[l].busy & tag[l].pending[h] endexists
        endexists)
     | (exists s : stream_t do
          stream_order[s].count > 0
          & slice_line[stream_order[s].line[0]].arrived[next_half(stream_order[s].line[0])]
        endexists));
