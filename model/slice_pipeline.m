-- ===========================================================================
-- slice_pipeline.m  slice release pipeline, one rule per clock edge
-- ===========================================================================

const
  -- sizes
  LINE_COUNT   : 3;
  STREAM_COUNT : 2;
  QUEUE_DEPTH  : 2;
  BUFFER_DEPTH : 4;

  -- runs, set by model.mk
  BANK_FOLD    : false;
  BUS_STALLS   : true;
  TAG_FIFO     : false;
  DUPLICATES   : false;

  NONE               : LINE_COUNT;
  ALLOCATION_CHOICES : LINE_COUNT * STREAM_COUNT;

type
  line_t     : 0..LINE_COUNT-1;
  pointer_t  : 0..LINE_COUNT;
  stream_t   : 0..STREAM_COUNT-1;
  half_t     : 0..1;
  bank_t     : 0..1;
  copy_t     : 0..1;
  slot_t     : 0..1;
  position_n : 0..QUEUE_DEPTH-1;
  phase_t    : enum { FLIT_INPUT, CLOCK_EDGE };

  -- A later copy of a half stands for a link duplicate with other data.
  sector_t : record
    line  : line_t;
    half  : half_t;
    first : boolean;
  end;

  -- The entry of a line stands for its sequence number and address, which
  -- are unique among lines in flight, so it is modelled as the line number.
  beat_t : record
    stream : stream_t;
    line   : line_t;
    half   : half_t;
    entry  : line_t;
    data   : boolean;
    last   : boolean;
  end;

  stage_t : record
    valid : boolean;
    beat  : beat_t;
  end;

  -- request side and memory
  tag_t : record
    busy    : boolean;
    stream  : stream_t;
    pending : array [half_t] of boolean;
    copied  : boolean;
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
  end;

  flit_t : record
    count  : 0..2;
    sector : array [slot_t] of sector_t;
  end;

  -- slice
  position_t : record
    held   : boolean;
    sector : sector_t;
  end;

  -- Positions from the read pointer on, oldest first. A position whose
  -- sector has left stays counted until the read pointer passes it.
  queue_t : record
    count    : 0..QUEUE_DEPTH;
    position : array [position_n] of position_t;
  end;

  line_state_t : record
    allocated : boolean;
    arrived   : array [half_t] of boolean;
  end;

  stream_state_t : record
    head_live   : boolean;
    head_loaded : boolean;
    next_loaded : boolean;
    head_sent   : array [half_t] of boolean;
    head_line   : line_t;
    next_line   : line_t;
    after_line  : line_t;
    tail_line   : line_t;
    head_entry  : line_t;
    next_entry  : line_t;
  end;

  -- one fill read in flight on each tag table copy
  fill_t : record
    valid   : boolean;
    stream  : stream_t;
    to_next : boolean;
    entry   : line_t;
  end;

  buffer_t : record
    count : 0..BUFFER_DEPTH;
    beat  : array [0..BUFFER_DEPTH-1] of beat_t;
  end;

var
  -- environment
  phase     : phase_t;
  flit_in   : flit_t;
  tag       : array [line_t] of tag_t;
  expected  : array [stream_t] of order_t;
  released  : array [line_t] of boolean;
  next_tag  : line_t;

  -- top
  credit    : 0..QUEUE_DEPTH;

  -- slice
  input_reg  : flit_t;
  alloc_reg  : alloc_t;
  queue      : queue_t;
  credit_out : 0..2;
  line_state : array [line_t] of line_state_t;
  link       : array [line_t] of line_t;
  tag_copy   : array [copy_t] of array [line_t] of line_t;
  bank       : array [line_t] of array [half_t] of boolean;
  streams    : array [stream_t] of stream_state_t;
  fill       : array [copy_t] of fill_t;
  port_swap  : boolean;
  read_share : -1..1;
  pick_reg   : stage_t;
  read_reg   : stage_t;
  buffer     : buffer_t;
  last_pick  : stream_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bank_of(l : line_t; h : half_t) : bank_t;
