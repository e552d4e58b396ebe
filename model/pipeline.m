-- Ordering unit, crossbar and operand pipeline of the decoder partition, one core cycle per step

const
  ENGINES: 2;
  TAGS: 2 * ENGINES;
  MESSAGES: 5;
  FIELDS: 2;
  KEYS: 2;
  BANKS: 2;
  ENTRIES: 3;
  LOG_DEPTH: 1;
  PROGRAMS: 10;
  FIRST_PROGRAMS: 8;
  SWAPS: 2;
  VALUES: MESSAGES * FIELDS + 1;

  -- A rule left out on purpose, for the runs that must fail (0: none)
  BROKEN: 0;

type
  engine_t: 0..ENGINES - 1;
  tag_t: 0..TAGS - 1;
  tag_count_t: 0..TAGS;
  sequence_t: 0..MESSAGES - 1;
  sequence_count_t: 0..MESSAGES;
  field_t: 0..FIELDS - 1;
  field_count_t: 0..FIELDS;
  key_t: 0..KEYS - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..ENTRIES - 1;
  slot_count_t: 0..ENTRIES;
  log_slot_t: 0..LOG_DEPTH - 1;
  value_t: 0..VALUES - 1;
  window_t: 0..2;
  advance_t: 0..2;

  kind_t: enum { READ, WRITE, UPDATE, NONE };

  field_program_t: record
    kind: kind_t;
    key: key_t;
  end;

  -- Engine side of a tag
  message_t: record
    valid: boolean;
    next_issue: field_count_t;
    next_pop: field_count_t;
    operand_ready: array [field_t] of boolean;
    operand: array [field_t] of value_t;
  end;

  read_log_t: record
    used: 0..LOG_DEPTH;
    key: array [log_slot_t] of key_t;
    overflow: boolean;
  end;

  -- Ordering unit side of a tag; sequence is the checker's own count
  tag_state_t: record
    in_flight: boolean;
    done: boolean;
    log: read_log_t;
    sequence: sequence_t;
  end;

  entry_t: record
    pending: boolean;
    matchable: boolean;
    settled: boolean;
    window: window_t;
    upper: boolean;
    key: key_t;
    value: value_t;
  end;

  buffer_t: record
    entry: array [slot_t] of entry_t;
    head_slot: slot_t;
    offer_slot: slot_t;
    tail_slot: slot_t;
    used: slot_count_t;
    leaving: array [0..1] of advance_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    field: field_t;
  end;

  -- Crossbar match register (c2)
  match_t: record
    valid: boolean;
    tag: tag_t;
    field: field_t;
    key: key_t;
  end;

  -- Forward select register (c3)
  select_t: record
    valid: boolean;
    tag: tag_t;
    field: field_t;
    hit: boolean;
    engine: engine_t;
    slot: slot_t;
    bank_value: value_t;
  end;

  -- Return crossbar (c4) and operand port (c5)
  return_t: record
    valid: boolean;
    tag: tag_t;
    field: field_t;
    value: value_t;
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    key: key_t;
    value: value_t;
  end;

  check_t: record
    valid: boolean;
    tag: tag_t;
    key: key_t;
  end;

  done_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  program: array [sequence_t] of array [field_t] of field_program_t;
  shared_bank: boolean;

  -- Prefix pass
  next_sequence: sequence_count_t;

  -- Ordering unit
  tag_state: array [tag_t] of tag_state_t;
  head: tag_t;
  tail: tag_t;
  commit_tag: tag_t;
  committing: boolean;
  quiet_cycles: 0..3;
  retire_valid: boolean;
  flush_valid: boolean;
  flush_tag: tag_t;
  flush_mask: array [tag_t] of boolean;
  conflict: array [tag_t] of boolean;
  check: array [engine_t] of check_t;
  done_stage: array [0..1] of array [engine_t] of done_t;
  buffer: array [engine_t] of buffer_t;

  -- Engines
  message: array [tag_t] of message_t;
  request: array [engine_t] of stage_t;
  execute: array [engine_t] of stage_t;
  write: array [engine_t] of write_t;
  done_out: array [engine_t] of done_t;

  -- Crossbar
  match: array [engine_t] of match_t;
  selected: array [engine_t] of select_t;
  returned: array [engine_t] of return_t;
  operand_port: array [engine_t] of return_t;
  bank: array [key_t] of value_t;

  retired: sequence_count_t;

-- Programs and the sequential run

function field_kind(t: tag_t; f: field_t): kind_t;
begin
  return program[tag_state[t].sequence][f].kind;
end;

function field_key(t: tag_t; f: field_t): key_t;
begin
  return program[tag_state[t].sequence][f].key;
end;

function reads(t: tag_t; f: field_t): boolean;
begin
  return field_kind(t, f) = READ | field_kind(t, f) = UPDATE;
end;

function writes(t: tag_t; f: field_t): boolean;
begin
  return field_kind(t, f) = WRITE | field_kind(t, f) = UPDATE;
end;

function written_value(m: sequence_t; f: field_t): value_t;
begin
  return m * FIELDS + f + 1;
end;

function expected_read(m: sequence_t; f: field_t): value_t;
var
  dictionary: array [key_t] of value_t;
  result: value_t;
