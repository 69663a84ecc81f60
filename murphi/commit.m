-- Commit pipeline and egress engine of one egress port, cycle by cycle

const
  PORTS: 2;              -- ingress ports splicing into the same queues
  CELLS: 4;              -- one cell per TLP
  TLP_LIMIT: 5;          -- TLPs extracted in a run, so one cell is used twice
  LIST_LIMIT: 2;         -- TLPs of one class in one flit
  COUNT_MAX: CELLS;      -- largest value the ordering count fields hold
  IN_FLIGHT: 4;          -- TLPs granted and not yet returned (6 in the RTL)
  READY_DEPTH: 3;        -- fetched cells waiting for their buffer read
  READ_WAIT_LIMIT: 3;    -- cycles a descriptor read may wait for the store
  FREEZE_BYPASS: true;   -- keep the frozen count of an awaited newest Posted head
  POSTED_LIST_FIRST: true;
  COUNT_SNOOP: true;     -- the lookahead takes this port's count writes
  OWED_HEAD_SNOOP: false; -- a link write to the head retargets the lookahead while a next head is owed

type
  port_t: 0..PORTS-1;
  cell_t: scalarset(CELLS);
  class_t: enum { P, NP };
  count_t: 0..COUNT_MAX;
  tlps_t: 0..TLP_LIMIT;
  flight_t: 0..IN_FLIGHT;
  life_t: enum { FREE, OPEN, WAITING, QUEUED, GRANTED };
  action_t: enum { NOTHING, EXTRACT_P, EXTRACT_NP, GOOD, BAD };
  kind_t: enum { KIND_FETCH, KIND_WORD };
  ahead_t: enum { AHEAD_IDLE, AHEAD_FIRST, AHEAD_WORD, AHEAD_FULL };

  descriptor_t: record
    next: cell_t;
    behind: count_t;     -- NP TLPs committed behind this Posted TLP
  end;

  list_t: record
    head: cell_t;
    tail: cell_t;
    count: 0..LIST_LIMIT;
  end;

  ingress_t: record
    open: array [class_t] of list_t;
    splice: array [class_t] of list_t;
  end;

  scheduler_t: record
    count: array [class_t] of 0..CELLS;
    head_valid: array [class_t] of boolean;
    head: array [class_t] of cell_t;
    tail: array [class_t] of cell_t;
    posted_tail: cell_t;

    -- ordering counts
    newest_np: count_t;
    head_np: count_t;
    head_counts_held: boolean;
    release_np: count_t;
    release_np_ok: boolean;
    np_added: count_t;
    np_taken: boolean;

    -- read start and returns
    rd_start: boolean;
    rd_cell: cell_t;
    rd_class: class_t;
    rd_want_next: boolean;
    in_flight: flight_t;
    fetch_pending: array [class_t] of boolean;
    returns: flight_t;

    -- descriptor writes
    link_valid: boolean;
    link_cell: cell_t;
    link_next: cell_t;
    count_valid: boolean;
    count_cell: cell_t;
    count_np: count_t;
  end;

  -- lookahead of one class, with the first descriptor of the head it handed back
  slot_t: record
    ahead_state: ahead_t;
    after: cell_t;
    target: cell_t;
    ahead_behind: count_t;
    ahead_next: cell_t;
    ahead_busy: boolean;
    ahead_stale: boolean;
    next_owed: boolean;
    known_valid: boolean;
    known_cell: cell_t;
  end;

  engine_t: record
    -- descriptor read register, shared by the fetch and the lookaheads
    read_valid: boolean;
    read_cell: cell_t;
    read_kind: kind_t;
    read_slot: class_t;
    read_wait: 0..READ_WAIT_LIMIT;
    data_valid: boolean;
    return_kind: kind_t;
    return_slot: class_t;
    return_cell: cell_t;
    data_next: cell_t;
    data_behind: count_t;

    -- granted TLPs, cell fetch, cells ready to read
    granted: array [0..IN_FLIGHT-1] of cell_t;
    granted_count: flight_t;
    fetch_active: boolean;
    fetch_first: boolean;
    fetch_busy: boolean;
    fetch_cell: cell_t;
    ready: array [0..READY_DEPTH-1] of cell_t;
    ready_count: 0..READY_DEPTH;
    departures: flight_t;
    rd_req: boolean;
    req_cell: cell_t;
    depart_valid: boolean;
    depart_cell: cell_t;

    -- lookahead slots and the next head, one a cycle
    slot: array [class_t] of slot_t;
    next_valid: boolean;
    next_class: class_t;
    next_cell: cell_t;
    next_behind: count_t;
  end;

  shadow_t: record
    life: life_t;
    class: class_t;
    older_posted: 0..TLP_LIMIT;   -- Posted TLPs committed earlier and not yet granted
    flit_posted: 0..LIST_LIMIT;   -- Posted TLPs extracted before this one in its flit
    position: 0..CELLS-1;         -- TLPs of its class queued ahead of it
    flight: 0..IN_FLIGHT-1;       -- TLPs granted before it and not yet departed
  end;

var
  desc: array [cell_t] of descriptor_t;
  ingress: array [port_t] of ingress_t;
  scheduler: scheduler_t;
  engine: engine_t;
  shadow: array [cell_t] of shadow_t;
  extracted: tlps_t;

-- Descriptor fields that nothing has written hold undefined values, so a model read of one
-- is an error unless it goes through these.
function same(var a: cell_t; var b: cell_t): boolean;
begin
  return !isundefined(a) & !isundefined(b) & a = b;
end;

procedure copy_cell(var into: cell_t; var value: cell_t);
begin
  if isundefined(value) then undefine into; else into := value; endif;
end;

