const
  QUADS: 4;
  EVENTS: 2;
  LINK_DEPTH: 2;
  SPACE_LIMIT: 1;
  CROSS_DEPTH: 1;
  RING: 2;
  RING_LIMIT: 2;
  RESETS: 1;
  LOSSES: 1;

  -- rule switches, run.sh sets these for the earlier rules
  COMMON_BUSY: false;
  TIMER_RULE: 0;
  LINK_DOWN_DIRECT: false;
  UNTAGGED: false;
  RESTART_FIRST_HEADER: false;
  WRITER_TRUSTS_BUSY: false;
  RELOCK_MARKER: true;

type
  quad: 0..QUADS-1;
  event: 0..EVENTS-1;
  event_count: 0..EVENTS;
  slot: 0..RING-1;

  word_kind: enum { FRAGMENT, DOWN, UP };
  word: record
    kind: word_kind;
    event: event;
  end;

  link_state: record
    up: boolean;
    sending: boolean;
    next: event_count;
  end;

  cross_kind: enum { HEAD, PART, TAIL };
  cross_word: record
    kind: cross_kind;
    event: event;
    quad: quad;
    missing: boolean;
  end;

  slot_state: enum { FREE, WRITING, FULL };
  ring_slot: record
    state: slot_state;
    event: event;
    parts: 0..QUADS;
    aborted: boolean;
  end;

  merge_state: enum { RESTART, HEAD_OUT, QUAD_WAIT, TAIL_OUT, DONE };

var
  link: array [quad] of link_state;
  path: array [quad] of array [0..LINK_DEPTH-1] of word;
  path_fill: array [quad] of 0..LINK_DEPTH;
  output: array [quad] of word;
  output_full: array [quad] of boolean;

  merge: merge_state;
  current: event_count;
  waiting: quad;
  down_seen: array [quad] of boolean;

  cross: array [0..CROSS_DEPTH-1] of cross_word;
  cross_fill: 0..CROSS_DEPTH;
  reset_pending: boolean;

  writer_open: boolean;
  write_slot: slot;
  writer_next: event_count;
  ring: array [slot] of ring_slot;
  read_slot: slot;
  read_next: event_count;

  resets_left: 0..RESETS;
  losses_left: 0..LOSSES;

-- busy
function space_busy(q: quad): boolean;
begin
  return path_fill[q] >= SPACE_LIMIT;
end;

function ring_busy(): boolean;
var used: 0..RING;
begin
  used := 0;
  for s: slot do
    if ring[s].state != FREE then used := used + 1; end;
  end;
  return used >= RING_LIMIT;
end;

function held(q: quad): boolean;
begin
  if COMMON_BUSY then
    return ring_busy() | exists p: quad do space_busy(p) end;
  else
    return ring_busy() | space_busy(q);
  end;
end;

-- the fragment timeout runs only while the quadrant is silent and free to send
function timer_runs(q: quad): boolean;
begin
  if output_full[q] | path_fill[q] > 0 | link[q].sending then return false; end;
  if TIMER_RULE = 1 then return true; end;
  if TIMER_RULE = 2 then
    return !space_busy(q);
  end;
  return !held(q);
end;

function link_down(q: quad): boolean;
begin
  if LINK_DOWN_DIRECT then
    return !link[q].up;
  else
    return down_seen[q];
  end;
end;

function fragment_queued(q: quad; e: event): boolean;
begin
  return exists i: 0..LINK_DEPTH-1 do
    i < path_fill[q] & path[q][i].kind = FRAGMENT & path[q][i].event = e
  end;
end;

-- quadrant path
procedure push_fragment(q: quad; e: event);
begin
  assert path_fill[q] < LINK_DEPTH "link FIFO overflow";
  path[q][path_fill[q]].kind := FRAGMENT;
  path[q][path_fill[q]].event := e;
  path_fill[q] := path_fill[q] + 1;
end;

procedure push_marker(q: quad; k: word_kind);
begin
  assert path_fill[q] < LINK_DEPTH "link FIFO overflow";
  path[q][path_fill[q]].kind := k;
  path_fill[q] := path_fill[q] + 1;
end;

procedure pop_output(q: quad);
begin
  output_full[q] := false;
  undefine output[q];
end;

-- crossing into the memory domain
function can_push(): boolean;
begin
  return cross_fill < CROSS_DEPTH & !reset_pending;