begin
  for k: key_t do
    dictionary[k] := 0;
  end;
  result := 0;
  for n: sequence_t do
    for g: field_t do
      if n = m & g = f then
        result := dictionary[program[n][g].key];
      end;
      if program[n][g].kind = WRITE | program[n][g].kind = UPDATE then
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
  for n: sequence_t do
    for g: field_t do
      if (program[n][g].kind = WRITE | program[n][g].kind = UPDATE) & program[n][g].key = k then
        value := written_value(n, g);
      end;
    end;
  end;
  return value;
end;

-- Tags and banks

function age(t: tag_t): tag_t;
begin
  return (t + TAGS - head) % TAGS;
end;

function engine_of(t: tag_t): engine_t;
begin
  return t % ENGINES;
end;

function entry_tag(e: engine_t; s: slot_t): tag_t;
begin
  if buffer[e].entry[s].upper then
    return e + ENGINES;
  else
    return e;
  end;
end;

function bank_of(k: key_t): bank_t;
begin
  if shared_bank then
    return 0;
  else
    return k % BANKS;
  end;
end;

function tags_used(): tag_count_t;
var
  count: tag_count_t;
begin
  count := 0;
  for t: tag_t do
    if tag_state[t].in_flight then
      count := count + 1;
    end;
  end;
  if retire_valid then
    count := count + 1;
  end;
  return count;
end;

function log_hit(t: tag_t; k: key_t): boolean;
begin
  if tag_state[t].log.overflow & BROKEN != 3 then
    return true;
  end;
  for s: log_slot_t do
    if s < tag_state[t].log.used then
      if tag_state[t].log.key[s] = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Oldest tag of an engine with a field to issue, or to pop
function issuing_found(e: engine_t; var found: tag_t): boolean;
var
  any: boolean;
begin
  any := false;
  for t: tag_t do
    if engine_of(t) = e & message[t].valid then
      if message[t].next_issue < FIELDS then
        if !any | age(t) < age(found) then
          any := true;
          found := t;
        end;
      end;
    end;
  end;
  return any;
end;

function popping_found(e: engine_t; var found: tag_t): boolean;
var
  any: boolean;
begin
  any := false;
  for t: tag_t do
    if engine_of(t) = e & message[t].valid then
      if message[t].next_pop < FIELDS then
        if !any | age(t) < age(found) then
          any := true;
          found := t;
        end;
      end;
    end;
  end;
  return any;
end;

-- Hold: an earlier field of the message that writes the key has not left
-- the second execution stage
function held(t: tag_t; f: field_t): boolean;
begin
  if BROKEN = 4 then
    return false;
  end;
  return exists g: field_t do
           g < f & writes(t, g) & field_key(t, g) = field_key(t, f)
           & (g >= message[t].next_pop
              | (execute[engine_of(t)].valid & execute[engine_of(t)].tag = t
                 & execute[engine_of(t)].field = g)
              | ((BROKEN = 9 | BROKEN = 12) & !tag_state[t].done))
         endexists;
end;

-- Dictionary accesses still ahead of a message: fields not issued, issued
-- fields still queued (a read leaves the queue only with its operand), or a
-- write in the second stage
function access_left(t: tag_t): boolean;
begin
  if !message[t].valid then
    return false;
  end;
  return message[t].next_issue < FIELDS
         | (exists g: field_t do
              g >= message[t].next_pop & g < message[t].next_issue
              & (writes(t, g) | (reads(t, g) & BROKEN != 23))
            endexists)
         | (execute[engine_of(t)].valid & execute[engine_of(t)].tag = t
            & writes(t, execute[engine_of(t)].field));
end;

function in_window(e: engine_t; s: slot_t): boolean;
begin
  return (s + ENTRIES - buffer[e].head_slot) % ENTRIES < buffer[e].used;
end;

function selected_anywhere(e: engine_t; s: slot_t): boolean;
begin
  return exists r: engine_t do
           selected[r].valid & selected[r].hit
           & selected[r].engine = e & selected[r].slot = s
         endexists;
end;

function quiet(): boolean;
begin
  return retired = MESSAGES
         & forall e: engine_t do buffer[e].used = 0 endforall;
end;

-- Forward match (c2): the youngest uncommitted entry of the key whose tag
-- is the reader's or older, else a committed entry by the drain window's
-- priority
procedure forward_match(reader: tag_t; k: key_t; var hit: boolean;
                        var found_engine: engine_t; var found_slot: slot_t);
var
  open_found: boolean;
  best_age: tag_t;
  waiting_found: boolean;
  latest_found: boolean;
  picks: 0..ENGINES * ENTRIES;
  pick: boolean;
