-- Message-level model of one slice's segment handling: ordering, the out-of-order run, the pool and resets.

-- SIZES
-- Two connections share one pool slot. Each stream holds two PDUs of a
-- two-byte header (digest included) and three data bytes, so a run can start
-- inside a data section and grow by one byte.
const
  CONNS: 2;
  SLOTS: 1;
  HDR: 2;
  DATA: 3;
  PDU: 5;
  STREAM: 10;
  MAXSEG: 3;
  REOPENS: 1;

type
  conn_t: 0 .. CONNS - 1;
  slot_t: 0 .. SLOTS - 1;
  pos_t: 0 .. STREAM;
  len_t: 0 .. MAXSEG;
  runlen_t: 0 .. DATA;
  section_t: enum { S_HEADER, S_DATA };

  context_t: record
    open: boolean;
    expected: pos_t;
    section: section_t;
    held: 0 .. HDR;             -- header bytes held in the pool
    run_start: pos_t;
    run_len: runlen_t;
    crc_next: pos_t;            -- next data byte the running digest takes
    run_crc_end: pos_t;         -- the run digest covers run_start up to here
    slot_held: boolean;
  end;

  flight_t: record
    busy: boolean;
    start: pos_t;
    len: len_t;
    result: context_t;          -- context to write back at the last beat
    takes_slot: boolean;
    frees_slot: boolean;
    failed_header: boolean;
  end;

var
  ctx: array [conn_t] of context_t;
  flight: array [conn_t] of flight_t;
  accepted: array [conn_t] of array [0 .. STREAM - 1] of boolean;
  slot_owner: array [slot_t] of record valid: boolean; conn: conn_t; end;
  slot_reserved: array [slot_t] of record valid: boolean; conn: conn_t; end;
  reopens: 0 .. REOPENS;
  header_faults: 0 .. 1;

-- HELPERS
function pdu_base(p: pos_t): pos_t;
begin
  return (p / PDU) * PDU;
end;

function data_start(p: pos_t): pos_t;
begin
  return pdu_base(p) + HDR;
end;

function data_end(p: pos_t): pos_t;
begin
  return pdu_base(p) + PDU;
end;

function fresh_context(): context_t;
var c: context_t;
begin
  c.open := true;
  c.expected := 0;
  c.section := S_HEADER;
  c.held := 0;
  c.run_start := 0;
  c.run_len := 0;
  c.crc_next := 0;
  c.run_crc_end := 0;
  c.slot_held := false;
  return c;
end;

function free_slot_exists(): boolean;
begin
  for s: slot_t do
    if !slot_owner[s].valid & !slot_reserved[s].valid then
      return true;
    endif;
  endfor;
  return false;
end;

procedure release_slot(c: conn_t);
begin
  for s: slot_t do
    if slot_owner[s].valid & slot_owner[s].conn = c then
      undefine slot_owner[s];
      slot_owner[s].valid := false;
    endif;
  endfor;
end;

procedure reserve_slot(c: conn_t);
var done: boolean;
begin
  done := false;
  for s: slot_t do
    if !done & !slot_owner[s].valid & !slot_reserved[s].valid then
      slot_reserved[s].valid := true;
      slot_reserved[s].conn := c;
      done := true;
    endif;
  endfor;
end;

procedure drop_reservation(c: conn_t);
begin
  for s: slot_t do
    if slot_reserved[s].valid & slot_reserved[s].conn = c then
      undefine slot_reserved[s];
      slot_reserved[s].valid := false;
    endif;
  endfor;
end;

procedure commit_reservation(c: conn_t);
begin
  for s: slot_t do
    if slot_reserved[s].valid & slot_reserved[s].conn = c then
      slot_owner[s].valid := true;
      slot_owner[s].conn := c;
      undefine slot_reserved[s];
      slot_reserved[s].valid := false;
    endif;
  endfor;
end;

function stream_done(c: conn_t): boolean;
begin
  return ctx[c].expected = STREAM;
end;

