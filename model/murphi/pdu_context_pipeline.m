-- Cycle model of the slice's context read-modify-write pipeline with its write buffer and bypass.

-- SIZES
-- Two connections, segments of one or two pieces, a write buffer of three
-- entries, a FIFO of three and a rx side that offers at most one piece every
-- other cycle.
-- A context is a small version number: a segment writes back what it read
-- plus one, an open writes zero, a read command writes nothing.
const
  CONNS: 2;
  VERSIONS: 4;
  WBUF: 3;
  FIFO: 3;

type
  conn_t: 0 .. CONNS - 1;
  version_t: 0 .. VERSIONS - 1;
  op_t: enum { OP_SEGMENT, OP_OPEN, OP_READ };

  piece_t: record
    valid: boolean;
    conn: conn_t;
    op: op_t;
    first: boolean;
    last: boolean;
    value: version_t;           -- context as this segment sees it
  end;

  entry_t: record
    valid: boolean;
    conn: conn_t;
    value: version_t;
  end;

var
  sram: array [conn_t] of version_t;
  truth: array [conn_t] of version_t;    -- last value written back, for the check
  wbuf: array [0 .. WBUF - 1] of entry_t; -- index 0 is the oldest
  fifo: array [0 .. FIFO - 1] of piece_t;
  read_pending: boolean;                 -- a read issued last cycle returns now
  read_data: version_t;
  s1: piece_t;                           -- context resolved here
  s2: piece_t;
  s3: piece_t;                           -- write-back here
  segment_value: version_t;              -- context of the segment in progress
  rx_wait: boolean;                      -- rx side pauses every other cycle
  half_done: array [conn_t] of boolean;  -- a two-piece segment is half delivered