procedure copy_count(var into: count_t; var value: count_t);
begin
  if isundefined(value) then undefine into; else into := value; endif;
end;

procedure set_life(c: cell_t; before: life_t; after: life_t);
begin
  assert shadow[c].life = before "cell in an unexpected state";
  shadow[c].life := after;
  if after = FREE then undefine shadow[c]; shadow[c].life := FREE; endif;
end;

function count_life(l: life_t): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if shadow[c].life = l then n := n + 1; endif;
  endfor;
  return n;
end;

function queued(k: class_t): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if shadow[c].life = QUEUED & shadow[c].class = k then n := n + 1; endif;
  endfor;
  return n;
end;

-- A lookahead can still name a granted cell after it is freed, while its next head waits for a
-- read. Such a cell is taken first, the worst case, and every other free cell is unnamed.
function free_cell(): cell_t;
begin
  for k: class_t do
    if engine.slot[k].ahead_state != AHEAD_IDLE then
      if shadow[engine.slot[k].after].life = FREE then return engine.slot[k].after; endif;
    endif;
  endfor;
  for c: cell_t do
    if shadow[c].life = FREE then return c; endif;
  endfor;
  error "no free cell";
end;

function has_free_cell(): boolean;
begin
  return exists c: cell_t do shadow[c].life = FREE endexists;
end;

-- ingress ports

-- Extraction appends to the open list of its class. Ingress descriptor writes are made before
-- their verdict commits, so they land at once here.
procedure extract(p: port_t; k: class_t);
var c: cell_t;
begin
  c := free_cell();
  cover "a cell that a lookahead still names is used again"
    exists k: class_t do engine.slot[k].ahead_state != AHEAD_IDLE & engine.slot[k].after = c endexists;
  set_life(c, FREE, OPEN);
  shadow[c].class := k;
  if k = NP then shadow[c].flit_posted := ingress[p].open[P].count; endif;
  undefine desc[c];
  desc[c].behind := 0;
  if ingress[p].open[k].count = 0 then
    ingress[p].open[k].head := c;
  else
    desc[ingress[p].open[k].tail].next := c;
  endif;
  ingress[p].open[k].tail := c;
  ingress[p].open[k].count := ingress[p].open[k].count + 1;
  extracted := extracted + 1;
end;

procedure clear_list(var l: list_t);
begin
  undefine l;
  l.count := 0;
end;

procedure bad_verdict(p: port_t);
var c: cell_t;
var after: cell_t;
begin
  for k: class_t do
    if ingress[p].open[k].count > 0 then c := ingress[p].open[k].head; endif;
    for i: 1..LIST_LIMIT do
      if i <= ingress[p].open[k].count then
        if i < ingress[p].open[k].count then after := desc[c].next; endif;
        set_life(c, OPEN, FREE);
        undefine desc[c];
        if i < ingress[p].open[k].count then c := after; endif;
      endif;
    endfor;
    clear_list(ingress[p].open[k]);
  endfor;
end;

procedure good_verdict(p: port_t);
var c: cell_t;
begin
  for k: class_t do
    if ingress[p].open[k].count > 0 then c := ingress[p].open[k].head; endif;
    for i: 1..LIST_LIMIT do
      if i <= ingress[p].open[k].count then
        set_life(c, OPEN, WAITING);
        if i < ingress[p].open[k].count then c := desc[c].next; endif;
      endif;
    endfor;
    ingress[p].splice[k] := ingress[p].open[k];
    clear_list(ingress[p].open[k]);
  endfor;
end;

function splice_waiting(p: port_t): boolean;
begin
  return ingress[p].splice[P].count > 0 | ingress[p].splice[NP].count > 0;
end;

-- one splice a cycle into this egress port, lowest ingress port first
function splice_port(): 0..PORTS;
begin
  for p: port_t do
    if splice_waiting(p) then return p; endif;
  endfor;
  return PORTS;
end;

function splice_class(p: port_t): class_t;
begin
  if POSTED_LIST_FIRST then
    if ingress[p].splice[P].count > 0 then return P; else return NP; endif;
  else
    if ingress[p].splice[NP].count > 0 then return NP; else return P; endif;
  endif;
end;

function can_act(p: port_t; a: action_t): boolean;
begin
  switch a
  case NOTHING: return true;
  case EXTRACT_P: return extracted < TLP_LIMIT & has_free_cell() & ingress[p].open[P].count < LIST_LIMIT;
  case EXTRACT_NP: return extracted < TLP_LIMIT & has_free_cell() & ingress[p].open[NP].count < LIST_LIMIT;
  case GOOD: return !splice_waiting(p) & (ingress[p].open[P].count > 0 | ingress[p].open[NP].count > 0);
  case BAD: return ingress[p].open[P].count > 0 | ingress[p].open[NP].count > 0;
  endswitch;
end;

-- scheduler

function splice_to(k: class_t): boolean;
var p: 0..PORTS;
begin
  p := splice_port();
  return p < PORTS & splice_class(p) = k;
end;

function in_flight_full(): boolean;
begin
  return scheduler.in_flight + scheduler.returns >= IN_FLIGHT;
end;

function port_ready(): boolean;
begin
  return !scheduler.rd_start
       & !scheduler.link_valid
       & !in_flight_full();
end;

-- any eligible class may win, which stands for every pattern of partner credits
function eligible(k: class_t): boolean;
begin
  return port_ready()
       & scheduler.head_valid[k]
       & !splice_to(k)
       & (k = P | scheduler.release_np_ok);
end;

