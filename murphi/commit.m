-- Commit pipeline of one egress port, cycle by cycle

const
  PORTS: 2;              -- ingress ports splicing into the same queues
  CELLS: 4;              -- one cell per TLP
  TLP_LIMIT: 4;          -- TLPs extracted in a run
  LIST_LIMIT: 2;         -- TLPs of one class in one flit
  COUNT_MAX: CELLS;      -- largest value the ordering count fields hold
  LINK_DELAY: 2;         -- a descriptor write is seen by reads issued this many cycles later
  READ_NEXT_AT: 1;       -- engine reads the granted TLP's next field
  READ_COUNTS_AT: 3;     -- engine reads the next TLP's first descriptor
  NEXT_AT: 4;            -- next_valid
  FREEZE_BYPASS: true;   -- keep the frozen count of an awaited newest Posted head
  DEPART_AT: 6;          -- depart_valid, cell freed
  POSTED_LIST_FIRST: true;

type
  port_t: 0..PORTS-1;
  cell_t: 0..CELLS-1;
  class_t: enum { P, NP };
  count_t: 0..COUNT_MAX;
  tlps_t: 0..TLP_LIMIT;
  life_t: enum { FREE, OPEN, WAITING, QUEUED, GRANTED };
  action_t: enum { NOTHING, EXTRACT_P, EXTRACT_NP, GOOD, BAD };
  age_t: 0..DEPART_AT;

  link_write_t: record
    busy: boolean;
    age: 0..LINK_DELAY;
    next: cell_t;
  end;

  count_write_t: record
    busy: boolean;
    age: 0..LINK_DELAY;
    behind: count_t;
  end;

  descriptor_t: record
    next: cell_t;
    behind: count_t;     -- NP TLPs committed behind this Posted TLP
    link: link_write_t;
    count: count_write_t;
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

  queue_t: record
    head: cell_t;
    tail: cell_t;
    count: 0..CELLS;     -- queued TLPs, the one in flight not included
    head_known: boolean; -- head cell valid (false while next_valid is awaited)
  end;

  engine_t: record
    busy: boolean;
    age: age_t;
    class: class_t;
    cell: cell_t;
    want_next: boolean;
    next: cell_t;
    next_behind: count_t;
  end;

  shadow_t: record
    life: life_t;
    class: class_t;
    older_posted: 0..TLP_LIMIT;   -- Posted TLPs committed earlier and not yet granted
    flit_posted: 0..LIST_LIMIT;   -- Posted TLPs extracted before this one in its flit
  end;

var
  desc: array [cell_t] of descriptor_t;
  ingress: array [port_t] of ingress_t;
  queue: array [class_t] of queue_t;
  engine: engine_t;

  -- ordering counts [S2]
  release_np: count_t;
  newest: cell_t;        -- newest queued Posted TLP
  newest_behind: count_t;
  head_behind: count_t;  -- counts of the Posted head while it is not the newest
  posted_queued: 0..CELLS;
  awaited_newest: boolean;  -- the Posted head awaited from next_valid is the newest
  awaited_frozen: boolean;  -- and a later Posted commit has frozen its counts
  awaited_behind: count_t;

  shadow: array [cell_t] of shadow_t;
  extracted: tlps_t;

procedure set_life(c: cell_t; before: life_t; after: life_t);
begin
  assert shadow[c].life = before "cell in an unexpected state";
  shadow[c].life := after;
  if after = FREE then undefine shadow[c]; shadow[c].life := FREE; endif;
end;

procedure write_link(c: cell_t; next: cell_t);
begin
  assert !desc[c].link.busy "two link writes in flight to one cell";
  desc[c].link.busy := true;
  desc[c].link.age := 0;
  desc[c].link.next := next;
end;

procedure write_count(c: cell_t; behind: count_t);
begin
  assert !desc[c].count.busy "two count writes in flight to one cell";
  desc[c].count.busy := true;
  desc[c].count.age := 0;
  desc[c].count.behind := behind;
end;

procedure age_writes();
begin
  for c: cell_t do
    if desc[c].link.busy then
      if desc[c].link.age + 1 = LINK_DELAY then
        desc[c].next := desc[c].link.next;
        undefine desc[c].link;
        desc[c].link.busy := false;
      else
        desc[c].link.age := desc[c].link.age + 1;
      endif;
    endif;
    if desc[c].count.busy then
      if desc[c].count.age + 1 = LINK_DELAY then
        desc[c].behind := desc[c].count.behind;
        undefine desc[c].count;
        desc[c].count.busy := false;
      else
        desc[c].count.age := desc[c].count.age + 1;
      endif;
    endif;
  endfor;
end;

