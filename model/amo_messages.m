-- ============================================================================
-- amo_messages.m : messages between ingress, slices and reorder buffers
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- Each slice holds one word of one bit, and every request is a test-and-set.
-- The order rules are per bit, and the pipeline model covers merging, sets
-- and several bits in a word.
const
  PORTS     : 2;
  SLICES    : 2;
  ROB_SLOTS : 2;
  IN_FLIGHT : 2;
  CREDITS   : 1;

type
  Port        : 0..PORTS-1;
  Slice       : scalarset(SLICES);
  RobIndex    : 0..ROB_SLOTS-1;
  RobCount    : 0..ROB_SLOTS;
  CreditCount : 0..CREDITS;
  SlotState   : enum { SLOT_FREE, SLOT_WAITING, SLOT_DONE };
  ClearState  : enum { CLEAR_IDLE, CLEAR_REQUEST, CLEAR_RELEASE };
  SweepState  : enum { SWEEP_IDLE, SWEEP_BUSY, SWEEP_DONE };

  -- Request on the dispatch channel and in a lane FIFO
  Request : record
    slot  : RobIndex;
    epoch : boolean;
  end;

  Completion : record
    slot  : RobIndex;
    won   : boolean;
    epoch : boolean;
  end;

  -- The slice and both flags are reference state for the checks
  RobSlot : record
    state          : SlotState;
    won            : boolean;
    out_of_range   : boolean;
    slice          : Slice;
    unordered      : boolean;
    after_response : boolean;
  end;

  -- Slot 0 is the head, and the slots shift on release
  Rob : record
    count : RobCount;
    slot  : array [RobIndex] of RobSlot;
  end;

  RequestQueue : record
    count : CreditCount;
    item  : array [0..CREDITS-1] of Request;
  end;

  CompletionQueue : record
    count : RobCount;
    item  : array [RobIndex] of Completion;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- Resets
  top_reset    : boolean;
  slice_reset  : array [Slice] of boolean;
  cfg_reset    : boolean;

  -- Top
  rob          : array [Port] of Rob;
  credit       : array [Port] of array [Slice] of CreditCount;
  clear_state  : ClearState;
  clear_again  : boolean;
  clear_hold   : boolean;

  -- Channels
  dispatch     : array [Port] of array [Slice] of RequestQueue;
  credit_back  : array [Slice] of array [Port] of CreditCount;
  completion   : array [Slice] of array [Port] of CompletionQueue;

  -- Clear levels, each as its receiver last sampled it
  clear_seen   : array [Slice] of boolean;
  busy_seen    : array [Slice] of boolean;
  done_seen    : array [Slice] of boolean;

  -- Slices
  fifo         : array [Slice] of array [Port] of RequestQueue;
  sweep        : array [Slice] of SweepState;
  bitmap       : array [Slice] of boolean;

  -- Reference state, not in the RTL
  epoch        : boolean;
  resets_left  : 0..1;
  win_seen     : array [Slice] of boolean;
  port_seen    : array [Port] of array [Slice] of boolean;
  unordered    : array [Slice] of boolean;
  swept        : array [Slice] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function CoreRunning() : boolean;
begin
  return !top_reset & forall s : Slice do !slice_reset[s] endforall;
end;

function ClearBusy() : boolean;
begin
  return clear_state != CLEAR_IDLE;
end;

function PortReady(p : Port) : boolean;
begin
  return CoreRunning() & !cfg_reset & !clear_hold &
         (forall s : Slice do !busy_seen[s] & !done_seen[s] endforall) &
         rob[p].count < ROB_SLOTS & rob[0].count + rob[1].count < IN_FLIGHT;
end;

procedure Allocate(p : Port; s : Slice);
var
  i : RobIndex;
begin
  i := rob[p].count;
  assert rob[p].slot[i].state = SLOT_FREE "reorder slot allocated twice";
  rob[p].slot[i].state := SLOT_WAITING;
  rob[p].slot[i].won := false;
  rob[p].slot[i].out_of_range := false;
  rob[p].slot[i].slice := s;
  rob[p].slot[i].unordered := ClearBusy();
  rob[p].slot[i].after_response := port_seen[0][s] | port_seen[1][s];
  if ClearBusy() then
    unordered[s] := true;
  endif;
  rob[p].count := rob[p].count + 1;
end;

procedure ResetTop();
begin
  for p : Port do
    undefine rob[p];
    rob[p].count := 0;
    for i : RobIndex do
      rob[p].slot[i].state := SLOT_FREE;
    endfor;
    for s : Slice do
      credit[p][s] := CREDITS;
    endfor;
  endfor;
  for s : Slice do
    busy_seen[s] := false;
    done_seen[s] := false;
  endfor;