-- HELPERS
function next_value(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

function written(p: piece_t): version_t;
begin
  if p.op = OP_OPEN then
    return 0;
  elsif p.op = OP_SEGMENT then
    return next_value(p.value);
  else
    return p.value;
  endif;
end;

function writes_back(p: piece_t): boolean;
begin
  return p.valid & p.last & p.op != OP_READ;
end;

function wbuf_count(): 0 .. WBUF;
var n: 0 .. WBUF;
begin
  n := 0;
  for i: 0 .. WBUF - 1 do
    if wbuf[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fifo_count(): 0 .. FIFO;
var n: 0 .. FIFO;
begin
  n := 0;
  for i: 0 .. FIFO - 1 do
    if fifo[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- write-backs still on their way to the buffer (stage 3 has already queued its own)
function writes_in_flight(): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  if writes_back(s1) then n := n + 1; endif;
  if writes_back(s2) then n := n + 1; endif;
  return n;
end;

procedure clear_piece(var p: piece_t);
begin
  undefine p;
  p.valid := false;
end;

-- START
startstate
begin
  for c: conn_t do
    sram[c] := 0;
    truth[c] := 0;
    half_done[c] := false;
  endfor;
  for i: 0 .. WBUF - 1 do
    undefine wbuf[i];
    wbuf[i].valid := false;
  endfor;
  for i: 0 .. FIFO - 1 do
    clear_piece(fifo[i]);
  endfor;
  read_pending := false;
  undefine read_data;
  clear_piece(s1);
  clear_piece(s2);
  clear_piece(s3);
  undefine segment_value;
  rx_wait := false;
end;

-- ONE CORE CYCLE
-- The inputs choose what the rx side or the host offers this cycle, and
-- whether a later stage holds the head back (a tag wait or a merge), which
-- lets the FIFO fill so that pieces then issue back to back.
ruleset offer: 0 .. 4; c: conn_t; hold: boolean do
  rule "cycle"
    true
  ==>
  var head: piece_t;
      issue: boolean;
      resolved: version_t;
      expected: version_t;
      found: boolean;
      drained: boolean;
      incoming: piece_t;
  begin
    -- stage 3: write-back into the buffer
    if writes_back(s3) then
      assert wbuf_count() < WBUF "write buffer overflow";
      found := false;
      for i: 0 .. WBUF - 1 do
        if !wbuf[i].valid & !found then
          wbuf[i].valid := true;
          wbuf[i].conn := s3.conn;
          wbuf[i].value := written(s3);
          found := true;
        endif;
      endfor;
      truth[s3.conn] := written(s3);
    endif;

    -- stage 1: resolve the context of a first piece (bypass, newest first)
    if s1.valid & s1.first then
      if s2.valid & s2.conn = s1.conn & writes_back(s2) then
        expected := written(s2);
      else
        expected := truth[s1.conn];
      endif;
      found := false;
      if s2.valid & s2.conn = s1.conn & writes_back(s2) then
        resolved := written(s2);
        found := true;
      endif;
      if !found then
        for i: 0 .. WBUF - 1 do
          if wbuf[i].valid & wbuf[i].conn = s1.conn then
            resolved := wbuf[i].value;
            found := true;
          endif;
        endfor;
      endif;
      if !found then
        assert read_pending "no read for a first piece";
        resolved := read_data;
      endif;
      assert resolved = expected "context read is stale";
      s1.value := resolved;
      segment_value := resolved;
    elsif s1.valid then
      s1.value := segment_value;
    endif;

    -- head of the FIFO: a first piece needs the SRAM port and room for its write-back
    head := fifo[0];
    issue := head.valid & !hold;
    if head.valid & head.first then
      if wbuf_count() + writes_in_flight() + 1 > WBUF then
        issue := false;
      endif;
    endif;

    -- SRAM port: a read for the head, else drain the oldest buffer entry
    read_pending := false;
    undefine read_data;
    drained := false;
    if issue & head.first then
      read_pending := true;
      read_data := sram[head.conn];
    elsif wbuf[0].valid then
      sram[wbuf[0].conn] := wbuf[0].value;
      drained := true;
    endif;
    if drained then
      for i: 0 .. WBUF - 2 do
        wbuf[i] := wbuf[i + 1];
      endfor;
      undefine wbuf[WBUF - 1];
      wbuf[WBUF - 1].valid := false;
    endif;

    -- advance the stages; later pieces carry their segment's context
    s3 := s2;
    s2 := s1;
    if issue then
      s1 := head;
      for i: 0 .. FIFO - 2 do
        fifo[i] := fifo[i + 1];
      endfor;
      clear_piece(fifo[FIFO - 1]);
    else
      clear_piece(s1);
    endif;

    -- the rx side or the host offers a piece
    clear_piece(incoming);
    if offer > 0 & !rx_wait & fifo_count() < FIFO then
      incoming.valid := true;
      incoming.conn := c;
      undefine incoming.value;
      if half_done[c] then
        incoming.op := OP_SEGMENT;
        incoming.first := false;
        incoming.last := true;
        half_done[c] := false;
      elsif exists k: conn_t do half_done[k] endexists then
        clear_piece(incoming);
      elsif offer = 1 then
        incoming.op := OP_SEGMENT;
        incoming.first := true;
        incoming.last := true;
      elsif offer = 2 then
        incoming.op := OP_SEGMENT;
        incoming.first := true;
        incoming.last := false;
        half_done[c] := true;
      elsif offer = 3 then
        incoming.op := OP_OPEN;
        incoming.first := true;
        incoming.last := true;
      else
        incoming.op := OP_READ;
        incoming.first := true;
        incoming.last := true;
      endif;
    endif;
    if incoming.valid then
      for i: 0 .. FIFO - 1 do
        if !fifo[i].valid & incoming.valid then
          fifo[i] := incoming;
          incoming.valid := false;
        endif;
      endfor;
      rx_wait := true;
    else
      rx_wait := false;
    endif;
  end;
endruleset;

-- PROPERTIES
invariant "buffer holds the newest value of each connection last"
  forall i: 0 .. WBUF - 1 do
    forall j: 0 .. WBUF - 1 do
      (i < j & wbuf[i].valid & wbuf[j].valid & wbuf[i].conn = wbuf[j].conn) -> wbuf[j].valid
    endforall
  endforall;

invariant "buffer entries are packed"
  forall i: 0 .. WBUF - 2 do
    !wbuf[i].valid -> !wbuf[i + 1].valid
  endforall;

invariant "no write-back is lost"
  forall c: conn_t do
    (!(s1.valid & s1.conn = c) & !(s2.valid & s2.conn = c) & !(s3.valid & s3.conn = c)
     & !(exists i: 0 .. WBUF - 1 do wbuf[i].valid & wbuf[i].conn = c endexists))
    -> sram[c] = truth[c]
  endforall;
