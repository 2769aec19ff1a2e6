-- Slot lifecycle of one pool and its slice, as messages. Each rule is one
-- message taken by its receiver in one atomic step. Ingress holds each
-- contribution until the slice takes it, so the delay of a link is the delay
-- of the send.

const
  SLOT_COUNT: 2;
  TENANT_COUNT: 2;
  PARTICIPANTS: 2;
  MEMBER_COUNT: 3;
  EPOCH_LAST: 3;
  STALE_COUNT: 2;
  QUEUE_DEPTH: 4;

  -- The pool does not reissue a slot and epoch while ingress still holds a
  -- contribution with the old handle. In the design this holds only while
  -- ingress sends or drops a contribution within 62 grants of its pool. With
  -- false, the checker finds the straggler that joins the new chunk.
  ALIAS_GUARD: true;

  -- One contribution of a handle granted before a core reset may still reach
  -- the slice after it.
  RESET_STRAGGLER: true;

  -- An abort closes the slot and holds it out of the pool until a release.
  -- With false, the abort returns the slot at once, and the checker finds a
  -- late contribution of the aborted chunk accepted by a reissue of its
  -- handle.
  ABORT_HOLD: true;

  -- Software releases a held slot only after ingress has dropped every
  -- contribution that carries the aborted handle.
  RELEASE_GUARD: true;

  -- An abort or a release acts only on the chunk whose epoch it carries.
  -- With false, it acts on whatever chunk holds the slot, and the checker
  -- finds an abort written for a completed chunk that closes the next chunk
  -- granted the slot.
  ABORT_EPOCH: true;

type
  slot_t: scalarset(SLOT_COUNT);
  stale_t: scalarset(STALE_COUNT);
  tenant_t: 0..TENANT_COUNT - 1;
  epoch_t: 0..EPOCH_LAST;
  arrival_t: 0..PARTICIPANTS;
  member_count_t: 0..MEMBER_COUNT;
  queue_count_t: 0..QUEUE_DEPTH;
  return_count_t: 0..SLOT_COUNT;
  open_count_t: 0..SLOT_COUNT;

  command_kind_t: enum { open_command, abort_command, release_command };

  command_t: record
    kind: command_kind_t;
    slot: slot_t;
    epoch: epoch_t;
    tenant: tenant_t;
  end;

  return_t: record
    slot: slot_t;
    tenant: tenant_t;
  end;

  metadata_t: record
    open: boolean;
    held: boolean;
    tenant: tenant_t;
    epoch: epoch_t;
    arrivals: arrival_t;
  end;

  -- bank words of a slot: zero after a scrub, residue of an ended chunk, or
  -- the sum of the chunk that owns the slot
  bank_kind_t: enum { zero, residue, live };

  bank_t: record
    kind: bank_kind_t;
    count: arrival_t;
  end;

  -- ingress view of the chunk that owns a slot
  chunk_t: record
    epoch: epoch_t;
    tenant: tenant_t;
    unsent: member_count_t;
  end;

  handle_t: record
    slot: slot_t;
    epoch: epoch_t;
    tenant: tenant_t;
    aborted: boolean;
  end;

var
  -- top
  free: array [slot_t] of boolean;
  epoch_counter: epoch_t;
  open_count: array [tenant_t] of open_count_t;
  commands: array [0..QUEUE_DEPTH - 1] of command_t;
  command_count: queue_count_t;
  returns: array [0..SLOT_COUNT - 1] of return_t;
  return_count: return_count_t;

  -- slice
  metadata: array [slot_t] of metadata_t;
  bank: array [slot_t] of bank_t;
  dirty: array [slot_t] of boolean;

  -- ingress and checker
  chunk: array [slot_t] of chunk_t;
  holder: array [slot_t] of tenant_t;
  stale: array [stale_t] of handle_t;

function quota(t: tenant_t): open_count_t;
begin
  if t = 0 then
    return 2;
  else
    return 1;
  end;
