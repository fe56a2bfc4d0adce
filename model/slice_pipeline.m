-- ===========================================================================
-- slice_pipeline.m  slice release pipeline, one rule per clock edge
-- ===========================================================================

const
  LINE_COUNT   : 3;
  STREAM_COUNT : 2;
  QUEUE_DEPTH  : 2;
  BUFFER_DEPTH : 3;
  NONE         : LINE_COUNT;
  ALLOCATION_CHOICES : LINE_COUNT * STREAM_COUNT;

type
  line_t    : 0..LINE_COUNT-1;
  pointer_t : 0..LINE_COUNT;
  stream_t  : 0..STREAM_COUNT-1;
  half_t    : 0..1;
  bank_t    : 0..1;
  port_t    : 0..1;
  slot_t    : 0..1;
  phase_t   : enum { FLIT_INPUT, CLOCK_EDGE };

  sector_t : record
    line   : line_t;
    half   : half_t;
    poison : boolean;
  end;

  entry_t : record
    valid : boolean;
    line  : line_t;
    crit  : half_t;
  end;

  beat_t : record
    stream   : stream_t;
    line     : line_t;
    half     : half_t;
    poison   : boolean;
    data     : boolean;
    last     : boolean;
    order_on : boolean;
  end;

  stage_t : record
    valid : boolean;
    beat  : beat_t;
  end;

  -- request side and memory
  tag_t : record
    busy    : boolean;
    stream  : stream_t;
    crit    : half_t;
    pending : array [half_t] of boolean;
    poison  : array [half_t] of boolean;
    first   : boolean;
    sent    : half_t;
  end;

  order_t : record
    count : 0..LINE_COUNT;
    line  : array [0..LINE_COUNT-1] of line_t;
  end;

  alloc_t : record
    valid  : boolean;
    line   : line_t;
    stream : stream_t;
    crit   : half_t;
  end;

  flit_t : record
    count  : 0..2;
    sector : array [slot_t] of sector_t;
  end;

  line_state_t : record
    allocated : boolean;
    arrived   : array [half_t] of boolean;
    poison    : array [half_t] of boolean;
    sent      : array [half_t] of boolean;
    next      : pointer_t;
  end;

  stream_state_t : record
    head       : pointer_t;
    tail       : pointer_t;
    head_entry : entry_t;
    next_entry : entry_t;
  end;

  fill_t : record
    valid  : boolean;
    stream : stream_t;
    entry  : entry_t;
  end;

  queue_t : record
    count  : 0..QUEUE_DEPTH;
    sector : array [0..QUEUE_DEPTH-1] of sector_t;
  end;

  buffer_t : record
    count : 0..BUFFER_DEPTH;
    beat  : array [0..BUFFER_DEPTH-1] of beat_t;
  end;

var
  -- environment
  phase      : phase_t;
  flit_in    : flit_t;
  tag        : array [line_t] of tag_t;
  expected   : array [stream_t] of order_t;
  crit_first : boolean;

  -- top
  credit     : 0..QUEUE_DEPTH;

  -- slice
  input_reg  : flit_t;
  alloc_reg  : alloc_t;
  queue      : queue_t;
  credit_out : 0..2;
  line_state : array [line_t] of line_state_t;
  tag_ram    : array [line_t] of half_t;
  bank       : array [line_t] of array [half_t] of boolean;
  streams    : array [stream_t] of stream_state_t;
  fill       : array [port_t] of fill_t;
  pick_reg   : stage_t;
  read_reg   : stage_t;
  buffer     : buffer_t;
  last_pick  : stream_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bank_of(l : line_t) : bank_t;
begin
  return l % 2;
end;

function first_half(crit : half_t; on : boolean) : half_t;
begin
  if on then
    return crit;
  endif;
  return 0;
end;

-- The second beat takes the half not yet sent, whatever the control bit.
function next_half(l : line_t; crit : half_t; on : boolean) : half_t;
begin
  if line_state[l].sent[0] then
    return 1;
  endif;
  if line_state[l].sent[1] then
    return 0;
  endif;
  return first_half(crit, on);
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.line;
  undefine e.crit;
