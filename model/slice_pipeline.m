-- Slice read-modify-write pipeline, one rule firing per clock cycle. Every
-- contribution adds 1 to each of its four bank words, so a correct sum is the
-- arrival count of the chunk modulo VALUE_COUNT.

-- The budgets bound the traffic that the top and ingress offer. The make
-- target also runs a one-slot copy with SLOT_COUNT 1, OPEN_BUDGET 3 and
-- STALE_BUDGET 1.
const
  SLOT_COUNT: 2;
  BANK_COUNT: 4;
  PARTICIPANTS: 2;
  VALUE_COUNT: 4;
  INPUT_DEPTH: 1;
  QUEUE_DEPTH: 4;
  RESULT_DEPTH: 8;
  JOB_COUNT: 3;
  MARK_FP32: 8;
  MARK_BF16: 12;
  ABORT_MARK: 12;
  AGE_LAST: 12;
  STALE_BUDGET: 0;
  WAIT_LIMIT: 12;
  OPEN_BUDGET: 2;
  OTHER_OPEN_BUDGET: 1;
  ABORT_BUDGET: 1;

  -- cycles from a free return at the slice to the earliest open of that slot
  REOPEN_DELAY: 0;

  -- A contribution starts only after every beat of the one before it has
  -- entered the adders.
  ISSUE_RULE: true;

  -- A command waits while a contribution to its slot sits between its
  -- metadata read and write, and a contribution does not start while a
  -- command for its slot is being served.
  COMMAND_GUARD: true;

  -- The slot goes back on the free channel when it is marked dirty rather
  -- than at the metadata write.
  FREE_AT_MARK: true;

type
  slot_t: 0..SLOT_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  value_t: 0..VALUE_COUNT - 1;
  epoch_t: 1..2;
  arrival_t: 0..PARTICIPANTS;
  sent_t: 0..PARTICIPANTS + 1;
  age_t: 0..AGE_LAST + 1;
  input_count_t: 0..INPUT_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  result_count_t: 0..RESULT_DEPTH;
  job_count_t: 0..JOB_COUNT;
  delay_t: 0..REOPEN_DELAY;
  mark_t: 0..ABORT_MARK + 1;
  stale_t: 0..STALE_BUDGET;
  wait_t: 0..WAIT_LIMIT;
  open_budget_t: 0..OPEN_BUDGET;
  abort_budget_t: 0..ABORT_BUDGET;

  metadata_t: record
    open: boolean;
    epoch: epoch_t;
    arrivals: arrival_t;
  end;

  contribution_t: record
    slot: slot_t;
    epoch: epoch_t;
    bf16: boolean;
  end;

  command_t: record
    abort: boolean;
    slot: slot_t;
    epoch: epoch_t;
  end;

  job_t: record
    slot: slot_t;
    epoch: epoch_t;
    bf16: boolean;
    age: age_t;
    accepted: boolean;
    first: boolean;
    completing: boolean;
    expected: arrival_t;
    value: array [bank_t] of value_t;
  end;

  ingress_state_t: enum { closed, opened };

  ingress_slot_t: record
    state: ingress_state_t;
    epoch: epoch_t;
    bf16: boolean;
    sent: sent_t;
    delay: delay_t;
    opens_left: open_budget_t;
  end;

var
  -- slice
  metadata: array [slot_t] of metadata_t;
  bank: array [slot_t] of array [bank_t] of value_t;
  dirty: array [slot_t] of boolean;
  zeroed: array [slot_t] of array [bank_t] of boolean;
  input: array [0..INPUT_DEPTH - 1] of contribution_t;
  input_count: input_count_t;
  commands: array [0..QUEUE_DEPTH - 1] of command_t;
  command_count: queue_count_t;
  abort_slot: slot_t;
  abort_age: age_t;
  abort_found_open: boolean;
  abort_mark: array [slot_t] of mark_t;
  jobs: array [0..JOB_COUNT - 1] of job_t;
  job_count: job_count_t;
  result_beats: result_count_t;
  result_reserved: result_count_t;

  -- checker
  chunk_data: array [slot_t] of boolean;
  input_wait: wait_t;
  command_wait: wait_t;

  -- top and ingress
  ingress: array [slot_t] of ingress_slot_t;
  command_last_cycle: boolean;
  abort_outstanding: boolean;
  stale_left: stale_t;
  aborts_left: abort_budget_t;

