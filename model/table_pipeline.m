-- Outstanding-request table pipeline, one rule firing per core_clk cycle
--
-- Size: one stream and one table bank holding two of its slots, sequences
-- modulo 4 (slot = seq mod 2, so 0 and 2 share slot 0), a two-entry write
-- buffer drained in any order, two stamped headers between the stamp stage
-- and the req_out_ handshake (the output register and one skid entry) and
-- one in the insert register, each for this bank or another bank of the
-- stream, a pending-loss count of 4 and a starvation limit of 2 refused
-- cycles instead of 16. The sweeper probes slot 0 only. The insert
-- register's fields load from the output register whether or not its header
-- is taken, and its valid flop marks the cycle after a handshake. Fields
-- left from a header that has committed are dropped, since they only repeat
-- the newest insert of their slot.
--
-- Left out: the slots of the other three banks (a lookup there only takes
-- the issue slot, and an insert there may or may not evict), other streams,
-- the epoch guard, resets and time-valid, the timeout arithmetic (a probe
-- judges expired or not freely), the context and statistics ports (a
-- pending-loss flush may happen in any cycle), the payload compare, and
-- sequence wrap (a sequence is stamped again only when nothing of its last
-- use is left, standing in for the 24-bit space). A word holds only its
-- sequence. It is written whole, so the right sequence brings the right
-- send time, and the protocol model checks the time itself. With two slots
-- and two entries the buffer never needs a third entry, so buffer room is
-- left to the protocol model. A response comes once, twice or never, with
-- at most two copies in flight. Probes of slot 1 are left out to keep the
-- run within five minutes. Slot 1 still takes lookups and inserts, and its
-- probes would meet the same rules as those of slot 0.

const
  SLOT_COUNT: 2;
  SEQ_COUNT: 4;
  BUFFER_DEPTH: 2;
  FLIGHT_DEPTH: 2;
  PEND_MAX: 4;
  GAP_LIMIT: 2;
  PROBE_SLOT: 0;

  -- a probe may add one loss on top of every header in flight, the one in
  -- the insert register included
  PROBE_PEND_MAX: PEND_MAX - FLIGHT_DEPTH - 2;

type
  slot_t: 0..SLOT_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  entry_t: 0..BUFFER_DEPTH-1;
  entry_count_t: 0..BUFFER_DEPTH;
  flight_t: 0..FLIGHT_DEPTH-1;
  flight_count_t: 0..FLIGHT_DEPTH;
  reserved_count_t: 0..FLIGHT_DEPTH+1;
  pend_t: 0..PEND_MAX;
  wait_t: 0..GAP_LIMIT+2;
  response_t: enum { NO_RESPONSE, RESPONSE_DUE, ONE_COPY, TWO_COPIES };
  lookup_choice_t: 0..SEQ_COUNT+1;

  word_t: record
    seq: seq_t;
  end;

  buffered_t: record
    used: boolean;
    slot: slot_t;
    word: word_t;
  end;

  op_kind_t: enum { NO_OP, LOOKUP, PROBE };

  -- seq is the response's sequence for a lookup and, after the read
  -- stage, the judged sequence for a probe. issued is the buffer entry
  -- found at issue, or else the SRAM word read at issue. The read stage
  -- puts the newest of the forwarding sources and issued into newest,
  -- which the commit judges.
  op_t: record
    kind: op_kind_t;
    slot: slot_t;
    seq: seq_t;
    expired: boolean;
    issued: word_t;
    newest: word_t;
  end;

  -- here: the header's slot is in the modelled bank
  header_t: record
    used: boolean;
    here: boolean;
    word: word_t;
  end;

  reference_t: record
    live: boolean;
    word: word_t;
  end;

  buffer_t: array[entry_t] of buffered_t;

var
  -- table
  valid: array[slot_t] of boolean;
  ram: array[slot_t] of word_t;
  buffer: buffer_t;
  forward: buffered_t;
  read_stage: op_t;
  commit_stage: op_t;

  -- request path: headers up to the handshake, then the insert register,
  -- which commits its insert in the cycle after the handshake
  flight: array[flight_t] of header_t;
  insert_register: header_t;
  insert_valid: boolean;
  next_seq: seq_t;
  pend: pend_t;

  -- sweeper and background users
  sweep_want: boolean;
  drain_wait: wait_t;
  probe_wait: wait_t;

  -- outside world
  responses: array[seq_t] of response_t;

  -- reference: the live insert of each slot and the last word written
  reference: array[slot_t] of reference_t;