-- Ordering records of a splice: queue positions, and for NP the Posted TLPs it must not pass.
procedure commit_records(p: port_t; k: class_t);
var c: cell_t;
var n: 0..LIST_LIMIT;
var ahead: 0..CELLS;
var posted: 0..CELLS;
begin
  n := ingress[p].splice[k].count;
  c := ingress[p].splice[k].head;
  ahead := queued(k);
  posted := queued(P);
  for i: 1..LIST_LIMIT do
    if i <= n then
      set_life(c, WAITING, QUEUED);
      shadow[c].position := ahead + i - 1;
      if k = NP then
        shadow[c].older_posted := posted;

        -- a Posted TLP of the same flit extracted earlier is older, even if its list splices later
        if ingress[p].splice[P].count > 0 then
          shadow[c].older_posted := posted + shadow[c].flit_posted;
        endif;
        undefine shadow[c].flit_posted;
      endif;
      if i < n then c := desc[c].next; endif;
    endif;
  endfor;
end;

procedure grant_records(c: cell_t; k: class_t);
begin
  assert shadow[c].position = 0 "a TLP leaves its queue out of order";
  if k = NP then
    assert shadow[c].older_posted = 0 "NP passes an older Posted TLP";
  endif;
  shadow[c].flight := count_life(GRANTED);
  set_life(c, QUEUED, GRANTED);
  undefine shadow[c].position;
  undefine shadow[c].older_posted;
  for d: cell_t do
    if shadow[d].life = QUEUED & shadow[d].class = k then
      shadow[d].position := shadow[d].position - 1;
    endif;
    if k = P & shadow[d].life = QUEUED & shadow[d].class = NP then
      if shadow[d].older_posted > 0 then
        shadow[d].older_posted := shadow[d].older_posted - 1;
      endif;
    endif;
  endfor;
end;

-- One cycle of gw_egress_scheduler, from its registers and the engine's outputs at the start of
-- the cycle.
procedure scheduler_cycle(var s: scheduler_t; var e: engine_t; g: 0..2; return_taken: boolean);
var n: scheduler_t;
var sp: 0..PORTS;
var splicing: boolean;
var sk: class_t;
var splice_head: cell_t;
var splice_tail: cell_t;
var splice_count: 0..LIST_LIMIT;
var granted: boolean;
var gk: class_t;
var next_here: boolean;
var granted_np: count_t;
var freeze: boolean;
var freeze_to_head: boolean;
var freeze_to_descriptor: boolean;
var list_head: boolean;
var after_empty_p: boolean;
var np_direct: 0..LIST_LIMIT;
var np_direct_after_p: 0..LIST_LIMIT;
var release_np_idle: 0..2 * COUNT_MAX + LIST_LIMIT;
var added: 0..COUNT_MAX + LIST_LIMIT;
begin
  n := s;

  -- splice of this cycle
  sp := splice_port();
  splicing := sp < PORTS;
  if splicing then
    sk := splice_class(sp);
    splice_head := ingress[sp].splice[sk].head;
    splice_tail := ingress[sp].splice[sk].tail;
    splice_count := ingress[sp].splice[sk].count;
  else
    splice_count := 0;
  endif;

  cover "the in-flight limit holds back a grant"
    in_flight_full() & (s.head_valid[P] | s.head_valid[NP]) & !s.rd_start;
  cover "a class is granted while the other waits for its next head"
    g != 0 & s.fetch_pending[g = 1 ? NP : P];

  -- grant, decided before the splice is applied
  granted := g != 0;
  if granted then
    gk := (g = 1 ? P : NP);
    assert eligible(gk) "grant of a class that is not eligible";
    grant_records(s.head[gk], gk);
  endif;
  if splicing then commit_records(sp, sk); endif;

  -- counts and heads
  next_here := e.next_valid & s.fetch_pending[e.next_class];
  if e.next_valid then
    assert s.fetch_pending[e.next_class] "next head that nobody waits for";
    assert !isundefined(e.next_cell) "next head read before its link is visible";
    assert shadow[e.next_cell].life = QUEUED & shadow[e.next_cell].class = e.next_class
           & shadow[e.next_cell].position = 0 "next head is not the TLP behind the granted one";
  endif;

  for k: class_t do
    if splicing & sk = k then n.count[k] := n.count[k] + splice_count; endif;
    if granted & gk = k then n.count[k] := n.count[k] - 1; endif;

    if (splicing & sk = k & s.count[k] = 0) then
      n.head_valid[k] := true;
      n.head[k] := splice_head;
    elsif next_here & e.next_class = k then
      n.head_valid[k] := true;
      n.head[k] := e.next_cell;
    elsif granted & gk = k then
      n.head_valid[k] := false;
      undefine n.head[k];
    endif;
    if splicing & sk = k then n.tail[k] := splice_tail; endif;
    if n.count[k] = 0 then undefine n.tail[k]; endif;
  endfor;
  if splicing & sk = P then n.posted_tail := splice_tail; endif;
  if n.count[P] = 0 then undefine n.posted_tail; endif;

  -- Posted ordering counts
  if granted & gk = P then
    if s.count[P] = 1 then granted_np := s.newest_np; else granted_np := s.head_np; endif;
  endif;
  freeze := splicing & sk = P & s.count[P] != 0;
  freeze_to_head := freeze & s.count[P] = 1;
  freeze_to_descriptor := freeze & s.count[P] != 1;
  list_head := splicing & sk = P & s.count[P] = 0 & splice_count != 1;
  after_empty_p := s.count[P] = 0 | (s.count[P] = 1 & granted & gk = P);

  if (splicing & sk = P) | after_empty_p then
    n.newest_np := 0;
  elsif splicing & sk = NP then
    assert s.newest_np + splice_count <= COUNT_MAX "ordering count wraps";
    n.newest_np := s.newest_np + splice_count;
  endif;

  if freeze_to_head then
    n.head_np := s.newest_np;
    n.head_counts_held := true;
  elsif list_head then
    n.head_np := 0;
    n.head_counts_held := true;
  elsif next_here & e.next_class = P & !(FREEZE_BYPASS & s.head_counts_held) then
    assert !isundefined(e.next_behind) "ordering count read before it is visible";
    n.head_np := e.next_behind;
  elsif granted & gk = P then
    n.head_counts_held := false;
  endif;
  if n.count[P] <= 1 then
    assert !n.head_counts_held | !FREEZE_BYPASS "held counts outlive their head";
    undefine n.head_np;
    n.head_counts_held := false;
  endif;

  -- release counter, which takes a grant's effect one cycle late
  np_direct := 0;
  np_direct_after_p := 0;
  if splicing & sk = NP & s.count[P] = 0 then np_direct := splice_count; endif;
  if splicing & sk = NP & s.count[P] = 1 then np_direct_after_p := splice_count; endif;
  release_np_idle := s.release_np + np_direct + s.np_added - (s.np_taken ? 1 : 0);
  assert release_np_idle <= COUNT_MAX "release counter wraps";
  n.release_np := release_np_idle;
  n.release_np_ok := release_np_idle != 0;
  if granted & gk = P then
    added := granted_np + np_direct_after_p;
    assert added <= COUNT_MAX "release counter wraps";
    n.np_added := added;
  else
    n.np_added := 0;
  endif;
  n.np_taken := granted & gk = NP;

  -- read start
  n.rd_start := granted;
  if granted then
    n.rd_cell := s.head[gk];
    n.rd_class := gk;
    n.rd_want_next := s.count[gk] != 1;
    n.fetch_pending[gk] := s.count[gk] != 1;
  else
    undefine n.rd_cell;
    undefine n.rd_class;
    n.rd_want_next := false;
  endif;
  if next_here then n.fetch_pending[e.next_class] := false; endif;

  assert s.in_flight + (granted ? 1 : 0) >= (e.depart_valid ? 1 : 0) "departure of a TLP never granted";
  n.in_flight := s.in_flight + (granted ? 1 : 0) - (e.depart_valid ? 1 : 0);
  assert s.returns + (e.depart_valid ? 1 : 0) <= IN_FLIGHT "return queue overflows";
  n.returns := s.returns + (e.depart_valid ? 1 : 0) - (return_taken ? 1 : 0);

  -- descriptor writes, made from the registers a cycle later
  n.link_valid := splicing & s.count[sk] != 0;
  if n.link_valid then
    n.link_cell := s.tail[sk];
    n.link_next := splice_head;
  else
    undefine n.link_cell;
    undefine n.link_next;
  endif;
  n.count_valid := freeze_to_descriptor;
  if n.count_valid then
    n.count_cell := s.posted_tail;
    n.count_np := s.newest_np;
  else
    undefine n.count_cell;
    undefine n.count_np;
  endif;

  if splicing then clear_list(ingress[sp].splice[sk]); endif;
  scheduler := n;
