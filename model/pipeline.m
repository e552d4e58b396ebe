-- Ordering unit and operand pipeline of the decoder partition, one core cycle per step

const
  ENGINES: 2;
  KEYS: 2;
  MESSAGES: 4;
  FIELDS: 2;
  SLOTS: 3;
  VALUES: MESSAGES * FIELDS + 1;
  PROGRAMS: 8;

type
  engine_t: 0..ENGINES - 1;
  key_t: 0..KEYS - 1;
  message_t: 0..MESSAGES - 1;
  field_t: 0..FIELDS - 1;
  slot_t: 0..SLOTS - 1;
  value_t: 0..VALUES - 1;

  kind_t: enum { READ, WRITE, UPDATE };

  field_program_t: record
    kind: kind_t;
    key: key_t;
  end;

  stage_t: enum { WAITING, ACTIVE, RETIRED };

  message_state_t: record
    stage: stage_t;
    next_issue: 0..FIELDS;
    next_execute: 0..FIELDS;
    operand_ready: array [field_t] of boolean;
    operand: array [field_t] of value_t;
    logged: array [key_t] of boolean;
    committed: boolean;
    handed: boolean;
    done_timer: 0..3;
  end;

  entry_state_t: enum { FREE, LIVE, DRAINING };

  entry_t: record
    state: entry_state_t;
    key: key_t;
    value: value_t;
    owner: message_t;
    committed: boolean;
    window: 0..2;
  end;

  request_t: record
    valid: boolean;
    message: message_t;
    field: field_t;
  end;

  access_t: enum { IDLE, READ_ACCESS, DRAIN_ACCESS };

  -- Bank input register (cycle 1 to 2)
  bank_input_t: record
    access: access_t;
    engine: engine_t;
    message: message_t;
    field: field_t;
    key: key_t;
    value: value_t;
  end;

  -- Bank output and registered match (cycle 2 to 3)
  match_t: record
    valid: boolean;
    message: message_t;
    field: field_t;
    bank_value: value_t;
    hit: boolean;
    entry_engine: engine_t;
    entry_slot: slot_t;
  end;

  -- Selected value on its way to the operand register (cycles 3 to 5)
  operand_t: record
    valid: boolean;
    message: message_t;
    field: field_t;
    value: value_t;
  end;

  check_t: record
    valid: boolean;
    message: message_t;
    key: key_t;
  end;

var
  program: array [message_t] of array [field_t] of field_program_t;
  message: array [message_t] of message_state_t;
  pending: array [engine_t] of array [slot_t] of entry_t;
  request: array [engine_t] of request_t;
  bank_input: bank_input_t;
  match: match_t;
  returned: operand_t;
  check: array [engine_t] of check_t;
  bank: array [key_t] of value_t;

-- Program helpers

function reads(m: message_t; f: field_t): boolean;
begin
  return program[m][f].kind != WRITE;
end;

function writes(m: message_t; f: field_t): boolean;
begin
  return program[m][f].kind != READ;
end;

function written_value(m: message_t; f: field_t): value_t;
begin
  return m * FIELDS + f + 1;
end;

function engine_of(m: message_t): engine_t;
begin
  return m % ENGINES;
end;

function expected_read(m: message_t; f: field_t): value_t;
var
  dictionary: array [key_t] of value_t;
  result: value_t;
begin
  for k: key_t do
    dictionary[k] := 0;
  end;
  result := 0;
  for n: message_t do
    for g: field_t do
      if n = m & g = f then
        result := dictionary[program[n][g].key];
      end;
      if writes(n, g) then
        dictionary[program[n][g].key] := written_value(n, g);
      end;
    end;
  end;
  return result;
end;

function expected_final(k: key_t): value_t;
var
  value: value_t;
begin
  value := 0;
  for n: message_t do
    for g: field_t do
      if writes(n, g) & program[n][g].key = k then
        value := written_value(n, g);
      end;
    end;
  end;
  return value;
end;

-- Messages in flight

function head_exists(): boolean;
begin
  return exists m: message_t do message[m].stage != RETIRED endexists;
end;

function head(): message_t;
begin
  for m: message_t do
    if message[m].stage != RETIRED then
      return m;
    end;
  end;
  error "no message in flight";
  return 0;
end;

function engine_load(e: engine_t): 0..MESSAGES;
var
  load: 0..MESSAGES;
begin
  load := 0;
  for m: message_t do
    if engine_of(m) = e & message[m].stage = ACTIVE then
      load := load + 1;
    end;
  end;
  return load;