begin
  open_found := false;
  waiting_found := false;
  latest_found := false;
  for e: engine_t do
    for s: slot_t do
      if buffer[e].entry[s].matchable then
        if buffer[e].entry[s].key = k then
          if buffer[e].entry[s].settled then
            if buffer[e].entry[s].window = 0 then
              waiting_found := true;
            elsif buffer[e].entry[s].window = 2 then
              latest_found := true;
            end;
          elsif age(entry_tag(e, s)) <= age(reader) then
            if !open_found | age(entry_tag(e, s)) > best_age then
              open_found := true;
              best_age := age(entry_tag(e, s));
            end;
          end;
        end;
      end;
    end;
  end;

  picks := 0;
  for e: engine_t do
    for s: slot_t do
      pick := false;
      if buffer[e].entry[s].matchable then
        if buffer[e].entry[s].key = k then
          if buffer[e].entry[s].settled then
            pick := !open_found
                    & (buffer[e].entry[s].window = 0
                       | (!waiting_found
                          & (buffer[e].entry[s].window = 2 | !latest_found)));
          else
            pick := open_found
                    & (age(entry_tag(e, s)) = best_age
                       | (BROKEN = 17 & age(entry_tag(e, s)) <= age(reader)));
          end;
        end;
      end;
      if pick then
        picks := picks + 1;
        found_engine := e;
        found_slot := s;
      end;
    end;
  end;
  if picks > 1 then
    error "forward select picks two entries";
  end;
  hit := picks = 1;
end;

-- Start state

procedure set_field(m: sequence_t; f: field_t; kind: kind_t; key: key_t);
begin
  program[m][f].kind := kind;
  program[m][f].key := key;
end;

-- Programs, with key a = 0 and b = 1 or the other way round (swap):
-- 0 read a, read b        4 update a, update b
-- 1 write a, read a       5 update a, write b
-- 2 read a, write a       6 read b, update a
-- 3 write a, write a      7 update a, update a
-- 8 write a, none         9 read a, none
procedure set_program(m: sequence_t; p: 0..PROGRAMS - 1; swap: 0..1);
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
    case 7: set_field(m, 0, UPDATE, a); set_field(m, 1, UPDATE, a);
    case 8: set_field(m, 0, WRITE, a); set_field(m, 1, NONE, b);
    else set_field(m, 0, READ, a); set_field(m, 1, NONE, b);
  end;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tag_state[t];
  tag_state[t].in_flight := false;
  undefine message[t];
  message[t].valid := false;
end;

procedure free_entry(e: engine_t; s: slot_t);
begin
  undefine buffer[e].entry[s];
  buffer[e].entry[s].pending := false;
  buffer[e].entry[s].matchable := false;
  buffer[e].entry[s].settled := false;
  buffer[e].entry[s].window := 0;
end;

procedure reset();
begin
  next_sequence := 0;
  retired := 0;
  head := 0;
  tail := 0;
  commit_tag := 0;
  committing := false;
  quiet_cycles := 0;
  retire_valid := false;
  flush_valid := false;
  undefine flush_tag;
  for t: tag_t do
    clear_tag(t);
    flush_mask[t] := false;
    conflict[t] := false;
  end;
  for e: engine_t do
    for s: slot_t do
      free_entry(e, s);
    end;
    buffer[e].head_slot := 0;
    buffer[e].offer_slot := 0;
    buffer[e].tail_slot := 0;
    buffer[e].used := 0;
    buffer[e].leaving[0] := 0;
    buffer[e].leaving[1] := 0;
    undefine check[e];
    check[e].valid := false;
    for d: 0..1 do
      undefine done_stage[d][e];
      done_stage[d][e].valid := false;
    end;
    undefine request[e];
    request[e].valid := false;
    undefine execute[e];
    execute[e].valid := false;
    undefine write[e];
    write[e].valid := false;
    undefine done_out[e];
    done_out[e].valid := false;
    undefine match[e];
    match[e].valid := false;
    undefine selected[e];
    selected[e].valid := false;
    undefine returned[e];
    returned[e].valid := false;
    undefine operand_port[e];
    operand_port[e].valid := false;
  end;
  for k: key_t do
    bank[k] := 0;
  end;
end;

-- Message 0 keeps key a = 0, because the two keys are interchangeable, and
-- message 3 does too, to keep the run short. The last message reuses tag 0
-- and writes and then reads key 0.
ruleset p0: 0..FIRST_PROGRAMS - 1; p1: 0..PROGRAMS - 1; p2: 0..FIRST_PROGRAMS - 1;
        p3: 0..FIRST_PROGRAMS - 1; swap1: 0..SWAPS - 1; swap2: 0..SWAPS - 1;
        one_bank: boolean do
startstate "programs"
  set_program(0, p0, 0);
  set_program(1, p1, swap1);
  set_program(2, p2, swap2);
  set_program(3, p3, 0);
  set_program(4, 1, 0);
  shared_bank := one_bank;
  reset();
end;
end;

-- One core cycle. Every value on the right is the register's value at the
-- start of the cycle. Where two engines request one bank, the arbiter's
-- choice is left free (first), which covers the rotating arbiter and any
-- other.

ruleset first: engine_t do
rule "cycle"
  !quiet()