end;

-- egress engine

-- One cycle of gw_egress_engine with one-cell TLPs, from its registers and the scheduler's
-- outputs at the start of the cycle. The descriptor store answers a read in the cycle it is
-- presented unless it stalls, and the data comes back the cycle after with every descriptor
-- write made before that cycle. Each class has its own lookahead slot (gw_egress_lookahead).
procedure engine_cycle(var e: engine_t; var s: scheduler_t; stall: boolean; rd_grant: boolean);
var n: engine_t;
var ack: boolean;
var read_free: boolean;
var fetch_return: boolean;
var start_direct: boolean;
var granted_pop: boolean;
var fetch_now: boolean;
var fetch_free: boolean;
var known_hit: boolean;
var desc_room: boolean;
var fetch_cell: cell_t;
var raise: boolean;
var state: array [class_t] of ahead_t;
var grant: array [class_t] of boolean;
var own_return: array [class_t] of boolean;
var grant_hit: array [class_t] of boolean;
var owed: array [class_t] of boolean;
var retarget: array [class_t] of boolean;
var drop_chain: array [class_t] of boolean;
var after_link_hit: array [class_t] of boolean;
var first_link_hit: array [class_t] of boolean;
var target_link_hit: array [class_t] of boolean;
var target_count_hit: array [class_t] of boolean;
var target_next: array [class_t] of cell_t;
var ahead_changed: array [class_t] of boolean;
var ahead_use: array [class_t] of boolean;
var first_seen: array [class_t] of boolean;
var first_target: array [class_t] of cell_t;
var deliver_full: array [class_t] of boolean;
var deliver_word: array [class_t] of boolean;
var deliver: array [class_t] of boolean;
var new_next: array [class_t] of cell_t;
var ahead_now: array [class_t] of boolean;
var ahead_request: array [class_t] of boolean;
var ahead_read_cell: array [class_t] of cell_t;
var ahead_issue: array [class_t] of boolean;
var any_full: boolean;
var any_now: boolean;
var any_request: boolean;
var pick: class_t;
var pick_owed: boolean;
var direct_fetch: boolean;
var take_ahead: boolean;
var take_fetch: boolean;
var delivered: boolean;
var dk: class_t;
begin
  n := e;

  -- descriptor read register
  ack := e.read_valid & !stall;
  read_free := !e.read_valid | ack;
  fetch_return := e.data_valid & e.return_kind = KIND_FETCH;

  -- Cell fetch. With one-cell TLPs every fetch ends at its return, and the next one is issued in
  -- that cycle. A grant of the head that its class's lookahead handed back takes the kept first
  -- descriptor and reads nothing.
  fetch_free := !e.fetch_active | fetch_return;
  known_hit := s.rd_start & e.slot[s.rd_class].known_valid & same(e.slot[s.rd_class].known_cell, s.rd_cell)
             & e.granted_count = 0 & !e.fetch_active & e.ready_count != READY_DEPTH;
  start_direct := s.rd_start & !known_hit & e.granted_count = 0 & fetch_free;
  granted_pop := fetch_free & e.granted_count != 0;
  desc_room := e.ready_count + (fetch_return ? 1 : 0) < READY_DEPTH;
  if granted_pop then
    fetch_cell := e.granted[0];
  elsif start_direct then
    fetch_cell := s.rd_cell;
  else
    copy_cell(fetch_cell, e.fetch_cell);
  endif;
  fetch_now := desc_room & ((e.fetch_active & !e.fetch_busy) | granted_pop | start_direct);

  -- lookahead snoops, per slot
  for k: class_t do
    state[k] := e.slot[k].ahead_state;
    grant[k] := s.rd_start & s.rd_class = k;
    own_return[k] := e.data_valid & e.return_kind = KIND_WORD & e.return_slot = k;
    grant_hit[k] := grant[k] & state[k] != AHEAD_IDLE & same(e.slot[k].after, s.rd_cell);
    owed[k] := e.slot[k].next_owed | (grant[k] & s.rd_want_next);
    retarget[k] := grant[k] & s.rd_want_next & !grant_hit[k];
    drop_chain[k] := grant[k] & !s.rd_want_next & grant_hit[k];
    after_link_hit[k] := s.link_valid & same(s.link_cell, e.slot[k].after)
                       & (state[k] = AHEAD_WORD | state[k] = AHEAD_FULL) & (OWED_HEAD_SNOOP | !owed[k]);
    first_link_hit[k] := s.link_valid & same(s.link_cell, e.slot[k].after) & state[k] = AHEAD_FIRST;

    -- A slot waits for its head's first descriptor only after a grant that wants the next head,
    -- and the link to that head's successor went out before the grant, so no link write names the
    -- head meanwhile and the slot takes the successor from the fetch.
    assert !first_link_hit[k] "a link write names the head of a lookahead that waits for its first descriptor";
    target_link_hit[k] := s.link_valid & same(s.link_cell, e.slot[k].target);
    target_count_hit[k] := COUNT_SNOOP & s.count_valid & same(s.count_cell, e.slot[k].target);
    if target_link_hit[k] then
      target_next[k] := s.link_next;
    else
      copy_cell(target_next[k], e.slot[k].ahead_next);
    endif;

    -- The kept descriptor is that of the last next head that the slot handed back, and every
    -- grant that retargets the slot is followed by a delivery before the next grant of its class,
    -- so a retargeting grant never names it. The slot then always learns its head's link from a
    -- fetch.
    assert !(retarget[k] & e.slot[k].known_valid & same(e.slot[k].known_cell, s.rd_cell))
      "a grant that retargets a lookahead takes the kept descriptor";

    -- Only a head that came with a splice misses its lookahead, and its slot is then idle.
    assert !(retarget[k] & state[k] != AHEAD_IDLE) "a grant misses a lookahead in use";

    ahead_changed[k] := retarget[k] | drop_chain[k] | after_link_hit[k]
                      | (state[k] = AHEAD_WORD & (target_link_hit[k] | target_count_hit[k]));
    ahead_use[k] := own_return[k] & !e.slot[k].ahead_stale & !ahead_changed[k];
    first_seen[k] := state[k] = AHEAD_FIRST & fetch_return & e.fetch_first
                   & same(e.return_cell, e.slot[k].after) & !retarget[k];
    copy_cell(first_target[k], e.data_next);

    deliver_full[k] := (e.slot[k].next_owed | (grant_hit[k] & s.rd_want_next)) & state[k] = AHEAD_FULL
                     & !after_link_hit[k];
    deliver_word[k] := e.slot[k].next_owed & state[k] = AHEAD_WORD & ahead_use[k];
  endfor;

  -- One next head a cycle: a slot that delivers from its full state first, Posted first, and a
  -- slot whose descriptor comes back in that cycle goes full and delivers in the next.
  any_full := deliver_full[P] | deliver_full[NP];
  deliver[P] := deliver_full[P] | (deliver_word[P] & !any_full);
  deliver[NP] := (deliver_full[NP] & !deliver_full[P]) | (deliver_word[NP] & !any_full);
  assert !(deliver[P] & deliver[NP]) "two next heads in one cycle";
  cover "two next heads are ready in one cycle"
    (deliver_full[P] | deliver_word[P]) & (deliver_full[NP] | deliver_word[NP]);

  for k: class_t do
    if deliver_word[k] then copy_cell(new_next[k], e.data_next); else copy_cell(new_next[k], target_next[k]); endif;
    ahead_now[k] := deliver[k] | first_seen[k];
    if deliver[k] then
      copy_cell(ahead_read_cell[k], new_next[k]);
    elsif first_seen[k] then
      copy_cell(ahead_read_cell[k], first_target[k]);
    else
      copy_cell(ahead_read_cell[k], e.slot[k].target);
    endif;
    ahead_request[k] := ahead_now[k] | (!e.slot[k].ahead_busy & state[k] = AHEAD_WORD);
  endfor;

  -- read arbitration: a slot's read issued at once, a fetch that starts with its grant, a slot
  -- whose answer is owed, the cell fetch, then a slot that reads ahead
  any_now := ahead_now[P] | ahead_now[NP];
  any_request := ahead_request[P] | ahead_request[NP];
  pick_owed := false;
  if any_now then
    pick := (ahead_now[P] ? P : NP);
  elsif (ahead_request[P] & e.slot[P].next_owed) | (ahead_request[NP] & e.slot[NP].next_owed) then
    pick := ((ahead_request[P] & e.slot[P].next_owed) ? P : NP);
    pick_owed := true;
  else
    pick := (ahead_request[P] ? P : NP);
  endif;
  direct_fetch := start_direct & !any_now & desc_room;
  take_ahead := any_now | (any_request & !direct_fetch & (pick_owed | !fetch_now));
  take_fetch := !take_ahead & fetch_now;
  cover "the two lookaheads want the read register in one cycle" ahead_request[P] & ahead_request[NP];

  if read_free then
    n.read_valid := take_ahead | take_fetch;
    n.read_wait := 0;
    if take_ahead then
      copy_cell(n.read_cell, ahead_read_cell[pick]);
      n.read_kind := KIND_WORD;
      n.read_slot := pick;
    elsif take_fetch then
      copy_cell(n.read_cell, fetch_cell);
      n.read_kind := KIND_FETCH;
      undefine n.read_slot;
    endif;
    if !n.read_valid then undefine n.read_cell; undefine n.read_kind; undefine n.read_slot; endif;
  else
    n.read_wait := e.read_wait + 1;
  endif;

  n.data_valid := ack;
  if ack then
    n.return_kind := e.read_kind;
    if e.read_kind = KIND_WORD then n.return_slot := e.read_slot; else undefine n.return_slot; endif;
    copy_cell(n.return_cell, e.read_cell);
    if isundefined(e.read_cell) then
      undefine n.data_next;
      undefine n.data_behind;
    else
      copy_cell(n.data_next, desc[e.read_cell].next);
      copy_count(n.data_behind, desc[e.read_cell].behind);
    endif;

    -- the fetch uses neither the counts nor, with one-cell TLPs, anything but the first cell
    if e.read_kind = KIND_FETCH then undefine n.data_behind; else undefine n.return_cell; endif;
  else
    undefine n.return_kind;
    undefine n.return_slot;
    undefine n.return_cell;
    undefine n.data_next;
    undefine n.data_behind;
  endif;

  -- granted queue and cell fetch
  if s.rd_start & !start_direct & !known_hit then
    assert e.granted_count < IN_FLIGHT "grant queue overflows";
    n.granted[e.granted_count] := s.rd_cell;
    n.granted_count := e.granted_count + 1;
  endif;
  if granted_pop then
    for i: 0..IN_FLIGHT-2 do
      copy_cell(n.granted[i], n.granted[i + 1]);
    endfor;
    undefine n.granted[n.granted_count - 1];
    n.granted_count := n.granted_count - 1;
  endif;

  if known_hit then
    n.fetch_active := false;
    n.fetch_first := false;
    undefine n.fetch_cell;
  elsif start_direct then
    n.fetch_active := true;
    n.fetch_first := true;
    n.fetch_cell := s.rd_cell;
  elsif granted_pop then
    n.fetch_active := true;
    n.fetch_first := true;
    n.fetch_cell := e.granted[0];
  elsif fetch_return then
    n.fetch_first := false;
    n.fetch_active := false;
    undefine n.fetch_cell;
  endif;
  if read_free & take_fetch then
    n.fetch_busy := true;
  elsif fetch_return then
    n.fetch_busy := false;
  endif;

  -- Cells ready to read, departure records, buffer read. The oldest ready cell moves into the
  -- request register as soon as it is free, also in the cycle of its grant.
  if rd_grant then
    assert e.rd_req "buffer grant without a request";
    assert e.departures > 0 "departure without its record";
    n.departures := n.departures - 1;
  endif;
  raise := (!e.rd_req | rd_grant) & e.ready_count > 0;
  if raise then
    n.req_cell := e.ready[0];
    n.rd_req := true;
    for i: 0..READY_DEPTH-2 do
      copy_cell(n.ready[i], n.ready[i + 1]);
    endfor;
    undefine n.ready[READY_DEPTH - 1];
    n.ready_count := n.ready_count - 1;
  elsif rd_grant then
    n.rd_req := false;
    undefine n.req_cell;
  endif;
  if fetch_return | known_hit then
    assert n.ready_count < READY_DEPTH "ready queue overflows";
    assert !(fetch_return & known_hit) "two cells ready in one cycle";
    if known_hit then
      n.ready[n.ready_count] := s.rd_cell;
    else
      n.ready[n.ready_count] := e.return_cell;
    endif;
    n.ready_count := n.ready_count + 1;
    if known_hit | e.fetch_first then n.departures := n.departures + 1; endif;
  endif;
  n.depart_valid := rd_grant;
  if rd_grant then n.depart_cell := e.req_cell; else undefine n.depart_cell; endif;

  -- slots
  for k: class_t do
    -- kept first descriptor of the next head
    if deliver[k] then
      n.slot[k].known_valid := true;
      n.slot[k].known_cell := e.slot[k].target;
    elsif grant[k] & e.slot[k].known_valid & same(e.slot[k].known_cell, s.rd_cell) then
      n.slot[k].known_valid := false;
      undefine n.slot[k].known_cell;
    endif;

    -- reads in flight
    ahead_issue[k] := read_free & take_ahead & pick = k;
    if ahead_issue[k] then
      n.slot[k].ahead_busy := true;
    elsif own_return[k] then
      n.slot[k].ahead_busy := false;
    endif;
    if own_return[k] then
      n.slot[k].ahead_stale := false;
    elsif ahead_changed[k] & (e.slot[k].ahead_busy | ahead_issue[k]) then
      n.slot[k].ahead_stale := true;
    endif;

    -- slot state
    n.slot[k].next_owed := owed[k] & !deliver[k];
    if retarget[k] then
      n.slot[k].ahead_state := AHEAD_FIRST;
      n.slot[k].after := s.rd_cell;
    elsif drop_chain[k] then
      n.slot[k].ahead_state := AHEAD_IDLE;
    elsif deliver[k] then
      assert !isundefined(e.slot[k].target) "next head delivered before its link is visible";
      n.slot[k].after := e.slot[k].target;
      copy_cell(n.slot[k].target, new_next[k]);
      n.slot[k].ahead_state := AHEAD_WORD;
    elsif after_link_hit[k] then
      n.slot[k].target := s.link_next;
      n.slot[k].ahead_state := AHEAD_WORD;
    elsif first_seen[k] then
      copy_cell(n.slot[k].target, first_target[k]);
      n.slot[k].ahead_state := AHEAD_WORD;
    elsif ahead_use[k] & state[k] = AHEAD_WORD then
      n.slot[k].ahead_state := AHEAD_FULL;
    endif;

    -- fields of the TLP behind, kept current by the snoops
    if ahead_use[k] & state[k] = AHEAD_WORD then
      copy_count(n.slot[k].ahead_behind, e.data_behind);
      copy_cell(n.slot[k].ahead_next, e.data_next);
    elsif state[k] = AHEAD_FULL then
      if target_link_hit[k] then n.slot[k].ahead_next := s.link_next; endif;
      if target_count_hit[k] then n.slot[k].ahead_behind := s.count_np; endif;
    endif;

    -- fields that the new state does not use
    if n.slot[k].ahead_state = AHEAD_IDLE then undefine n.slot[k].after; endif;
    if n.slot[k].ahead_state = AHEAD_IDLE | n.slot[k].ahead_state = AHEAD_FIRST then
      undefine n.slot[k].target;
    endif;
    if n.slot[k].ahead_state != AHEAD_FULL then
      undefine n.slot[k].ahead_behind;
      undefine n.slot[k].ahead_next;
    endif;
  endfor;

  -- next head
  delivered := deliver[P] | deliver[NP];
  dk := (deliver[P] ? P : NP);
  n.next_valid := delivered;
  if delivered then
    n.next_class := dk;
    n.next_cell := e.slot[dk].target;
    if deliver_word[dk] then
      copy_count(n.next_behind, e.data_behind);
    elsif target_count_hit[dk] then
      n.next_behind := s.count_np;
    else
      copy_count(n.next_behind, e.slot[dk].ahead_behind);
    endif;
  else
    undefine n.next_class;
    undefine n.next_cell;
    undefine n.next_behind;
  endif;

  -- collisions that the run must reach
  cover "a link write retargets a lookahead" after_link_hit[P] | after_link_hit[NP];
  cover "a count write reaches the full Posted lookahead" state[P] = AHEAD_FULL & target_count_hit[P];
  cover "a snoop makes a lookahead read stale"
    exists k: class_t do
      (after_link_hit[k] | target_link_hit[k] | target_count_hit[k]) & ahead_changed[k]
      & (e.slot[k].ahead_busy | ahead_issue[k])
    endexists;
  cover "the next head comes from a full lookahead" (deliver_full[P] & grant_hit[P]) | (deliver_full[NP] & grant_hit[NP]);
  cover "the next head comes from a fresh read" deliver_word[P] | deliver_word[NP];
  cover "a grant of a head that came with a splice walks its chain" retarget[P] | retarget[NP];
  cover "a lookahead waits for the read register"
    (ahead_request[P] & !ahead_issue[P]) | (ahead_request[NP] & !ahead_issue[NP]);
  cover "a grant takes the kept first descriptor" known_hit;

  engine := n;