function bytes_free(c: conn_t; a: pos_t; n: len_t): boolean;
begin
  for i: 0 .. MAXSEG - 1 do
    if i < n then
      if accepted[c][a + i] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure mark(c: conn_t; a: pos_t; n: len_t; value: boolean);
begin
  for i: 0 .. MAXSEG - 1 do
    if i < n then
      accepted[c][a + i] := value;
    endif;
  endfor;
end;

-- In-order segment. Returns false when the segment must be refused.
function take_in_order(c: conn_t; a: pos_t; n: len_t; fail: boolean; var f: flight_t): boolean;
var x: context_t;
    p: pos_t;
begin
  x := ctx[c];
  f.takes_slot := false;
  f.frees_slot := false;
  f.failed_header := false;
  for i: 0 .. MAXSEG - 1 do
    if i < n & x.open then
      p := a + i;
      if x.section = S_HEADER then
        x.held := x.held + 1;
        if x.held = HDR then
          x.held := 0;
          if x.slot_held then
            f.frees_slot := true;
          endif;
          if fail then
            x.open := false;
            f.failed_header := true;
          else
            x.section := S_DATA;
            x.crc_next := data_start(p);
          endif;
        endif;
      else
        assert x.crc_next = p "data byte digested out of order";
        x.crc_next := p + 1;
        if x.run_len > 0 & p + 1 = x.run_start then
          -- merge the run
          assert x.run_crc_end = x.run_start + x.run_len "run digest incomplete";
          x.crc_next := x.run_start + x.run_len;
          x.expected := x.run_start + x.run_len - 1;
          x.run_len := 0;
          x.run_start := 0;
          x.run_crc_end := 0;
        endif;
        if x.crc_next = data_end(p) then
          assert x.crc_next - data_start(p) = DATA "PDU digest does not cover its data once";
          x.section := S_HEADER;
        endif;
      endif;
      x.expected := x.expected + 1;
    endif;
  endfor;

  -- header left split at the segment's end needs a slot
  if x.open & x.section = S_HEADER & x.held > 0 then
    if !x.slot_held & !f.frees_slot then
      if !free_slot_exists() then
        return false;
      endif;
      f.takes_slot := true;
    endif;
    if f.frees_slot then
      f.frees_slot := false;
    endif;
    x.slot_held := true;
  else
    if x.slot_held then
      f.frees_slot := true;
    endif;
    x.slot_held := false;
  endif;
  f.result := x;
  return true;
end;

-- Out-of-order segment. Returns false when the segment must be refused.
function take_out_of_order(c: conn_t; a: pos_t; n: len_t; var f: flight_t): boolean;
var x: context_t;
begin
  x := ctx[c];
  f.takes_slot := false;
  f.frees_slot := false;
  f.failed_header := false;
  if x.section != S_DATA then
    return false;
  endif;
  if a + n > data_end(x.expected) then
    return false;
  endif;
  if x.run_len = 0 then
    x.run_start := a;
    x.run_len := n;
    x.run_crc_end := a + n;
  else
    if a != x.run_start + x.run_len then
      return false;
    endif;
    assert x.run_crc_end = a "run digest out of order";
    x.run_len := x.run_len + n;
    x.run_crc_end := a + n;
  endif;
  f.result := x;
  return true;
end;

-- START
startstate
begin
  for c: conn_t do
    ctx[c] := fresh_context();
    undefine flight[c];
    flight[c].busy := false;
    for b: 0 .. STREAM - 1 do
      accepted[c][b] := false;
    endfor;
  endfor;
  for s: slot_t do
    undefine slot_owner[s];
    slot_owner[s].valid := false;
    undefine slot_reserved[s];
    slot_reserved[s].valid := false;
  endfor;
  reopens := 0;
  header_faults := 0;
end;