begin
  if BANK_FOLD then
    return (l + h) % 2;
  endif;
  return l % 2;
end;

procedure clear_position(var p : position_t);
begin
  p.held := false;
  undefine p.sector;
end;

procedure clear_stream(var s : stream_state_t);
begin
  s.head_live := false;
  s.head_loaded := false;
  s.next_loaded := false;
  for h : half_t do
    s.head_sent[h] := false;
  endfor;
  undefine s.head_line;
  undefine s.next_line;
  undefine s.after_line;
  undefine s.tail_line;
  undefine s.head_entry;
  undefine s.next_entry;
end;

procedure clear_fill(var f : fill_t);
begin
  f.valid := false;
  undefine f.stream;
  undefine f.to_next;
  undefine f.entry;
end;

-- The link and tag table rows of a freed line keep stale values in the
-- RTL. They are undefined here so that any read of them is an error.
procedure free_line(l : line_t);
begin
  line_state[l].allocated := false;
  for h : half_t do
    line_state[l].arrived[h] := false;
    assert isundefined(bank[l][h]) "line freed with a half not read";
  endfor;
  undefine link[l];
  for c : copy_t do
    undefine tag_copy[c][l];
  endfor;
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

-- Oldest line of a stream that the slice holds and has not finished picking
function oldest_line(s : stream_t) : pointer_t;
begin
  for i : 0..LINE_COUNT-1 do
    if i < expected[s].count then
      if line_state[expected[s].line[i]].allocated
         & !released[expected[s].line[i]] then
        return expected[s].line[i];
      endif;
    endif;
  endfor;
  return NONE;
end;

-- The stream registers and links hold the stream's unfinished lines in
-- allocation order. The after line is stale in the cycle after the head
-- moves on, while it is reloaded.
function stream_in_order(s : stream_t) : boolean;
var
  held  : array [0..LINE_COUNT-1] of line_t;
  count : 0..LINE_COUNT;
  stale : boolean;
  r     : stream_state_t;
begin
  count := 0;
  undefine held;
  for i : 0..LINE_COUNT-1 do
    if i < expected[s].count then
      if line_state[expected[s].line[i]].allocated
         & !released[expected[s].line[i]] then
        held[count] := expected[s].line[i];
        count := count + 1;
      endif;
    endif;
  endfor;
  r := streams[s];
  if count = 0 then
    return !r.head_live;
  endif;
  if !r.head_live | r.head_line != held[0] | r.tail_line != held[count - 1] then
    return false;
  endif;
  if count >= 2 then
    if r.next_line != held[1] then
      return false;
    endif;
  endif;
  stale := pick_reg.valid & pick_reg.beat.last & pick_reg.beat.stream = s;
  if count >= 3 & !stale then
    if r.after_line != held[2] then
      return false;
    endif;
  endif;
  for k : 1..LINE_COUNT-2 do
    if k + 1 < count then
      if link[held[k]] != held[k + 1] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- A first copy is owed by the link. One later copy of either half may
-- follow while the line is still allocated and its second beat not picked.
function can_send(l : line_t; h : half_t) : boolean;
begin
  return tag[l].busy
         & (tag[l].pending[h] | (DUPLICATES & !tag[l].copied & !released[l]));
end;

procedure send(l : line_t; h : half_t; var sector : sector_t);
begin
  sector.line := l;
  sector.half := h;
  sector.first := tag[l].pending[h];
  if !tag[l].pending[h] then
    tag[l].copied := true;
  endif;
  tag[l].pending[h] := false;
end;

-- The request side reuses a tag only once no copy of its sectors is left
-- in the slice, which stands for the link's rule that it sends no sector
-- of an earlier use of a tag.
function copy_in_slice(l : line_t) : boolean;
begin
  for k : slot_t do
    if k < flit_in.count then
      if flit_in.sector[k].line = l then
        return true;
      endif;
    endif;
    if k < input_reg.count then
      if input_reg.sector[k].line = l then
        return true;
      endif;
    endif;
  endfor;
  for i : position_n do
    if i < queue.count then
      if queue.position[i].held then
        if queue.position[i].sector.line = l then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- Half that the head line of a stream sends next
