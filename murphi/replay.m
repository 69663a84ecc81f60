-- Flit link layer of one link: both partitions, two flit channels that can corrupt a flit

const
  SEQ_MOD: 4;            -- sequence number modulus
  WINDOW: 2;             -- unacknowledged payload flits at most
  DUP_WINDOW: 2;         -- seq behind expected by 1..DUP_WINDOW is a duplicate
  FLITS_0: 3;            -- payload flits side 0 sends
  FLITS_1: 2;            -- payload flits side 1 sends
  FLITS: 3;              -- the larger of the two
  TLPS: 2 * FLITS;
  DEPTH: 2;              -- flits in flight per direction
  REPLAY_AS_STORED: false; -- true resends the Ack and Nak fields of the first transmission
  REWIND: true;          -- false keeps what a bad or discarded flit extracted

type
  node_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..FLITS;
  wide_t: 0..FLITS + 2 * SEQ_MOD;
  index_t: 0..FLITS-1;
  slot_t: 0..WINDOW-1;
  tlp_count_t: 0..TLPS;
  link_t: enum { INIT1, INIT2, UP };
  kind_t: enum { INIT, IDLE, DATA };

  dlp_t: record
    ack_valid: boolean;
    ack: seq_t;
    nak: boolean;
  end;

  flit_t: record
    kind: kind_t;
    seq: seq_t;
    index: index_t;      -- payload position, seen only by the checks
    seen: boolean;
    dlp: dlp_t;
    bad: boolean;
  end;

  -- the TLP left open at a flit boundary, and what has been delivered
  extract_t: record
    open: boolean;
    open_from: index_t;
    delivered: tlp_count_t;
    consistent: boolean;
  end;

  channel_t: record
    flits: array [0..DEPTH-1] of flit_t;
    count: 0..DEPTH;
  end;

  node_state_t: record
    link: link_t;

    -- transmitter
    base: count_t;       -- oldest unacknowledged payload flit
    next: count_t;       -- next new payload flit
    replaying: boolean;
    replay_at: count_t;
    stored: array [slot_t] of dlp_t;

    -- receiver
    expected: count_t;   -- good in-order payload flits so far
    nak: boolean;
    open: boolean;       -- a TLP started in a good flit waits for its end
    open_from: index_t;
    delivered: tlp_count_t;
  end;

var
  node: array [node_t] of node_state_t;
  wire: array [node_t] of channel_t;   -- wire[n] carries flits sent by node n

-- Payload contents: flit 0 holds T0 whole and the start of T1, and every later flit ends the
-- open TLP. A flit before a side's last one also starts a TLP, and a last flit that is not flit 1
-- holds one more TLP whole.
function flits_of(n: node_t): count_t;
begin
  if n = 0 then return FLITS_0; else return FLITS_1; endif;
end;

function ends_open(n: node_t; i: index_t): boolean;
begin
  return i != 0;
end;

function whole_tlps(n: node_t; i: index_t): 0..1;
begin
  if i = 1 & i = flits_of(n) - 1 then return 0; endif;
  if i = 0 | i = flits_of(n) - 1 then return 1; endif;
  return 0;
end;

function opens(n: node_t; i: index_t): boolean;
begin
  return i < flits_of(n) - 1;
end;

function tlps_of(n: node_t): tlp_count_t;
var total: tlp_count_t;
begin
  total := 0;
  for i: index_t do
    if i < flits_of(n) then
      total := total + whole_tlps(n, i);
      if ends_open(n, i) then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

function seq_of(i: wide_t): seq_t;
begin
  return i % SEQ_MOD;
end;

function current_dlp(n: node_t): dlp_t;
var d: dlp_t;
begin
  d.ack_valid := node[n].expected > 0;
  if d.ack_valid then
    d.ack := seq_of(node[n].expected + SEQ_MOD - 1);
  else
    undefine d.ack;
  endif;
  d.nak := node[n].nak;
  return d;
end;

procedure push(n: node_t; f: flit_t);
begin
  wire[n].flits[wire[n].count] := f;
  wire[n].count := wire[n].count + 1;
end;

procedure pop(n: node_t);
begin
  for i: 0..DEPTH-2 do
    wire[n].flits[i] := wire[n].flits[i+1];
  endfor;
  undefine wire[n].flits[DEPTH-1];
  wire[n].count := wire[n].count - 1;
end;

function checkpoint(n: node_t): extract_t;
var e: extract_t;
begin
  e.open := node[n].open;
  if e.open then e.open_from := node[n].open_from; else undefine e.open_from; endif;
  e.delivered := node[n].delivered;
  e.consistent := true;
  return e;
end;

-- Extraction of a partner's payload flit, starting from the checkpoint. The open TLP's first
-- piece stands for the kept units of its cell.
function extract(n: node_t; i: index_t): extract_t;
var e: extract_t;
begin
  e := checkpoint(n);
  if ends_open(1-n, i) then
    e.consistent := e.open & e.open_from = i - 1;
    e.delivered := e.delivered + 1;
    e.open := false;
    undefine e.open_from;
  else
    e.consistent := !e.open;
  endif;
  e.delivered := e.delivered + whole_tlps(1-n, i);
  if opens(1-n, i) then
    e.open := true;
    e.open_from := i;
  endif;
  return e;
end;