end;

-- The departed TLP's cell is freed at once. The RTL frees it about eight cycles later, when its
-- last unit has come back, so this is the worst case for reuse.
procedure depart(c: cell_t);
begin
  assert shadow[c].flight = 0 "a TLP departs ahead of one granted earlier";
  for d: cell_t do
    if shadow[d].life = GRANTED & d != c then
      shadow[d].flight := shadow[d].flight - 1;
    endif;
  endfor;
  set_life(c, GRANTED, FREE);
  undefine desc[c];
end;

function grant_ok(g: 0..2): boolean;
begin
  return g = 0 | eligible(g = 1 ? P : NP);
end;

-- environment: a stalled descriptor read, a buffer read grant, a credit return taken
function environment_ok(env: 0..7): boolean;
begin
  if env >= 4 & !(engine.read_valid & engine.read_wait < READ_WAIT_LIMIT) then return false; endif;
  if env % 2 = 1 & !engine.rd_req then return false; endif;
  if (env / 2) % 2 = 1 & scheduler.returns = 0 then return false; endif;
  return true;
end;

ruleset a0: action_t; a1: action_t; g: 0..2; env: 0..7 do
  rule "cycle"
    environment_ok(env) & grant_ok(g) & can_act(0, a0) & can_act(1, a1)
    & !((a0 = EXTRACT_P | a0 = EXTRACT_NP) & (a1 = EXTRACT_P | a1 = EXTRACT_NP)
        & (extracted + 1 >= TLP_LIMIT | count_life(FREE) < 2))
  ==>
  var e: engine_t;
  var s: scheduler_t;
  begin
    e := engine;
    s := scheduler;
    engine_cycle(e, s, env >= 4, env % 2 = 1);
    scheduler_cycle(s, e, g, (env / 2) % 2 = 1);

    -- descriptor writes of the scheduler land at the end of the cycle they are presented
    if s.link_valid then
      assert shadow[s.link_cell].life = QUEUED "link write to a cell that is not queued";
      assert isundefined(desc[s.link_cell].next) "a cell is linked twice";
      desc[s.link_cell].next := s.link_next;
    endif;
    if s.count_valid then
      assert shadow[s.count_cell].life = QUEUED & shadow[s.count_cell].class = P
             "count write to a cell that is not a queued Posted TLP";
      desc[s.count_cell].behind := s.count_np;
    endif;

    if e.depart_valid then depart(e.depart_cell); endif;

    -- ingress ports
    for p: port_t do
      switch (p = 0 ? a0 : a1)
      case EXTRACT_P: extract(p, P);
      case EXTRACT_NP: extract(p, NP);
      case GOOD: good_verdict(p);
      case BAD: bad_verdict(p);
      else
      endswitch;
    endfor;
  end;
