-- SIZES
const
  SLOTS: 2;
  PORTS: 2;
  GROUP_SIZE: 2;
  EPOCHS: 8;              -- 3-bit epochs, newer when (e - f) mod 8 in 1..3
  HALF_EPOCHS: 4;
  OTHER_EPOCH: 0;         -- the second group only conflicts and takes slots over
  STAMPS: 2;              -- 1-bit stamp and tick
  AGE_LIMIT: 1;
  LAP_TICKS: 1;           -- tick periods one scanner lap may span
  ADVANCE_TICKS: 1;       -- least tick edges between two epoch advances of the group
  STRAGGLE_TICKS: 1;      -- tick edges after an advance in which the previous epoch still arrives
  HOLD_TICKS: 2;          -- tick edges a slot may meet after its last accepted contribution
  WAIT_MAX: 1;            -- max(ADVANCE_TICKS, STRAGGLE_TICKS)

-- TYPES
type
  slot_t: scalarset(SLOTS);
  port_t: scalarset(PORTS);
  group_t: enum { GROUP, OTHER };
  epoch_t: 0..EPOCHS-1;
  stamp_t: 0..STAMPS-1;
  count_t: 0..PORTS;
  state_t: enum { FREE, OPEN, DONE };
  kind_t: enum { COMPLETE, ABANDONED };
  bitmap_t: array[port_t] of boolean;

  slot_r: record
    state: state_t;
    group: group_t;
    epoch: epoch_t;
    count: count_t;
    stamp: stamp_t;
    bitmap: bitmap_t;
    accepted: bitmap_t;     -- ghost: ports accepted since the arm
  end;

-- STATE
var
  now: stamp_t;
  slots: array[slot_t] of slot_r;
  queued: array[slot_t] of boolean;          -- check op waiting for S3
  unscanned: array[slot_t] of 0..LAP_TICKS;
  current: epoch_t;
  since_advance: 0..WAIT_MAX;

  -- ghosts
  posted: array[group_t] of array[slot_t] of array[epoch_t] of boolean;
  last_group: array[slot_t] of group_t;
  last_epoch: array[slot_t] of epoch_t;
  since_post: array[slot_t] of 0..AGE_LIMIT;
  idle_ticks: array[slot_t] of 0..HOLD_TICKS+1;

-- EPOCH AND AGE
function newer(e: epoch_t; f: epoch_t): boolean;
begin
  return (e + EPOCHS - f) % EPOCHS >= 1 & (e + EPOCHS - f) % EPOCHS < HALF_EPOCHS;
end;

function aged(stamp: stamp_t): boolean;
begin
  return (now + STAMPS - stamp) % STAMPS >= AGE_LIMIT;
end;

function popcount(bits: bitmap_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    if bits[p] then n := n + 1; endif;
  endfor;
  return n;
end;

-- SENDERS
function sendable(g: group_t; e: epoch_t): boolean;
begin
  if g = OTHER then
    return e = OTHER_EPOCH;
  else
    return e = current | (e = (current + EPOCHS - 1) % EPOCHS & since_advance < STRAGGLE_TICKS);
  endif;
end;

-- Contributions of an epoch that a slot has posted arrive within age_limit ticks of the
-- posting, and before the slot posts for another group or epoch.
function may_send(s: slot_t; g: group_t; e: epoch_t): boolean;
begin
  if !sendable(g, e) then
    return false;
  elsif !posted[g][s][e] then
    return true;
  else
    return since_post[s] < AGE_LIMIT & last_group[s] = g & last_epoch[s] = e;
  endif;
end;

procedure tidy();
begin
  for s: slot_t do
    for e: epoch_t do
      if !sendable(GROUP, e) then
        posted[GROUP][s][e] := false;
      endif;
    endfor;
    if since_post[s] >= AGE_LIMIT then
      undefine last_group[s];
      undefine last_epoch[s];
    endif;
  endfor;
end;

-- COMPLETION TO THE HOST
procedure post(s: slot_t; kind: kind_t);
begin
  alias slot: slots[s] do
    if posted[slot.group][s][slot.epoch] then
      error "completion posted twice for one group, slot and epoch";
    endif;
    if kind = COMPLETE & slot.count != GROUP_SIZE then
      error "completion posted before the group size was reached";
    endif;
    if kind = ABANDONED & slot.count >= GROUP_SIZE then
      error "abandoned completion of a full bitmap";
    endif;
    posted[slot.group][s][slot.epoch] := true;
    last_group[s] := slot.group;
    last_epoch[s] := slot.epoch;
    since_post[s] := 0;
  endalias;
end;

-- SLOT UPDATE
procedure free_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].group;
  undefine slots[s].epoch;
  undefine slots[s].count;
  undefine slots[s].stamp;
  undefine slots[s].bitmap;
  undefine slots[s].accepted;
  idle_ticks[s] := 0;
end;

procedure complete_if_full(s: slot_t);
begin
  if slots[s].count >= GROUP_SIZE then
    cover "completion" true;
    post(s, COMPLETE);
    slots[s].state := DONE;
  endif;
end;

procedure arm(s: slot_t; g: group_t; p: port_t; e: epoch_t);
begin
  alias slot: slots[s] do
    slot.state := OPEN;
    slot.group := g;
    slot.epoch := e;
    for q: port_t do
      slot.bitmap[q] := false;
      slot.accepted[q] := false;
    endfor;
    slot.bitmap[p] := true;
    slot.accepted[p] := true;
    slot.count := 1;
    slot.stamp := now;
  endalias;
  idle_ticks[s] := 0;
  complete_if_full(s);
end;

procedure drop_stale(g: group_t; e: epoch_t);
begin
  if g = GROUP & e = current then
    error "newest epoch of the group dropped as stale";
  endif;
