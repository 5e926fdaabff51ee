-- ----------------------------------------------------------------
-- restore_pipeline.m    Walk and scoreboard, cycle by cycle
-- ----------------------------------------------------------------

-- ================================================================
-- Sizes
-- ================================================================

const
  SET_COUNT   : 3;
  WAY_COUNT   : 2;
  QUEUE_DEPTH : 2;
  RESET_LIMIT : 1;

type
  SetIndex  : 0 .. SET_COUNT - 1;
  SetChoice : 0 .. SET_COUNT;
  WayIndex  : 0 .. WAY_COUNT - 1;
  WayCount  : 0 .. WAY_COUNT;

  -- WALK_READ holds the read-back request, WALK_WAIT waits for its data
  WalkState : enum { WALK_IMAGE, WALK_PICK, WALK_READ, WALK_WAIT,
                     WALK_ISSUE, WALK_DONE };

  MissStage : record
    valid    : boolean;
    set      : SetIndex;
    restored : boolean;
  end;

  Expected : record
    valid : boolean;
    set   : SetIndex;
  end;

-- ================================================================
-- State
-- ================================================================

var
  -- scoreboard
  restored    : array [SetIndex] of boolean;
  issued      : array [SetIndex] of boolean;
  queue_count : 0 .. QUEUE_DEPTH;
  queue       : array [0 .. QUEUE_DEPTH - 1] of SetIndex;
  miss        : array [1 .. 3] of MissStage;

  -- walk
  walk        : WalkState;
  walk_set    : SetIndex;
  walk_way    : WayCount;
  walk_scan   : SetChoice;

  -- refill side
  in_flight   : array [SetIndex] of WayCount;
  write_valid : boolean;
  write_set   : SetIndex;

  -- core reset sequence: 1 ready low, 2 logic in reset, 3 ready low
  reset_step  : 0 .. 3;
  resets      : 0 .. RESET_LIMIT;

  -- checking state, kept by the L2 side
  expected    : array [1 .. 3] of Expected;
  written     : array [SetIndex] of WayCount;
  requested   : array [SetIndex] of array [WayIndex] of boolean;

-- ================================================================
-- Saved image
-- ================================================================

-- Set 0 has one valid way, set 1 two and set 2 none.
function saved_valid(s : SetIndex; w : WayIndex) : boolean;
begin
  return (s = 0 & w = 0) | s = 1;
end;

function valid_ways(s : SetIndex) : WayCount;
var
  n : WayCount;
begin
  n := 0;
  for w : WayIndex do
    if saved_valid(s, w) then
      n := n + 1;
    end;
  end;
  return n;
end;

function next_valid_way(s : SetIndex; w : WayCount) : WayCount;
var
  v : WayCount;
begin
  v := w;
  while v < WAY_COUNT & !saved_valid(s, v) do
    v := v + 1;
  end;
  return v;
end;

function queued(s : SetIndex) : boolean;
begin
  return exists i : 0 .. QUEUE_DEPTH - 1 do
    i < queue_count & queue[i] = s
  end;
end;

function all_restored() : boolean;
begin
  return forall s : SetIndex do restored[s] end;
end;

function can_load(s : SetChoice) : boolean;
begin
  if s = SET_COUNT then
    return true;
  elsif write_valid & write_set = s then
    return in_flight[s] > 1;
  else
    return in_flight[s] > 0;
  end;
end;

-- ================================================================
-- Reset
-- ================================================================

procedure clear_engine();
begin
  for s : SetIndex do
    restored[s] := false;
    issued[s] := false;
    in_flight[s] := 0;
    written[s] := 0;
    for w : WayIndex do
      requested[s][w] := false;
    end;
  end;
  queue_count := 0;
  undefine queue;
  for k : 1 .. 3 do
    miss[k].valid := false;
    undefine miss[k].set;
    undefine miss[k].restored;
  end;
  walk := WALK_IMAGE;
  undefine walk_set;
  undefine walk_way;
  walk_scan := 0;
  write_valid := false;
  undefine write_set;
end;

procedure clear_expected();
begin
  for k : 1 .. 3 do
    expected[k].valid := false;
    undefine expected[k].set;
  end;
end;

-- rst_core_n is asserted here. The L2 controller, which shares it,
-- drops its outstanding misses at once.
rule "core reset asserted"
  reset_step = 0 & resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  reset_step := 1;
  clear_expected();
end;

-- ================================================================
-- Clock
-- ================================================================

-- One firing is one clk_core cycle. The parameters are the inputs of
-- the cycle: a side-band access, L2 ready (request accepted or read
-- data returned), east ready with a free tag, and the next line that
-- the line buffer offers for writing.
ruleset access : SetChoice; l2_ready : boolean; east_ready : boolean;
        load : SetChoice do
rule "clock"
  (access = SET_COUNT | reset_step = 0)
  & can_load(load)
  & (!l2_ready | write_valid | walk = WALK_READ | walk = WALK_WAIT)
  & (!east_ready | walk = WALK_IMAGE | walk = WALK_ISSUE)
==>
var
  was_restored : array [SetIndex] of boolean;
  was_issued   : array [SetIndex] of boolean;
  pop          : boolean;
  push         : boolean;
  push_set     : SetIndex;
  lookup       : MissStage;
  s            : SetIndex;
  write_taken  : boolean;