end;

function next_epoch(e: epoch_t): epoch_t;
begin
  if e = EPOCH_LAST then
    return 1;
  else
    return e + 1;
  end;
end;

function owned(s: slot_t): boolean;
begin
  return !isundefined(chunk[s].epoch);
end;

function command_queued(s: slot_t): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < command_count & commands[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function software_queued(): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < command_count & commands[i].kind != open_command then
      return true;
    end;
  end;
  return false;
end;

function returns_holding(s: slot_t): return_count_t;
var n: return_count_t;
begin
  n := 0;
  for i: 0..SLOT_COUNT - 1 do
    if i < return_count & returns[i].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function charged_slots(t: tenant_t): open_count_t;
var n: open_count_t;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(holder[s]) then
      if holder[s] = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- stragglers of completed chunks, which the alias guard covers
function stale_held(s: slot_t; e: epoch_t): boolean;
begin
  for x: stale_t do
    if !isundefined(stale[x].slot) then
      if stale[x].slot = s & stale[x].epoch = e & !stale[x].aborted then
        return true;
      end;
    end;
  end;
  return false;
end;

-- stragglers of an aborted chunk of the slot, which the release waits for
function aborted_stale_held(s: slot_t): boolean;
begin
  for x: stale_t do
    if !isundefined(stale[x].slot) then
      if stale[x].slot = s & stale[x].aborted then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure keep_stale(s: slot_t; e: epoch_t; t: tenant_t; aborted: boolean);
var kept: boolean;
begin
  kept := false;
  for x: stale_t do
    if !kept & isundefined(stale[x].slot) then
      stale[x].slot := s;
      stale[x].epoch := e;
      stale[x].tenant := t;
      stale[x].aborted := aborted;
      kept := true;
    end;
  end;
end;

procedure push_command(kind: command_kind_t; s: slot_t; e: epoch_t; t: tenant_t);
begin
  assert command_count < QUEUE_DEPTH "command queue overflow";
  commands[command_count].kind := kind;
  commands[command_count].slot := s;
  commands[command_count].epoch := e;
  if kind = open_command then
    commands[command_count].tenant := t;
  end;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    commands[i] := commands[i + 1];
  end;
  undefine commands[QUEUE_DEPTH - 1];
  command_count := command_count - 1;
end;

procedure pop_return();
begin
  for i: 0..SLOT_COUNT - 2 do
    returns[i] := returns[i + 1];
  end;
  undefine returns[SLOT_COUNT - 1];
  return_count := return_count - 1;
end;

procedure push_return(s: slot_t; t: tenant_t);
begin
  assert return_count < SLOT_COUNT "free channel overflow";
  returns[return_count].slot := s;
  returns[return_count].tenant := t;
  return_count := return_count + 1;
end;

-- The chunk ends: ingress still holds its unsent contributions, which are
-- now stragglers. Whatever does not fit in the straggler table is dropped
-- by ingress. A held slot keeps its tenant and epoch for the release.
procedure end_chunk(s: slot_t; aborted: boolean; hold: boolean);
var t: tenant_t;
var e: epoch_t;
begin
  t := metadata[s].tenant;
  e := metadata[s].epoch;
  undefine metadata[s];
  metadata[s].open := false;
  metadata[s].held := hold;
  if hold then
    metadata[s].tenant := t;
    metadata[s].epoch := e;
  else
    push_return(s, t);
  end;
  dirty[s] := true;
  if bank[s].kind = live then
    undefine bank[s];
    bank[s].kind := residue;
  end;

  for i: 1..MEMBER_COUNT do
    if i <= chunk[s].unsent then
      keep_stale(s, chunk[s].epoch, chunk[s].tenant, aborted);
    end;
  end;
  undefine chunk[s];
end;

procedure take_contribution(s: slot_t; e: epoch_t; t: tenant_t; current: boolean);
begin
  if !metadata[s].open then
    assert !current "contribution of the open chunk found its slot closed";
  elsif metadata[s].epoch != e then
    assert !current "contribution of the open chunk dropped for epoch";
  elsif metadata[s].tenant != t then
    assert !current | holder[s] != t "contribution of the open chunk dropped for tenant";
  else
    assert current "stale contribution accepted";

    -- first contribution writes, the others add
    if metadata[s].arrivals = 0 then
      dirty[s] := false;
      bank[s].kind := live;
      bank[s].count := 1;
    else
      assert bank[s].kind != zero "sum lost earlier contributions";
      assert bank[s].kind = live "sum holds another chunk";
      bank[s].count := bank[s].count + 1;
    end;
    metadata[s].arrivals := metadata[s].arrivals + 1;
    assert bank[s].count = metadata[s].arrivals "sum differs from arrivals";

    -- completion
    if metadata[s].arrivals = PARTICIPANTS then
      end_chunk(s, false, false);
    end;
  end;
end;

procedure core_reset();
begin
  for s: slot_t do
    free[s] := true;
    undefine metadata[s];
    metadata[s].open := false;
    metadata[s].held := false;
    dirty[s] := true;
    if bank[s].kind = live then
      undefine bank[s];
      bank[s].kind := residue;
    end;
    undefine chunk[s];
    undefine holder[s];
  end;
  epoch_counter := 0;
  for t: tenant_t do
    open_count[t] := 0;
  end;
  undefine commands;
  command_count := 0;
  undefine returns;
  return_count := 0;

  -- handles granted before the reset are void
  undefine stale;
end;

startstate "reset"
begin
  for s: slot_t do
    undefine bank[s];
    bank[s].kind := residue;
  end;
  core_reset();
end;

-- grant and open
ruleset s: slot_t; t: tenant_t; collective: tenant_t do
  rule "grant"
    free[s] & open_count[t] < quota(t)
    & (!ALIAS_GUARD | !stale_held(s, next_epoch(epoch_counter)))
  ==>
  begin
    assert !owned(s) "slot granted while owned";
    epoch_counter := next_epoch(epoch_counter);
    free[s] := false;
    open_count[t] := open_count[t] + 1;
    holder[s] := t;
    chunk[s].epoch := epoch_counter;
    chunk[s].tenant := collective;
    chunk[s].unsent := MEMBER_COUNT;
    push_command(open_command, s, epoch_counter, t);
  end;
end;

-- Software aborts an open slot with any epoch, its chunk's or that of an
-- earlier chunk of the slot, or a held slot with its epoch. It releases a
-- held slot with its epoch or another, and any other slot with epoch 0. At
-- most one abort or release is outstanding.
ruleset s: slot_t; e: epoch_t do
  rule "abort"
    !software_queued()
    & (owned(s) & e != 0 | metadata[s].held & e = metadata[s].epoch)
  ==>
  begin
    push_command(abort_command, s, e, 0);
  end;
end;

ruleset s: slot_t do
  rule "release"
    !software_queued() & (!RELEASE_GUARD | !aborted_stale_held(s))
  ==>
  begin
    if metadata[s].held then
      push_command(release_command, s, metadata[s].epoch, 0);
    else
      push_command(release_command, s, 0, 0);
    end;
  end;

  rule "release with another epoch"
    metadata[s].held & !software_queued()
  ==>
  begin
    push_command(release_command, s, next_epoch(metadata[s].epoch), 0);
  end;
end;

rule "slice takes command"
  command_count > 0
==>
var s: slot_t;
begin
  s := commands[0].slot;
  switch commands[0].kind
  case open_command:
    assert !metadata[s].open "open of an open slot";
    assert !metadata[s].held "open of a held slot";
    assert owned(s) "open of a slot without owner";
    metadata[s].open := true;
    metadata[s].tenant := commands[0].tenant;
    metadata[s].epoch := commands[0].epoch;
    metadata[s].arrivals := 0;
  case abort_command:
    -- any other abort only raises event 4
    if metadata[s].open & (!ABORT_EPOCH | metadata[s].epoch = commands[0].epoch) then
      assert owned(s) "abort of an open slot without owner";
      assert chunk[s].epoch = commands[0].epoch "abort closed a chunk that it did not name";
      end_chunk(s, true, ABORT_HOLD);
    end;
  case release_command:
    -- any other release only raises event 5
    if metadata[s].held & (!ABORT_EPOCH | metadata[s].epoch = commands[0].epoch) then
      assert metadata[s].epoch = commands[0].epoch "release returned a chunk that it did not name";
      push_return(s, metadata[s].tenant);
      undefine metadata[s];
      metadata[s].open := false;
      metadata[s].held := false;
    end;
  end;
  pop_command();
end;

ruleset s: slot_t do
  rule "contribution reaches the slice"
    owned(s) & chunk[s].unsent > 0 & !command_queued(s)
  ==>
  begin
    chunk[s].unsent := chunk[s].unsent - 1;
    take_contribution(s, chunk[s].epoch, chunk[s].tenant, true);
  end;
end;

ruleset x: stale_t do
  rule "straggler reaches the slice"
    !isundefined(stale[x].slot) & !command_queued(stale[x].slot)
  ==>
  var h: handle_t;
  begin
    h := stale[x];
    undefine stale[x];
    take_contribution(h.slot, h.epoch, h.tenant, false);
  end;
end;

-- free return, push and quota release at the top
rule "top takes return"
  return_count > 0
==>
var s: slot_t;
var t: tenant_t;
begin
  s := returns[0].slot;
  t := returns[0].tenant;
  assert !free[s] "return of a free slot";
  assert holder[s] = t "quota released to another tenant";
  assert open_count[t] > 0 "open count underflow";
  open_count[t] := open_count[t] - 1;
  free[s] := true;
  undefine holder[s];
  pop_return();
end;

ruleset s: slot_t do
  rule "scrub"
    dirty[s]
  ==>
  begin
    assert bank[s].kind != live "scrub of live data";
    undefine bank[s];
    bank[s].kind := zero;
    dirty[s] := false;
  end;
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

ruleset s: slot_t do
  rule "core reset with a contribution on the way"
    RESET_STRAGGLER & owned(s) & chunk[s].unsent > 0
  ==>
  var h: handle_t;
  begin
    h.slot := s;
    h.epoch := chunk[s].epoch;
    h.tenant := chunk[s].tenant;
    core_reset();
    keep_stale(h.slot, h.epoch, h.tenant, false);
  end;
end;

-- ownership
invariant "slot is free, owned, held or returning"
  forall s: slot_t do
    (free[s] ? 1 : 0) + (owned(s) ? 1 : 0) + (metadata[s].held ? 1 : 0) + returns_holding(s) = 1
  end;

invariant "held slot is closed"
  forall s: slot_t do
    metadata[s].held -> !metadata[s].open
  end;

invariant "free list matches charge"
  forall s: slot_t do
    free[s] = isundefined(holder[s])
  end;

invariant "open count matches charged slots"
  forall t: tenant_t do
    open_count[t] = charged_slots(t)
  end;

invariant "open slot belongs to its owner"
  forall s: slot_t do
    metadata[s].open ->
      (owned(s) & chunk[s].epoch = metadata[s].epoch & holder[s] = metadata[s].tenant)
  end;

invariant "quota respected"
  forall t: tenant_t do
    open_count[t] <= quota(t)
  end;

-- deadlock freedom
liveness "every slot can return to the pool"
  command_count = 0 & return_count = 0
  & (forall s: slot_t do free[s] end)
  & (forall x: stale_t do isundefined(stale[x].slot) end);