-- what the next field will hold, for the model's own list walks
function ghost_next(c: cell_t): cell_t;
begin
  if desc[c].link.busy then return desc[c].link.next; endif;
  return desc[c].next;
end;

procedure clear_desc(c: cell_t);
begin
  undefine desc[c];
  desc[c].link.busy := false;
  desc[c].count.busy := false;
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

function free_cell(): cell_t;
begin
  for c: cell_t do
    if shadow[c].life = FREE then return c; endif;
  endfor;
  error "no free cell";
end;

function has_free_cell(): boolean;
begin
  return exists c: cell_t do shadow[c].life = FREE endexists;
end;

-- extraction appends to the open list of its class
procedure extract(p: port_t; k: class_t);
var c: cell_t;
begin
  c := free_cell();
  set_life(c, FREE, OPEN);
  shadow[c].class := k;
  shadow[c].older_posted := 0;
  shadow[c].flit_posted := ingress[p].open[P].count;
  clear_desc(c);

  -- a Posted TLP starts with no NP behind it; the first descriptor write carries the zero
  if k = P then desc[c].behind := 0; endif;
  if ingress[p].open[k].count = 0 then
    ingress[p].open[k].head := c;
  else
    write_link(ingress[p].open[k].tail, c);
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
        if i < ingress[p].open[k].count then
          after := ghost_next(c);
        endif;
        set_life(c, OPEN, FREE);
        clear_desc(c);
        if i < ingress[p].open[k].count then
          c := after;
        endif;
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
        if i < ingress[p].open[k].count then
          c := ghost_next(c);
        endif;
      endif;
    endfor;
    ingress[p].splice[k] := ingress[p].open[k];
    clear_list(ingress[p].open[k]);
  endfor;
end;

-- ordering counts as a list commits
procedure count_commit(p: port_t; k: class_t);
var c: cell_t;
var n: 0..LIST_LIMIT;
begin
  n := ingress[p].splice[k].count;
  c := ingress[p].splice[k].head;
  for i: 1..LIST_LIMIT do
    if i <= n then
      set_life(c, WAITING, QUEUED);
      shadow[c].older_posted := posted_queued;

      -- a Posted TLP of the same flit extracted earlier is older, even if its list splices later
      if k = NP & ingress[p].splice[P].count > 0 then
        shadow[c].older_posted := posted_queued + shadow[c].flit_posted;
      endif;
      if k = P then posted_queued := posted_queued + 1; endif;
      if i < n then c := ghost_next(c); endif;
    endif;
  endfor;
  if k = P then posted_queued := posted_queued - n; endif;

  if k = P then
    if posted_queued = 0 then
      head_behind := 0;
    elsif queue[P].head_known & newest = queue[P].head then
      head_behind := newest_behind;
    elsif FREEZE_BYPASS & awaited_newest then
      -- the engine may already have read this count from the descriptor
      awaited_behind := newest_behind;
      awaited_frozen := true;
      awaited_newest := false;
      write_count(newest, newest_behind);
    else
      write_count(newest, newest_behind);
    endif;
    newest := ingress[p].splice[k].tail;
    newest_behind := 0;
    posted_queued := posted_queued + n;
  elsif posted_queued = 0 then
    assert release_np + n <= COUNT_MAX "release counter wraps";
    release_np := release_np + n;
  else
    assert newest_behind + n <= COUNT_MAX "ordering count wraps";
    newest_behind := newest_behind + n;
  endif;
end;

procedure splice(p: port_t; k: class_t);
begin
  count_commit(p, k);

  -- one tail link, or a new head when nothing is queued
  if queue[k].count = 0 then
    queue[k].head := ingress[p].splice[k].head;
    queue[k].head_known := true;
  else
    write_link(queue[k].tail, ingress[p].splice[k].head);
  endif;
  queue[k].tail := ingress[p].splice[k].tail;
  queue[k].count := queue[k].count + ingress[p].splice[k].count;
  clear_list(ingress[p].splice[k]);
end;

function posted_head_behind(): count_t;
begin
  if queue[P].head = newest then return newest_behind; else return head_behind; endif;
end;

function eligible(k: class_t): boolean;
begin
  if queue[k].count = 0 | !queue[k].head_known then return false; endif;
  if k = NP then return release_np > 0; endif;
  return true;
end;

