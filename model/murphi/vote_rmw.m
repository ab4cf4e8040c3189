const
  DEPTH: 7;
  CELLS: 3;
  CLUSTERS: 3;
  EVENTS: 3;
  RESETS: 1;
  MODULUS: 4;

  -- rule switches, run.sh sets these for the earlier rules
  CLEAR_AFTER_RESET: true;
  DRAIN_BEFORE_SWAP: true;

type
  cell: 0..CELLS-1;
  count: 0..MODULUS-1;
  page: 0..1;
  window_cycle: 0..7;

  stage: record
    valid: boolean;
    cell: cell;
    page: page;
    value: count;
  end;

  vote_state: enum { IDLE, VOTING, SWAP, CLEARING, DONE };

var
  memory: array [page] of array [cell] of count;
  shadow: array [cell] of 0..CLUSTERS;
  pipe: array [1..DEPTH] of stage;

  state: vote_state;
  cycle: window_cycle;
  clusters: 0..CLUSTERS;
  events: 0..EVENTS;
  vote_page: page;

  scanning: boolean;
  scan_cell: cell;
  clear_cell: cell;

  resets_left: 0..RESETS;

-- tracked cells: 0 and 1 are slot 0 (curvature bins n and n+1), 2 is slot 7
function slot_cell(c: window_cycle; choice: 0..2): 0..CELLS;
begin
  if choice = 0 then return CELLS; end;
  if c = 0 then return choice - 1; end;
  if c = 7 & choice = 1 then return 2; end;
  return CELLS;
end;

function pipe_empty(): boolean;
begin
  return forall k: 1..DEPTH do !pipe[k].valid end;
end;

function page_zero(p: page): boolean;
begin
  return forall c: cell do memory[p][c] = 0 end;
end;

function page_matches_shadow(p: page): boolean;
begin
  return forall c: cell do memory[p][c] = shadow[c] % MODULUS end;
end;

procedure clear_pipe();
begin
  for k: 1..DEPTH do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
end;

procedure clear_shadow();
begin
  for c: cell do shadow[c] := 0; end;
end;

procedure next_event();
begin
  events := events + 1;
  clusters := 0;
  clear_shadow();
  if events = EVENTS then state := DONE; else state := IDLE; end;
end;

startstate
begin
  for p: page do
    for c: cell do memory[p][c] := 0; end;
  end;
  clear_shadow();
  clear_pipe();

  state := IDLE;
  undefine cycle;
  clusters := 0;
  events := 0;
  vote_page := 0;

  scanning := false;
  undefine scan_cell;
  undefine clear_cell;

  resets_left := RESETS;
end;

-- one core clock cycle
ruleset choice: 0..2; action: 0..2; step: boolean do
  rule "cycle"
    (choice = 0 | (state = VOTING & slot_cell(cycle, choice) < CELLS))
    & (action = 0
       | (state = IDLE & action = 1 & clusters < CLUSTERS)
       | (state = IDLE & action = 2 & clusters > 0)
       | (state = VOTING & cycle = 7 & action = 1 & clusters + 1 < CLUSTERS))
    & (!step | scanning | state = CLEARING)
  ==>
  var target: 0..CELLS;
      entry: stage;
      swap: boolean;
  begin
    -- hand-over checks use the state at the start of the cycle
    swap := state = SWAP & !scanning & (!DRAIN_BEFORE_SWAP | pipe_empty());
    if swap then
      assert page_matches_shadow(vote_page) "page handed to scan differs from its event";
      assert page_zero(1 - vote_page) "page handed to voting not zero";
    end;

    if pipe[DEPTH].valid & pipe[DEPTH].page = vote_page then
      assert (pipe[DEPTH].value + 1) % MODULUS = shadow[pipe[DEPTH].cell] % MODULUS
        "count after write differs from votes cast";
    end;

    -- read address, the array holds every write of earlier cycles
    undefine entry;
    entry.valid := false;
    if state = VOTING then
      target := slot_cell(cycle, choice);
      if target < CELLS then
        assert memory[vote_page][target] = shadow[target] % MODULUS "vote read a stale count";
        entry.valid := true;
        entry.cell := target;
        entry.page := vote_page;
        entry.value := memory[vote_page][target];
        shadow[target] := shadow[target] + 1;
      end;
    end;

    -- write port, the count lands at the end of the cycle
    if pipe[DEPTH].valid then
      memory[pipe[DEPTH].page][pipe[DEPTH].cell] := (pipe[DEPTH].value + 1) % MODULUS;
    end;

    -- scan reads and writes zero behind itself
    if scanning & step then
      memory[1 - vote_page][scan_cell] := 0;
      if scan_cell = CELLS - 1 then
        scanning := false;
        undefine scan_cell;
      else
        scan_cell := scan_cell + 1;
      end;
    end;

    -- clear of both pages after a core reset
    if state = CLEARING & step then
      memory[0][clear_cell] := 0;
      memory[1][clear_cell] := 0;
      if clear_cell = CELLS - 1 then
        undefine clear_cell;
        assert page_zero(vote_page) "page handed to voting not zero";
        assert page_zero(1 - vote_page) "page handed to voting not zero";
        if events = EVENTS then state := DONE; else state := IDLE; end;
      else
        clear_cell := clear_cell + 1;
      end;
    end;

    for k := DEPTH to 2 by -1 do
      pipe[k] := pipe[k - 1];
    end;
    pipe[1] := entry;

    -- vote stage
    if swap then
      vote_page := 1 - vote_page;
      scanning := true;
      scan_cell := 0;
      next_event();
    elsif state = IDLE & action = 1 then
      state := VOTING;
      cycle := 0;
    elsif state = IDLE & action = 2 then
      state := SWAP;
    elsif state = VOTING then
      if cycle = 7 then
        clusters := clusters + 1;
        if action = 1 then
          cycle := 0;
        else
          state := IDLE;
          undefine cycle;
        end;
      else
        cycle := cycle + 1;
      end;
    end;
  end;
end;

-- pipeline valid bits are reset, the arrays keep their contents
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_pipe();
  clear_shadow();
  undefine cycle;
  clusters := 0;
  if state != DONE then events := events + 1; end;
  vote_page := 0;
  scanning := false;
  undefine scan_cell;

  if CLEAR_AFTER_RESET then
    state := CLEARING;
    clear_cell := 0;
  else
    assert page_zero(vote_page) "page handed to voting not zero";
    if events = EVENTS then state := DONE; else state := IDLE; end;
  end;
end;

liveness "every event completes"
  state = DONE & pipe_empty() & !scanning;

-- scenarios the run must reach
cover "later cluster reaches a voted cell"
  state = VOTING & cycle = 0 & clusters > 0 & exists c: cell do shadow[c] > 0 & c < 2 end;

cover "swap waits for the scan"
  state = SWAP & scanning;

cover "votes while the scan runs"
  state = VOTING & scanning;

cover "clear starts on a dirty page"
  RESETS = 0 | (state = CLEARING & clear_cell = 0 & !(page_zero(0) & page_zero(1)));

cover "event of full size"
  state = SWAP & clusters = CLUSTERS;