end;

-- The engine's issuing and executing messages: its oldest one with keys
-- or fields left
function issuing(e: engine_t; m: message_t): boolean;
begin
  return engine_of(m) = e & message[m].stage = ACTIVE
         & message[m].next_issue < FIELDS
         & !exists n: message_t do
              n < m & engine_of(n) = e & message[n].stage = ACTIVE
              & message[n].next_issue < FIELDS
            endexists;
end;

function executing(e: engine_t; m: message_t): boolean;
begin
  return engine_of(m) = e & message[m].stage = ACTIVE
         & !message[m].handed
         & !exists n: message_t do
              n < m & engine_of(n) = e & message[n].stage = ACTIVE
              & !message[n].handed
            endexists;
end;

function free_entries(e: engine_t): 0..SLOTS;
var
  free: 0..SLOTS;
begin
  free := 0;
  for s: slot_t do
    if pending[e][s].state = FREE then
      free := free + 1;
    end;
  end;
  return free;
end;

function live(e: engine_t; s: slot_t): boolean;
begin
  return pending[e][s].state != FREE;
end;

function committed_of_earlier(m: message_t): boolean;
begin
  return exists e: engine_t do
           exists s: slot_t do
             live(e, s) & pending[e][s].committed & pending[e][s].owner < m
           endexists
         endexists;
end;

function quiet(): boolean;
begin
  return !head_exists()
         & bank_input.access = IDLE
         & forall c: engine_t do
             forall s: slot_t do pending[c][s].state = FREE endforall
           endforall;
end;

-- Pending entries

procedure free_entry(e: engine_t; s: slot_t);
begin
  pending[e][s].state := FREE;
  undefine pending[e][s].key;
  undefine pending[e][s].owner;
  undefine pending[e][s].committed;
  undefine pending[e][s].window;
end;

procedure clear_message(m: message_t);
begin
  undefine message[m].next_issue;
  undefine message[m].next_execute;
  undefine message[m].operand_ready;
  undefine message[m].logged;
  undefine message[m].committed;
  undefine message[m].handed;
  undefine message[m].done_timer;
end;

procedure flush_from(r: message_t);
begin
  if r = head() then
    error "flush of the oldest message";
  end;
  for n: message_t do
    if n >= r & message[n].stage != WAITING then
      if message[n].stage = RETIRED then
        error "flush of a retired message";
      end;
      message[n].stage := WAITING;
      clear_message(n);
      undefine message[n].operand;
    end;
  end;
  for e: engine_t do
    for s: slot_t do
      if live(e, s) then
        if pending[e][s].owner >= r then
          if pending[e][s].committed then
            error "flush of a committed entry";
          end;
          free_entry(e, s);
        end;
      end;
    end;
    if request[e].valid then
      if request[e].message >= r then
        request[e].valid := false;
        undefine request[e].message;
        undefine request[e].field;
      end;
    end;
    if check[e].valid then
      if check[e].message >= r then
        check[e].valid := false;
        undefine check[e].message;
        undefine check[e].key;
      end;
    end;
  end;
  if bank_input.access = READ_ACCESS then
    if bank_input.message >= r then
      bank_input.access := IDLE;
      undefine bank_input.engine;
      undefine bank_input.message;
      undefine bank_input.field;
      undefine bank_input.key;
    end;
  end;
  if match.valid then
    if match.message >= r then
      undefine match;
      match.valid := false;
    end;
  end;
  if returned.valid then
    if returned.message >= r then
      undefine returned;
      returned.valid := false;
    end;
  end;
end;

-- Forward match in cycle 2: the youngest live entry of the key that the
-- reader or an older message wrote, a committed entry counting as older
-- than every message in flight
procedure forward_match(m: message_t; k: key_t);
var
  best_age: 0..MESSAGES;
  age: 0..MESSAGES;
  committed_hits: 0..ENGINES * SLOTS;
begin
  match.hit := false;
  best_age := 0;
  committed_hits := 0;
  for e: engine_t do
    for s: slot_t do
      if live(e, s) then
        if pending[e][s].key = k
           & (pending[e][s].committed | pending[e][s].owner <= m) then
          if pending[e][s].committed then
            age := 0;
            committed_hits := committed_hits + 1;
          else
            age := pending[e][s].owner + 1;
          end;
          if !match.hit | age > best_age then
            match.hit := true;
            best_age := age;
            match.entry_engine := e;
            match.entry_slot := s;
          elsif age = best_age then
            error "two matching entries of one age";
          end;
        end;
      end;
    end;
  end;
  if committed_hits > 1 then
    error "two live committed entries of one key";
  end;