end;

procedure push_cross(k: cross_kind; e: event; q: quad; missing: boolean);
begin
  cross[cross_fill].kind := k;
  cross[cross_fill].event := e;
  if k = PART then
    cross[cross_fill].quad := q;
    cross[cross_fill].missing := missing;
  end;
  cross_fill := cross_fill + 1;
end;

procedure pop_cross();
begin
  for i: 0..CROSS_DEPTH-1 do
    if i < CROSS_DEPTH - 1 then cross[i] := cross[i + 1]; end;
  end;
  undefine cross[CROSS_DEPTH - 1];
  cross_fill := cross_fill - 1;
end;

-- merge steps
procedure declare_missing(q: quad);
begin
  assert !fragment_queued(q, current) "complete fragment declared missing";
  push_cross(PART, current, q, true);
end;

procedure next_quadrant();
begin
  if waiting = QUADS - 1 then
    undefine waiting;
    merge := TAIL_OUT;
  else
    waiting := waiting + 1;
  end;
end;

procedure begin_event(e: event_count);
begin
  if e = EVENTS then
    undefine current;
    merge := DONE;
  else
    current := e;
    merge := HEAD_OUT;
  end;
end;

-- ring
procedure close_record(aborted: boolean);
begin
  ring[write_slot].aborted := aborted;
  ring[write_slot].state := FULL;
  writer_open := false;
  write_slot := (write_slot + 1) % RING;
end;

procedure open_record(e: event);
begin
  assert ring[write_slot].state = FREE "ring slot taken while not owned";
  ring[write_slot].state := WRITING;
  ring[write_slot].event := e;
  ring[write_slot].parts := 0;
  ring[write_slot].aborted := false;
  writer_open := true;
  writer_next := e + 1;
end;

procedure write_part(e: event; q: quad);
begin
  assert ring[write_slot].state = WRITING "ring slot written while not owned";
  assert ring[write_slot].event = e & ring[write_slot].parts = q "record holds a foreign fragment";
  ring[write_slot].parts := ring[write_slot].parts + 1;
end;

function finished(): boolean;
begin
  -- under the literal restart rule no header can come once every front end is done
  return (merge = DONE | (merge = RESTART & RESTART_FIRST_HEADER)) & cross_fill = 0 & !reset_pending & !writer_open
    & (forall q: quad do
         link[q].next = EVENTS & !link[q].sending & path_fill[q] = 0 & !output_full[q]
       end)
    & (forall s: slot do ring[s].state = FREE end);
end;

startstate
begin
  for q: quad do
    link[q].up := true;
    link[q].sending := false;
    link[q].next := 0;
    undefine path[q];
    path_fill[q] := 0;
    undefine output[q];
    output_full[q] := false;
    down_seen[q] := false;
  end;

  merge := HEAD_OUT;
  current := 0;
  undefine waiting;

  undefine cross;
  cross_fill := 0;
  reset_pending := false;

  writer_open := false;
  write_slot := 0;
  writer_next := 0;
  for s: slot do
    undefine ring[s];
    ring[s].state := FREE;
  end;
  read_slot := 0;
  read_next := 0;

  resets_left := RESETS;
  losses_left := LOSSES;
end;

-- front ends and link receivers
ruleset q: quad do

  rule "front end starts event"
    link[q].up & !link[q].sending & link[q].next < EVENTS & !held(q)
  ==>
  begin
    link[q].sending := true;
  end;

  rule "receiver closes fragment"
    link[q].up & link[q].sending
  ==>
  begin
    push_fragment(q, link[q].next);
    link[q].next := link[q].next + 1;
    link[q].sending := false;
  end;

  -- a cut frame gets a synthesized trailer, then the marker follows it
  rule "link lost"
    link[q].up & losses_left > 0
  ==>
  begin
    losses_left := losses_left - 1;
    link[q].up := false;
    if link[q].sending then
      push_fragment(q, link[q].next);
      link[q].next := link[q].next + 1;
      link[q].sending := false;
    end;
    push_marker(q, DOWN);
  end;

  rule "event lost while link down"
    !link[q].up & link[q].next < EVENTS
  ==>
  begin
    link[q].next := link[q].next + 1;
  end;

  -- the relock marker waits for room, and no frame is taken before it is written
  rule "link relocks"
    !link[q].up & (!RELOCK_MARKER | path_fill[q] < LINK_DEPTH)
  ==>
  begin
    link[q].up := true;
    if RELOCK_MARKER then push_marker(q, UP); end;
  end;

  rule "pipeline passes word"
    path_fill[q] > 0 & !output_full[q]
  ==>
  begin
    output[q] := path[q][0];
    output_full[q] := true;
    for i: 0..LINK_DEPTH-2 do
      path[q][i] := path[q][i + 1];
    end;
    undefine path[q][LINK_DEPTH - 1];
    path_fill[q] := path_fill[q] - 1;
  end;