function next_half(s : stream_state_t) : half_t;
begin
  if s.head_sent[0] then
    return 1;
  endif;
  return 0;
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
  assert beat.entry = l "beat carries the entry of another line";
  assert beat.data "beat carries a later copy's data";
  assert beat.last = tag[l].first "last flag wrong";
  if tag[l].first then
    assert beat.half != tag[l].sent "second beat repeats a half";
    tag[l].busy := false;
    tag[l].first := false;
    tag[l].copied := false;
    undefine tag[l].sent;
    undefine tag[l].stream;
    released[l] := false;
    pop_order(expected[beat.stream]);
  else
    assert beat.half = 0 "first beat is not the critical half";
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
    for h : half_t do
      tag[l].pending[h] := false;
      undefine bank[l][h];
    endfor;
    tag[l].first := false;
    tag[l].copied := false;
    undefine tag[l].sent;
    released[l] := false;
    line_state[l].allocated := false;
    for h : half_t do
      line_state[l].arrived[h] := false;
    endfor;
    undefine link[l];
    for c : copy_t do
      undefine tag_copy[c][l];
    endfor;
  endfor;
  next_tag := 0;
  for s : stream_t do
    expected[s].count := 0;
    undefine expected[s].line;
    clear_stream(streams[s]);
  endfor;

  credit := QUEUE_DEPTH;
  undefine input_reg;
  input_reg.count := 0;
  undefine alloc_reg;
  alloc_reg.valid := false;
  queue.count := 0;
  for i : position_n do
    clear_position(queue.position[i]);
  endfor;
  credit_out := 0;
  for c : copy_t do
    clear_fill(fill[c]);
  endfor;
  port_swap := false;
  read_share := 0;
  undefine pick_reg;
  pick_reg.valid := false;
  undefine read_reg;
  read_reg.valid := false;
  undefine buffer;
  buffer.count := 0;
  last_pick := STREAM_COUNT - 1;
end;

-- ===========================================================================
-- Slice ports, one flit a cycle within the slice's credits
-- ===========================================================================

rule "no flit"
  phase = FLIT_INPUT
==>
begin
  phase := CLOCK_EDGE;
end;

ruleset l : line_t; h : half_t do
  rule "flit with one sector"
    phase = FLIT_INPUT & credit >= 1 & can_send(l, h)
  ==>
  begin
    flit_in.count := 1;
    send(l, h, flit_in.sector[0]);
    phase := CLOCK_EDGE;
  end;
end;

-- Two equal halves in one flit make slot 1 a later copy.
ruleset l0 : line_t; h0 : half_t; l1 : line_t; h1 : half_t do
  rule "flit with two sectors"
    phase = FLIT_INPUT & credit >= 2 & can_send(l0, h0) & can_send(l1, h1)
    & ((l0 = l1 & h0 = h1)
       ? (DUPLICATES & tag[l0].pending[h0] & !tag[l0].copied & !released[l0])
       : !(l0 = l1 & !tag[l0].pending[h0] & !tag[l1].pending[h1]))
  ==>
  begin
    flit_in.count := 2;
    send(l0, h0, flit_in.sector[0]);
    send(l1, h1, flit_in.sector[1]);
    phase := CLOCK_EDGE;
  end;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- Every value on the right-hand side is the register's value before the