end;

procedure dispatch(m: message_t);
begin
  message[m].stage := ACTIVE;
  message[m].next_issue := 0;
  message[m].next_execute := 0;
  message[m].committed := false;
  message[m].handed := false;
  undefine message[m].done_timer;
  for f: field_t do
    message[m].operand_ready[f] := false;
    message[m].operand[f] := 0;
  end;
  for k: key_t do
    message[m].logged[k] := false;
  end;
end;

-- Programs, with key a = 0 and b = 1 or the other way round (swap):
-- 0 read a, read b        4 update a, update b
-- 1 write a, read a       5 update a, write b
-- 2 read a, write a       6 read b, update a
-- 3 write a, write a      7 update a, update a

procedure set_field(m: message_t; f: field_t; kind: kind_t; key: key_t);
begin
  program[m][f].kind := kind;
  program[m][f].key := key;
end;

procedure set_program(m: message_t; p: 0..PROGRAMS - 1; swap: 0..1);
var
  a: key_t;
  b: key_t;
begin
  a := swap;
  b := 1 - swap;
  switch p
    case 0: set_field(m, 0, READ, a); set_field(m, 1, READ, b);
    case 1: set_field(m, 0, WRITE, a); set_field(m, 1, READ, a);
    case 2: set_field(m, 0, READ, a); set_field(m, 1, WRITE, a);
    case 3: set_field(m, 0, WRITE, a); set_field(m, 1, WRITE, a);
    case 4: set_field(m, 0, UPDATE, a); set_field(m, 1, UPDATE, b);
    case 5: set_field(m, 0, UPDATE, a); set_field(m, 1, WRITE, b);
    case 6: set_field(m, 0, READ, b); set_field(m, 1, UPDATE, a);
    else set_field(m, 0, UPDATE, a); set_field(m, 1, UPDATE, a);
  end;
end;

procedure reset();
begin
  for m: message_t do
    message[m].stage := WAITING;
    clear_message(m);
    undefine message[m].operand;
  end;
  for e: engine_t do
    for s: slot_t do
      free_entry(e, s);
      pending[e][s].value := 0;
    end;
    request[e].valid := false;
    undefine request[e].message;
    undefine request[e].field;
    check[e].valid := false;
    undefine check[e].message;
    undefine check[e].key;
  end;
  bank_input.access := IDLE;
  undefine bank_input.engine;
  undefine bank_input.message;
  undefine bank_input.field;
  undefine bank_input.key;
  undefine bank_input.value;
  undefine match;
  match.valid := false;
  undefine returned;
  returned.valid := false;
  for k: key_t do
    bank[k] := 0;
  end;
end;

-- Message 0 keeps key a = 0, because the two keys are interchangeable
ruleset p0: 0..PROGRAMS - 1; p1: 0..PROGRAMS - 1; p2: 0..PROGRAMS - 1;
        p3: 0..PROGRAMS - 1; swap1: 0..1; swap2: 0..1; swap3: 0..1 do
startstate "programs"
  set_program(0, p0, 0);
  set_program(1, p1, swap1);
  set_program(2, p2, swap2);
  set_program(3, p3, swap3);
  reset();
end;
end;

-- One core cycle. The arbiter's choice between two requesting engines is
-- left free (first), which covers both the rotating and the oldest-first
-- arbiter.

ruleset first: engine_t do
rule "cycle"
  !quiet()
==>
var
  flush_valid: boolean;
  flush_tag: message_t;
  start_head: message_t;
  head_done: boolean;
  head_committed: boolean;
  can_commit: boolean;
  free_at_start: array [engine_t] of 0..SLOTS;
  written: array [engine_t] of check_t;
  issued: array [engine_t] of boolean;
  granted: array [engine_t] of boolean;
  drain_found: boolean;
  drain_engine: engine_t;
  drain_slot: slot_t;
  winner: engine_t;
  winner_found: boolean;
  f: field_t;
  k: key_t;
  m: message_t;
  executed: array [engine_t] of boolean;
  alloc: slot_t;
  alloc_found: boolean;
  dispatched: boolean;