end;

-- core reset
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for q: quad do
    if link[q].sending then
      link[q].next := link[q].next + 1;
      link[q].sending := false;
    end;
    undefine path[q];
    path_fill[q] := 0;
    pop_output(q);
    down_seen[q] := false;
    -- a link that is still down announces itself again, so the merge need not time out
    if !link[q].up then push_marker(q, DOWN); end;
  end;

  merge := RESTART;
  undefine current;
  undefine waiting;

  undefine cross;
  cross_fill := 0;
  if !UNTAGGED then reset_pending := true; end;
end;

-- merge
rule "merge restarts after last opened record"
  merge = RESTART & !reset_pending & !RESTART_FIRST_HEADER
==>
begin
  begin_event(writer_next);
end;

ruleset q: quad do
  rule "merge restarts at first header"
    merge = RESTART & !reset_pending & RESTART_FIRST_HEADER
    & output_full[q] & output[q].kind = FRAGMENT
  ==>
  begin
    begin_event(output[q].event);
  end;

  rule "merge notes marker before restart"
    merge = RESTART & output_full[q] & output[q].kind != FRAGMENT
  ==>
  begin
    down_seen[q] := output[q].kind = DOWN;
    pop_output(q);
  end;
end;

rule "merge sends head"
  merge = HEAD_OUT & (UNTAGGED | can_push())
==>
begin
  if !UNTAGGED then push_cross(HEAD, current, 0, false); end;
  waiting := 0;
  merge := QUAD_WAIT;
end;

rule "merge takes fragment"
  merge = QUAD_WAIT & can_push() & output_full[waiting]
  & output[waiting].kind = FRAGMENT & output[waiting].event = current
==>
begin
  push_cross(PART, current, waiting, false);
  down_seen[waiting] := false;
  pop_output(waiting);
  next_quadrant();
end;

rule "merge drops late fragment"
  merge = QUAD_WAIT & output_full[waiting]
  & output[waiting].kind = FRAGMENT & output[waiting].event < current
==>
begin
  pop_output(waiting);
end;

rule "merge misses quadrant ahead"
  merge = QUAD_WAIT & can_push() & output_full[waiting]
  & output[waiting].kind = FRAGMENT & output[waiting].event > current
==>
begin
  declare_missing(waiting);
  down_seen[waiting] := false;
  next_quadrant();
end;

rule "merge takes marker"
  merge = QUAD_WAIT & output_full[waiting] & output[waiting].kind != FRAGMENT
==>
begin
  down_seen[waiting] := output[waiting].kind = DOWN;
  pop_output(waiting);
end;

rule "merge misses quadrant down"
  merge = QUAD_WAIT & can_push() & !output_full[waiting] & link_down(waiting)
==>
begin
  declare_missing(waiting);
  next_quadrant();
end;

rule "merge times out"
  merge = QUAD_WAIT & can_push() & !link_down(waiting) & timer_runs(waiting)
==>
begin
  assert !(link[waiting].up & held(waiting)) "healthy link declared missing while held busy";
  declare_missing(waiting);
  next_quadrant();
end;

rule "merge sends tail"
  merge = TAIL_OUT & (UNTAGGED | can_push())
==>
begin
  if !UNTAGGED then push_cross(TAIL, current, 0, false); end;
  begin_event(current + 1);
end;

ruleset q: quad do
  rule "merge drops word after last event"
    merge = DONE & output_full[q]
  ==>
  begin
    pop_output(q);
  end;
end;

-- ring writer
rule "writer aborts open record"
  reset_pending
==>
begin
  if writer_open then close_record(true); end;
  reset_pending := false;
end;

