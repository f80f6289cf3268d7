-- Outstanding-request table protocol, one atomic step a message
--
-- Size: one stream with two slots in one bank, sequences modulo 4 (slot =
-- seq mod 2, so 0 and 2 share slot 0), a one-entry write buffer, two
-- stamped headers between the stamp stage and the req_out_ handshake, a
-- pending-loss count of 4, and a key of two halves with two values each.
--
-- Left out: pipeline timing (the commit order within a cycle, forwarding
-- and the gap rule are in the pipeline model), other banks and streams,
-- the epoch guard, resets and time-valid, timeout arithmetic (the sweeper
-- judges expired or not freely), the statistics port (a pending-loss flush
-- may happen at any step), the payload and its compare (a response is one
-- lookup message, and a key update is checked only for its acknowledge),
-- and sequence wrap (a sequence is stamped again only when nothing of its
-- last use is left, standing in for the 24-bit space). The send time is cut
-- to one bit that flips each time the sequence wraps, so two uses of one
-- sequence differ in time. With a one-entry buffer only one header of the
-- bank is in flight at a time, so loss room is left to the pipeline model.
-- A response comes once, twice or never, with at most two copies in
-- flight.

const
  SLOT_COUNT: 2;
  SEQ_COUNT: 4;
  BUFFER_DEPTH: 1;
  FLIGHT_DEPTH: 2;
  PEND_MAX: 4;

  -- a probe may add one loss on top of every header in flight
  PROBE_PEND_MAX: PEND_MAX - FLIGHT_DEPTH - 1;

type
  slot_t: 0..SLOT_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  time_t: 0..1;
  key_t: 0..1;
  entry_t: 0..BUFFER_DEPTH-1;
  entry_count_t: 0..BUFFER_DEPTH;
  flight_t: 0..FLIGHT_DEPTH-1;
  flight_count_t: 0..FLIGHT_DEPTH;
  pend_t: 0..PEND_MAX;
  copies_t: 0..2;

  word_t: record
    seq: seq_t;
    stamp: time_t;
  end;

  buffered_t: record
    used: boolean;
    slot: slot_t;
    word: word_t;
  end;

  header_t: record
    used: boolean;
    word: word_t;
  end;

  message_kind_t: enum { NO_MESSAGE, PROBE, PROBE_REPLY, RETIRE, KEY_WRITE, KEY_ACK };

  message_t: record
    kind: message_kind_t;
    slot: slot_t;
    valid: boolean;
    seq: seq_t;
    key: key_t;
  end;

  sweep_state_t: enum { SWEEP_IDLE, PROBE_SENT, REPLY_HERE, RETIRE_SENT };
  key_state_t: enum { KEY_IDLE, KEY_STAGED, KEY_WRITTEN };
  response_state_t: enum { NO_RESPONSE, RESPONSE_DUE, ONE_COPY, TWO_COPIES };

  reference_t: record
    live: boolean;
    word: word_t;
  end;

var
  -- table
  valid: array[slot_t] of boolean;
  ram: array[slot_t] of word_t;
  buffer: array[entry_t] of buffered_t;

  -- request path and pending losses
  flight: array[flight_t] of header_t;
  next_seq: seq_t;
  next_stamp: time_t;
  next_insert: seq_t;
  pend: pend_t;

  -- sweeper
  sweep_state: sweep_state_t;
  to_table: message_t;
  to_sweeper: message_t;

  -- context and software
  key_state: key_state_t;
  context_low: key_t;
  context_high: key_t;
  software_key: key_t;
  to_context: message_t;
  to_software: message_t;

  -- outside world and reference
  responses: array[seq_t] of response_state_t;
  reference: array[slot_t] of reference_t;

-- helpers

procedure clear_message(var m: message_t);
begin
  m.kind := NO_MESSAGE;
  undefine m.slot;
  undefine m.valid;
  undefine m.seq;
  undefine m.key;
end;

