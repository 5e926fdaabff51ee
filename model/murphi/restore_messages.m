-- ----------------------------------------------------------------
-- restore_messages.m    Restore protocol at message level
-- ----------------------------------------------------------------

-- ================================================================
-- Sizes
-- ================================================================

const
  SET_COUNT    : 2;
  WAY_COUNT    : 2;
  TAG_COUNT    : 2;
  QUEUE_DEPTH  : 2;
  LINK_DEPTH   : 2;
  ANSWER_DEPTH : 2;
  RESET_LIMIT  : 2;
  TAKE_LIMIT   : 1;

type
  SetIndex  : 0 .. SET_COUNT - 1;
  WayIndex  : 0 .. WAY_COUNT - 1;
  TagIndex  : 0 .. TAG_COUNT - 1;
  HalfIndex : 0 .. 1;

  Phase     : enum { IDLE, FLUSH, IMAGE, REFILL };
  Grant     : enum { NOT_HELD, SHARED, OWNED };
  TxKind    : enum { RESTORE_REQ, REFILL_REQ, FLUSH_REQ };
  RxKind    : enum { IMAGE_END, REFILL_DATA, FLUSH_ACK };

  -- Directory view of a saved line in the uncore
  Holder    : enum { HELD_FOR_CORE, OTHER_OWNS, OTHER_SHARES,
                     GRANTED_OWNED, GRANTED_SHARED };

  -- L2 controller view of one set during a restore
  Demand    : enum { QUIET, ASKING, USING };

  TxWord : record
    kind  : TxKind;
    tag   : TagIndex;
    set   : SetIndex;
    way   : WayIndex;
  end;

  -- epoch is a checking field that the hardware does not carry
  RxWord : record
    kind  : RxKind;
    tag   : TagIndex;
    half  : HalfIndex;
    grant : Grant;
    epoch : boolean;
  end;

  Answer : record
    set      : SetIndex;
    restored : boolean;
  end;

  RefillEntry : record
    busy     : boolean;
    set      : SetIndex;
    way      : WayIndex;
    received : array [HalfIndex] of boolean;
    grant    : Grant;
    epoch    : boolean;
  end;

  AgentEntry : record
    busy  : boolean;
    stale : boolean;
    set   : SetIndex;
    way   : WayIndex;
    sent  : array [HalfIndex] of boolean;
    grant : Grant;
    epoch : boolean;
  end;

  LineState : record
    filled : boolean;
    grant  : Grant;
    epoch  : boolean;
  end;

-- ================================================================
-- State
-- ================================================================

var
  -- engine
  phase        : Phase;
  epoch        : boolean;
  flush_sent   : boolean;
  restored     : array [SetIndex] of boolean;
  issued       : array [SetIndex] of boolean;
  in_flight    : array [SetIndex] of 0 .. WAY_COUNT;
  queue_count  : 0 .. QUEUE_DEPTH;
  queue        : array [0 .. QUEUE_DEPTH - 1] of SetIndex;
  walk_active  : boolean;
  walk_set     : SetIndex;
  walk_way     : 0 .. WAY_COUNT;
  walk_scan    : 0 .. SET_COUNT;
  refill       : array [TagIndex] of RefillEntry;

  -- east link, in transfer order
  tx_count     : 0 .. LINK_DEPTH;
  tx           : array [0 .. LINK_DEPTH - 1] of TxWord;
  rx_count     : 0 .. LINK_DEPTH;
  rx           : array [0 .. LINK_DEPTH - 1] of RxWord;

  -- save agent and directory
  image_due    : boolean;
  flush_due    : boolean;
  agent        : array [TagIndex] of AgentEntry;
  holder       : array [SetIndex] of array [WayIndex] of Holder;
  takes        : 0 .. TAKE_LIMIT;

  -- L2 controller and side band
  demand       : array [SetIndex] of Demand;
  answer_count : 0 .. ANSWER_DEPTH;
  answers      : array [0 .. ANSWER_DEPTH - 1] of Answer;
  line         : array [SetIndex] of array [WayIndex] of LineState;

  -- checking state
  requested    : array [SetIndex] of array [WayIndex] of boolean;
  resets       : 0 .. RESET_LIMIT;
  restores     : 0 .. RESET_LIMIT + 1;