endruleset;

-- A finished run starts again, so that only a real hang is a deadlock. A TLP that can never
-- leave ends in a state where every rule leaves the state as it is, which rumur reports as a
-- deadlock, since ingress, grants and the environment each run out.
rule "restart"
  extracted = TLP_LIMIT & forall c: cell_t do shadow[c].life = FREE endforall
==>
begin
  extracted := 0;
end;

startstate
begin
  for c: cell_t do
    undefine desc[c];
    undefine shadow[c];
    shadow[c].life := FREE;
  endfor;
  for p: port_t do
    for k: class_t do
      clear_list(ingress[p].open[k]);
      clear_list(ingress[p].splice[k]);
    endfor;
  endfor;

  undefine scheduler;
  for k: class_t do
    scheduler.count[k] := 0;
    scheduler.head_valid[k] := false;
  endfor;
  scheduler.newest_np := 0;
  scheduler.head_counts_held := false;
  scheduler.release_np := 0;
  scheduler.release_np_ok := false;
  scheduler.np_added := 0;
  scheduler.np_taken := false;
  scheduler.rd_start := false;
  scheduler.rd_want_next := false;
  scheduler.in_flight := 0;
  for k: class_t do scheduler.fetch_pending[k] := false; endfor;
  scheduler.returns := 0;
  scheduler.link_valid := false;
  scheduler.count_valid := false;

  undefine engine;
  engine.read_valid := false;
  engine.read_wait := 0;
  engine.data_valid := false;
  engine.granted_count := 0;
  engine.fetch_active := false;
  engine.fetch_first := false;
  engine.fetch_busy := false;
  engine.ready_count := 0;
  engine.departures := 0;
  engine.rd_req := false;
  engine.depart_valid := false;
  for k: class_t do
    engine.slot[k].ahead_state := AHEAD_IDLE;
    engine.slot[k].ahead_busy := false;
    engine.slot[k].ahead_stale := false;
    engine.slot[k].next_owed := false;
    engine.slot[k].known_valid := false;
  endfor;
  engine.next_valid := false;

  extracted := 0;