end;

procedure clear_line(l : line_t);
begin
  line_state[l].allocated := false;
  line_state[l].next := NONE;
  for h : half_t do
    line_state[l].arrived[h] := false;
    line_state[l].sent[h] := false;
    undefine line_state[l].poison[h];
  endfor;
  undefine tag_ram[l];
end;

procedure push_order(var order : order_t; l : line_t);
begin
  assert order.count < LINE_COUNT "stream list overflow";
  order.line[order.count] := l;
  order.count := order.count + 1;
end;

procedure pop_order(var order : order_t);
begin
  for i : 0..LINE_COUNT-1 do
    if i + 1 < order.count then
      order.line[i] := order.line[i + 1];
    endif;
  endfor;
  order.count := order.count - 1;
  undefine order.line[order.count];
end;

-- Oldest line of a stream that the slice still holds.
function oldest_held(s : stream_t) : pointer_t;
begin
  for i : 0..LINE_COUNT-1 do
    if i < expected[s].count then
      if line_state[expected[s].line[i]].allocated then
        return expected[s].line[i];
      endif;
    endif;
  endfor;
  return NONE;
end;

-- ===========================================================================
-- Return bus checker
-- ===========================================================================

procedure check_beat(beat : beat_t);
var l : line_t;
begin
  l := beat.line;
  assert tag[l].busy "beat for a free tag";
  assert expected[beat.stream].count > 0 "beat on an idle stream";
  assert expected[beat.stream].line[0] = l "line out of order";
  assert tag[l].stream = beat.stream "beat on the wrong stream";
  assert beat.data = tag[l].poison[beat.half] "data of another sector";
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
-- Reset
-- ===========================================================================

startstate "reset"
begin
  phase := FLIT_INPUT;
  undefine flit_in;
  flit_in.count := 0;
  for l : line_t do
    tag[l].busy := false;
    undefine tag[l].stream;
    undefine tag[l].crit;
    for h : half_t do
      tag[l].pending[h] := false;
      undefine tag[l].poison[h];
      undefine bank[l][h];
    endfor;
    tag[l].first := false;
    undefine tag[l].sent;
    clear_line(l);
  endfor;
  for s : stream_t do
    expected[s].count := 0;
    undefine expected[s].line;
    streams[s].head := NONE;
    streams[s].tail := NONE;
    clear_entry(streams[s].head_entry);
    clear_entry(streams[s].next_entry);
  endfor;
  crit_first := true;

  credit := QUEUE_DEPTH;
  undefine input_reg;
  input_reg.count := 0;
  undefine alloc_reg;
  alloc_reg.valid := false;
  undefine queue;
  queue.count := 0;
  credit_out := 0;
  for p : port_t do
    fill[p].valid := false;
    undefine fill[p].stream;
    clear_entry(fill[p].entry);
  endfor;
  undefine pick_reg;
  pick_reg.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  undefine buffer;
  buffer.count := 0;
  last_pick := STREAM_COUNT - 1;
end;

-- ===========================================================================
-- Link and top, one flit a cycle within the slice's credits
-- ===========================================================================

rule "no flit"
  phase = FLIT_INPUT
==>
begin
  phase := CLOCK_EDGE;
end;

-- Poison is carried but not varied here, to hold the state count.
ruleset l : line_t; h : half_t do
  rule "flit with one sector"
    phase = FLIT_INPUT & tag[l].busy & tag[l].pending[h] & credit >= 1
  ==>
  begin
    tag[l].pending[h] := false;
    tag[l].poison[h] := false;
    flit_in.count := 1;
    flit_in.sector[0].line := l;
    flit_in.sector[0].half := h;
    flit_in.sector[0].poison := false;
    phase := CLOCK_EDGE;
  end;
end;