end;

procedure ResetSlice(s : Slice);
begin
  for p : Port do
    undefine fifo[s][p];
    fifo[s][p].count := 0;
    credit_back[s][p] := 0;
    undefine completion[s][p];
    completion[s][p].count := 0;
  endfor;
  sweep[s] := SWEEP_IDLE;
  clear_seen[s] := false;
end;

-- Requests in flight take effect before or after the clear, and the checks
-- of the order at the pins start afresh.
procedure ClearWritten();
begin
  for s : Slice do
    win_seen[s] := false;
    unordered[s] := false;
    for p : Port do
      port_seen[p][s] := false;
    endfor;
  endfor;
  for p : Port do
    for i : RobIndex do
      if rob[p].slot[i].state != SLOT_FREE then
        rob[p].slot[i].unordered := true;
        rob[p].slot[i].after_response := false;
        if !rob[p].slot[i].out_of_range then
          unordered[rob[p].slot[i].slice] := true;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Every reference to the port's slots moves down with them
procedure Release(p : Port);
begin
  for i : RobIndex do
    if i + 1 < rob[p].count then
      rob[p].slot[i] := rob[p].slot[i + 1];
    endif;
  endfor;
  rob[p].count := rob[p].count - 1;
  undefine rob[p].slot[rob[p].count];
  rob[p].slot[rob[p].count].state := SLOT_FREE;

  -- A message from before a core reset keeps its number, so that its
  -- arrival is reported rather than a range error
  for s : Slice do
    for i : 0..CREDITS-1 do
      if i < dispatch[p][s].count then
        if dispatch[p][s].item[i].epoch = epoch then
          dispatch[p][s].item[i].slot := dispatch[p][s].item[i].slot - 1;
        endif;
      endif;
      if i < fifo[s][p].count then
        if fifo[s][p].item[i].epoch = epoch then
          fifo[s][p].item[i].slot := fifo[s][p].item[i].slot - 1;
        endif;
      endif;
    endfor;
    for i : RobIndex do
      if i < completion[s][p].count then
        if completion[s][p].item[i].epoch = epoch then
          completion[s][p].item[i].slot := completion[s][p].item[i].slot - 1;
        endif;
      endif;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------
ruleset p : Port; s : Slice do
  rule "request accepted"
    PortReady(p) & credit[p][s] > 0
  ==>
  var
    n : CreditCount;
  begin
    n := dispatch[p][s].count;
    assert n < CREDITS "more requests on a lane than its credits";
    dispatch[p][s].item[n].slot := rob[p].count;
    dispatch[p][s].item[n].epoch := epoch;
    dispatch[p][s].count := n + 1;
    credit[p][s] := credit[p][s] - 1;
    Allocate(p, s);
  end;
endruleset;

-- An out-of-range request completes in the ingress, which is a fifth writer
-- of the reorder status.
ruleset p : Port do
  rule "out-of-range request accepted"
    PortReady(p)
  ==>
  var
    i : RobIndex;
  begin
    i := rob[p].count;
    rob[p].slot[i].state := SLOT_DONE;
    rob[p].slot[i].won := false;
    rob[p].slot[i].out_of_range := true;
    rob[p].slot[i].unordered := ClearBusy();
    rob[p].slot[i].after_response := false;
    rob[p].count := rob[p].count + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Dispatch and credits
-- ----------------------------------------------------------------------------
ruleset p : Port; s : Slice do
  rule "request reaches slice"
    dispatch[p][s].count > 0
  ==>
  var
    r : Request;
    n : CreditCount;
  begin
    r := dispatch[p][s].item[0];
    for i : 0..CREDITS-1 do
      if i + 1 < dispatch[p][s].count then
        dispatch[p][s].item[i] := dispatch[p][s].item[i + 1];
      endif;
    endfor;
    dispatch[p][s].count := dispatch[p][s].count - 1;
    undefine dispatch[p][s].item[dispatch[p][s].count];

    -- A request sent before a core reset is dropped by a slice in reset
    if slice_reset[s] then
      assert top_reset | r.epoch != epoch "request reached a slice in reset";
      cover "request from before a reset dropped by its slice" true;
    else
      n := fifo[s][p].count;
      assert n < CREDITS "lane FIFO overflow";
      fifo[s][p].item[n] := r;
      fifo[s][p].count := n + 1;
    endif;
  end;

  rule "credit reaches ingress"
    credit_back[s][p] > 0
  ==>
  begin
    credit_back[s][p] := credit_back[s][p] - 1;
    if !top_reset then
      assert credit[p][s] < CREDITS "credit returned with none outstanding";
      credit[p][s] := credit[p][s] + 1;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------