==>
var
  flushed: array [tag_t] of boolean;
  live: array [tag_t] of boolean;
  dropping: array [engine_t] of boolean;
  retire: boolean;
  head_committed: boolean;
  commit_following: tag_t;
  commit_pass: boolean;
  commit_quiet: boolean;
  dispatch: boolean;
  in_flight_next: array [tag_t] of boolean;

  -- Drain offer
  commit_now: array [engine_t] of array [slot_t] of boolean;
  first_slot: array [engine_t] of slot_t;
  second_slot: array [engine_t] of slot_t;
  first_ready: array [engine_t] of boolean;
  first_dead: array [engine_t] of boolean;
  second_ready: array [engine_t] of boolean;
  second_dead: array [engine_t] of boolean;
  offer_second: array [engine_t] of boolean;
  offer_chosen: array [engine_t] of boolean;
  drain_any: boolean;
  offering: 0..ENGINES;
  drain_valid: array [bank_t] of boolean;
  drain_key: array [bank_t] of key_t;
  drain_value: array [bank_t] of value_t;
  drain_grant: array [bank_t] of boolean;
  pass_first: array [engine_t] of boolean;
  pass_second: array [engine_t] of boolean;
  advance: array [engine_t] of advance_t;

  -- Arbitration
  wants: array [engine_t] of boolean;
  wanted_bank: array [engine_t] of bank_t;
  grant: array [engine_t] of boolean;
  read_granted: array [bank_t] of boolean;

  -- Engines
  issue_found: boolean;
  issue_tag: tag_t;
  issue: array [engine_t] of boolean;
  issue_at: array [engine_t] of tag_t;
  request_keep: array [engine_t] of boolean;
  pop_found: boolean;
  pop_tag: tag_t;
  pop: array [engine_t] of boolean;
  pop_at: array [engine_t] of tag_t;
  fire: array [engine_t] of boolean;
  killed: array [engine_t] of boolean;
  take: array [engine_t] of boolean;

  -- Writes, checks and flush
  accept: array [engine_t] of boolean;
  commit_write: array [engine_t] of boolean;
  younger_hit: array [tag_t] of boolean;
  victim_found: boolean;
  victim: tag_t;
  tail_next: tag_t;
  rewind: boolean;
  rewind_sequence: sequence_t;
  done_set: array [tag_t] of boolean;
  undrained_left: boolean;

  -- Entry next state
  supersede: boolean;
  passed: boolean;
  dropped: boolean;
  dropped_count: array [engine_t] of slot_count_t;
  entry_next: entry_t;
  buffer_next: array [engine_t] of buffer_t;
  new_slot: slot_t;

  -- Crossbar next state
  match_next: array [engine_t] of match_t;
  selected_next: array [engine_t] of select_t;
  hit: boolean;
  found_engine: engine_t;
  found_slot: slot_t;
  t: tag_t;
  f: field_t;
  k: key_t;
  b: bank_t;