-- SEGMENT ARRIVES
-- The TCP engine sends any run of bytes that the block has not taken.
ruleset c: conn_t; a: 0 .. STREAM - 1; n: 1 .. MAXSEG; fail: boolean do
  rule "segment"
    ctx[c].open & !flight[c].busy & a + n <= STREAM & bytes_free(c, a, n)
    & (!fail | header_faults = 0)
  ==>
  var f: flight_t;
      ok: boolean;
  begin
    assert a >= ctx[c].expected "byte delivered twice";
    if a = ctx[c].expected then
      ok := take_in_order(c, a, n, fail, f);
    else
      ok := take_out_of_order(c, a, n, f);
    endif;
    if ok then
      f.busy := true;
      f.start := a;
      f.len := n;
      flight[c] := f;
      mark(c, a, n, true);
      if f.takes_slot then
        reserve_slot(c);
      endif;
      if fail & f.failed_header then
        header_faults := 1;
      endif;
    endif;
    -- a refused segment changes nothing; the engine keeps its bytes
  end;
endruleset;

-- LAST BEAT, WRITE-BACK
ruleset c: conn_t do
  rule "write back"
    flight[c].busy
  ==>
  begin
    ctx[c] := flight[c].result;
    if flight[c].takes_slot then
      commit_reservation(c);
    endif;
    if flight[c].frees_slot | !ctx[c].open then
      release_slot(c);
      ctx[c].slot_held := false;
    endif;
    undefine flight[c];
    flight[c].busy := false;
  end;
endruleset;

-- RX RESET ABORTS THE SEGMENT IN FLIGHT
-- No write-back, except the closed mark after a failed header digest.
ruleset c: conn_t do
  rule "abort"
    flight[c].busy
  ==>
  begin
    mark(c, flight[c].start, flight[c].len, false);
    drop_reservation(c);
    if flight[c].failed_header then
      ctx[c].open := false;
      ctx[c].held := 0;
      release_slot(c);
      ctx[c].slot_held := false;
    endif;
    undefine flight[c];
    flight[c].busy := false;
  end;
endruleset;

-- HOST CLOSE AND OPEN
-- Commands are ordered with segments, so they act between write-backs.
ruleset c: conn_t do
  rule "close"
    ctx[c].open & !flight[c].busy
  ==>
  begin
    ctx[c].open := false;
    ctx[c].held := 0;
    release_slot(c);
    ctx[c].slot_held := false;
  end;

  rule "open"
    !ctx[c].open & !flight[c].busy & reopens < REOPENS
  ==>
  begin
    release_slot(c);
    ctx[c] := fresh_context();
    for b: 0 .. STREAM - 1 do
      accepted[c][b] := false;
    endfor;
    reopens := reopens + 1;
  end;
endruleset;

-- ALL DONE
-- Start again, so that a finished run is not taken for a stuck one.
rule "restart"
  forall c: conn_t do (stream_done(c) | !ctx[c].open) & !flight[c].busy endforall
  & (reopens = REOPENS | forall c: conn_t do ctx[c].open endforall)
==>
begin
  for c: conn_t do
    release_slot(c);
    ctx[c] := fresh_context();
    for b: 0 .. STREAM - 1 do
      accepted[c][b] := false;
    endfor;
  endfor;
  reopens := 0;
  header_faults := 0;
end;

-- PROPERTIES
invariant "a slot has one owner"
  forall s: slot_t do
    !(slot_owner[s].valid & slot_reserved[s].valid)
  endforall;

invariant "a held header has its slot"
  forall c: conn_t do
    ctx[c].slot_held = (exists s: slot_t do slot_owner[s].valid & slot_owner[s].conn = c endexists)
  endforall;

invariant "no slot leaks"
  forall s: slot_t do
    slot_owner[s].valid -> (ctx[slot_owner[s].conn].open & ctx[slot_owner[s].conn].held > 0)
  endforall;

invariant "a held header is open"
  forall c: conn_t do
    ctx[c].held > 0 -> ctx[c].slot_held
  endforall;

invariant "taken bytes are the expected prefix and the run"
  forall c: conn_t do
    forall b: 0 .. STREAM - 1 do
      (!flight[c].busy & ctx[c].open) ->
        (accepted[c][b] = (b < ctx[c].expected | (ctx[c].run_len > 0 & b >= ctx[c].run_start & b < ctx[c].run_start + ctx[c].run_len)))
    endforall
  endforall;