function buffer_count(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if buffer[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function flight_count(): flight_count_t;
var n: flight_count_t;
begin
  n := 0;
  for f: flight_t do
    if flight[f].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function copies_in_flight(): 0..2*SEQ_COUNT;
var n: 0..2*SEQ_COUNT;
begin
  n := 0;
  for q: seq_t do
    if responses[q] = ONE_COPY then
      n := n + 1;
    elsif responses[q] = TWO_COPIES then
      n := n + 2;
    end;
  end;
  return n;
end;

function hits(entry: buffered_t; slot: slot_t): boolean;
begin
  if entry.used then
    return entry.slot = slot;
  end;
  return false;
end;

-- newest data of a slot: its buffer entry, else the SRAM word
function newest(slot: slot_t): word_t;
begin
  for e: entry_t do
    if hits(buffer[e], slot) then
      return buffer[e].word;
    end;
  end;
  return ram[slot];
end;

function sweeper_busy(): boolean;
begin
  return sweep_state != SWEEP_IDLE;
end;

-- a sequence is used again only when nothing of its last use is left
function seq_free(q: seq_t): boolean;
begin
  if responses[q] != NO_RESPONSE then
    return false;
  end;
  if reference[q % SLOT_COUNT].live then
    return reference[q % SLOT_COUNT].word.seq != q;
  end;
  return true;
end;

function stamp_room(): boolean;
var
  in_flight: flight_count_t;
  busy: 0..1;
begin
  in_flight := flight_count();
  busy := sweeper_busy() ? 1 : 0;
  if in_flight = FLIGHT_DEPTH then
    return false;
  end;
  if buffer_count() + in_flight + 1 > BUFFER_DEPTH then
    return false;
  end;
  return pend + in_flight + busy + 1 <= PEND_MAX;
end;

-- statistics: a loss (retire or eviction) into the pending count
procedure count_loss();
begin
  if pend = PEND_MAX then
    error "loss found a full pending-loss count";
  end;
  pend := pend + 1;
end;

-- table: insert at the req_out_ handshake
procedure insert(word: word_t);
var
  slot: slot_t;
  found: boolean;
begin
  slot := word.seq % SLOT_COUNT;
  assert valid[slot] = reference[slot].live "eviction differs from the reference";
  if valid[slot] then
    count_loss();
  end;
  valid[slot] := true;
  reference[slot].live := true;
  reference[slot].word := word;

  found := false;
  for e: entry_t do
    if hits(buffer[e], slot) then
      buffer[e].word := word;
      found := true;
    end;
  end;
  for e: entry_t do
    if !found & !buffer[e].used then
      buffer[e].used := true;
      buffer[e].slot := slot;
      buffer[e].word := word;
      found := true;
    end;
  end;
  if !found then
    error "insert found a full write buffer";
  end;
end;

-- table: lookup of a response header, with the key read for it
procedure lookup(q: seq_t);
var
  slot: slot_t;
  word: word_t;
  match: boolean;
  expect: boolean;
begin
  assert context_low = context_high "header read half a key";
  slot := q % SLOT_COUNT;
  word := newest(slot);
  assert word = reference[slot].word "lookup judged stale data";
  match := valid[slot] & word.seq = q;
  expect := reference[slot].live & reference[slot].word.seq = q;
  assert match = expect "lookup outcome differs from the reference";
  if match then
    valid[slot] := false;
    reference[slot].live := false;
  end;
end;

-- table: a message from the sweeper
procedure table_receive(m: message_t);
var
  word: word_t;
  match: boolean;
  expect: boolean;
begin
  switch m.kind
  case PROBE:
    word := newest(m.slot);
    assert word = reference[m.slot].word "probe judged stale data";
    to_sweeper.kind := PROBE_REPLY;
    to_sweeper.slot := m.slot;
    to_sweeper.valid := valid[m.slot];
    to_sweeper.seq := word.seq;
  case RETIRE:
    word := newest(m.slot);
    assert word = reference[m.slot].word "retire judged stale data";
    match := valid[m.slot] & word.seq = m.seq;
    expect := reference[m.slot].live & reference[m.slot].word.seq = m.seq;
    assert match = expect "retire differs from the reference";
    if match then
      valid[m.slot] := false;
      reference[m.slot].live := false;
      count_loss();
    end;
    if sweep_state != RETIRE_SENT then
      error "sweeper: retire done without a retire sent";
    end;
    sweep_state := SWEEP_IDLE;
  else
    error "table: unexpected message";
  end;
end;

-- sweeper: a probe reply, judged expired or not
procedure sweeper_receive(m: message_t; expired: boolean);
begin
  switch sweep_state
  case PROBE_SENT:
    if m.kind != PROBE_REPLY then
      error "sweeper: unexpected message while probing";
    end;
    if expired & m.valid then
      to_table.kind := RETIRE;
      to_table.slot := m.slot;
      to_table.seq := m.seq;
      sweep_state := RETIRE_SENT;
    else
      sweep_state := SWEEP_IDLE;
    end;
  else
    error "sweeper: message in a state that expects none";
  end;
end;

-- context: a key write, one SRAM write of the whole row
procedure context_receive(m: message_t);
begin
  switch m.kind
  case KEY_WRITE:
    if key_state != KEY_STAGED then
      error "context: key write without a staged key";
    end;
    context_low := m.key;
    context_high := m.key;
    to_software.kind := KEY_ACK;
    to_software.key := m.key;
    key_state := KEY_WRITTEN;
  else
    error "context: unexpected message";
  end;
end;

procedure software_receive(m: message_t);
begin
  switch m.kind
  case KEY_ACK:
    if key_state != KEY_WRITTEN then
      error "software: acknowledge without a write";
    end;
    software_key := m.key;
    key_state := KEY_IDLE;
  else
    error "software: unexpected message";
  end;
end;

startstate
begin
  for s: slot_t do
    valid[s] := false;
    ram[s].seq := s;
    ram[s].stamp := 0;
    reference[s].live := false;
    reference[s].word := ram[s];
  end;
  for e: entry_t do
    buffer[e].used := false;
    undefine buffer[e].slot;
    undefine buffer[e].word;
  end;
  for f: flight_t do
    flight[f].used := false;
    undefine flight[f].word;
  end;
  next_seq := 0;
  next_stamp := 1;
  next_insert := 0;
  pend := 0;
  sweep_state := SWEEP_IDLE;
  clear_message(to_table);
  clear_message(to_sweeper);
  key_state := KEY_IDLE;
  context_low := 0;
  context_high := 0;
  software_key := 0;
  clear_message(to_context);
  clear_message(to_software);
  for q: seq_t do
    responses[q] := NO_RESPONSE;
  end;
end;

-- request path

rule "header stamped"
  stamp_room() & seq_free(next_seq)
==>
var found: boolean;
begin
  found := false;
  for f: flight_t do
    if !found & !flight[f].used then
      found := true;
      flight[f].used := true;
      flight[f].word.seq := next_seq;
      flight[f].word.stamp := next_stamp;
    end;
  end;
  next_seq := (next_seq + 1) % SEQ_COUNT;
  if next_seq = 0 then
    next_stamp := 1 - next_stamp;
  end;
end;

rule "req_out handshake, insert"
  flight[0].used
==>
var word: word_t;
begin
  word := flight[0].word;
  assert word.seq = next_insert "inserts out of stamp order";
  next_insert := (next_insert + 1) % SEQ_COUNT;
  for f: flight_t do
    if f < FLIGHT_DEPTH - 1 then
      flight[f] := flight[f + 1];
    end;
  end;
  flight[FLIGHT_DEPTH - 1].used := false;
  undefine flight[FLIGHT_DEPTH - 1].word;
  insert(word);
  responses[word.seq] := RESPONSE_DUE;
end;

-- outside world

ruleset q: seq_t; copies: copies_t do
rule "response sent"
  responses[q] = RESPONSE_DUE
  & copies + copies_in_flight() <= 2
==>
begin
  if copies = 0 then
    responses[q] := NO_RESPONSE;
  elsif copies = 1 then
    responses[q] := ONE_COPY;
  else
    responses[q] := TWO_COPIES;
  end;
end;
end;

ruleset q: seq_t do
rule "response header looked up"
  responses[q] = ONE_COPY | responses[q] = TWO_COPIES
==>
begin
  if responses[q] = TWO_COPIES then
    responses[q] := ONE_COPY;
  else
    responses[q] := NO_RESPONSE;
  end;
  lookup(q);
end;
end;

-- table

rule "write buffer drains"
  buffer_count() > 0
==>
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & buffer[e].used then
      found := true;
      ram[buffer[e].slot] := buffer[e].word;
      buffer[e].used := false;
      undefine buffer[e].slot;
      undefine buffer[e].word;
    end;
  end;
end;

rule "table takes a sweeper message"
  to_table.kind != NO_MESSAGE
==>
var m: message_t;
begin
  m := to_table;
  clear_message(to_table);
  table_receive(m);
end;

rule "pending losses flushed"
  pend > 0
==>
begin
  pend := 0;
end;

-- sweeper

ruleset s: slot_t do
rule "sweeper probes a valid slot"
  sweep_state = SWEEP_IDLE & valid[s] & pend <= PROBE_PEND_MAX
==>
begin
  to_table.kind := PROBE;
  to_table.slot := s;
  sweep_state := PROBE_SENT;
end;
end;

ruleset expired: boolean do
rule "sweeper takes a probe reply"
  to_sweeper.kind != NO_MESSAGE
==>
var m: message_t;
begin
  m := to_sweeper;
  clear_message(to_sweeper);
  sweeper_receive(m, expired);
end;
end;

-- key update

rule "software writes a key"
  key_state = KEY_IDLE
==>
begin
  to_context.kind := KEY_WRITE;
  to_context.key := 1 - software_key;
  key_state := KEY_STAGED;
end;

rule "context takes the key write"
  to_context.kind != NO_MESSAGE
==>
var m: message_t;
begin
  m := to_context;
  clear_message(to_context);
  context_receive(m);
end;

rule "software takes the acknowledge"
  to_software.kind != NO_MESSAGE
==>
var m: message_t;
begin
  m := to_software;
  clear_message(to_software);
  software_receive(m);
end;

-- properties

invariant "valid bits follow the reference"
  forall s: slot_t do valid[s] = reference[s].live end;

-- software stamps new requests with the key it last had acknowledged, so
-- the acknowledge must follow the SRAM write
invariant "acknowledged key is in the context"
  key_state = KEY_IDLE -> context_low = software_key & context_high = software_key;

invariant "one buffer entry a slot"
  forall e: entry_t do forall f: entry_t do
    (e != f & buffer[e].used & buffer[f].used) -> buffer[e].slot != buffer[f].slot
  end end;

-- no deadlock: from every state the table can go idle, with the write
-- buffer drained, every header inserted, every loss flushed and the
-- sweeper and key write done
liveness "table can go idle"
  buffer_count() = 0 & flight_count() = 0 & pend = 0 & !sweeper_busy() & key_state = KEY_IDLE;