rule "writer opens record"
  !UNTAGGED & cross_fill > 0 & cross[0].kind = HEAD & !writer_open
  & (WRITER_TRUSTS_BUSY | ring[write_slot].state = FREE)
==>
begin
  open_record(cross[0].event);
  pop_cross();
end;

rule "writer writes fragment"
  !UNTAGGED & cross_fill > 0 & cross[0].kind = PART & writer_open
==>
begin
  write_part(cross[0].event, cross[0].quad);
  pop_cross();
end;

rule "writer closes record"
  !UNTAGGED & cross_fill > 0 & cross[0].kind = TAIL & writer_open
==>
begin
  assert ring[write_slot].event = cross[0].event & ring[write_slot].parts = QUADS
    "record closed incomplete";
  close_record(false);
  pop_cross();
end;

rule "writer gets unexpected word"
  !UNTAGGED & cross_fill > 0
  & ((cross[0].kind = HEAD & writer_open) | (cross[0].kind != HEAD & !writer_open))
==>
begin
  error "unexpected word at ring writer";
end;

-- earlier rule: no tags, a record is closed after one part per quadrant
rule "untagged writer takes part"
  UNTAGGED & cross_fill > 0
  & (writer_open | WRITER_TRUSTS_BUSY | ring[write_slot].state = FREE)
==>
begin
  if !writer_open then
    open_record(cross[0].event);
  end;
  write_part(cross[0].event, cross[0].quad);
  if ring[write_slot].parts = QUADS then close_record(false); end;
  pop_cross();
end;

-- ring reader
rule "reader takes record"
  ring[read_slot].state = FULL
==>
begin
  assert ring[read_slot].event >= read_next "duplicate record";
  assert ring[read_slot].event = read_next "skipped record";
  assert ring[read_slot].aborted | ring[read_slot].parts = QUADS "record closed incomplete";
  read_next := ring[read_slot].event + 1;
  undefine ring[read_slot];
  ring[read_slot].state := FREE;
  read_slot := (read_slot + 1) % RING;
end;

rule "finished"
  finished()
==>
begin
  assert read_next = EVENTS "skipped record";
end;

-- scenarios the run must reach
cover "merge waits on a link held by ring busy"
  merge = QUAD_WAIT & ring_busy() & link[waiting].up & !link[waiting].sending
  & path_fill[waiting] = 0 & !output_full[waiting] & link[waiting].next = current;

cover "merge waits on a free link while another quadrant is busy"
  merge = QUAD_WAIT & link[waiting].up & !held(waiting) & path_fill[waiting] = 0
  & !output_full[waiting] & exists q: quad do space_busy(q) end;

cover "quadrant can time out"
  merge = QUAD_WAIT & !link_down(waiting) & timer_runs(waiting);

cover "late fragment at merge"
  merge = QUAD_WAIT & output_full[waiting] & output[waiting].kind = FRAGMENT
  & output[waiting].event < current;

cover "later event ahead at merge"
  merge = QUAD_WAIT & output_full[waiting] & output[waiting].kind = FRAGMENT
  & output[waiting].event > current;

cover "open record at core reset"
  RESETS = 0 | (reset_pending & writer_open);

cover "writer stalls on a full ring"
  EVENTS <= RING
  | (cross_fill > 0 & cross[0].kind = HEAD & !writer_open & ring[write_slot].state != FREE);

cover "quadrant down after marker"
  LOSSES = 0 | (merge = QUAD_WAIT & !output_full[waiting] & down_seen[waiting]);

cover "frame cut by link loss"
  LOSSES = 0 | exists q: quad do
    !link[q].up & path_fill[q] = 2 & path[q][0].kind = FRAGMENT & path[q][1].kind = DOWN
  end;

cover "complete fragment queued behind a down marker"
  LOSSES = 0 | (merge = QUAD_WAIT & output_full[waiting] & output[waiting].kind = FRAGMENT
  & output[waiting].event = current & !link[waiting].up);

cover "fragment queued behind a relock marker"
  LOSSES = 0 | exists q: quad do
    output_full[q] & output[q].kind = UP & path_fill[q] > 0 & path[q][0].kind = FRAGMENT
  end;

cover "down link marked again at core reset"
  RESETS = 0 | LOSSES = 0 | (merge = RESTART & exists q: quad do
    !link[q].up & path_fill[q] = 1 & path[q][0].kind = DOWN
  end);