function stride(bf16: boolean): age_t;
begin
  return bf16 ? 2 : 1;
end;

function read_age(bf16: boolean; k: bank_t): age_t;
begin
  return k * stride(bf16);
end;

function write_age(bf16: boolean; k: bank_t): age_t;
begin
  return k * stride(bf16) + 4 + stride(bf16);
end;

function last_age(bf16: boolean): age_t;
begin
  return bf16 ? MARK_BF16 : MARK_FP32;
end;

function writes_bank(j: job_t): boolean;
begin
  return j.accepted & !j.completing;
end;

function writes_metadata_now(): boolean;
begin
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      if jobs[i].age = 2 & jobs[i].accepted then
        return true;
      end;
    end;
  end;
  return false;
end;

function command_for(s: slot_t): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < command_count & commands[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function metadata_window_open(s: slot_t): boolean;
begin
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      if jobs[i].slot = s & jobs[i].age <= 2 then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure mark_dirty(s: slot_t);
begin
  dirty[s] := true;
  for k: bank_t do
    zeroed[s][k] := false;
    undefine bank[s][k];
  end;
end;

procedure free_return(s: slot_t);
begin
  assert ingress[s].state = opened "return of a slot that is not open";
  ingress[s].state := closed;
  ingress[s].delay := REOPEN_DELAY;
  ingress[s].sent := 0;
  ingress[s].epoch := 3 - ingress[s].epoch;
  undefine ingress[s].bf16;
end;

procedure close_slot(s: slot_t);
begin
  undefine metadata[s];
  metadata[s].open := false;
  chunk_data[s] := false;
end;

-- one clock cycle
procedure cycle(arrival: 0..6; command: 0..6; drain: boolean);
var registered_dirty: array [slot_t] of boolean;
var read_by: array [bank_t] of 0..JOB_COUNT;
var written_by: array [bank_t] of 0..JOB_COUNT;
var write_slot: array [bank_t] of slot_t;
var write_value: array [bank_t] of value_t;
var adder_busy: boolean;
var metadata_busy: boolean;
var start: boolean;
var head: contribution_t;
var operand: value_t;
var s: slot_t;
var scrub_slot: slot_t;
var scrub_found: boolean;
var done: boolean;
var taken: boolean;
var offered: array [slot_t] of ingress_slot_t;
begin
  registered_dirty := dirty;
  offered := ingress;
  taken := false;
  metadata_busy := writes_metadata_now();

  -- abort write, then the next command
  if !isundefined(abort_age) then
    if abort_age = 2 then
      assert !metadata_busy "metadata port taken twice";
      metadata_busy := true;
      if abort_found_open then
        close_slot(abort_slot);
        abort_mark[abort_slot] := ABORT_MARK + 1;
        if !FREE_AT_MARK then
          free_return(abort_slot);
          abort_outstanding := false;
        end;
      else
        abort_outstanding := false;
      end;
      undefine abort_slot;
      undefine abort_age;
      undefine abort_found_open;
    end;
  end;

  if !metadata_busy & command_count > 0 & isundefined(abort_age) then
    if !COMMAND_GUARD | !metadata_window_open(commands[0].slot) then
      s := commands[0].slot;
      metadata_busy := true;
      taken := true;
      if commands[0].abort then
        abort_slot := s;
        abort_age := 0;
        abort_found_open := metadata[s].open & metadata[s].epoch = commands[0].epoch;
      else
        assert !metadata[s].open "open of an open slot";
        metadata[s].open := true;
        metadata[s].epoch := commands[0].epoch;
        metadata[s].arrivals := 0;
      end;
      for i: 0..QUEUE_DEPTH - 2 do
        commands[i] := commands[i + 1];
      end;
      undefine commands[QUEUE_DEPTH - 1];
      command_count := command_count - 1;
    end;
  end;

  -- bounded wait for the command at the head of the queue
  if command_count = 0 | taken then
    command_wait := 0;
  else
    assert command_wait < WAIT_LIMIT "command waits without bound";
    command_wait := command_wait + 1;
  end;

  -- start rule
  start := false;
  if input_count > 0 & !metadata_busy then
    head := input[0];
    start := !command_for(head.slot)
      & result_beats + result_reserved + 4 <= RESULT_DEPTH;
    if COMMAND_GUARD & !isundefined(abort_age) then
      if abort_slot = head.slot then
        start := false;
      end;
    end;
    if !isundefined(abort_age) then
      if abort_age = 0 then
        start := false;
      end;
    end;
    for i: 0..JOB_COUNT - 1 do
      if i < job_count then
        alias j: jobs[i] do
          if ISSUE_RULE & j.age < 4 * stride(j.bf16) then
            start := false;
          end;
          if writes_bank(j) then
            for k: bank_t do
              if write_age(j.bf16, k) >= j.age then
                if write_age(j.bf16, k) - j.age = read_age(head.bf16, k) then
                  start := false;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- bounded wait for the head contribution while egress takes results
  if start | input_count = 0 then
    input_wait := 0;
  elsif result_beats + result_reserved + 4 <= RESULT_DEPTH then
    assert input_wait < WAIT_LIMIT "contribution waits without bound";
    input_wait := input_wait + 1;
  end;

  if start then
    assert job_count < JOB_COUNT "job table full";
    for i: 0..INPUT_DEPTH - 1 do
      if i < INPUT_DEPTH - 1 then
        input[i] := input[i + 1];
      end;
    end;
    undefine input[INPUT_DEPTH - 1];
    input_count := input_count - 1;

    -- metadata read and decision
    alias j: jobs[job_count] do
      j.slot := head.slot;
      j.bf16 := head.bf16;
      j.age := 0;
      j.accepted := metadata[head.slot].open & metadata[head.slot].epoch = head.epoch;
      if j.accepted then
        j.epoch := head.epoch;
        j.first := metadata[head.slot].arrivals = 0;
        j.completing := metadata[head.slot].arrivals + 1 = PARTICIPANTS;
        j.expected := metadata[head.slot].arrivals + 1;
        if j.completing then
          result_reserved := result_reserved + 4;
        end;
      end;
    end;
    job_count := job_count + 1;
  end;

  -- bank traffic of this cycle
  adder_busy := false;
  for k: bank_t do
    read_by[k] := 0;
    written_by[k] := 0;
  end;
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      alias j: jobs[i] do
        for k: bank_t do
          if j.age = read_age(j.bf16, k) then
            assert read_by[k] = 0 "two reads of one bank in a cycle";
            read_by[k] := i + 1;
          end;
          if j.age = write_age(j.bf16, k) & writes_bank(j) then
            assert written_by[k] = 0 "two writes of one bank in a cycle";
            written_by[k] := i + 1;
            write_slot[k] := j.slot;
            write_value[k] := j.value[k];
          end;
          if j.age >= read_age(j.bf16, k) + 2 & j.age < read_age(j.bf16, k) + 2 + stride(j.bf16) then
            assert !adder_busy "two beats enter the adders in a cycle";
            adder_busy := true;
          end;
        end;
      end;
    end;
  end;
  for k: bank_t do
    assert read_by[k] = 0 | written_by[k] = 0 "bank read and written in one cycle";
  end;

  -- operand register, with the write-back bypass
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      alias j: jobs[i] do
        for k: bank_t do
          if j.age = read_age(j.bf16, k) + 1 then
            if j.accepted then
              if j.first then
                operand := 0;
              elsif written_by[k] != 0 & write_slot[k] = j.slot then
                operand := write_value[k];
              else
                assert !isundefined(j.value[k]) "sum adds residue";
                operand := j.value[k];
              end;
              j.value[k] := (operand + 1) % VALUE_COUNT;
              assert j.value[k] = j.expected % VALUE_COUNT "sum misses the latest value";
            else
              undefine j.value[k];
            end;
          end;
        end;
      end;
    end;
  end;

  -- bank reads see the word before this cycle's write
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      alias j: jobs[i] do
        for k: bank_t do
          if j.age = read_age(j.bf16, k) then
            if isundefined(bank[j.slot][k]) then
              undefine j.value[k];
            else
              j.value[k] := bank[j.slot][k];
            end;
          end;
        end;
      end;
    end;
  end;

  -- scrubber on the lowest dirty slot, in banks idle this cycle
  scrub_found := false;
  for t: slot_t do
    if registered_dirty[t] & !scrub_found then
      scrub_found := true;
      scrub_slot := t;
    end;
  end;
  if scrub_found then
    for k: bank_t do
      if read_by[k] = 0 & written_by[k] = 0 & !zeroed[scrub_slot][k] then
        assert !(metadata[scrub_slot].open & chunk_data[scrub_slot]) "scrubber zeroes an open chunk's data";
        undefine bank[scrub_slot][k];
        zeroed[scrub_slot][k] := true;
      end;
    end;
    done := true;
    for k: bank_t do
      if !zeroed[scrub_slot][k] then
        done := false;
      end;
    end;
    if done then
      dirty[scrub_slot] := false;
      undefine zeroed[scrub_slot];
    end;
  end;

  -- write-back, metadata write, completion and dirty marking
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      alias j: jobs[i] do
        if j.accepted then
          if j.age = 1 & j.first then
            dirty[j.slot] := false;
            undefine zeroed[j.slot];
          end;
          if j.age = 2 then
            assert metadata[j.slot].open & metadata[j.slot].epoch = j.epoch
              "metadata changed between a contribution's read and write";
            if j.completing then
              close_slot(j.slot);
              if !FREE_AT_MARK then
                free_return(j.slot);
              end;
            else
              metadata[j.slot].arrivals := metadata[j.slot].arrivals + 1;
            end;
          end;
          for k: bank_t do
            if j.age = write_age(j.bf16, k) then
              if j.completing then
                result_reserved := result_reserved - 1;
                result_beats := result_beats + 1;
              else
                bank[j.slot][k] := j.value[k];
                if metadata[j.slot].open then
                  if metadata[j.slot].epoch = j.epoch then
                    chunk_data[j.slot] := true;
                  end;
                end;
              end;
              undefine j.value[k];
            end;
          end;
          if j.completing & j.age = last_age(j.bf16) then
            mark_dirty(j.slot);
            if FREE_AT_MARK then
              free_return(j.slot);
            end;
          end;
        end;
      end;
    end;
  end;

  -- abort marks
  for t: slot_t do
    if !isundefined(abort_mark[t]) then
      if abort_mark[t] = 1 then
        undefine abort_mark[t];
        mark_dirty(t);
        if FREE_AT_MARK then
          free_return(t);
          abort_outstanding := false;
        end;
      else
        abort_mark[t] := abort_mark[t] - 1;
      end;
    end;
  end;

  -- egress
  if drain & result_beats > 0 then
    result_beats := result_beats - 1;
  end;

  -- ingress sends a contribution: 1-2 next member, 3-6 stale epoch
  if arrival != 0 then
    assert input_count < INPUT_DEPTH "input buffer overflow";
    s := (arrival - 1) % SLOT_COUNT;
    input[input_count].slot := s;
    if arrival <= 2 then
      input[input_count].epoch := offered[s].epoch;
      input[input_count].bf16 := offered[s].bf16;
      if ingress[s].state = opened then
        ingress[s].sent := ingress[s].sent + 1;
      end;
    else
      input[input_count].epoch := 3 - offered[s].epoch;
      input[input_count].bf16 := arrival >= 5;
      stale_left := stale_left - 1;
    end;
    input_count := input_count + 1;
  end;

  -- top sends a command: 1-4 open (slot, format), 5-6 abort
  command_last_cycle := command != 0;
  if command != 0 then
    assert command_count < QUEUE_DEPTH "command queue overflow";
    s := (command - 1) % SLOT_COUNT;
    commands[command_count].slot := s;
    if command <= 4 then
      commands[command_count].abort := false;
      commands[command_count].epoch := ingress[s].epoch;
      ingress[s].state := opened;
      ingress[s].bf16 := command >= 3;
      ingress[s].sent := 0;
      ingress[s].opens_left := ingress[s].opens_left - 1;
    else
      commands[command_count].abort := true;
      commands[command_count].epoch := ingress[s].epoch;
      abort_outstanding := true;
      aborts_left := aborts_left - 1;
    end;
    command_count := command_count + 1;
  end;

  -- time
  for t: slot_t do
    if ingress[t].state = closed & ingress[t].delay > 0 then
      ingress[t].delay := ingress[t].delay - 1;
    end;
  end;
  if !isundefined(abort_age) then
    abort_age := abort_age + 1;
  end;
  for i: 0..JOB_COUNT - 1 do
    if i < job_count then
      jobs[i].age := jobs[i].age + 1;
    end;
  end;
  for i := JOB_COUNT - 1 to 0 by -1 do
    if i < job_count then
      if jobs[i].age > last_age(jobs[i].bf16) then
        for m: 0..JOB_COUNT - 2 do
          if m >= i then
            jobs[m] := jobs[m + 1];
          end;
        end;
        undefine jobs[JOB_COUNT - 1];
        job_count := job_count - 1;
      end;
    end;
  end;
end;

function arrival_allowed(arrival: 0..6): boolean;
var s: slot_t;
begin
  if arrival = 0 then
    return true;
  end;
  if input_count = INPUT_DEPTH then
    return false;
  end;
  s := (arrival - 1) % SLOT_COUNT;
  if arrival <= 2 then
    return ingress[s].state = opened & ingress[s].sent < PARTICIPANTS + 1;
  end;
  return stale_left > 0;
end;

function command_allowed(command: 0..6): boolean;
var s: slot_t;
begin
  if command = 0 then
    return true;
  end;
  if command_last_cycle then
    return false;
  end;
  s := (command - 1) % SLOT_COUNT;
  if command <= 4 then
    return ingress[s].state = closed & ingress[s].delay = 0 & ingress[s].opens_left > 0;
  end;
  return !abort_outstanding & aborts_left > 0;
end;

startstate "after the metadata sweep"
begin
  for s: slot_t do
    undefine metadata[s];
    metadata[s].open := false;
    dirty[s] := true;
    for k: bank_t do
      zeroed[s][k] := false;
    end;
    undefine abort_mark[s];
    chunk_data[s] := false;
    undefine ingress[s];
    ingress[s].state := closed;
    ingress[s].epoch := 1;
    ingress[s].sent := 0;
    ingress[s].delay := 0;
    if s = 0 then
      ingress[s].opens_left := OPEN_BUDGET;
    else
      ingress[s].opens_left := OTHER_OPEN_BUDGET;
    end;
  end;
  undefine bank;
  undefine input;
  input_count := 0;
  undefine commands;
  command_count := 0;
  undefine abort_slot;
  undefine abort_age;
  undefine abort_found_open;
  undefine jobs;
  job_count := 0;
  result_beats := 0;
  result_reserved := 0;
  command_last_cycle := false;
  abort_outstanding := false;
  stale_left := STALE_BUDGET;
  input_wait := 0;
  command_wait := 0;
  aborts_left := ABORT_BUDGET;
end;

ruleset arrival: 0..6; command: 0..6; drain: boolean do
  rule "clock"
    arrival_allowed(arrival) & command_allowed(command)
  ==>
  begin
    cycle(arrival, command, drain);
  end;
end;