begin
  -- Tags dropped, retired and dispatched
  for u: tag_t do
    flushed[u] := flush_valid & flush_mask[u];
    live[u] := tag_state[u].in_flight & !flushed[u];
    if flushed[u] & tag_state[u].in_flight & u = head then
      error "flush of the oldest message";
    end;
    if flushed[u] & tag_state[u].in_flight
       & (age(u) < age(commit_tag) | (u = commit_tag & committing)) then
      error "flush of a committed message";
    end;
  end;
  for e: engine_t do
    dropping[e] := exists u: tag_t do
                     engine_of(u) = e & message[u].valid & flushed[u]
                   endexists;
  end;
  rewind := flush_valid;
  if flush_valid then
    if !tag_state[flush_tag].in_flight then
      error "flush of a tag that is not in flight";
    end;
    rewind_sequence := tag_state[flush_tag].sequence;
    if BROKEN = 15 & rewind_sequence < MESSAGES - 1 then
      rewind_sequence := rewind_sequence + 1;
    end;
  end;
  -- The commit never falls behind the head, so a head that is not the
  -- committing message has committed already
  head_committed := committing | commit_tag != head;
  retire := tag_state[head].in_flight & tag_state[head].done & head_committed;
  commit_following := (commit_tag + 1) % TAGS;
  commit_quiet := live[commit_tag] & !access_left(commit_tag);
  commit_pass := committing
                 & ((retire & head = commit_tag)
                    | ((quiet_cycles = 3 | (BROKEN = 22 & commit_quiet))
                       & live[commit_following] & commit_following != head));
  cover "a message commits before it is the head"
    commit_pass & !(retire & head = commit_tag);
  cover "a flush" flush_valid;
  dispatch := !flush_valid & next_sequence < MESSAGES & (tags_used() < TAGS | BROKEN = 18);
  cover "a tag given out a second time" dispatch & next_sequence >= TAGS;
  for u: tag_t do
    in_flight_next[u] := (live[u] & !(retire & u = head)) | (dispatch & u = tail);
  end;

  -- Drain offer: the entry at the offer pointer and the one after it
  for e: engine_t do
    for s: slot_t do
      commit_now[e][s] := committing & buffer[e].entry[s].pending
                          & entry_tag(e, s) = commit_tag;
    end;
    first_slot[e] := buffer[e].offer_slot;
    second_slot[e] := (buffer[e].offer_slot + 1) % ENTRIES;
    alias x: buffer[e].entry[first_slot[e]] do
      first_ready[e] := x.pending & x.matchable
                        & (x.settled | commit_now[e][first_slot[e]] | BROKEN = 7);
      first_dead[e] := x.pending & !x.matchable;
    end;
    alias x: buffer[e].entry[second_slot[e]] do
      second_ready[e] := x.pending & x.matchable
                         & (x.settled | commit_now[e][second_slot[e]] | BROKEN = 7);
      second_dead[e] := x.pending & !x.matchable;
    end;
    offer_second[e] := second_ready[e]
                       & (first_dead[e]
                          | (first_ready[e]
                             & (BROKEN = 6
                                | bank_of(buffer[e].entry[first_slot[e]].key)
                                  != bank_of(buffer[e].entry[second_slot[e]].key))));
  end;

  -- Drain ports, the lower engine first
  drain_any := false;
  offering := 0;
  for c: bank_t do
    drain_valid[c] := false;
  end;
  for e: engine_t do
    offer_chosen[e] := (first_ready[e] | offer_second[e]) & !drain_any;
    if first_ready[e] | offer_second[e] then
      drain_any := true;
      offering := offering + 1;
    end;
    if offer_chosen[e] then
      if first_ready[e] then
        b := bank_of(buffer[e].entry[first_slot[e]].key);
        drain_valid[b] := true;
        drain_key[b] := buffer[e].entry[first_slot[e]].key;
        drain_value[b] := buffer[e].entry[first_slot[e]].value;
      end;
      if offer_second[e] then
        b := bank_of(buffer[e].entry[second_slot[e]].key);
        if drain_valid[b] then
          error "two drains into one bank";
        end;
        drain_valid[b] := BROKEN != 5 | !first_ready[e];
        drain_key[b] := buffer[e].entry[second_slot[e]].key;
        drain_value[b] := buffer[e].entry[second_slot[e]].value;
      end;
    end;
  end;
  if offering > 1 then
    error "two engines offer drains";
  end;

  -- Bank arbiters: a drain blocks its bank's reads
  for e: engine_t do
    wants[e] := request[e].valid;
    if wants[e] then
      wanted_bank[e] := bank_of(field_key(request[e].tag, request[e].field));
    end;
    grant[e] := false;
  end;
  for c: bank_t do
    read_granted[c] := false;
    if !drain_valid[c] | BROKEN = 1 then
      if wants[first] & wanted_bank[first] = c then
        grant[first] := true;
        read_granted[c] := true;
      elsif wants[1 - first] & wanted_bank[1 - first] = c then
        grant[1 - first] := true;
        read_granted[c] := true;
      end;
    end;
    drain_grant[c] := drain_valid[c] & !read_granted[c];
    if drain_valid[c] & !drain_grant[c] then
      error "a drain waits behind a read";
    end;
  end;

  -- Entries passed by the drain, and the bank writes
  cover "two drains in one cycle"
    forall c: bank_t do drain_grant[c] endforall;
  cover "a second entry waits for its bank"
    exists e: engine_t do
      first_ready[e] & second_ready[e] & !offer_second[e]
    endexists;
  for e: engine_t do
    pass_first[e] := first_dead[e]
                     | (offer_chosen[e] & first_ready[e]
                        & drain_grant[bank_of(buffer[e].entry[first_slot[e]].key)]);
    pass_second[e] := pass_first[e]
                      & (second_dead[e]
                         | (offer_chosen[e] & offer_second[e] & BROKEN != 16
                            & (drain_grant[bank_of(buffer[e].entry[second_slot[e]].key)]
                               | BROKEN = 5)));
    cover "a superseded entry passed over" pass_first[e] & first_dead[e];
    advance[e] := 0;
    if pass_first[e] then
      advance[e] := 1;
      if pass_second[e] then
        advance[e] := 2;
      end;
    end;
  end;

  -- Forward match and bank read (c2)
  for r: engine_t do
    undefine selected_next[r];
    selected_next[r].valid := false;
    if match[r].valid then
      forward_match(match[r].tag, match[r].key, hit, found_engine, found_slot);
      if !flushed[match[r].tag] then
        selected_next[r].valid := true;
        selected_next[r].tag := match[r].tag;
        selected_next[r].field := match[r].field;
        selected_next[r].hit := hit;
        if hit then
          cover "a read forwarded from an entry in its drain window"
            buffer[found_engine].entry[found_slot].window != 0;
          cover "a read forwarded from a committed entry that waits"
            buffer[found_engine].entry[found_slot].settled
            & buffer[found_engine].entry[found_slot].window = 0;
          selected_next[r].engine := found_engine;
          selected_next[r].slot := found_slot;
        else
          selected_next[r].bank_value := bank[match[r].key];
        end;
      end;
    end;
  end;

  -- Operand port (c5) into the engine's operand slot
  for e: engine_t do
    take[e] := false;
    if operand_port[e].valid then
      t := operand_port[e].tag;
      f := operand_port[e].field;
      if !message[t].valid then
        error "operand for a message that its engine does not hold";
      end;
      if !flushed[t] then
        if message[t].operand_ready[f] then
          error "second operand for one field";
        end;
        take[e] := true;
      end;
    end;
  end;

  -- Second execution stage: fire, or wait for two free entries
  for e: engine_t do
    fire[e] := false;
    killed[e] := false;
    if execute[e].valid then
      t := execute[e].tag;
      killed[e] := flushed[t];
      cover "a write waits for two free entries"
        !killed[e] & writes(t, execute[e].field) & buffer[e].used + 2 > ENTRIES;
      fire[e] := !killed[e]
                 & (!writes(t, execute[e].field)
                    | buffer[e].used + 2 <= ENTRIES
                    | (BROKEN = 8 & buffer[e].used + 1 <= ENTRIES));
    end;
  end;

  -- Field queue head into the second stage
  for e: engine_t do
    pop[e] := false;
    if !dropping[e] then
      pop_found := popping_found(e, pop_tag);
      if pop_found then
        f := message[pop_tag].next_pop;
        if f < message[pop_tag].next_issue
           & (!reads(pop_tag, f) | message[pop_tag].operand_ready[f])
           & (!execute[e].valid | fire[e]) then
          pop[e] := true;
          pop_at[e] := pop_tag;
        end;
      end;
    end;
  end;

  -- Key issue: a read needs the request register free or granted
  for e: engine_t do
    request_keep[e] := request[e].valid & !grant[e] & !flushed[request[e].tag];
    issue[e] := false;
    if !dropping[e] then
      issue_found := issuing_found(e, issue_tag);
      if issue_found then
        f := message[issue_tag].next_issue;
        if !reads(issue_tag, f) then
          issue[e] := true;
        elsif !request_keep[e] & !held(issue_tag, f) then
          issue[e] := true;
        end;
        cover "a key held for its message's earlier write"
          reads(issue_tag, f) & held(issue_tag, f);
        issue_at[e] := issue_tag;
      end;
    end;
  end;

  -- Conflict check of last cycle's writes against the read logs
  for u: tag_t do
    younger_hit[u] := false;
  end;
  for e: engine_t do
    if check[e].valid then
      if live[check[e].tag] then
        for u: tag_t do
          if live[u] & age(u) > age(check[e].tag) & log_hit(u, check[e].key) then
            cover "a conflict found through a full read log"
              !exists s: log_slot_t do
                 s < tag_state[u].log.used & tag_state[u].log.key[s] = check[e].key
               endexists;
            younger_hit[u] := true;
          end;
        end;
      end;
    end;
  end;

  -- Victim: the oldest conflicting tag still in flight; the tail goes too
  if flush_valid then
    tail_next := flush_tag;
  elsif dispatch then
    tail_next := (tail + 1) % TAGS;
  else
    tail_next := tail;
  end;
  victim_found := false;
  for u: tag_t do
    if conflict[u] & in_flight_next[u] then
      if !victim_found | age(u) < age(victim) then
        victim_found := true;
        victim := u;
      end;
    end;
  end;

  -- Done, two stages after the engine's hand-over
  for u: tag_t do
    done_set[u] := false;
  end;
  for e: engine_t do
    if done_stage[1][e].valid then
      done_set[done_stage[1][e].tag] := true;
    end;
  end;

  -- Writes accepted
  for e: engine_t do
    accept[e] := write[e].valid & live[write[e].tag];
    commit_write[e] := accept[e] & committing & write[e].tag = commit_tag;
  end;

  -- Pending entries
  undrained_left := exists e: engine_t do
                      exists s: slot_t do
                        buffer[e].entry[s].settled & buffer[e].entry[s].pending
                      endexists
                    endexists;
  for e: engine_t do
    dropped_count[e] := 0;
    buffer_next[e] := buffer[e];
    for s: slot_t do
      entry_next := buffer[e].entry[s];
      alias x: buffer[e].entry[s] do
        supersede := accept[e] & x.matchable
                     & x.upper = (write[e].tag >= ENGINES) & x.key = write[e].key
                     & (!x.settled | commit_write[e]) & BROKEN != 2;
        passed := (pass_first[e] & s = first_slot[e])
                  | (pass_second[e] & s = second_slot[e]);
        dropped := flush_valid & x.pending & !(passed & !x.matchable)
                   & (!x.settled | BROKEN = 20) & flush_mask[entry_tag(e, s)]
                   & BROKEN != 13;
        if dropped then
          dropped_count[e] := dropped_count[e] + 1;
        end;
        entry_next.pending := x.pending & !passed & !dropped;
        entry_next.matchable := x.matchable & !supersede & !dropped;
        entry_next.settled := x.settled | commit_now[e][s];
        if x.window != 0 then
          entry_next.window := x.window - 1;
        end;
        if passed then
          entry_next.window := 2;
          if BROKEN = 21 then
            entry_next.matchable := false;
          end;
        end;
        if x.window = 1 then
          entry_next.matchable := false;
          entry_next.settled := false;
        end;
      end;
      buffer_next[e].entry[s] := entry_next;
    end;

    -- Write at the tail
    if accept[e] then
      if buffer[e].used = ENTRIES then
        error "write into a full pending buffer";
      end;
      new_slot := buffer[e].tail_slot;
      buffer_next[e].entry[new_slot].pending := true;
      buffer_next[e].entry[new_slot].matchable := true;
      buffer_next[e].entry[new_slot].settled := commit_write[e] | BROKEN = 14;
      buffer_next[e].entry[new_slot].window := 0;
      buffer_next[e].entry[new_slot].upper := write[e].tag >= ENGINES;
      buffer_next[e].entry[new_slot].key := write[e].key;
      buffer_next[e].entry[new_slot].value := write[e].value;
    end;

    -- Pointers: a flush cuts the dropped entries off the tail
    buffer_next[e].offer_slot := (buffer[e].offer_slot + advance[e]) % ENTRIES;
    buffer_next[e].tail_slot := buffer[e].tail_slot;
    if BROKEN != 10 then
      buffer_next[e].tail_slot := (buffer[e].tail_slot + ENTRIES - dropped_count[e]) % ENTRIES;
    end;
    if accept[e] then
      buffer_next[e].tail_slot := (buffer_next[e].tail_slot + 1) % ENTRIES;
    end;
    buffer_next[e].used := buffer[e].used - buffer[e].leaving[1] - dropped_count[e];
    if accept[e] then
      buffer_next[e].used := buffer_next[e].used + 1;
    end;
    buffer_next[e].leaving[1] := buffer[e].leaving[0];
    buffer_next[e].leaving[0] := advance[e];
    buffer_next[e].head_slot := (buffer[e].head_slot + buffer[e].leaving[1]) % ENTRIES;
  end;

  -- Bank writes, checked against the program order of each key
  for c: bank_t do
    if drain_grant[c] then
      if drain_value[c] <= bank[drain_key[c]] then
        error "a drain out of program order, or twice";
      end;
      bank[drain_key[c]] := drain_value[c];
    end;
  end;

  -- Crossbar match register (c2) from this cycle's grants
  for e: engine_t do
    undefine match_next[e];
    match_next[e].valid := false;
    if grant[e] & !flushed[request[e].tag] then
      match_next[e].valid := true;
      match_next[e].tag := request[e].tag;
      match_next[e].field := request[e].field;
      match_next[e].key := field_key(request[e].tag, request[e].field);
    end;
  end;

  -- Operand port (c5), return crossbar (c4), forward select (c3)
  for e: engine_t do
    if take[e] then
      message[operand_port[e].tag].operand_ready[operand_port[e].field] := true;
      message[operand_port[e].tag].operand[operand_port[e].field] := operand_port[e].value;
    end;
    undefine operand_port[e];
    operand_port[e].valid := false;
    if returned[e].valid & (!flushed[returned[e].tag] | BROKEN = 19) then
      operand_port[e] := returned[e];
    end;
    undefine returned[e];
    returned[e].valid := false;
    if selected[e].valid & !flushed[selected[e].tag] then
      returned[e].valid := true;
      returned[e].tag := selected[e].tag;
      returned[e].field := selected[e].field;
      if selected[e].hit then
        returned[e].value := buffer[selected[e].engine].entry[selected[e].slot].value;
      else
        returned[e].value := selected[e].bank_value;
      end;
    end;
  end;

  -- Read logs take the matched key in c2
  for e: engine_t do
    if match[e].valid then
      t := match[e].tag;
      if live[t] & !(dispatch & t = tail) then
        if tag_state[t].log.used < LOG_DEPTH then
          tag_state[t].log.key[tag_state[t].log.used] := match[e].key;
          tag_state[t].log.used := tag_state[t].log.used + 1;
        else
          tag_state[t].log.overflow := true;
        end;
      end;
    end;
  end;

  -- Done stages
  for e: engine_t do
    done_stage[1][e].valid := done_stage[0][e].valid & !flushed[done_stage[0][e].tag];
    if done_stage[1][e].valid then
      done_stage[1][e].tag := done_stage[0][e].tag;
    else
      undefine done_stage[1][e].tag;
    end;
    done_stage[0][e].valid := done_out[e].valid & live[done_out[e].tag];
    if BROKEN = 11 then
      done_stage[1][e].valid := done_stage[0][e].valid;
      if done_stage[0][e].valid then
        done_stage[1][e].tag := done_out[e].tag;
      end;
      done_stage[0][e].valid := false;
    end;
    if done_stage[0][e].valid then
      done_stage[0][e].tag := done_out[e].tag;
    else
      undefine done_stage[0][e].tag;
    end;
  end;

  -- Check registers
  for e: engine_t do
    undefine check[e];
    check[e].valid := accept[e];
    if accept[e] then
      check[e].tag := write[e].tag;
      check[e].key := write[e].key;
    end;
  end;

  -- Engine registers
  for e: engine_t do
    -- Request register
    if !request_keep[e] then
      undefine request[e];
      request[e].valid := false;
    end;
    if issue[e] then
      t := issue_at[e];
      f := message[t].next_issue;
      if reads(t, f) then
        request[e].valid := true;
        request[e].tag := t;
        request[e].field := f;
      end;
      message[t].next_issue := f + 1;
    end;

    -- Second stage and its outputs
    undefine write[e];
    write[e].valid := false;
    undefine done_out[e];
    done_out[e].valid := false;
    if fire[e] then
      t := execute[e].tag;
      f := execute[e].field;
      if writes(t, f) then
        write[e].valid := true;
        write[e].tag := t;
        write[e].key := field_key(t, f);
        write[e].value := written_value(tag_state[t].sequence, f);
      end;
      if f = FIELDS - 1 then
        done_out[e].valid := true;
        done_out[e].tag := t;
        message[t].valid := false;
      end;
    end;
    if fire[e] | killed[e] then
      undefine execute[e];
      execute[e].valid := false;
    end;
    if pop[e] then
      t := pop_at[e];
      execute[e].valid := true;
      execute[e].tag := t;
      execute[e].field := message[t].next_pop;
      message[t].next_pop := message[t].next_pop + 1;
    end;
  end;

  -- Retire the head, checked against the sequential run
  if retire then
    if tag_state[head].sequence != retired then
      error "a message retires out of order";
    end;
    for g: field_t do
      if reads(head, g) then
        if message[head].operand[g] != expected_read(tag_state[head].sequence, g) then
          error "a retired message read a value that the sequential run does not give";
        end;
      end;
    end;
    retired := retired + 1;
  end;

  -- Tags in flight, done and conflict
  for u: tag_t do
    conflict[u] := (conflict[u] | younger_hit[u]) & in_flight_next[u];
    if tag_state[u].in_flight then
      tag_state[u].done := (tag_state[u].done | done_set[u]) & in_flight_next[u];
      if !in_flight_next[u] then
        clear_tag(u);
      end;
    end;
  end;

  -- Flush register
  if victim_found then
    flush_valid := true;
    flush_tag := victim;
    for u: tag_t do
      flush_mask[u] := (in_flight_next[u] & age(u) >= age(victim))
                       | (!in_flight_next[u] & u = tail_next);
    end;
  else
    flush_valid := false;
    undefine flush_tag;
    for u: tag_t do
      flush_mask[u] := false;
    end;
  end;

  -- Dispatch at the tail, or rewind to a flushed tag
  if dispatch then
    if tag_state[tail].in_flight then
      error "dispatch to a tag in flight";
    end;
    undefine tag_state[tail];
    tag_state[tail].in_flight := true;
    tag_state[tail].done := false;
    tag_state[tail].log.used := 0;
    tag_state[tail].log.overflow := false;
    tag_state[tail].sequence := next_sequence;
    undefine message[tail];
    message[tail].valid := true;
    message[tail].next_issue := 0;
    message[tail].next_pop := 0;
    for g: field_t do
      message[tail].operand_ready[g] := false;
    end;
    next_sequence := next_sequence + 1;
  end;
  if rewind then
    next_sequence := rewind_sequence;
  end;
  tail := tail_next;

  -- Commit, which passes to the next message when the committing one
  -- retires or has been quiet for three cycles
  if commit_pass then
    commit_tag := commit_following;
    committing := false;
    quiet_cycles := 0;
  else
    committing := committing | !undrained_left;
    if !commit_quiet then
      quiet_cycles := 0;
    elsif quiet_cycles < 3 then
      quiet_cycles := quiet_cycles + 1;
    end;
  end;

  -- Head
  if retire then
    head := (head + 1) % TAGS;
  end;
  retire_valid := retire;

  -- Pending buffer, with entries outside the window forgotten once no
  -- select register still points at them
  match := match_next;
  selected := selected_next;
  for e: engine_t do
    buffer[e] := buffer_next[e];
  end;
  for e: engine_t do
    for s: slot_t do
      if !in_window(e, s) & !selected_anywhere(e, s) then
        free_entry(e, s);
      end;
    end;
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