end;

invariant "queued TLPs match the queue counts"
  forall k: class_t do scheduler.count[k] = queued(k) endforall;

-- Free cells are interchangeable only while no register names one, which the symmetry
-- reduction over cells relies on. The lookaheads' heads are the exception handled in free_cell.
function names_free(var c: cell_t): boolean;
begin
  return !isundefined(c) & shadow[c].life = FREE;
end;

invariant "no register names a free cell"
  !(exists k: class_t do names_free(scheduler.head[k]) | names_free(scheduler.tail[k]) endexists
    | names_free(scheduler.posted_tail) | names_free(scheduler.rd_cell)
    | names_free(scheduler.link_cell) | names_free(scheduler.link_next) | names_free(scheduler.count_cell)
    | exists i: 0..IN_FLIGHT-1 do names_free(engine.granted[i]) endexists
    | exists i: 0..READY_DEPTH-1 do names_free(engine.ready[i]) endexists
    | names_free(engine.read_cell) | names_free(engine.return_cell) | names_free(engine.data_next)
    | names_free(engine.fetch_cell) | names_free(engine.depart_cell) | names_free(engine.req_cell)
    | exists k: class_t do
        (engine.slot[k].known_valid & names_free(engine.slot[k].known_cell))
        | names_free(engine.slot[k].target) | names_free(engine.slot[k].ahead_next)
      endexists
    | names_free(engine.next_cell)
    | exists c: cell_t do shadow[c].life != FREE & names_free(desc[c].next) endexists);

