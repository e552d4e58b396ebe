-- Dictionary speculation protocol of the decoder partition, one event at a time

const
  ENGINES: 2;
  KEYS: 2;
  MESSAGES: 3;
  FIELDS: 2;
  ENTRIES_PER_ENGINE: 3;
  VALUES: MESSAGES * FIELDS + 1;

type
  engine_t: 0..ENGINES - 1;
  key_t: 0..KEYS - 1;
  message_t: 0..MESSAGES - 1;
  field_t: 0..FIELDS - 1;
  value_t: 0..VALUES - 1;
  count_t: 0..ENTRIES_PER_ENGINE;

  -- read: absent copy that is recorded; write: present copy;
  -- update: absent increment or delta, which reads and then writes its key
  kind_t: enum { READ, WRITE, UPDATE };

  field_program_t: record
    kind: kind_t;
    key: key_t;
  end;

  stage_t: enum { WAITING, ACTIVE, RETIRED };

  message_state_t: record
    stage: stage_t;
    next_read: 0..FIELDS;
    next_execute: 0..FIELDS;
    read_value: array [field_t] of value_t;
    logged: array [key_t] of boolean;
    check_pending: array [key_t] of boolean;
    committed: boolean;
  end;

  entry_t: record
    live: boolean;
    value: value_t;
    committed: boolean;
  end;

var
  program: array [message_t] of array [field_t] of field_program_t;
  message: array [message_t] of message_state_t;
  pending: array [message_t] of array [key_t] of entry_t;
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

-- Reference: the messages one at a time, in order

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

-- Queries on the messages in flight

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

function used_entries(e: engine_t): count_t;
var
  used: count_t;
begin
  used := 0;
  for m: message_t do
    if engine_of(m) = e then
      for k: key_t do
        if pending[m][k].live then
          if used = ENTRIES_PER_ENGINE then
            error "pending partition overflow";
          end;
          used := used + 1;
        end;
      end;
    end;
  end;
  return used;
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

function executed(m: message_t): boolean;
begin
  return message[m].stage = ACTIVE & message[m].next_execute = FIELDS;
end;

function checks_clear(m: message_t): boolean;
begin
  return forall k: key_t do !message[m].check_pending[k] endforall;
end;

-- Every older message has retired, or has made its last access, seen its
-- checks through and committed
function older_quiet(m: message_t): boolean;
begin
  return forall n: message_t do
           n < m -> (message[n].stage = RETIRED
                     | (executed(n) & checks_clear(n) & message[n].committed))
         endforall;
end;

function older_committed_left(m: message_t): boolean;
begin
  return exists n: message_t do
           n < m & exists k: key_t do pending[n][k].live endexists
         endexists;
end;

-- Forward match: the youngest live entry of the key written by the reader
-- or an older message, where a committed entry counts as older than every
-- message in flight, else the bank
function forward(m: message_t; k: key_t): value_t;
var
  found: boolean;
  found_committed: boolean;
  value: value_t;
begin
  found := false;
  found_committed := false;
  value := bank[k];
  for n: message_t do
    if pending[n][k].live then
      if pending[n][k].committed then
        if found_committed then
          error "two committed entries of one key";
        end;
        found_committed := true;
        if !found then
          value := pending[n][k].value;
        end;
      elsif n <= m then
        if message[n].stage != ACTIVE then
          error "uncommitted entry of a message not in flight";
        end;
        found := true;
        value := pending[n][k].value;
      end;
    end;
  end;
  return value;
end;

procedure flush_from(r: message_t);
begin
  if r = head() then
    error "flush of the oldest message";
  end;
  for n: message_t do
    if n >= r & message[n].stage != WAITING then
      if message[n].stage != ACTIVE then
        error "flush of a retired message";
      end;
      message[n].stage := WAITING;
      undefine message[n].next_read;
      undefine message[n].next_execute;
      undefine message[n].read_value;
      undefine message[n].logged;
      undefine message[n].check_pending;
      undefine message[n].committed;
      for k: key_t do
        if pending[n][k].live & pending[n][k].committed then
          error "flush of a committed entry";
        end;
        pending[n][k].live := false;
        undefine pending[n][k].value;
        undefine pending[n][k].committed;
      end;
    end;
  end;
end;

-- Programs

-- Programs, with key a = 0 and b = 1 or the other way round (swap):
-- 0 read a, read b        4 update a, update b
-- 1 write a, read a       5 update a, write b
-- 2 read a, write a       6 read b, update a
-- 3 write a, write a      7 update a, update a
const
  PROGRAMS: 8;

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

-- Message 0 keeps key a = 0, because the two keys are interchangeable
ruleset p0: 0..PROGRAMS - 1; p1: 0..PROGRAMS - 1; p2: 0..PROGRAMS - 1;
        swap1: 0..1; swap2: 0..1 do
startstate "programs"
  set_program(0, p0, 0);
  set_program(1, p1, swap1);
  set_program(2, p2, swap2);
  for m: message_t do
    message[m].stage := WAITING;
    for k: key_t do
      pending[m][k].live := false;
    end;
  end;
  for k: key_t do
    bank[k] := 0;
  end;
end;
end;

-- Dispatch in order

ruleset m: message_t do
rule "dispatch"
  message[m].stage = WAITING
  & (m = 0 | message[m - 1].stage != WAITING)
  & engine_load(engine_of(m)) < 2