invariant "final dictionary"
  quiet() -> forall k: key_t do bank[k] = expected_final(k) endforall;

-- The window runs from head_slot for used entries. Entries from head_slot to
-- the offer pointer have passed the drain and wait to leave, and entries
-- from there to the tail wait for their drain.
invariant "pending buffer accounting"
  forall e: engine_t do
    buffer[e].tail_slot = (buffer[e].head_slot + buffer[e].used) % ENTRIES
    & (buffer[e].offer_slot + ENTRIES - buffer[e].head_slot) % ENTRIES
      = buffer[e].leaving[0] + buffer[e].leaving[1]
    & buffer[e].leaving[0] + buffer[e].leaving[1] <= buffer[e].used
    & forall s: slot_t do
        (in_window(e, s)
         -> (buffer[e].entry[s].pending
             = ((s + ENTRIES - buffer[e].head_slot) % ENTRIES
                >= buffer[e].leaving[0] + buffer[e].leaving[1])))
        & (!in_window(e, s)
           -> (!buffer[e].entry[s].pending & !buffer[e].entry[s].matchable
               & !buffer[e].entry[s].settled & buffer[e].entry[s].window = 0))
      endforall
  endforall;

invariant "ownership"
  forall e: engine_t do
    forall s: slot_t do
      (buffer[e].entry[s].pending & !buffer[e].entry[s].settled)
      -> (tag_state[entry_tag(e, s)].in_flight
          | (flush_valid & flush_mask[entry_tag(e, s)]))
    endforall
  endforall;

invariant "one uncommitted entry per tag and key"
  forall e: engine_t do
    forall s: slot_t do
      forall r: slot_t do
        (s != r
         & buffer[e].entry[s].matchable & !buffer[e].entry[s].settled
         & buffer[e].entry[r].matchable & !buffer[e].entry[r].settled)
        -> (buffer[e].entry[s].upper != buffer[e].entry[r].upper
            | buffer[e].entry[s].key != buffer[e].entry[r].key)
      endforall
    endforall
  endforall;

invariant "one committed entry of a key waits"
  forall e: engine_t do
    forall s: slot_t do
      forall c: engine_t do
        forall r: slot_t do
          ((e != c | s != r)
           & buffer[e].entry[s].matchable & buffer[e].entry[s].settled
           & buffer[e].entry[s].window = 0
           & buffer[c].entry[r].matchable & buffer[c].entry[r].settled
           & buffer[c].entry[r].window = 0)
          -> buffer[e].entry[s].key != buffer[c].entry[r].key
        endforall
      endforall
    endforall
  endforall;

liveness "all retire"
  quiet();