procedure keep(n: node_t; e: extract_t);
begin
  node[n].open := e.open;
  if e.open then node[n].open_from := e.open_from; else undefine node[n].open_from; endif;
  node[n].delivered := e.delivered;
end;

-- Ack and Nak from the partner's good flit
procedure take_ack(n: node_t; d: dlp_t);
var acked: 0..SEQ_MOD-1;
begin
  if d.ack_valid then
    acked := (d.ack + 2 * SEQ_MOD - seq_of(node[n].base) + 1) % SEQ_MOD;
    if acked <= node[n].next - node[n].base then
      node[n].base := node[n].base + acked;
      if node[n].replaying & node[n].replay_at < node[n].base then
        node[n].replay_at := node[n].base;
      endif;
      if d.nak & node[n].base < node[n].next then
        node[n].replaying := true;
        node[n].replay_at := node[n].base;
      endif;
    endif;
    if node[n].replaying & node[n].replay_at = node[n].next then
      node[n].replaying := false;
      undefine node[n].replay_at;
    endif;
  endif;
end;

procedure receive(n: node_t; f: flit_t);
var behind: 0..SEQ_MOD-1;
var e: extract_t;
begin
  if f.bad then
    if node[n].link = UP then
      node[n].nak := true;
      if !REWIND & f.kind = DATA then keep(n, extract(n, f.index)); endif;
    endif;
    return;
  endif;

  -- link initialisation
  switch node[n].link
  case INIT1:
    assert f.kind = INIT "INIT1 receives a flit that is not an init flit";
    if f.seen then node[n].link := UP; else node[n].link := INIT2; endif;
    return;
  case INIT2:
    if f.kind = INIT then
      if f.seen then node[n].link := UP; endif;
      return;
    endif;
    node[n].link := UP;
  case UP:
    assert f.kind != INIT | f.seen "init flit without seen in UP, but no side restarts";
    if f.kind = INIT then return; endif;
  endswitch;

  take_ack(n, f.dlp);
  if f.kind = DATA then
    e := extract(n, f.index);
    behind := (seq_of(node[n].expected) + SEQ_MOD - f.seq) % SEQ_MOD;
    if behind = 0 then
      assert f.index = node[n].expected "payload flit accepted out of order";
      assert e.consistent "TLP assembled from pieces of the wrong flits";
      keep(n, e);
      node[n].expected := node[n].expected + 1;
      node[n].nak := false;
    else
      if behind > DUP_WINDOW then
        node[n].nak := true;
      else
        assert f.index < node[n].expected "flit taken for a duplicate was never received";
      endif;
      if !REWIND then keep(n, e); endif;
    endif;
  endif;
end;

ruleset n: node_t do

  rule "send"
    wire[n].count < DEPTH
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.bad := false;
    if node[n].link != UP then
      f.kind := INIT;
      f.seen := node[n].link = INIT2;
    elsif node[n].replaying then
      f.kind := DATA;
      f.index := node[n].replay_at;
      f.seq := seq_of(node[n].replay_at);
      if REPLAY_AS_STORED then
        f.dlp := node[n].stored[node[n].replay_at % WINDOW];
      else
        f.dlp := current_dlp(n);
      endif;
      node[n].replay_at := node[n].replay_at + 1;
      if node[n].replay_at = node[n].next then
        node[n].replaying := false;
        undefine node[n].replay_at;
      endif;
    elsif node[n].next < flits_of(n) & node[n].next - node[n].base < WINDOW then
      f.kind := DATA;
      f.index := node[n].next;
      f.seq := seq_of(node[n].next);
      f.dlp := current_dlp(n);
      if REPLAY_AS_STORED then
        node[n].stored[node[n].next % WINDOW] := f.dlp;
      endif;
      node[n].next := node[n].next + 1;
    elsif wire[n].count = 0 then
      f.kind := IDLE;
      f.dlp := current_dlp(n);
    else
      return;
    endif;
    push(n, f);
  end;

  rule "receive"
    wire[1-n].count > 0
  ==>
  var f: flit_t;
  begin
    f := wire[1-n].flits[0];
    pop(1-n);
    receive(n, f);
  end;

  rule "replay timer"
    node[n].link = UP & node[n].base < node[n].next & !node[n].replaying
  ==>
  begin
    node[n].replaying := true;
    node[n].replay_at := node[n].base;
  end;

  -- A corrected header byte makes the flit bad as well, so this rule covers it.
  ruleset k: 0..DEPTH-1 do
    rule "corrupt"
      k < wire[n].count & !wire[n].flits[k].bad
    ==>
    begin
      wire[n].flits[k].bad := true;
    end;
  endruleset;

endruleset;

startstate
begin
  for n: node_t do
    undefine node[n];
    node[n].link := INIT1;
    node[n].base := 0;
    node[n].next := 0;
    node[n].replaying := false;
    node[n].expected := 0;
    node[n].nak := false;
    node[n].open := false;
    node[n].delivered := 0;
    undefine wire[n];
    wire[n].count := 0;
  endfor;
end;

invariant "never more TLPs than sent"
  forall n: node_t do node[n].delivered <= tlps_of(1-n) endforall;

invariant "acknowledged flits were received"
  forall n: node_t do node[n].base <= node[1-n].expected endforall;

liveness "every TLP delivered"
  forall n: node_t do node[n].delivered = tlps_of(1-n) endforall;