-- ================================================================
-- Saved image
-- ================================================================

-- Set 0 holds one valid way and set 1 two, so that a set can wait
-- for a free refill tag between its two requests.
function saved_valid(s : SetIndex; w : WayIndex) : boolean;
begin
  return s = 1 | w = 0;
end;

function next_valid_way(s : SetIndex; w : 0 .. WAY_COUNT) : 0 .. WAY_COUNT;
var
  v : 0 .. WAY_COUNT;
begin
  v := w;
  while v < WAY_COUNT & !saved_valid(s, v) do
    v := v + 1;
  end;
  return v;
end;

function set_written(s : SetIndex) : boolean;
begin
  return forall w : WayIndex do
    !saved_valid(s, w) | (line[s][w].filled & line[s][w].epoch = epoch)
  end;
end;

function all_restored() : boolean;
begin
  return forall s : SetIndex do restored[s] end;
end;

function queued(s : SetIndex) : boolean;
begin
  return exists i : 0 .. QUEUE_DEPTH - 1 do
    i < queue_count & queue[i] = s
  end;
end;

function free_tag_exists() : boolean;
begin
  return exists t : TagIndex do !refill[t].busy end;
end;

-- ================================================================
-- Queue operations
-- ================================================================

procedure send_tx(kind : TxKind; tag : TagIndex; s : SetIndex; w : WayIndex);
begin
  assert tx_count < LINK_DEPTH "east transmit overflow";
  tx[tx_count].kind := kind;
  tx[tx_count].tag := tag;
  tx[tx_count].set := s;
  tx[tx_count].way := w;
  tx_count := tx_count + 1;
end;

procedure pop_tx();
begin
  for i : 0 .. LINK_DEPTH - 1 do
    if i + 1 < tx_count then
      tx[i] := tx[i + 1];
    end;
  end;
  tx_count := tx_count - 1;
  undefine tx[tx_count];
end;

procedure send_rx(kind : RxKind; tag : TagIndex; half : HalfIndex;
                  grant : Grant; word_epoch : boolean);
begin
  assert rx_count < LINK_DEPTH "east receive overflow";
  rx[rx_count].kind := kind;
  rx[rx_count].tag := tag;
  rx[rx_count].half := half;
  rx[rx_count].grant := grant;
  rx[rx_count].epoch := word_epoch;
  rx_count := rx_count + 1;
end;