-- The window, RMW, resolve and completion of a lane head, as one step. The
-- pipeline model checks that merged entries resolve in this serial order.
ruleset s : Slice; p : Port do
  rule "read-modify-write"
    !slice_reset[s] & sweep[s] = SWEEP_IDLE & fifo[s][p].count > 0
  ==>
  var
    r   : Request;
    won : boolean;
    n   : RobCount;
  begin
    cover "request taken while the clear releases" clear_state = CLEAR_RELEASE;
    r := fifo[s][p].item[0];
    for i : 0..CREDITS-1 do
      if i + 1 < fifo[s][p].count then
        fifo[s][p].item[i] := fifo[s][p].item[i + 1];
      endif;
    endfor;
    fifo[s][p].count := fifo[s][p].count - 1;
    undefine fifo[s][p].item[fifo[s][p].count];

    assert credit_back[s][p] < CREDITS "credit channel overflow";
    credit_back[s][p] := credit_back[s][p] + 1;

    won := !bitmap[s];
    bitmap[s] := true;

    n := completion[s][p].count;
    assert n < ROB_SLOTS "completion queue overflow";
    completion[s][p].item[n].slot := r.slot;
    completion[s][p].item[n].won := won;
    completion[s][p].item[n].epoch := r.epoch;
    completion[s][p].count := n + 1;
  end;
endruleset;

ruleset s : Slice do
  rule "ctl_clear reaches slice"
    !slice_reset[s] & clear_seen[s] != (clear_state = CLEAR_REQUEST)
  ==>
  begin
    clear_seen[s] := !clear_seen[s];
    if clear_seen[s] then
      assert sweep[s] = SWEEP_IDLE "clear request while clearing";
      sweep[s] := SWEEP_BUSY;
    else
      cover "slice stops a cancelled sweep" sweep[s] = SWEEP_BUSY;
      sweep[s] := SWEEP_IDLE;
    endif;
  end;

  -- Requests taken before the sweep have completed, so the window and the
  -- sub-banks are drained
  rule "slice sweeps"
    !slice_reset[s] & sweep[s] = SWEEP_BUSY
  ==>
  begin
    bitmap[s] := false;
    swept[s] := true;
    sweep[s] := SWEEP_DONE;
  end;

  rule "ctl_clear_busy and ctl_clear_done reach configuration"
    !top_reset &
    (busy_seen[s] != (sweep[s] = SWEEP_BUSY) | done_seen[s] != (sweep[s] = SWEEP_DONE))
  ==>
  begin
    busy_seen[s] := sweep[s] = SWEEP_BUSY;
    done_seen[s] := sweep[s] = SWEEP_DONE;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Completions and release
-- ----------------------------------------------------------------------------
ruleset s : Slice; p : Port do
  rule "completion reaches reorder buffer"
    completion[s][p].count > 0
  ==>
  var
    c : Completion;
  begin
    c := completion[s][p].item[0];
    for i : RobIndex do
      if i + 1 < completion[s][p].count then
        completion[s][p].item[i] := completion[s][p].item[i + 1];
      endif;
    endfor;
    completion[s][p].count := completion[s][p].count - 1;
    undefine completion[s][p].item[completion[s][p].count];

    if !top_reset then
      assert c.epoch = epoch "completion from before a core reset";
      assert rob[p].slot[c.slot].state = SLOT_WAITING "completion for a slot that is not waiting";
      assert rob[p].slot[c.slot].slice = s "completion from the wrong slice";
      cover "completion ahead of an older request"
        c.slot > 0 & rob[p].slot[0].state = SLOT_WAITING;
      rob[p].slot[c.slot].state := SLOT_DONE;
      rob[p].slot[c.slot].won := c.won;
    endif;
  end;
endruleset;

ruleset p : Port do
  rule "response delivered"
    !top_reset & rob[p].count > 0 & rob[p].slot[0].state = SLOT_DONE
  ==>
  begin
    -- Order at the pins
    alias
      slot : rob[p].slot[0]
    do
      if !slot.out_of_range then
        if slot.won then
          assert !slot.after_response "request won after a response for its bit was delivered";
          cover "winning response delivered across a clear" slot.unordered;
          if !slot.unordered then
            assert !win_seen[slot.slice] "two winning responses for one bit between clears";
            assert !port_seen[p][slot.slice] "a later request of one port won its bit";
            win_seen[slot.slice] := true;
          endif;
        endif;
        if !slot.unordered then
          port_seen[p][slot.slice] := true;
        endif;
      endif;
    endalias;

    Release(p);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Clear state machine
-- ----------------------------------------------------------------------------
-- A write during request has no effect. A write during release starts one
-- more clear once the release ends.
rule "clear written"
  CoreRunning() & !cfg_reset