-- edge: the combinational signals of the cycle are worked out first from
-- the state, and the registers are written after. The allocation on the
-- slice port in this cycle is chosen with the edge (choice
-- ALLOCATION_CHOICES means none), so its sectors can follow from the next
-- cycle on. Every line's critical chunk is 0 and critical-chunk-first is
-- on, so the first beat is always half 0.
ruleset ready : boolean; choice : 0..ALLOCATION_CHOICES do
  rule "clock edge"
    phase = CLOCK_EDGE & (ready | BUS_STALLS)
    & (choice = ALLOCATION_CHOICES
       | (!tag[choice / STREAM_COUNT].busy
          & (!TAG_FIFO | choice / STREAM_COUNT = next_tag)
          & !(DUPLICATES & copy_in_slice(choice / STREAM_COUNT))))
  ==>
  var
    -- old state read by several blocks
    old_streams  : array [stream_t] of stream_state_t;
    old_count    : 0..BUFFER_DEPTH;
    -- release pick
    room         : boolean;
    request      : array [stream_t] of boolean;
    picked       : boolean;
    pick_stream  : stream_t;
    pick_half    : half_t;
    eligible     : boolean;
    oldest       : pointer_t;
    beat         : beat_t;
    -- queue departure
    read_busy    : boolean;
    read_bank    : bank_t;
    ready_here   : array [position_n] of boolean;
    bank_head    : boolean;
    leaving      : array [slot_t] of position_n;
    leave_count  : 0..2;
    leave_sector : array [slot_t] of sector_t;
    sector       : sector_t;
    fresh        : boolean;
    passed       : 0..2;
    -- streams and fills
    alloc_take   : boolean;
    multiple     : array [stream_t] of boolean;
    pair         : array [stream_t] of boolean;
    triple       : array [stream_t] of boolean;
    advance      : array [stream_t] of boolean;
    alloc_here   : array [stream_t] of boolean;
    stale        : array [stream_t] of boolean;
    pending      : array [stream_t] of boolean;
    return_next  : array [stream_t] of boolean;
    return_entry : array [stream_t] of line_t;
    want_head    : array [stream_t] of boolean;
    want         : array [stream_t] of boolean;
    to_head      : array [stream_t] of boolean;
    to_next      : array [stream_t] of boolean;
    port_count   : 0..2;
    port_stream  : array [copy_t] of stream_t;
    copy         : copy_t;
    target       : line_t;
    tag_write    : boolean;
    new_fill     : array [copy_t] of fill_t;
    after_value  : line_t;
    reloaded     : boolean;
    reload_stream : stream_t;
    -- allocation
    new_line     : line_t;
    new_stream   : stream_t;
  begin
    old_streams := streams;
    old_count := buffer.count;

    -- =======================================================================
    -- Combinational signals of the cycle
    -- =======================================================================

    -- Release pick
    -- The slot count covers the pick register, the bank read and the
    -- buffer, and does not see ret_ready of the same cycle.
    room := old_count + (pick_reg.valid ? 1 : 0) + (read_reg.valid ? 1 : 0) < BUFFER_DEPTH;
    for s : stream_t do
      request[s] := false;
      if streams[s].head_loaded then
        request[s] := room
                      & line_state[streams[s].head_line].arrived[next_half(streams[s])];
      endif;
    endfor;
    picked := false;
    undefine pick_stream;
    undefine pick_half;
    for k : 1..STREAM_COUNT do
      if !picked & request[(last_pick + k) % STREAM_COUNT] then
        picked := true;
        pick_stream := (last_pick + k) % STREAM_COUNT;
        pick_half := next_half(streams[pick_stream]);
      endif;
    endfor;

    -- Throughput. While the oldest unfinished line of some stream has its
    -- next half in the bank, a cycle without a pick is allowed only when
    -- the bus has refused beats, so that two or more wait in the buffer.
    eligible := false;
    for s : stream_t do
      oldest := oldest_line(s);
      if oldest != NONE then
        if streams[s].head_live then
          if streams[s].head_line = oldest
             & line_state[oldest].arrived[next_half(streams[s])] then
            eligible := true;
          endif;
        endif;
      endif;
    endfor;
    assert !(eligible & !picked & (room | old_count < 2)) "bubble in the release pipeline";

    -- Queue departure
    -- A sector is ready when no older held sector is for its bank and the
    -- bank is not being read. The two oldest ready sectors leave.
    read_busy := pick_reg.valid;
    undefine read_bank;
    if read_busy then
      read_bank := bank_of(pick_reg.beat.line, pick_reg.beat.half);
    endif;
    leave_count := 0;
    undefine leaving;
    for i : position_n do
      ready_here[i] := false;
      if i < queue.count then
        if queue.position[i].held then
          sector := queue.position[i].sector;
          bank_head := true;
          for j : position_n do
            if j < i then
              if queue.position[j].held then
                if bank_of(queue.position[j].sector.line, queue.position[j].sector.half)
                   = bank_of(sector.line, sector.half) then
                  bank_head := false;
                endif;
              endif;
            endif;
          endfor;
          ready_here[i] := bank_head
                           & !(read_busy & bank_of(sector.line, sector.half) = read_bank);
          if ready_here[i] & leave_count < 2 then
            leaving[leave_count] := i;
            leave_count := leave_count + 1;
          endif;
        endif;
      endif;
    endfor;
    if leave_count = 2 then
      assert bank_of(queue.position[leaving[0]].sector.line, queue.position[leaving[0]].sector.half)
             != bank_of(queue.position[leaving[1]].sector.line, queue.position[leaving[1]].sector.half)
             "two sectors for one bank";
    endif;

    -- Allocation check
    alloc_take := false;
    if alloc_reg.valid then
      assert !line_state[alloc_reg.line].allocated "allocation of a busy line";
      alloc_take := true;
    endif;

    -- Stream conditions
    for s : stream_t do
      multiple[s] := false;
      pair[s] := false;
      triple[s] := false;
      if streams[s].head_live then
        multiple[s] := streams[s].head_line != streams[s].tail_line;
      endif;
      if multiple[s] then
        pair[s] := streams[s].next_line = streams[s].tail_line;
        if !pair[s] then
          triple[s] := streams[s].after_line = streams[s].tail_line;
        endif;
      endif;
      advance[s] := picked & pick_stream = s
                    & (streams[s].head_sent[0] | streams[s].head_sent[1]);
      alloc_here[s] := alloc_take & alloc_reg.stream = s;
      stale[s] := pick_reg.valid & pick_reg.beat.last & pick_reg.beat.stream = s;

      pending[s] := false;
      undefine return_next[s];
      undefine return_entry[s];
      for c : copy_t do
        if fill[c].valid & fill[c].stream = s then
          assert !pending[s] "two fills for one stream";
          pending[s] := true;
          return_next[s] := fill[c].to_next;
          return_entry[s] := fill[c].entry;
        endif;
      endfor;

      want_head[s] := streams[s].head_live & !streams[s].head_loaded & !pending[s];
      want[s] := want_head[s] | (multiple[s] & !streams[s].next_loaded & !pending[s]);
      to_head[s] := pending[s] & (!return_next[s] | advance[s]);
      to_next[s] := pending[s] & return_next[s] & !advance[s];
    endfor;

    -- Fill ports
    -- The lowest waiting stream takes the first port and the next one the
    -- second. The port swap sends the first port to copy B.
    tag_write := false;
    if alloc_take then
      tag_write := multiple[alloc_reg.stream];
    endif;
    port_count := 0;
    undefine port_stream;
    for c : copy_t do
      clear_fill(new_fill[c]);
    endfor;
    for s : stream_t do
      if want[s] & port_count < 2 then
        port_stream[port_count] := s;
        port_count := port_count + 1;
      endif;
    endfor;
    for p : copy_t do
      if p < port_count then
        copy := port_swap ? 1 - p : p;
        if want_head[port_stream[p]] then
          target := streams[port_stream[p]].head_line;
        else
          target := streams[port_stream[p]].next_line;
        endif;
        assert !isundefined(tag_copy[copy][target]) "fill reads a tag entry that was not written";
        assert !(tag_write & alloc_reg.line = target) "fill reads a tag row written on the same edge";
        new_fill[copy].valid := true;
        new_fill[copy].stream := port_stream[p];
        new_fill[copy].to_next := !want_head[port_stream[p]] & !advance[port_stream[p]];
        new_fill[copy].entry := tag_copy[copy][target];
        if copy = 0 then
          assert read_share < 1 "copy A takes two reads more than copy B";
          read_share := read_share + 1;
        else
          assert read_share > -1 "copy B takes two reads more than copy A";
          read_share := read_share - 1;
        endif;
      endif;
    endfor;

    -- After line reload, from the link of the new next line
    reloaded := false;
    undefine after_value;
    undefine reload_stream;
    if pick_reg.valid then
      if stale[pick_reg.beat.stream] & multiple[pick_reg.beat.stream]
         & !pair[pick_reg.beat.stream] then
        assert !isundefined(link[streams[pick_reg.beat.stream].next_line])
          "after line reloaded from a link that was not written";
        reloaded := true;
        reload_stream := pick_reg.beat.stream;
        after_value := link[streams[pick_reg.beat.stream].next_line];
      endif;
    endif;

    -- =======================================================================
    -- Registers
    -- =======================================================================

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

    -- Bank read of the pick register, output buffer behind it
    if read_reg.valid then
      assert buffer.count < BUFFER_DEPTH "output buffer overflow";
      buffer.beat[buffer.count] := read_reg.beat;
      buffer.count := buffer.count + 1;
    endif;
    read_reg := pick_reg;
    if pick_reg.valid then
      assert !isundefined(bank[pick_reg.beat.line][pick_reg.beat.half])
        "beat read before its sector was written";
      read_reg.beat.data := bank[pick_reg.beat.line][pick_reg.beat.half];
      undefine bank[pick_reg.beat.line][pick_reg.beat.half];
    endif;

    -- Pick register
    if picked then
      beat.stream := pick_stream;
      beat.line := streams[pick_stream].head_line;
      beat.half := pick_half;
      beat.entry := streams[pick_stream].head_entry;
      undefine beat.data;
      beat.last := advance[pick_stream];
      pick_reg.valid := true;
      pick_reg.beat := beat;
      last_pick := pick_stream;
      if advance[pick_stream] then
        released[beat.line] := true;
      endif;
    else
      pick_reg.valid := false;
      undefine pick_reg.beat;
    endif;

    -- Sectors leave the queue, checked against the line state
    undefine leave_sector;
    for k : slot_t do
      if k < leave_count then
        leave_sector[k] := queue.position[leaving[k]].sector;
        clear_position(queue.position[leaving[k]]);
      endif;
    endfor;
    for k : slot_t do
      if k < leave_count then
        sector := leave_sector[k];
        fresh := line_state[sector.line].allocated
                 & !line_state[sector.line].arrived[sector.half];
        if k = 1 then
          fresh := fresh & !(leave_sector[0].line = sector.line
                             & leave_sector[0].half = sector.half);
        endif;
        if sector.first then
          assert line_state[sector.line].allocated "sector for an unallocated line";
          assert fresh "first copy of a half dropped";
        else
          assert !fresh "later copy of a half taken";
        endif;
        if fresh then
          line_state[sector.line].arrived[sector.half] := true;
          bank[sector.line][sector.half] := sector.first;
        endif;
      endif;
    endfor;

    -- Positions passed in order, at most two a cycle, give the credits
    passed := 0;
    for i : slot_t do
      if passed = i & i < queue.count then
        if !queue.position[i].held then
          passed := passed + 1;
        endif;
      endif;
    endfor;
    for i : position_n do
      if i + passed < queue.count then
        queue.position[i] := queue.position[i + passed];
      endif;
    endfor;
    queue.count := queue.count - passed;
    for i : position_n do
      if i >= queue.count then
        clear_position(queue.position[i]);
      endif;
    endfor;

    -- Input register into the queue, credits back to the top
    for i : slot_t do
      if i < input_reg.count then
        assert queue.count < QUEUE_DEPTH "sector queue overflow";
        queue.position[queue.count].held := true;
        queue.position[queue.count].sector := input_reg.sector[i];
        queue.count := queue.count + 1;
      endif;
    endfor;
    credit := credit + credit_out - flit_in.count;
    credit_out := passed;
    input_reg := flit_in;

    -- Line freed by the second beat in the pick register
    if read_reg.valid & read_reg.beat.last then
      free_line(read_reg.beat.line);
    endif;

    -- Tag table and link write. A line loaded straight into a head or
    -- next entry is not written.
    if tag_write then
      for c : copy_t do
        tag_copy[c][alloc_reg.line] := alloc_reg.line;
      endfor;
      link[old_streams[alloc_reg.stream].tail_line] := alloc_reg.line;
    endif;
    if alloc_take then
      line_state[alloc_reg.line].allocated := true;
    endif;

    -- Fills
    fill := new_fill;
    if port_count > 0 then
      port_swap := !port_swap;
    endif;

    -- Stream registers
    for s : stream_t do
      if alloc_here[s] then
        streams[s].tail_line := alloc_reg.line;
      endif;

      -- valid bits
      if advance[s] then
        for h : half_t do
          streams[s].head_sent[h] := false;
        endfor;
        if multiple[s] then
          streams[s].head_loaded := old_streams[s].next_loaded | to_head[s];
          streams[s].next_loaded := alloc_here[s] & pair[s];
        else
          streams[s].head_live := alloc_here[s];
          streams[s].head_loaded := alloc_here[s];
        endif;
      else
        if picked & pick_stream = s then
          streams[s].head_sent[pick_half] := true;
        endif;
        if !old_streams[s].head_live & alloc_here[s] then
          streams[s].head_live := true;
          streams[s].head_loaded := true;
        elsif to_head[s] then
          streams[s].head_loaded := true;
        endif;
        if (old_streams[s].head_live & !multiple[s] & alloc_here[s]) | to_next[s] then
          streams[s].next_loaded := true;
        endif;
      endif;

      -- lines
      if advance[s] then
        if multiple[s] then
          streams[s].head_line := old_streams[s].next_line;
        elsif alloc_here[s] then
          streams[s].head_line := alloc_reg.line;
        endif;
      elsif !old_streams[s].head_live & alloc_here[s] then
        streams[s].head_line := alloc_reg.line;
      endif;

      if advance[s] then
        if alloc_here[s] & pair[s] then
          streams[s].next_line := alloc_reg.line;
        elsif isundefined(old_streams[s].after_line) then
          undefine streams[s].next_line;
        else
          streams[s].next_line := old_streams[s].after_line;
        endif;
      elsif alloc_here[s] & old_streams[s].head_live & !multiple[s] then
        streams[s].next_line := alloc_reg.line;
      endif;

      if advance[s] then
        if alloc_here[s] & triple[s] then
          streams[s].after_line := alloc_reg.line;
        endif;
      elsif alloc_here[s] & pair[s] then
        streams[s].after_line := alloc_reg.line;
      elsif reloaded & reload_stream = s then
        streams[s].after_line := after_value;
      endif;

      -- entries
      if advance[s] & multiple[s] & old_streams[s].next_loaded then
        streams[s].head_entry := old_streams[s].next_entry;
      elsif to_head[s] then
        streams[s].head_entry := return_entry[s];
      elsif alloc_here[s] & (advance[s] ? !multiple[s] : !old_streams[s].head_live) then
        streams[s].head_entry := alloc_reg.line;
      endif;

      if to_next[s] then
        streams[s].next_entry := return_entry[s];
      elsif alloc_here[s] & (advance[s] ? pair[s] : (old_streams[s].head_live & !multiple[s])) then
        streams[s].next_entry := alloc_reg.line;
      endif;

      -- The RTL keeps stale values in registers that no valid bit covers.
      -- They are undefined here, which both merges states and makes any use
      -- of them an error.
      if !streams[s].head_live then
        clear_stream(streams[s]);
      else
        if !streams[s].head_loaded then
          undefine streams[s].head_entry;
        endif;
        if !streams[s].next_loaded then
          undefine streams[s].next_entry;
        endif;
        if streams[s].head_line = streams[s].tail_line then
          undefine streams[s].next_line;
          undefine streams[s].after_line;
        elsif streams[s].next_line = streams[s].tail_line then
          undefine streams[s].after_line;
        endif;
      endif;
    endfor;

    -- Allocation on the slice port, taken into the input register
    undefine alloc_reg;
    alloc_reg.valid := false;
    if choice < ALLOCATION_CHOICES then
      new_line := choice / STREAM_COUNT;
      new_stream := choice % STREAM_COUNT;
      tag[new_line].busy := true;
      tag[new_line].stream := new_stream;
      tag[new_line].first := false;
      tag[new_line].copied := false;
      for h : half_t do
        tag[new_line].pending[h] := true;
      endfor;
      push_order(expected[new_stream], new_line);
      if TAG_FIFO then
        next_tag := (new_line + 1) % LINE_COUNT;
      endif;
      alloc_reg.valid := true;
      alloc_reg.line := new_line;
      alloc_reg.stream := new_stream;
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