begin
  -- logic in reset
  if reset_step = 2 then
    clear_engine();
    reset_step := 3;
    return;
  end;

  was_restored := restored;
  was_issued := issued;
  pop := false;
  push := false;
  undefine push_set;

  -- answer output and L2 check
  if reset_step = 0 then
    if miss[3].valid then
      assert expected[3].valid "answer without an access";
      assert expected[3].set = miss[3].set "answer out of order";
      if miss[3].restored then
        assert written[miss[3].set] = valid_ways(miss[3].set)
          "restored answer before every refill was written";
      end;
    else
      assert !expected[3].valid "access lost its answer";
    end;
  end;

  -- miss lookup and queue insertion
  lookup.valid := miss[1].valid;
  undefine lookup.set;
  undefine lookup.restored;
  if miss[1].valid then
    s := miss[1].set;
    lookup.set := s;
    lookup.restored := was_restored[s];
    if !was_issued[s] & !was_restored[s] & !queued(s)
       & queue_count < QUEUE_DEPTH then
      push := true;
      push_set := s;
    end;
  end;

  -- walk
  switch walk
  case WALK_IMAGE:
    if east_ready then
      walk := WALK_PICK;
    end;

  case WALK_PICK:
    if queue_count > 0 then
      pop := true;
      s := queue[0];
      if !was_issued[s] then
        issued[s] := true;
        walk_set := s;
        walk := WALK_READ;
      end;
    elsif walk_scan < SET_COUNT then
      s := walk_scan;
      walk_scan := walk_scan + 1;
      if !was_issued[s] then
        issued[s] := true;
        walk_set := s;
        walk := WALK_READ;
      end;
    else
      walk := WALK_DONE;
    end;

  case WALK_READ:
    -- line writes have the west request port first
    if l2_ready & !write_valid then
      walk := WALK_WAIT;
    end;

  case WALK_WAIT:
    if l2_ready then
      walk_way := next_valid_way(walk_set, 0);
      if walk_way = WAY_COUNT then
        walk := WALK_PICK;
        undefine walk_way;
      else
        walk := WALK_ISSUE;
      end;
    end;

  case WALK_ISSUE:
    if east_ready then
      assert !requested[walk_set][walk_way] "line requested twice";
      requested[walk_set][walk_way] := true;
      in_flight[walk_set] := in_flight[walk_set] + 1;
      walk_way := next_valid_way(walk_set, walk_way + 1);
      if walk_way = WAY_COUNT then
        walk := WALK_PICK;
        undefine walk_way;
      end;
    end;

  case WALK_DONE:
  end;

  -- line write
  write_taken := write_valid & l2_ready;
  if write_taken then
    in_flight[write_set] := in_flight[write_set] - 1;
    written[write_set] := written[write_set] + 1;
    write_valid := false;
    undefine write_set;
  end;
  if load != SET_COUNT & !write_valid then
    write_valid := true;
    write_set := load;
  end;

  -- A set is marked restored from the state after this cycle's walk step
  -- and write, so a last write in the cycle that the walk leaves the set
  -- still counts.
  for r : SetIndex do
    if issued[r] & in_flight[r] = 0
       & !((walk = WALK_READ | walk = WALK_WAIT | walk = WALK_ISSUE)
           & walk_set = r) then
      restored[r] := true;
    end;
  end;
  if walk = WALK_PICK | walk = WALK_DONE then
    undefine walk_set;
  end;

  -- promotion queue, pop before push
  if pop then
    for i : 0 .. QUEUE_DEPTH - 1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if push then
    queue[queue_count] := push_set;
    queue_count := queue_count + 1;
  end;

  -- miss pipeline and L2 expectation
  miss[3] := miss[2];
  miss[2] := lookup;
  expected[3] := expected[2];
  expected[2] := expected[1];
  if access != SET_COUNT then
    miss[1].valid := true;
    miss[1].set := access;
    expected[1].valid := true;
    expected[1].set := access;
  else
    miss[1].valid := false;
    undefine miss[1].set;
    expected[1].valid := false;
    undefine expected[1].set;
  end;
  undefine miss[1].restored;

  -- reset sequence
  if reset_step = 1 then
    reset_step := 2;
  elsif reset_step = 3 then
    reset_step := 0;
  end;
end;
end;

-- ================================================================
-- Start
-- ================================================================

startstate "restore command"
begin
  clear_engine();
  clear_expected();
  reset_step := 0;
  resets := 0;
end;

-- ================================================================
-- Properties
-- ================================================================

invariant "restored set has every line written"
  forall s : SetIndex do restored[s] -> written[s] = valid_ways(s) end;

invariant "set queued at most once"
  forall i : 0 .. QUEUE_DEPTH - 1 do forall j : 0 .. QUEUE_DEPTH - 1 do
    (i < j & j < queue_count) -> queue[i] != queue[j]
  end end;

invariant "walk never on a restored set"
  (walk = WALK_READ | walk = WALK_WAIT | walk = WALK_ISSUE)
    -> !restored[walk_set];

liveness "every set restored and every access answered"
  walk = WALK_DONE & all_restored() & reset_step = 0
  & !miss[1].valid & !miss[2].valid & !miss[3].valid;