invariant "granted TLPs match the in-flight count"
  scheduler.in_flight = count_life(GRANTED);

-- A full slot must hold what a read of the descriptors would give now: the TLP linked behind its
-- head, with that TLP's counts and link. A head that is still the tail of its queue has no
-- successor yet, and neither has the slot. A slot whose delivery waits a cycle for another
-- class's may find its head already freed, and then holds the queued head of its class.
function target_fields_ok(k: class_t): boolean;
begin
  return engine.slot[k].ahead_behind = desc[engine.slot[k].target].behind
       & (isundefined(desc[engine.slot[k].target].next)
          ? isundefined(engine.slot[k].ahead_next)
          : same(engine.slot[k].ahead_next, desc[engine.slot[k].target].next));
end;

invariant "no lookahead is ever stale"
  forall k: class_t do
    engine.slot[k].ahead_state = AHEAD_FULL ->
      (shadow[engine.slot[k].after].life = FREE
       ? (engine.slot[k].next_owed
          & !isundefined(engine.slot[k].target)
          & shadow[engine.slot[k].target].life = QUEUED
          & shadow[engine.slot[k].target].class = k
          & shadow[engine.slot[k].target].position = 0
          & target_fields_ok(k))
       : ((shadow[engine.slot[k].after].life = QUEUED
           | (shadow[engine.slot[k].after].life = GRANTED
              & (engine.slot[k].next_owed | (scheduler.rd_start & scheduler.rd_cell = engine.slot[k].after))))
          & (isundefined(desc[engine.slot[k].after].next)
             ? isundefined(engine.slot[k].target)
             : (same(engine.slot[k].target, desc[engine.slot[k].after].next) & target_fields_ok(k)))))
  endforall;