invariant "stream registers follow allocation order"
  forall s : stream_t do stream_in_order(s) endforall;

invariant "entries belong to their lines"
  forall s : stream_t do
    (streams[s].head_loaded -> streams[s].head_entry = streams[s].head_line)
    & (streams[s].next_loaded ->
         (streams[s].head_line != streams[s].tail_line
          & streams[s].next_entry = streams[s].next_line))
  endforall;

invariant "fills in flight belong to their lines"
  forall c : copy_t do
    fill[c].valid ->
      (streams[fill[c].stream].head_live
       & (fill[c].to_next ->
            (!streams[fill[c].stream].next_loaded
             & streams[fill[c].stream].head_line != streams[fill[c].stream].tail_line
             & fill[c].entry = streams[fill[c].stream].next_line))
       & (!fill[c].to_next ->
            (!streams[fill[c].stream].head_loaded
             & fill[c].entry = streams[fill[c].stream].head_line)))
  endforall;

-- Fills follow head moves, which come at most once a cycle, so two fills
-- never meet. The copy alternation relies on it.
invariant "one fill a cycle"
  !(fill[0].valid & fill[1].valid);

-- Deadlock freedom. While a tag is busy, a sector is still owed by the
-- link, or some stage of the slice holds work, or a stream can pick or
-- fill. Each of these moves a busy line closer to its return.
invariant "a busy line can always progress"
  (exists l : line_t do tag[l].busy endexists) ->
    ((exists l : line_t do
        exists h : half_t do tag[l].busy & tag[l].pending[h] endexists
      endexists)
     | alloc_reg.valid | flit_in.count > 0 | input_reg.count > 0 | queue.count > 0
     | pick_reg.valid | read_reg.valid | buffer.count > 0
     | (exists c : copy_t do fill[c].valid endexists)
     | (exists s : stream_t do
          streams[s].head_live
          & (!streams[s].head_loaded
             | line_state[streams[s].head_line].arrived[next_half(streams[s])])
        endexists));