==>
begin
  if clear_state = CLEAR_IDLE then
    clear_state := CLEAR_REQUEST;
    for s : Slice do
      swept[s] := false;
    endfor;
    ClearWritten();
  elsif clear_state = CLEAR_RELEASE & !clear_again then
    clear_again := true;
    ClearWritten();
  endif;
end;

-- The request ports see the busy flag some cycles after the write
rule "clear holds the request ports"
  ClearBusy() & !clear_hold
==>
begin
  clear_hold := true;
end;

rule "every slice reports done"
  !cfg_reset & clear_state = CLEAR_REQUEST &
  forall s : Slice do done_seen[s] endforall
==>
begin
  assert forall s : Slice do swept[s] endforall "clear ended in a slice that did not sweep";
  clear_state := CLEAR_RELEASE;
end;

rule "every slice has dropped done"
  !cfg_reset & clear_state = CLEAR_RELEASE &
  forall s : Slice do !done_seen[s] endforall
==>
begin
  if clear_again then
    clear_again := false;
    clear_state := CLEAR_REQUEST;
    for s : Slice do
      swept[s] := false;
    endfor;
  else
    clear_state := CLEAR_IDLE;
    clear_hold := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------
rule "core reset asserted"
  !top_reset & resets_left > 0
==>
begin
  cover "core reset during a clear" clear_state = CLEAR_REQUEST;
  cover "core reset with a completion in flight"
    exists s : Slice do
      exists p : Port do completion[s][p].count > 0 endexists
    endexists;
  resets_left := resets_left - 1;
  epoch := !epoch;
  top_reset := true;
  for s : Slice do
    unordered[s] := true;
    swept[s] := false;
  endfor;
  ResetTop();
end;

-- The reset reaches each slice through its own pipeline
ruleset s : Slice do
  rule "core reset reaches slice"
    top_reset & !slice_reset[s]
  ==>
  begin
    slice_reset[s] := true;
    ResetSlice(s);
  end;

  rule "slice leaves reset"
    !top_reset & slice_reset[s]
  ==>
  begin
    slice_reset[s] := false;
  end;
endruleset;

-- The minimum reset length: every slice has entered reset and every message
-- sent before that has arrived.
rule "core reset released"
  top_reset &
  forall s : Slice do
    slice_reset[s] &
    forall p : Port do
      dispatch[p][s].count = 0 & credit_back[s][p] = 0 & completion[s][p].count = 0
    endforall
  endforall
==>
begin
  top_reset := false;
end;

-- A configuration reset cancels a clear, and a slice that is sweeping stops
rule "configuration reset asserted"
  !cfg_reset
==>
begin
  cfg_reset := true;
  cover "configuration reset cancels a clear" ClearBusy();
  if ClearBusy() then
    for s : Slice do
      unordered[s] := true;
    endfor;
  endif;
  clear_state := CLEAR_IDLE;
  clear_again := false;
  clear_hold := false;
end;

-- The configuration reset holds ctl_clear at 0 until every slice has seen it
-- fall and the configuration has seen every slice drop busy and done.
rule "configuration reset released"
  cfg_reset &
  forall s : Slice do
    (slice_reset[s] | (!clear_seen[s] & sweep[s] = SWEEP_IDLE)) &
    !busy_seen[s] & !done_seen[s]
  endforall
==>
begin
  cfg_reset := false;
end;

-- ----------------------------------------------------------------------------
-- Start state, after a clear
-- ----------------------------------------------------------------------------
ruleset budget : 0..1 do
  startstate "cleared and idle"
  begin
    top_reset := false;
    cfg_reset := false;
    ResetTop();
    clear_state := CLEAR_IDLE;
    clear_again := false;
    clear_hold := false;
    for s : Slice do
      slice_reset[s] := false;
      ResetSlice(s);
      for p : Port do
        undefine dispatch[p][s];
        dispatch[p][s].count := 0;
      endfor;
      bitmap[s] := false;
      swept[s] := false;
      win_seen[s] := false;
      unordered[s] := false;
      for p : Port do
        port_seen[p][s] := false;
      endfor;
    endfor;
    epoch := false;
    resets_left := budget;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "a bit that only test-and-set requests reached has one winner"
  forall s : Slice do
    ((port_seen[0][s] | port_seen[1][s]) & !unordered[s] &
     forall p : Port do
       forall i : RobIndex do
         i < rob[p].count -> (rob[p].slot[i].out_of_range | rob[p].slot[i].slice != s)
       endforall
     endforall) -> win_seen[s]
  endforall;

liveness "every accepted request gets its response"
  resets_left > 0 | forall p : Port do rob[p].count = 0 endforall;

liveness "a clear ends"
  resets_left > 0 | !ClearBusy();