procedure pop_rx();
begin
  for i : 0 .. LINK_DEPTH - 1 do
    if i + 1 < rx_count then
      rx[i] := rx[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx[rx_count];
end;

procedure pop_queue();
begin
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_answer();
begin
  for i : 0 .. ANSWER_DEPTH - 1 do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    end;
  end;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;

-- ================================================================
-- Engine state changes
-- ================================================================

procedure clear_restore_state();
begin
  for s : SetIndex do
    restored[s] := false;
    issued[s] := false;
    in_flight[s] := 0;
    for w : WayIndex do
      requested[s][w] := false;
      line[s][w].filled := false;
      undefine line[s][w].grant;
      undefine line[s][w].epoch;
    end;
  end;
  queue_count := 0;
  undefine queue;
  walk_active := false;
  undefine walk_set;
  undefine walk_way;
  walk_scan := 0;
  for t : TagIndex do
    refill[t].busy := false;
    undefine refill[t].set;
    undefine refill[t].way;
    undefine refill[t].received;
    undefine refill[t].grant;
    undefine refill[t].epoch;
  end;
end;

procedure mark_restored(s : SetIndex);
begin
  assert set_written(s) "set restored before every refill was written";
  restored[s] := true;
end;

procedure start_set(s : SetIndex);
begin
  assert !restored[s] "walk picked a restored set";
  issued[s] := true;
  walk_active := true;
  walk_set := s;
  walk_way := next_valid_way(s, 0);
end;

-- ================================================================
-- Software commands
-- ================================================================

rule "restore command"
  phase = IDLE & !all_restored() & restores < RESET_LIMIT + 1
  & tx_count < LINK_DEPTH
==>
begin
  clear_restore_state();
  phase := IMAGE;
  restores := restores + 1;
  send_tx(RESTORE_REQ, 0, 0, 0);
end;

-- ================================================================
-- Core reset
-- ================================================================

-- The L2 controller shares rst_core_n, so its outstanding accesses and
-- the answers still in the engine's pipeline are dropped together.
rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  epoch := !epoch;
  clear_restore_state();
  phase := FLUSH;
  flush_sent := false;
  for s : SetIndex do
    demand[s] := QUIET;
  end;
  answer_count := 0;
  undefine answers;
end;

rule "send flush request"
  phase = FLUSH & !flush_sent & tx_count < LINK_DEPTH
==>
begin
  flush_sent := true;
  send_tx(FLUSH_REQ, 0, 0, 0);
end;

-- ================================================================
-- East receive
-- ================================================================

rule "receive word"
  rx_count > 0 & (phase != FLUSH | flush_sent)
==>
var
  word : RxWord;
  t    : TagIndex;
  h    : HalfIndex;
begin
  word := rx[0];
  pop_rx();

  if phase = FLUSH then
    -- every word up to the acknowledgement is discarded
    if word.kind = FLUSH_ACK then
      phase := IDLE;
    end;

  elsif phase = IMAGE then
    -- A second reset during a flush leaves one acknowledgement over.
    -- It arrives in IDLE or ahead of the image and is discarded.
    assert word.kind != REFILL_DATA "refill data in the image phase";
    if word.kind = IMAGE_END then
      phase := REFILL;
    end;

  elsif phase = REFILL then
    assert word.kind = REFILL_DATA "unexpected word in the refill phase";
    t := word.tag;
    h := word.half;
    assert refill[t].busy "refill data for a free tag";
    assert !refill[t].received[h] "refill half received twice";
    if refill[t].received[1 - h] then
      assert refill[t].grant = word.grant "halves carry different grants";
    end;
    refill[t].received[h] := true;
    refill[t].grant := word.grant;
    assert word.epoch = refill[t].epoch "refill data from before the reset";

  else
    assert word.kind = FLUSH_ACK "word received while idle";
  end;
end;

-- ================================================================
-- Refill walk
-- ================================================================

rule "walk takes queued set"
  phase = REFILL & !walk_active & queue_count > 0
==>
var
  s : SetIndex;
begin
  s := queue[0];
  pop_queue();
  if !issued[s] then
    start_set(s);
  end;
end;

rule "walk takes next set"
  phase = REFILL & !walk_active & queue_count = 0 & walk_scan < SET_COUNT
==>
var
  s : SetIndex;
begin
  s := walk_scan;
  walk_scan := walk_scan + 1;
  if !issued[s] then
    start_set(s);
  end;
end;

ruleset t : TagIndex do
  rule "walk sends refill request"
    phase = REFILL & walk_active & walk_way < WAY_COUNT
    & !refill[t].busy & tx_count < LINK_DEPTH
  ==>
  var
    s : SetIndex;
    w : WayIndex;
  begin
    s := walk_set;
    w := walk_way;
    assert !requested[s][w] "line requested twice in one restore";
    requested[s][w] := true;
    refill[t].busy := true;
    refill[t].set := s;
    refill[t].way := w;
    refill[t].received[0] := false;
    refill[t].received[1] := false;
    refill[t].epoch := epoch;
    in_flight[s] := in_flight[s] + 1;
    send_tx(REFILL_REQ, t, s, w);
    walk_way := next_valid_way(s, w + 1);
  end;
end;

-- A set whose requests are all sent stays waiting on its writes. It is
-- marked here only when none is left in flight, or when it had none.
rule "walk closes set"
  phase = REFILL & walk_active & walk_way = WAY_COUNT
==>
begin
  if in_flight[walk_set] = 0 then
    mark_restored(walk_set);
  end;
  walk_active := false;
  undefine walk_set;
  undefine walk_way;
end;

rule "restore done"
  phase = REFILL & all_restored()
==>
begin
  phase := IDLE;
end;

-- ================================================================
-- Line write
-- ================================================================

ruleset t : TagIndex do
  rule "write refilled line"
    phase = REFILL & refill[t].busy
    & refill[t].received[0] & refill[t].received[1]
  ==>
  var
    s : SetIndex;
    w : WayIndex;
  begin
    s := refill[t].set;
    w := refill[t].way;
    assert refill[t].epoch = epoch "refill data from before the reset landed";
    assert refill[t].grant != OWNED | holder[s][w] = GRANTED_OWNED
      "line restored as owned while another core holds it";
    line[s][w].filled := true;
    line[s][w].grant := refill[t].grant;
    line[s][w].epoch := epoch;
    in_flight[s] := in_flight[s] - 1;
    refill[t].busy := false;
    undefine refill[t].set;
    undefine refill[t].way;
    undefine refill[t].received;
    undefine refill[t].grant;
    undefine refill[t].epoch;
    if in_flight[s] = 0 & !(walk_active & walk_set = s) then
      mark_restored(s);
    end;
  end;
end;

-- ================================================================
-- Save agent
-- ================================================================

rule "agent receives word"
  tx_count > 0
==>
var
  word : TxWord;
begin
  word := tx[0];
  pop_tx();

  if word.kind = RESTORE_REQ then
    image_due := true;

  elsif word.kind = FLUSH_REQ then
    flush_due := true;
    image_due := false;
    for t : TagIndex do
      if agent[t].busy then
        agent[t].stale := true;
      end;
    end;

    -- the core's grants lapse with its reset
    for s : SetIndex do
      for w : WayIndex do
        if holder[s][w] = GRANTED_OWNED then
          holder[s][w] := HELD_FOR_CORE;
        elsif holder[s][w] = GRANTED_SHARED then
          holder[s][w] := OTHER_SHARES;
        end;
      end;
    end;

  else
    assert !agent[word.tag].busy "refill tag reused while in flight";
    agent[word.tag].busy := true;
    agent[word.tag].stale := false;
    agent[word.tag].set := word.set;
    agent[word.tag].way := word.way;
    agent[word.tag].sent[0] := false;
    agent[word.tag].sent[1] := false;
    agent[word.tag].epoch := epoch;
  end;
end;

rule "agent sends image"
  image_due & !flush_due & rx_count < LINK_DEPTH
==>
begin
  image_due := false;
  send_rx(IMAGE_END, 0, 0, NOT_HELD, epoch);
end;

ruleset t : TagIndex; h : HalfIndex do
  rule "agent sends refill half"
    agent[t].busy & !agent[t].sent[h] & rx_count < LINK_DEPTH
  ==>
  var
    s : SetIndex;
    w : WayIndex;
  begin
    s := agent[t].set;
    w := agent[t].way;

    -- the grant is fixed when the first half leaves
    if !agent[t].sent[0] & !agent[t].sent[1] then
      if holder[s][w] = OTHER_OWNS then
        agent[t].grant := NOT_HELD;
      elsif holder[s][w] = OTHER_SHARES | holder[s][w] = GRANTED_SHARED then
        agent[t].grant := SHARED;
        if !agent[t].stale then
          holder[s][w] := GRANTED_SHARED;
        end;
      else
        agent[t].grant := OWNED;
        if !agent[t].stale then
          holder[s][w] := GRANTED_OWNED;
        end;
      end;
    end;

    agent[t].sent[h] := true;
    send_rx(REFILL_DATA, t, h, agent[t].grant, agent[t].epoch);

    if agent[t].sent[0] & agent[t].sent[1] then
      agent[t].busy := false;
      agent[t].stale := false;
      undefine agent[t].set;
      undefine agent[t].way;
      undefine agent[t].sent;
      undefine agent[t].grant;
      undefine agent[t].epoch;
    end;
  end;
end;

rule "agent sends flush acknowledgement"
  flush_due & rx_count < LINK_DEPTH
  & forall t : TagIndex do !agent[t].busy end
==>
begin
  flush_due := false;
  send_rx(FLUSH_ACK, 0, 0, NOT_HELD, epoch);
end;

-- ================================================================
-- Second core
-- ================================================================

ruleset s : SetIndex; w : WayIndex do
  rule "second core takes line"
    takes < TAKE_LIMIT & saved_valid(s, w)
    & (holder[s][w] = HELD_FOR_CORE | holder[s][w] = OTHER_SHARES)
  ==>
  begin
    takes := takes + 1;
    holder[s][w] := OTHER_OWNS;
  end;

  rule "second core shares line"
    takes < TAKE_LIMIT & saved_valid(s, w) & holder[s][w] = HELD_FOR_CORE
  ==>
  begin
    takes := takes + 1;
    holder[s][w] := OTHER_SHARES;
  end;
end;

-- ================================================================
-- L2 controller and side band
-- ================================================================

-- Every demand access goes on the side band while a restore runs,
-- tag hits included, so hit and miss are one rule here.
ruleset s : SetIndex do
  rule "L2 demand access"
    demand[s] = QUIET & answer_count < ANSWER_DEPTH
  ==>
  begin
    demand[s] := ASKING;
    answers[answer_count].set := s;
    answers[answer_count].restored := restored[s];
    answer_count := answer_count + 1;

    if restored[s] then
      assert set_written(s) "restored answer before every refill was written";
    end;

    if (phase = IMAGE | phase = REFILL) & !issued[s] & !restored[s]
       & !queued(s) & queue_count < QUEUE_DEPTH then
      queue[queue_count] := s;
      queue_count := queue_count + 1;
    end;
  end;
end;

rule "L2 takes answer"
  answer_count > 0
==>
var
  s : SetIndex;
begin
  s := answers[0].set;
  assert demand[s] = ASKING "answer without an access";
  if answers[0].restored then
    demand[s] := USING;
  else
    demand[s] := QUIET;
  end;
  pop_answer();
end;

-- The end state of a run has no other rule enabled. This rule keeps
-- it apart from a deadlock, which stuck detection reports.
rule "restore complete"
  phase = IDLE & all_restored() & answer_count = 0
  & tx_count = 0 & rx_count = 0
==>
begin
end;

-- ================================================================
-- Start
-- ================================================================

startstate "after power-up flush"
begin
  phase := IDLE;
  epoch := false;
  flush_sent := false;
  clear_restore_state();

  tx_count := 0;
  undefine tx;
  rx_count := 0;
  undefine rx;

  image_due := false;
  flush_due := false;
  for t : TagIndex do
    agent[t].busy := false;
    agent[t].stale := false;
    undefine agent[t].set;
    undefine agent[t].way;
    undefine agent[t].sent;
    undefine agent[t].grant;
    undefine agent[t].epoch;
  end;
  for s : SetIndex do
    for w : WayIndex do
      holder[s][w] := HELD_FOR_CORE;
    end;
    demand[s] := QUIET;
  end;
  takes := 0;

  answer_count := 0;
  undefine answers;

  resets := 0;
  restores := 0;
end;

-- ================================================================
-- Properties
-- ================================================================

invariant "restored set has every line written"
  forall s : SetIndex do restored[s] -> set_written(s) end;

invariant "L2 uses only restored sets"
  forall s : SetIndex do demand[s] = USING -> set_written(s) end;

invariant "single owner"
  forall s : SetIndex do forall w : WayIndex do
    (line[s][w].filled & line[s][w].grant = OWNED)
      -> holder[s][w] = GRANTED_OWNED
  end end;

invariant "one answer for each access"
  forall s : SetIndex do
    (demand[s] = ASKING)
      = (exists i : 0 .. ANSWER_DEPTH - 1 do
           i < answer_count & answers[i].set = s
         end)
  end;

invariant "issued before restored"
  forall s : SetIndex do restored[s] -> issued[s] end;

liveness "every set restored and every access answered"
  phase = IDLE & all_restored() & answer_count = 0;