begin
  -- Conflict checks of last cycle's writes against the read logs
  flush_valid := false;
  for c: engine_t do
    if check[c].valid then
      for r: message_t do
        if r > check[c].message & message[r].stage = ACTIVE then
          if message[r].logged[check[c].key]
             & (!flush_valid | r < flush_tag) then
            flush_valid := true;
            flush_tag := r;
          end;
        end;
      end;
    end;
    check[c].valid := false;
    undefine check[c].message;
    undefine check[c].key;
  end;

  -- State seen at the start of the cycle
  head_done := false;
  head_committed := false;
  can_commit := false;
  if head_exists() then
    start_head := head();
    head_done := message[start_head].stage = ACTIVE
                 & message[start_head].handed
                 & message[start_head].done_timer = 0;
    head_committed := message[start_head].stage = ACTIVE
                      & message[start_head].committed;
    can_commit := message[start_head].stage = ACTIVE
                  & !message[start_head].committed
                  & !committed_of_earlier(start_head);
  end;
  for c: engine_t do
    executed[c] := false;
    free_at_start[c] := free_entries(c);
    written[c].valid := false;
    issued[c] := false;
    granted[c] := false;
  end;

  -- Cycles 4 and 5: operand register
  if returned.valid then
    m := returned.message;
    f := returned.field;
    if message[m].stage != ACTIVE then
      error "operand for a message not in flight";
    end;
    if message[m].operand_ready[f] then
      error "second operand for one field";
    end;
    message[m].operand_ready[f] := true;
    message[m].operand[f] := returned.value;
  end;

  -- Cycle 3: forward select reads the matched entry now
  if match.valid then
    returned.valid := true;
    returned.message := match.message;
    returned.field := match.field;
    if match.hit then
      returned.value := pending[match.entry_engine][match.entry_slot].value;
    else
      returned.value := match.bank_value;
    end;
  else
    undefine returned;
    returned.valid := false;
  end;

  -- Cycle 2: macro access, and the forward match of a read
  undefine match;
  match.valid := false;
  if bank_input.access = READ_ACCESS then
    m := bank_input.message;
    k := bank_input.key;
    match.valid := true;
    match.message := m;
    match.field := bank_input.field;
    match.bank_value := bank[k];
    forward_match(m, k);
    message[m].logged[k] := true;
  elsif bank_input.access = DRAIN_ACCESS then
    bank[bank_input.key] := bank_input.value;
  end;

  -- Cycle 1: a drain takes the bank ahead of reads
  drain_found := false;
  for c: engine_t do
    for s: slot_t do
      if !drain_found & pending[c][s].state = LIVE then
        if pending[c][s].committed then
          drain_found := true;
          drain_engine := c;
          drain_slot := s;
        end;
      end;
    end;
  end;
  undefine bank_input;
  bank_input.access := IDLE;
  if drain_found then
    bank_input.access := DRAIN_ACCESS;
    bank_input.key := pending[drain_engine][drain_slot].key;
    bank_input.value := pending[drain_engine][drain_slot].value;
    pending[drain_engine][drain_slot].state := DRAINING;
    pending[drain_engine][drain_slot].window := 2;
  else
    winner_found := false;
    if request[first].valid then
      winner_found := true;
      winner := first;
    elsif request[1 - first].valid then
      winner_found := true;
      winner := 1 - first;
    end;
    if winner_found then
      granted[winner] := true;
      bank_input.access := READ_ACCESS;
      bank_input.engine := winner;
      bank_input.message := request[winner].message;
      bank_input.field := request[winner].field;
      bank_input.key := program[request[winner].message][request[winner].field].key;
    end;
  end;

  -- Execution: one field a cycle per engine; a write needs two free entries
  for c: engine_t do
    for n: message_t do
      if !executed[c] & executing(c, n)
         & message[n].next_execute < message[n].next_issue then
        f := message[n].next_execute;
        k := program[n][f].key;
        if (!reads(n, f) | message[n].operand_ready[f])
           & (!writes(n, f) | free_at_start[c] >= 2) then
          if writes(n, f) then
            for s: slot_t do
              if live(c, s) then
                if pending[c][s].owner = n & pending[c][s].key = k then
                  free_entry(c, s);
                end;
              end;
            end;
            alloc_found := false;
            for s: slot_t do
              if !alloc_found & pending[c][s].state = FREE then
                alloc_found := true;
                alloc := s;
              end;
            end;
            if !alloc_found then
              error "no free pending entry";
            end;
            pending[c][alloc].state := LIVE;
            pending[c][alloc].key := k;
            pending[c][alloc].value := written_value(n, f);
            pending[c][alloc].owner := n;
            pending[c][alloc].committed := message[n].committed;
            undefine pending[c][alloc].window;
            written[c].valid := true;
            written[c].message := n;
            written[c].key := k;
          end;
          message[n].next_execute := f + 1;
          executed[c] := true;
          if f = FIELDS - 1 then
            message[n].handed := true;
            message[n].done_timer := 3;
          end;
        end;
      end;
    end;
  end;

  -- Drain window: the entry stays live in the two cycles after its grant
  -- and can be taken again from the third
  for c: engine_t do
    for s: slot_t do
      if pending[c][s].state = DRAINING then
        if pending[c][s].window = 1 then
          free_entry(c, s);
        else
          pending[c][s].window := pending[c][s].window - 1;
        end;
      end;
    end;
  end;

  -- Key issue: one field a cycle; a read waits for a free request register
  -- and for any earlier field of its message that writes its key
  for c: engine_t do
    if request[c].valid & granted[c] then
      request[c].valid := false;
      undefine request[c].message;
      undefine request[c].field;
    end;
    for n: message_t do
      if !issued[c] & issuing(c, n) then
        f := message[n].next_issue;
        k := program[n][f].key;
        if !reads(n, f) then
          message[n].next_issue := f + 1;
          issued[c] := true;
        elsif !request[c].valid
              & !exists g: field_t do
                   g < f & writes(n, g) & program[n][g].key = k
                   & g >= message[n].next_execute
                 endexists then
          request[c].valid := true;
          request[c].message := n;
          request[c].field := f;
          message[n].next_issue := f + 1;
          issued[c] := true;
        end;
      end;
    end;
  end;

  -- Writes are checked in the next cycle
  for c: engine_t do
    if written[c].valid then
      check[c] := written[c];
    end;
  end;

  -- Done three cycles after the record
  for n: message_t do
    if message[n].stage = ACTIVE then
      if message[n].handed & message[n].done_timer > 0 then
        message[n].done_timer := message[n].done_timer - 1;
      end;
    end;
  end;

  -- Retire, or commit, the head
  if !head_exists() then
  elsif head_done & head_committed then
    if check[engine_of(start_head)].valid then
      if check[engine_of(start_head)].message = start_head then
        error "retire with a conflict check outstanding";
      end;
    end;
    message[start_head].stage := RETIRED;
    clear_message(start_head);
  elsif can_commit then
    message[start_head].committed := true;
    for c: engine_t do
      for s: slot_t do
        if live(c, s) then
          if pending[c][s].owner = start_head then
            pending[c][s].committed := true;
          end;
        end;
      end;
    end;
  end;

  -- Dispatch one message a cycle, in order
  dispatched := false;
  for n: message_t do
    if !dispatched & message[n].stage = WAITING then
      dispatched := true;
      if n = 0 | message[n - 1].stage != WAITING then
        if engine_load(engine_of(n)) < 2 then
          dispatch(n);
        end;
      end;
    end;
  end;

  -- Flush from the oldest reader found
  if flush_valid then
    flush_from(flush_tag);
  end;