ruleset l0 : line_t; h0 : half_t; l1 : line_t; h1 : half_t do
  rule "flit with two sectors"
    phase = FLIT_INPUT & (l0 != l1 | h0 != h1)
    & tag[l0].busy & tag[l0].pending[h0]
    & tag[l1].busy & tag[l1].pending[h1]
    & credit >= 2
  ==>
  begin
    tag[l0].pending[h0] := false;
    tag[l0].poison[h0] := false;
    tag[l1].pending[h1] := false;
    tag[l1].poison[h1] := false;
    flit_in.count := 2;
    flit_in.sector[0].line := l0;
    flit_in.sector[0].half := h0;
    flit_in.sector[0].poison := false;
    flit_in.sector[1].line := l1;
    flit_in.sector[1].half := h1;
    flit_in.sector[1].poison := false;
    phase := CLOCK_EDGE;
  end;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- Every value on the right-hand side is the register's value before the
-- edge, so each block below reads old state and writes new state.
-- The allocation on the slice port in this cycle is chosen with the edge
-- (choice ALLOCATION_CHOICES means none), so its sectors can follow from
-- the next cycle on. The critical half is always 0: with the control bit
-- fixed and sectors free to arrive in any order, crit 1 only renames halves.
ruleset ready : boolean; choice : 0..ALLOCATION_CHOICES do
  rule "clock edge"
    phase = CLOCK_EDGE
    & (choice = ALLOCATION_CHOICES | !tag[choice / 2].busy)
  ==>
  var
    -- old state used by several blocks
    old_streams  : array [stream_t] of stream_state_t;
    old_lines    : array [line_t] of line_state_t;
    old_fill     : array [port_t] of fill_t;
    old_count    : 0..BUFFER_DEPTH;
    -- pick
    room         : boolean;
    request      : array [stream_t] of boolean;
    pick_half    : array [stream_t] of half_t;
    picked       : boolean;
    pick_stream  : stream_t;
    pick_line    : line_t;
    pick_last    : boolean;
    head_line    : line_t;
    beat         : beat_t;
    -- bank read and write
    read_busy    : boolean;
    read_bank    : bank_t;
    leave        : 0..2;
    sector       : sector_t;
    -- fill reads
    fill_return  : array [stream_t] of boolean;
    fill_entry   : array [stream_t] of entry_t;
    need_fill    : array [stream_t] of boolean;
    in_flight    : boolean;
    port_used    : array [port_t] of boolean;
    -- allocation
    a            : alloc_t;
    old_tail     : pointer_t;
    new_entry    : entry_t;
    loaded       : boolean;
    head_freed   : boolean;
    eligible     : boolean;
    held         : pointer_t;
    new_line     : line_t;
    new_stream   : stream_t;
  begin
    old_streams := streams;
    old_lines := line_state;
    old_fill := fill;
    old_count := buffer.count;

    -- Return bus
    if buffer.count > 0 & ready then
      check_beat(buffer.beat[0]);
      for i : 0..BUFFER_DEPTH-1 do
        if i + 1 < buffer.count then
          buffer.beat[i] := buffer.beat[i + 1];
        endif;
      endfor;
      buffer.count := buffer.count - 1;
      undefine buffer.beat[buffer.count];
    endif;

    -- Release pick, registered
    room := old_count + (pick_reg.valid ? 1 : 0) + (read_reg.valid ? 1 : 0) < BUFFER_DEPTH;
    for s : stream_t do
      request[s] := false;
      undefine pick_half[s];
      if old_streams[s].head_entry.valid then
        head_line := old_streams[s].head_entry.line;
        pick_half[s] := next_half(head_line, old_streams[s].head_entry.crit, crit_first);
        request[s] := room & old_lines[head_line].arrived[pick_half[s]];
      endif;
    endfor;
    picked := false;
    undefine pick_stream;
    for k : 1..STREAM_COUNT do
      if !picked & request[(last_pick + k) % STREAM_COUNT] then
        picked := true;
        pick_stream := (last_pick + k) % STREAM_COUNT;
      endif;
    endfor;

    -- One beat a cycle. A cycle without a pick while the oldest line of
    -- some stream has its next half in the bank is a bubble.
    eligible := false;
    for s : stream_t do
      held := oldest_held(s);
      if held != NONE then
        if old_lines[held].arrived[next_half(held, tag[held].crit, crit_first)] then
          eligible := true;
        endif;
      endif;
    endfor;
    assert !(room & eligible & !picked) "bubble in the release pipeline";

    -- Bank read of the registered pick, output buffer behind it
    read_busy := pick_reg.valid;
    undefine read_bank;
    if read_reg.valid then
      assert buffer.count < BUFFER_DEPTH "output buffer overflow";
      buffer.beat[buffer.count] := read_reg.beat;
      buffer.count := buffer.count + 1;
    endif;
    read_reg := pick_reg;
    if pick_reg.valid then
      read_bank := bank_of(pick_reg.beat.line);
      read_reg.beat.data := bank[pick_reg.beat.line][pick_reg.beat.half];
      undefine bank[pick_reg.beat.line][pick_reg.beat.half];
    endif;

    pick_last := false;
    undefine pick_line;
    if picked then
      pick_line := old_streams[pick_stream].head_entry.line;
      pick_last := old_lines[pick_line].sent[0] | old_lines[pick_line].sent[1];
      beat.stream := pick_stream;
      beat.line := pick_line;
      beat.half := pick_half[pick_stream];
      beat.poison := old_lines[pick_line].poison[pick_half[pick_stream]];
      undefine beat.data;
      beat.last := pick_last;
      beat.order_on := crit_first;
      pick_reg.valid := true;
      pick_reg.beat := beat;
      line_state[pick_line].sent[pick_half[pick_stream]] := true;
      last_pick := pick_stream;
    else
      pick_reg.valid := false;
      undefine pick_reg.beat;
    endif;

    -- Sector queue head into the banks. Reads have priority, and the queue
    -- stays in order, so a blocked head also holds the entry behind it.
    leave := 0;
    for i : 0..1 do
      if leave = i & i < queue.count then
        sector := queue.sector[i];
        if !(read_busy & bank_of(sector.line) = read_bank)
           & !(i = 1 & bank_of(sector.line) = bank_of(queue.sector[0].line)) then
          leave := leave + 1;
          assert old_lines[sector.line].allocated "sector for an unallocated line";
          assert !line_state[sector.line].arrived[sector.half] "duplicate sector";
          line_state[sector.line].arrived[sector.half] := true;
          line_state[sector.line].poison[sector.half] := sector.poison;
          bank[sector.line][sector.half] := sector.poison;
        endif;
      endif;
    endfor;
    for i : 0..QUEUE_DEPTH-1 do
      if i + leave < queue.count then
        queue.sector[i] := queue.sector[i + leave];
      endif;
    endfor;
    queue.count := queue.count - leave;
    for i : 0..QUEUE_DEPTH-1 do
      if i >= queue.count then
        undefine queue.sector[i];
      endif;
    endfor;

    -- Input register into the queue, credits back to the top
    for i : slot_t do
      if i < input_reg.count then
        assert queue.count < QUEUE_DEPTH "sector queue overflow";
        queue.sector[queue.count] := input_reg.sector[i];
        queue.count := queue.count + 1;
      endif;
    endfor;
    credit := credit + credit_out - flit_in.count;
    credit_out := leave;
    input_reg := flit_in;

    -- Fill reads return
    for s : stream_t do
      fill_return[s] := false;
      clear_entry(fill_entry[s]);
    endfor;
    for p : port_t do
      if old_fill[p].valid then
        fill_return[old_fill[p].stream] := true;
        fill_entry[old_fill[p].stream] := old_fill[p].entry;
      endif;
    endfor;

    -- Fill reads issue: a stream whose next entry is empty and whose head
    -- line has a successor takes the first free port.
    for p : port_t do
      port_used[p] := false;
      fill[p].valid := false;
      undefine fill[p].stream;
      clear_entry(fill[p].entry);
    endfor;
    for s : stream_t do
      in_flight := false;
      for p : port_t do
        if old_fill[p].valid & old_fill[p].stream = s then
          in_flight := true;
        endif;
      endfor;
      need_fill[s] := old_streams[s].head_entry.valid
                      & !old_streams[s].next_entry.valid
                      & old_lines[old_streams[s].head_entry.line].next != NONE
                      & !in_flight;
      if need_fill[s] then
        for p : port_t do
          if need_fill[s] & !port_used[p] then
            port_used[p] := true;
            need_fill[s] := false;
            fill[p].valid := true;
            fill[p].stream := s;
            fill[p].entry.valid := true;
            fill[p].entry.line := old_lines[old_streams[s].head_entry.line].next;
            fill[p].entry.crit := tag_ram[old_lines[old_streams[s].head_entry.line].next];
          endif;
        endfor;
      endif;
    endfor;

    -- Head and next entries. The second beat of the head line frees it; the
    -- next entry, or a fill that returns in this cycle, takes its place.
    for s : stream_t do
      head_freed := picked & pick_last & pick_stream = s;
      if head_freed then
        clear_line(pick_line);
        streams[s].head := old_lines[pick_line].next;
        if old_streams[s].tail = pick_line then
          streams[s].tail := NONE;
        endif;
        if old_streams[s].next_entry.valid then
          streams[s].head_entry := old_streams[s].next_entry;
          if fill_return[s] then
            streams[s].next_entry := fill_entry[s];
          else
            clear_entry(streams[s].next_entry);
          endif;
        elsif fill_return[s] then
          streams[s].head_entry := fill_entry[s];
          clear_entry(streams[s].next_entry);
        else
          clear_entry(streams[s].head_entry);
          clear_entry(streams[s].next_entry);
        endif;
      elsif fill_return[s] then
        streams[s].next_entry := fill_entry[s];
      endif;
    endfor;

    -- Allocation from the input register. A line that goes straight into a
    -- head or next entry skips the tag RAM write.
    a := alloc_reg;
    if a.valid then
      assert !old_lines[a.line].allocated "allocation of a busy line";
      line_state[a.line].allocated := true;
      line_state[a.line].next := NONE;
      new_entry.valid := true;
      new_entry.line := a.line;
      new_entry.crit := a.crit;
      loaded := false;
      old_tail := old_streams[a.stream].tail;
      head_freed := picked & pick_last & pick_stream = a.stream;
      if old_streams[a.stream].head = NONE then
        streams[a.stream].head := a.line;
        streams[a.stream].head_entry := new_entry;
        loaded := true;
      elsif head_freed & old_tail = pick_line then
        -- The stream's only line leaves on this edge, so its next pointer
        -- is already dead. The new line becomes the head instead.
        streams[a.stream].head := a.line;
        streams[a.stream].head_entry := new_entry;
        loaded := true;
      else
        line_state[old_tail].next := a.line;
        if old_tail = old_streams[a.stream].head & !old_streams[a.stream].next_entry.valid then
          streams[a.stream].next_entry := new_entry;
          loaded := true;
        endif;
      endif;
      streams[a.stream].tail := a.line;
      if !loaded then
        tag_ram[a.line] := a.crit;
      endif;
    endif;
    undefine alloc_reg;
    alloc_reg.valid := false;
    if choice < ALLOCATION_CHOICES then
      new_line := choice / 2;
      new_stream := choice % 2;
      tag[new_line].busy := true;
      tag[new_line].stream := new_stream;
      tag[new_line].crit := 0;
      tag[new_line].first := false;
      for h : half_t do
        tag[new_line].pending[h] := true;
      endfor;
      push_order(expected[new_stream], new_line);
      alloc_reg.valid := true;
      alloc_reg.line := new_line;
      alloc_reg.stream := new_stream;
      alloc_reg.crit := 0;
    endif;

    -- Inputs of the next cycle
    undefine flit_in;
    flit_in.count := 0;
    phase := FLIT_INPUT;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credits conserved"
  credit + input_reg.count + queue.count + credit_out = QUEUE_DEPTH;

invariant "slice line owned by one allocation"
  forall l : line_t do
    line_state[l].allocated -> tag[l].busy
  endforall;

-- A stream that still holds lines must be able to load its head entry.
invariant "head entry reachable"
  forall s : stream_t do
    oldest_held(s) != NONE ->
      (streams[s].head = oldest_held(s)
       & (streams[s].head_entry.valid
          | exists p : port_t do fill[p].valid & fill[p].stream = s endexists))
  endforall;