procedure grant(k: class_t);
var c: cell_t;
begin
  c := queue[k].head;
  set_life(c, QUEUED, GRANTED);
  if k = NP then
    assert shadow[c].older_posted = 0 "NP passes an older Posted TLP";
    release_np := release_np - 1;
  else
    assert release_np + posted_head_behind() <= COUNT_MAX "release counter wraps";
    release_np := release_np + posted_head_behind();
    posted_queued := posted_queued - 1;
    awaited_newest := queue[P].count = 2;
    awaited_frozen := false;
    undefine awaited_behind;
    for d: cell_t do
      if shadow[d].life = QUEUED & shadow[d].older_posted > 0 then
        shadow[d].older_posted := shadow[d].older_posted - 1;
      endif;
    endfor;
    if posted_queued = 0 then undefine newest; newest_behind := 0; endif;
  endif;
  engine.busy := true;
  engine.age := 0;
  engine.class := k;
  engine.cell := c;
  queue[k].count := queue[k].count - 1;
  engine.want_next := queue[k].count > 0;
  queue[k].head_known := false;
  if queue[k].count = 0 then undefine queue[k].head; undefine queue[k].tail; endif;
end;

-- the read engine: next field, next TLP's counts, next_valid, departure
procedure engine_step();
var k: class_t;
begin
  if !engine.busy then return; endif;
  engine.age := engine.age + 1;
  k := engine.class;
  if engine.want_next then
    if engine.age = READ_NEXT_AT then
      assert !isundefined(desc[engine.cell].next) "next field read before its link is visible";
      engine.next := desc[engine.cell].next;
    elsif engine.age = READ_COUNTS_AT & k = P then
      engine.next_behind := desc[engine.next].behind;
    elsif engine.age = NEXT_AT then
      if queue[k].count > 0 & !queue[k].head_known then
        queue[k].head := engine.next;
        queue[k].head_known := true;
        if k = P & engine.next != newest then
          if awaited_frozen then
            head_behind := awaited_behind;
          else
            assert !isundefined(engine.next_behind) "ordering count read before it is visible";
            head_behind := engine.next_behind;
          endif;
        endif;
        if k = P then
          awaited_newest := false;
          awaited_frozen := false;
          undefine awaited_behind;
        endif;
      endif;
    endif;
  endif;
  if engine.age = DEPART_AT then
    set_life(engine.cell, GRANTED, FREE);
    clear_desc(engine.cell);
    undefine engine;
    engine.busy := false;
  endif;
end;

function splice_waiting(p: port_t): boolean;
begin
  return ingress[p].splice[P].count > 0 | ingress[p].splice[NP].count > 0;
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

ruleset a0: action_t; a1: action_t; g: 0..2 do
  rule "cycle"
    can_act(0, a0) & can_act(1, a1)
    & (g = 0 | (!engine.busy & eligible(g = 1 ? P : NP)))
    & !((a0 = EXTRACT_P | a0 = EXTRACT_NP) & (a1 = EXTRACT_P | a1 = EXTRACT_NP)
        & extracted + 1 >= TLP_LIMIT)
  ==>
  var first: class_t;
  var done: boolean;
  begin
    age_writes();
    engine_step();

    -- scheduler, before this cycle's splice
    if g != 0 & !engine.busy & eligible(g = 1 ? P : NP) then
      grant(g = 1 ? P : NP);
    endif;

    -- one splice a cycle into this egress port, lowest ingress port first
    done := false;
    for p: port_t do
      if !done & splice_waiting(p) then
        if POSTED_LIST_FIRST then first := P; else first := NP; endif;
        if ingress[p].splice[first].count > 0 then
          splice(p, first);
        elsif first = P then
          splice(p, NP);
        else
          splice(p, P);
        endif;
        done := true;
      endif;
    endfor;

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

-- a finished run starts again, so that only a real hang is a deadlock
rule "restart"
  extracted = TLP_LIMIT & !engine.busy & forall c: cell_t do shadow[c].life = FREE endforall
==>
begin
  extracted := 0;
end;

startstate
begin
  for c: cell_t do
    clear_desc(c);
    undefine shadow[c];
    shadow[c].life := FREE;
  endfor;
  for p: port_t do
    for k: class_t do
      clear_list(ingress[p].open[k]);
      clear_list(ingress[p].splice[k]);
    endfor;
  endfor;
  for k: class_t do
    undefine queue[k];
    queue[k].count := 0;
    queue[k].head_known := false;
  endfor;
  undefine engine;
  engine.busy := false;
  release_np := 0;
  undefine newest;
  newest_behind := 0;
  undefine head_behind;
  posted_queued := 0;
  awaited_newest := false;
  awaited_frozen := false;
  undefine awaited_behind;
  extracted := 0;
end;

invariant "queued TLPs match the queue counts"
  forall k: class_t do queue[k].count = queued(k) endforall;

liveness "every extracted TLP leaves or is dropped"
  extracted = TLP_LIMIT & forall c: cell_t do shadow[c].life = FREE endforall;