end;

procedure contribute(s: slot_t; g: group_t; p: port_t; e: epoch_t);
begin
  alias slot: slots[s] do
    switch slot.state
    case FREE:
      arm(s, g, p, e);
    case OPEN:
      if slot.group != g then
        cover "conflict" true;
      elsif newer(e, slot.epoch) then
        cover "re-arm of an OPEN slot" true;
        arm(s, g, p, e);
      elsif e != slot.epoch then
        cover "stale on an OPEN slot" true;
        drop_stale(g, e);
      elsif slot.bitmap[p] then
        cover "duplicate" true;
      else
        slot.bitmap[p] := true;
        slot.accepted[p] := true;
        slot.count := slot.count + 1;
        slot.stamp := now;
        idle_ticks[s] := 0;
        complete_if_full(s);
      endif;
    case DONE:
      if slot.group != g then
        cover "DONE slot taken by another group" true;
        arm(s, g, p, e);
      elsif newer(e, slot.epoch) then
        cover "re-arm of a DONE slot" true;
        arm(s, g, p, e);
      elsif e != slot.epoch then
        cover "stale on a DONE slot" true;
        drop_stale(g, e);
      else
        cover "late" true;
        cover "late after an abandoned completion" since_post[s] < AGE_LIMIT & slot.count < GROUP_SIZE;
      endif;
    else
      error "contribution to a slot in no known state";
    endswitch;
  endalias;
end;

-- CHECK OP IN S3
procedure check(s: slot_t);
begin
  alias slot: slots[s] do
    switch slot.state
    case OPEN:
      if aged(slot.stamp) then
        cover "abandoned" true;
        post(s, ABANDONED);
        slot.state := DONE;
        slot.stamp := now;
      else
        cover "check finds the OPEN slot refreshed" true;
      endif;
    case DONE:
      if aged(slot.stamp) then
        cover "idle DONE slot returns to FREE" true;
        free_slot(s);
      else
        cover "check finds the DONE slot refreshed" true;
      endif;
    else
      error "check op reached a slot that no check should find";
    endswitch;
  endalias;
end;

-- RULES
ruleset s: slot_t; g: group_t; p: port_t; e: epoch_t do
  rule "contribution"
    may_send(s, g, e)
  ==>
  begin
    contribute(s, g, p, e);
    tidy();
  endrule;
endruleset;

rule "epoch advance"
  since_advance >= ADVANCE_TICKS
==>
begin
  current := (current + 1) % EPOCHS;
  cover "epoch wraps" current = 0;
  since_advance := 0;
  tidy();
endrule;

ruleset s: slot_t do
  rule "scanner visit"
    !queued[s]
  ==>
  begin
    unscanned[s] := 0;
    if slots[s].state != FREE then
      if aged(slots[s].stamp) then
        queued[s] := true;
      endif;
    endif;
  endrule;

  rule "check op"
    queued[s]
  ==>
  begin
    queued[s] := false;
    check(s);
    tidy();
  endrule;
endruleset;

-- A queued check op waits at most 64 cycles and a tick is at least 1,024, so the model lets
-- no tick edge fall between the scanner queueing a check and S3 executing it.
rule "tick"
  forall s: slot_t do unscanned[s] < LAP_TICKS & !queued[s] endforall
==>
begin
  now := (now + 1) % STAMPS;
  for s: slot_t do
    unscanned[s] := unscanned[s] + 1;
    if slots[s].state != FREE & idle_ticks[s] <= HOLD_TICKS then
      idle_ticks[s] := idle_ticks[s] + 1;
    endif;
    if since_post[s] < AGE_LIMIT then
      since_post[s] := since_post[s] + 1;
    endif;
  endfor;
  if since_advance < WAIT_MAX then
    since_advance := since_advance + 1;
  endif;
  tidy();
endrule;

-- RESET
startstate
begin
  now := 0;
  current := 0;
  since_advance := WAIT_MAX;
  for s: slot_t do
    free_slot(s);
    queued[s] := false;
    unscanned[s] := 0;
    since_post[s] := AGE_LIMIT;
    undefine last_group[s];
    undefine last_epoch[s];
    for g: group_t do
      for e: epoch_t do
        posted[g][s][e] := false;
      endfor;
    endfor;
  endfor;
endstartstate;

-- OWNERSHIP AND DATA
invariant "a FREE slot has no owner"
  forall s: slot_t do
    slots[s].state = FREE ->
      (isundefined(slots[s].group) & isundefined(slots[s].epoch) & isundefined(slots[s].count))
  endforall;

invariant "an owned slot has one group, epoch and stamp"
  forall s: slot_t do
    slots[s].state != FREE ->
      (!isundefined(slots[s].group) & !isundefined(slots[s].epoch) & !isundefined(slots[s].stamp))
  endforall;

invariant "bitmap equals the ports accepted since the arm"
  forall s: slot_t do
    slots[s].state != FREE ->
      forall p: port_t do slots[s].bitmap[p] = slots[s].accepted[p] endforall
  endforall;

invariant "count equals the bitmap population"
  forall s: slot_t do
    slots[s].state != FREE -> slots[s].count = popcount(slots[s].bitmap)
  endforall;

invariant "an OPEN slot is below the group size"
  forall s: slot_t do
    slots[s].state = OPEN -> slots[s].count < GROUP_SIZE
  endforall;

-- AGEING
invariant "a slot is FREE within the hold bound of its last accepted contribution"
  forall s: slot_t do
    idle_ticks[s] <= HOLD_TICKS
  endforall;

liveness "every slot can return to FREE"
  forall s: slot_t do
    slots[s].state = FREE
  endforall;