end;
end;

rule "restart"
  quiet()
==>
begin
  reset();
end;

-- Properties

invariant "data"
  forall m: message_t do
    message[m].stage = RETIRED ->
      forall f: field_t do
        reads(m, f) -> message[m].operand[f] = expected_read(m, f)
      endforall
  endforall;

invariant "final dictionary"
  quiet() -> forall k: key_t do bank[k] = expected_final(k) endforall;

invariant "order"
  forall m: message_t do
    forall n: message_t do
      (n < m & message[m].stage = RETIRED) -> message[n].stage = RETIRED
    endforall
  endforall;

invariant "ownership"
  forall c: engine_t do
    forall s: slot_t do
      live(c, s) ->
        (engine_of(pending[c][s].owner) = c
         & (message[pending[c][s].owner].stage = ACTIVE
            | (message[pending[c][s].owner].stage = RETIRED
               & pending[c][s].committed)))
    endforall
  endforall;

invariant "one uncommitted entry per message and key"
  forall c: engine_t do
    forall s: slot_t do
      forall t: slot_t do
        (s != t & live(c, s) & live(c, t)
         & pending[c][s].owner = pending[c][t].owner
         & pending[c][s].key = pending[c][t].key)
        -> (pending[c][s].committed & pending[c][t].committed)
      endforall
    endforall
  endforall;

liveness "all retire"
  quiet();