==>
begin
  message[m].stage := ACTIVE;
  message[m].next_read := 0;
  message[m].next_execute := 0;
  message[m].committed := false;
  for f: field_t do
    message[m].read_value[f] := 0;
  end;
  for k: key_t do
    message[m].logged[k] := false;
    message[m].check_pending[k] := false;
  end;
end;
end;

-- Key issue and forward match

function read_held(m: message_t): boolean;
var
  f: field_t;
begin
  f := message[m].next_read;
  return reads(m, f)
         & exists g: field_t do
             g < f & writes(m, g) & program[m][g].key = program[m][f].key
             & g >= message[m].next_execute
           endexists;
end;

ruleset m: message_t do
rule "read"
  message[m].stage = ACTIVE
  & message[m].next_read < FIELDS
  & !exists n: message_t do
       n < m & engine_of(n) = engine_of(m)
       & message[n].stage = ACTIVE & message[n].next_read < FIELDS
     endexists
  & !read_held(m)
==>
var
  f: field_t;
  k: key_t;
begin
  f := message[m].next_read;
  k := program[m][f].key;
  if reads(m, f) then
    message[m].read_value[f] := forward(m, k);
    message[m].logged[k] := true;
  end;
  message[m].next_read := f + 1;
end;
end;

-- Execution: one field at a time, writes into the engine's partition

ruleset m: message_t do
rule "execute"
  message[m].stage = ACTIVE
  & message[m].next_execute < message[m].next_read
  & !exists n: message_t do
       n < m & engine_of(n) = engine_of(m) & message[n].stage = ACTIVE
       & message[n].next_execute < FIELDS
     endexists
  & (!writes(m, message[m].next_execute)
     | ENTRIES_PER_ENGINE - used_entries(engine_of(m)) >= 2)
==>
var
  f: field_t;
  k: key_t;
begin
  f := message[m].next_execute;
  k := program[m][f].key;
  if writes(m, f) then
    pending[m][k].live := true;
    pending[m][k].value := written_value(m, f);
    pending[m][k].committed := message[m].committed;
    message[m].check_pending[k] := true;
  end;
  message[m].next_execute := f + 1;
end;
end;

-- Conflict check against the read logs of younger messages

ruleset m: message_t; k: key_t do
rule "check"
  message[m].stage = ACTIVE & message[m].check_pending[k]
==>
var
  flushed: boolean;
begin
  message[m].check_pending[k] := false;
  flushed := false;
  for r: message_t do
    if !flushed & r > m & message[r].stage = ACTIVE then
      if message[r].logged[k] then
        flush_from(r);
        flushed := true;
      end;
    end;
  end;
end;
end;

-- Commit, drain and retire

ruleset m: message_t do
rule "commit"
  head_exists() & older_quiet(m)
  & message[m].stage = ACTIVE & !message[m].committed
  & !older_committed_left(m)
==>
begin
  cover "a message commits before it is the head" m != head();
  message[m].committed := true;
  for k: key_t do
    if pending[m][k].live then
      pending[m][k].committed := true;
    end;
  end;
end;
end;

ruleset m: message_t; k: key_t do
rule "drain"
  pending[m][k].live & pending[m][k].committed
==>
begin
  bank[k] := pending[m][k].value;
  pending[m][k].live := false;
  undefine pending[m][k].value;
  undefine pending[m][k].committed;
end;
end;

ruleset m: message_t do
rule "retire"
  head_exists() & m = head()
  & executed(m) & checks_clear(m) & message[m].committed
==>
begin
  message[m].stage := RETIRED;
  undefine message[m].next_read;
  undefine message[m].next_execute;
  undefine message[m].logged;
  undefine message[m].check_pending;
  undefine message[m].committed;
end;
end;

rule "idle"
  !head_exists()
  & forall m: message_t do
      forall k: key_t do !pending[m][k].live endforall
    endforall
==>
begin
end;

-- Properties

invariant "data"
  forall m: message_t do
    message[m].stage = RETIRED ->
      forall f: field_t do
        reads(m, f) -> message[m].read_value[f] = expected_read(m, f)
      endforall
  endforall;

invariant "final dictionary"
  (!head_exists()
   & forall m: message_t do
       forall k: key_t do !pending[m][k].live endforall
     endforall)
  -> forall k: key_t do bank[k] = expected_final(k) endforall;

invariant "order"
  forall m: message_t do
    forall n: message_t do
      (n < m & message[m].stage = RETIRED) -> message[n].stage = RETIRED
    endforall
  endforall;

invariant "ownership"
  forall m: message_t do
    forall k: key_t do
      pending[m][k].live ->
        (message[m].stage = ACTIVE
         | (message[m].stage = RETIRED & pending[m][k].committed))
    endforall
  endforall;

invariant "one committed entry per key"
  forall k: key_t do
    forall m: message_t do
      forall n: message_t do
        (m != n & pending[m][k].live & pending[n][k].live)
        -> !(pending[m][k].committed & pending[n][k].committed)
      endforall
    endforall
  endforall;

invariant "committed only behind quiet messages"
  forall m: message_t do
    (message[m].stage = ACTIVE & message[m].committed) -> older_quiet(m)
  endforall;

liveness "all retire"
  !head_exists();