-- helpers

procedure clear_op(var op: op_t);
begin
  op.kind := NO_OP;
  undefine op.slot;
  undefine op.seq;
  undefine op.expired;
  undefine op.issued;
  undefine op.newest;
end;

procedure clear_buffered(var entry: buffered_t);
begin
  entry.used := false;
  undefine entry.slot;
  undefine entry.word;
end;

procedure clear_header(var header: header_t);
begin
  header.used := false;
  undefine header.here;
  undefine header.word;
end;

function buffer_count(b: buffer_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if b[e].used then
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

function probe_busy(): boolean;
begin
  return read_stage.kind = PROBE | commit_stage.kind = PROBE;
end;

function hits(entry: buffered_t; slot: slot_t): boolean;
begin
  if entry.used then
    return entry.slot = slot;
  end;
  return false;
end;

function register_hits(slot: slot_t): boolean;
begin
  if insert_valid & insert_register.here then
    return insert_register.word.seq % SLOT_COUNT = slot;
  end;
  return false;
end;

function in_pipeline(q: seq_t): boolean;
begin
  if read_stage.kind = LOOKUP then
    if read_stage.seq = q then
      return true;
    end;
  end;
  if commit_stage.kind = LOOKUP then
    if commit_stage.seq = q then
      return true;
    end;
  end;
  return false;
end;

-- a sequence is used again only when nothing of its last use is left
function seq_free(q: seq_t; lookup: lookup_choice_t): boolean;
begin
  if responses[q] != NO_RESPONSE | in_pipeline(q) | lookup = q + 2 then
    return false;
  end;
  if reference[q % SLOT_COUNT].live then
    return reference[q % SLOT_COUNT].word.seq != q;
  end;
  return true;
end;

-- headers that hold a reservation: in flight or in the insert register
function reserved_count(): reserved_count_t;
begin
  return flight_count() + (insert_valid ? 1 : 0);
end;

function bank_reserved_count(): reserved_count_t;
var n: reserved_count_t;
begin
  n := 0;
  for f: flight_t do
    if flight[f].used then
      if flight[f].here then
        n := n + 1;
      end;
    end;
  end;
  if insert_valid & insert_register.here then
    n := n + 1;
  end;
  return n;
end;

-- reservation of a buffer entry (this bank only) and of loss room
function stamp_room(here: boolean): boolean;
var
  in_flight: reserved_count_t;
  busy: 0..1;
begin
  if flight_count() = FLIGHT_DEPTH then
    return false;
  end;
  in_flight := reserved_count();
  busy := probe_busy() ? 1 : 0;
  if here & buffer_count(buffer) + bank_reserved_count() + 1 > BUFFER_DEPTH then
    return false;
  end;
  return pend + in_flight + busy + 1 <= PEND_MAX;
end;

function lookup_allowed(lookup: lookup_choice_t): boolean;
begin
  if lookup >= 2 then
    return responses[lookup - 2] = ONE_COPY | responses[lookup - 2] = TWO_COPIES;
  end;
  return true;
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

function drain_pick_allowed(e: entry_t): boolean;
begin
  if buffer_count(buffer) = 0 then
    return e = 0;
  end;
  return buffer[e].used;
end;

function gap(): boolean;
begin
  return drain_wait >= GAP_LIMIT | probe_wait >= GAP_LIMIT;
end;

startstate
begin
  for s: slot_t do
    valid[s] := false;
    ram[s].seq := s;
    reference[s].live := false;
    reference[s].word := ram[s];
  end;
  for e: entry_t do
    clear_buffered(buffer[e]);
  end;
  clear_buffered(forward);
  clear_op(read_stage);
  clear_op(commit_stage);
  for f: flight_t do
    clear_header(flight[f]);
  end;
  clear_header(insert_register);
  insert_valid := false;
  next_seq := 0;
  pend := 0;
  sweep_want := false;
  drain_wait := 0;
  probe_wait := 0;
  for q: seq_t do
    responses[q] := NO_RESPONSE;
  end;
end;

-- one core_clk cycle
--   lookup: 0 no header issues, 1 a header of another bank issues,
--           q + 2 a response with sequence q issues on this bank
--   handshake: the header in the req_out_ register is taken and loads
--          the insert register
--   elsewhere_evicts: the insert in the insert register is for another
--          bank and evicts there
--   stamp: 0 none, 1 a header of this bank, 2 one of another bank leaves
--          the stamp stage
--   expired: the probe in the read stage judges its entry expired
--   drain_entry: the buffer entry that drains if the port is free, in
--          any order
ruleset lookup: lookup_choice_t; handshake: boolean; elsewhere_evicts: boolean;
        stamp: 0..2; expired: boolean; drain_entry: entry_t do
rule "cycle"
  (gap() -> lookup = 0)
  & lookup_allowed(lookup)
  & (handshake -> flight[0].used)
  & (elsewhere_evicts -> insert_valid & !insert_register.here)
  & (stamp = 1 -> stamp_room(true) & seq_free(next_seq, lookup))
  & (stamp = 2 -> stamp_room(false))
  & (expired -> read_stage.kind = PROBE)
  & drain_pick_allowed(drain_entry)
==>
var
  buffer_before: buffer_t;
  ram_before: array[slot_t] of word_t;
  reference_before: array[slot_t] of reference_t;
  probe_asked: boolean;
  issue_here: boolean;
  issue_any: boolean;
  probe_ready: boolean;
  drain_ready: boolean;
  issue_probe: boolean;
  drain: boolean;
  replaced: array[entry_t] of boolean;
  word: word_t;
  slot: slot_t;
  q: seq_t;
  match: boolean;
  evict: boolean;
  expect: boolean;
  losses: 0..2;
  found: boolean;
  judged: op_t;
  free_found: boolean;
  free_entry: entry_t;
begin
  buffer_before := buffer;
  ram_before := ram;
  reference_before := reference;
  probe_asked := sweep_want & !probe_busy() & pend <= PROBE_PEND_MAX;
  losses := 0;
  for e: entry_t do
    replaced[e] := false;
  end;

  -- bank port
  issue_any := lookup != 0;
  issue_here := lookup >= 2;
  probe_ready := probe_asked & !issue_any;
  drain_ready := buffer_count(buffer_before) > 0 & !issue_here;
  if probe_ready & drain_ready then
    if probe_wait >= GAP_LIMIT & drain_wait < GAP_LIMIT then
      issue_probe := true;
      drain := false;
    else
      issue_probe := false;
      drain := true;
    end;
  else
    issue_probe := probe_ready;
    drain := drain_ready;
  end;

  -- read stage: the insert register commits in this cycle and the
  -- forwarding register committed in the last one, and neither reached the
  -- buffer search or the SRAM read at issue
  judged := read_stage;
  if read_stage.kind != NO_OP then
    slot := read_stage.slot;
    if register_hits(slot) then
      judged.newest := insert_register.word;
    elsif hits(forward, slot) then
      judged.newest := forward.word;
    else
      judged.newest := read_stage.issued;
    end;
    undefine judged.issued;
  end;

  -- probe judgement, before this cycle's insert
  if read_stage.kind = PROBE then
    if hits(forward, slot) then
      word := forward.word;
    else
      word := read_stage.issued;
    end;
    assert word = reference_before[slot].word "probe judged stale data";
    judged.seq := word.seq;
    judged.expired := expired;
    if !expired then
      undefine judged.slot;
      undefine judged.seq;
      undefine judged.newest;
    end;
  end;

  -- commit: lookup or retire
  if commit_stage.kind = LOOKUP | (commit_stage.kind = PROBE & commit_stage.expired) then
    slot := commit_stage.slot;
    word := commit_stage.newest;
    assert word = reference[slot].word "commit judged stale data";
    if commit_stage.kind = LOOKUP then
      match := valid[slot] & word.seq = commit_stage.seq;
      expect := reference[slot].live & reference[slot].word.seq = commit_stage.seq;
      assert match = expect "lookup outcome differs from the reference";
      if match then
        valid[slot] := false;
        reference[slot].live := false;
      end;
    elsif commit_stage.expired then
      match := valid[slot] & word.seq = commit_stage.seq;
      expect := reference[slot].live & reference[slot].word.seq = commit_stage.seq;
      assert match = expect "retire differs from the reference";
      if match then
        valid[slot] := false;
        reference[slot].live := false;
        losses := losses + 1;
      end;
    end;
  end;

  -- commit: insert from the insert register
  if elsewhere_evicts then
    losses := losses + 1;
  end;
  if insert_valid & insert_register.here then
    word := insert_register.word;
    q := word.seq;
    slot := q % SLOT_COUNT;
    evict := valid[slot];
    assert evict = reference[slot].live "eviction differs from the reference";
    if evict then
      losses := losses + 1;
    end;
    valid[slot] := true;
    reference[slot].live := true;
    reference[slot].word := word;

    found := false;
    for e: entry_t do
      if hits(buffer_before[e], slot) then
        buffer[e].word := word;
        replaced[e] := true;
        found := true;
      end;
    end;
    if !found then
      free_found := false;
      for e: entry_t do
        if !free_found & !buffer_before[e].used then
          free_found := true;
          free_entry := e;
        end;
      end;
      if !free_found then
        error "insert found a full write buffer";
      end;
      buffer[free_entry].used := true;
      buffer[free_entry].slot := slot;
      buffer[free_entry].word := word;
      replaced[free_entry] := true;
    end;
  end;

  -- drain into an idle port
  -- An entry rewritten by an insert in the same cycle stays, because the
  -- SRAM only gets the older word.
  if drain then
    ram[buffer_before[drain_entry].slot] := buffer_before[drain_entry].word;
    if !replaced[drain_entry] then
      clear_buffered(buffer[drain_entry]);
    end;
  end;

  -- stages move on
  commit_stage := judged;
  clear_op(read_stage);
  if issue_here then
    q := lookup - 2;
    slot := q % SLOT_COUNT;
    if responses[q] = TWO_COPIES then
      responses[q] := ONE_COPY;
    else
      responses[q] := NO_RESPONSE;
    end;
    read_stage.kind := LOOKUP;
    read_stage.seq := q;
  elsif issue_probe then
    slot := PROBE_SLOT;
    sweep_want := false;
    read_stage.kind := PROBE;
  end;
  if issue_here | issue_probe then
    read_stage.slot := slot;
    read_stage.issued := ram_before[slot];
    for e: entry_t do
      if hits(buffer_before[e], slot) then
        read_stage.issued := buffer_before[e].word;
      end;
    end;
  end;
  -- forwarding register: the insert register's fields and valid flop
  if insert_valid & insert_register.here then
    forward.used := true;
    forward.slot := insert_register.word.seq % SLOT_COUNT;
    forward.word := insert_register.word;
  else
    clear_buffered(forward);
  end;

  -- request path
  -- A response may come back in the cycle of its request's handshake at the
  -- earliest, so its lookup can issue while the insert commits.
  if handshake then
    insert_register := flight[0];
    insert_valid := true;
    if flight[0].here then
      responses[flight[0].word.seq] := RESPONSE_DUE;
    end;
    for f: flight_t do
      if f < FLIGHT_DEPTH - 1 then
        flight[f] := flight[f + 1];
      end;
    end;
    clear_header(flight[FLIGHT_DEPTH - 1]);
  else
    insert_valid := false;
    if flight[0].used then
      insert_register := flight[0];
    else
      clear_header(insert_register);
    end;
  end;
  if stamp != 0 then
    found := false;
    for f: flight_t do
      if !found & !flight[f].used then
        found := true;
        flight[f].used := true;
        flight[f].here := stamp = 1;
        if stamp = 1 then
          flight[f].word.seq := next_seq;
        end;
      end;
    end;
    if stamp = 1 then
      next_seq := (next_seq + 1) % SEQ_COUNT;
    end;
  end;

  -- pending losses
  if pend + losses > PEND_MAX then
    error "pending-loss count overflow";
  end;
  pend := pend + losses;

  -- starvation counts
  if buffer_count(buffer_before) > 0 & !drain then
    drain_wait := drain_wait + 1;
  else
    drain_wait := 0;
  end;
  if probe_asked & !issue_probe then
    probe_wait := probe_wait + 1;
  else
    probe_wait := 0;
  end;
end;
end;

-- events between cycles

ruleset q: seq_t; copies: 0..2 do
rule "response"
  responses[q] = RESPONSE_DUE & copies + copies_in_flight() <= 2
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

rule "sweeper asks for a probe"
  !sweep_want & !probe_busy() & valid[PROBE_SLOT]
==>
begin
  sweep_want := true;
end;

rule "pending losses flushed"
  pend > 0
==>
begin
  pend := 0;
end;

-- properties

invariant "valid flops follow the reference"
  forall s: slot_t do valid[s] = reference[s].live end;

invariant "one buffer entry a slot"
  forall e: entry_t do forall f: entry_t do
    (e != f & buffer[e].used & buffer[f].used) -> buffer[e].slot != buffer[f].slot
  end end;

-- no deadlock: every background user of the bank waits a bounded time
invariant "drain refused at most the limit"
  drain_wait <= GAP_LIMIT;

invariant "probe refused at most the limit and one"
  probe_wait <= GAP_LIMIT + 1;