-- Coverage of the cases that the checks are for. A cover that does not
-- apply to a run holds trivially there.
cover "a sector has passed an older one"
  queue.count >= 2 & queue.position[0].held & !queue.position[1].held;

cover "two halves of one line ready to leave together"
  !BANK_FOLD
  | (queue.count = 2 & queue.position[0].held & queue.position[1].held
     & queue.position[0].sector.line = queue.position[1].sector.line
     & queue.position[0].sector.half != queue.position[1].sector.half);

cover "a later copy leaves behind its first copy"
  !DUPLICATES
  | exists i : position_n do
      i < queue.count & queue.position[i].held & !queue.position[i].sector.first
      & line_state[queue.position[i].sector.line].allocated
      & line_state[queue.position[i].sector.line].arrived[queue.position[i].sector.half]
    endexists;

cover "after line reloaded from a link"
  LINE_COUNT < 4
  | exists s : stream_t do
      pick_reg.valid & pick_reg.beat.last & pick_reg.beat.stream = s
      & streams[s].head_live & streams[s].head_line != streams[s].tail_line
      & streams[s].next_line != streams[s].tail_line
    endexists;

cover "a fill for the next entry meets the head's second beat"
  exists c : copy_t do
    fill[c].valid & fill[c].to_next
    & (streams[fill[c].stream].head_sent[0] | streams[fill[c].stream].head_sent[1])
  endexists;
