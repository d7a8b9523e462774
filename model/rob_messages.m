-- Reorder buffer tag, slot and notice protocol, message level

const
  PORTS: 2;
  TAGS: 3;
  SHARED_CAP: 2;
  WORDS: 2;
  SEQS: 3;
  REQUEST_DEPTH: 2;
  NOTICE_DEPTH: 3;

  -- 0 is the design. The others are the broken variants run by make broken.
  BROKEN: 0;
  BROKEN_EARLY_FREE: 1;
  BROKEN_NOTICE_IN_RESET: 2;
  BROKEN_EARLY_RELEASE: 3;
  BROKEN_CLEAR_ON_CLOSE: 4;
  BROKEN_ABORTED_CLOSE: 5;
  BROKEN_CORE_FIRST: 6;

type
  port_t: 0 .. PORTS - 1;
  tag_t: 0 .. TAGS - 1;
  word_t: 0 .. WORDS - 1;
  seq_t: 0 .. SEQS - 1;
  length_t: 0 .. TAGS;
  count_t: 0 .. TAGS;
  request_count_t: 0 .. REQUEST_DEPTH;
  notice_count_t: 0 .. NOTICE_DEPTH;

  -- what a block holds: the request it answers, and its poison
  block_t: record
    port: port_t;
    seq: seq_t;
    poison: boolean;
  end;

  request_t: record
    tag: tag_t;
    port: port_t;
    seq: seq_t;
  end;

  -- Each half of a Gray FIFO owns one pointer. Clearing one half alone
  -- leaves the pointers disagreeing, which is kept as skewed: the reader
  -- then sees old entries as new ones.
  request_fifo_t: record
    entry: array [0 .. REQUEST_DEPTH - 1] of request_t;
    count: request_count_t;
    skewed: boolean;
  end;

  notice_fifo_t: record
    entry: array [0 .. NOTICE_DEPTH - 1] of tag_t;
    count: notice_count_t;
    skewed: boolean;
  end;

  sequencer_tag_t: enum { IDLE, WAITING, NOTICED, STATUS_READ };
  slot_use_t: enum { UNUSED, ISSUED, FILLED, PART_READ };

var
  -- core: u_req
  wants: array [port_t] of boolean;
  free: array [tag_t] of boolean;
  tag_list: array [port_t] of array [0 .. TAGS - 1] of tag_t;
  list_length: array [port_t] of length_t;
  next_seq: array [port_t] of seq_t;

  -- core: u_rdarb sequencers and their status registers
  sequencer: array [tag_t] of sequencer_tag_t;
  status_poison: array [tag_t] of boolean;
  next_word: array [port_t] of word_t;

  -- crossings
  request_fifo: request_fifo_t;
  notice_fifo: notice_fifo_t;

  -- fabric: u_rob slots and status, u_req issued-minus-completed count
  slot: array [tag_t] of block_t;
  in_flight: count_t;

  -- host
  host_pending: array [tag_t] of boolean;
  host_request: array [tag_t] of request_t;

  -- core reset sequence
  cause: boolean;
  fabric_closed: boolean;
  core_in_reset: boolean;
  release: boolean;
  resets_stopped: boolean;

  -- checker's own record of each slot
  slot_use: array [tag_t] of slot_use_t;

-- a port alone may use every tag
function may_take(p: port_t): boolean;
begin
  if list_length[p] < SHARED_CAP then
    return true;
  end;
  return forall q: port_t do q = p | (!wants[q] & list_length[q] = 0) end;
end;

-- the free list counts as an owner
function owners(t: tag_t): 0 .. PORTS * TAGS + 1;
var n: 0 .. PORTS * TAGS + 1;
begin
  n := (free[t] ? 1 : 0);
  for p: port_t do
    for i: 0 .. TAGS - 1 do
      if i < list_length[p] then
        if tag_list[p][i] = t then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function expected_seq(p: port_t): seq_t;
begin
  return (next_seq[p] + SEQS - list_length[p]) % SEQS;
end;

procedure clear_fifos();
begin
  request_fifo.count := 0;
  request_fifo.skewed := false;
  undefine request_fifo.entry;
  notice_fifo.count := 0;
  notice_fifo.skewed := false;
  undefine notice_fifo.entry;
end;

procedure post_notice(t: tag_t);
begin
  assert notice_fifo.count != NOTICE_DEPTH "notice FIFO overflow";
  notice_fifo.entry[notice_fifo.count] := t;
  notice_fifo.count := notice_fifo.count + 1;
end;

procedure free_tag(p: port_t);
var t: tag_t;
begin
  t := tag_list[p][0];
  free[t] := true;
  sequencer[t] := IDLE;
  undefine status_poison[t];
  for i: 0 .. TAGS - 2 do
    if i + 1 < list_length[p] then
      tag_list[p][i] := tag_list[p][i + 1];
    end;
  end;
  list_length[p] := list_length[p] - 1;
  undefine tag_list[p][list_length[p]];
end;

startstate
begin
  for p: port_t do
    wants[p] := false;
    list_length[p] := 0;
    next_seq[p] := 0;
    next_word[p] := 0;
  end;
  undefine tag_list;
  for t: tag_t do
    free[t] := true;
    sequencer[t] := IDLE;
    host_pending[t] := false;
    slot_use[t] := UNUSED;
  end;
  undefine status_poison;
  undefine slot;
  undefine host_request;
  clear_fifos();
  in_flight := 0;
  cause := false;
  fabric_closed := false;
  core_in_reset := false;
  release := false;
  resets_stopped := false;
end;

-- partition asks for blocks
ruleset p: port_t do
  rule "block run"
    !core_in_reset & !wants[p]
  ==>
  begin
    wants[p] := true;
  end;
end;

-- tag allocation
ruleset p: port_t; t: tag_t; more: boolean do
  rule "allocate tag"
    !core_in_reset & wants[p] & free[t] & may_take(p) & request_fifo.count != REQUEST_DEPTH
  ==>
  var entry: request_t;
  begin
    free[t] := false;
    sequencer[t] := WAITING;
    tag_list[p][list_length[p]] := t;
    list_length[p] := list_length[p] + 1;

    entry.tag := t;
    entry.port := p;
    entry.seq := next_seq[p];
    request_fifo.entry[request_fifo.count] := entry;
    request_fifo.count := request_fifo.count + 1;
    next_seq[p] := (next_seq[p] + 1) % SEQS;

    slot_use[t] := ISSUED;
    wants[p] := more;
  end;
end;

-- request crosses and leaves on rdreq
rule "host takes request"
  !fabric_closed & request_fifo.count != 0
==>
var entry: request_t;
begin
  entry := request_fifo.entry[0];
  for i: 0 .. REQUEST_DEPTH - 2 do
    if i + 1 < request_fifo.count then
      request_fifo.entry[i] := request_fifo.entry[i + 1];
    end;
  end;
  request_fifo.count := request_fifo.count - 1;
  undefine request_fifo.entry[request_fifo.count];

  assert !host_pending[entry.tag] "request for a tag already in flight";
  host_pending[entry.tag] := true;
  host_request[entry.tag] := entry;
  assert in_flight < TAGS "issued count overflow";
  in_flight := in_flight + 1;
end;

-- completion: slot and status written, counted, then the notice
ruleset t: tag_t; poison: boolean do
  rule "completion"
    host_pending[t]
  ==>
  begin
    host_pending[t] := false;

    assert slot_use[t] != FILLED & slot_use[t] != PART_READ "slot rewritten before it was read";
    if slot_use[t] = ISSUED then
      slot[t].port := host_request[t].port;
      slot[t].seq := host_request[t].seq;
      slot[t].poison := poison;
      slot_use[t] := FILLED;
    else
      -- A completion orphaned by the core reset. Its slot is never read, so
      -- the model keeps no copy of the data.
      undefine slot[t];
    end;
    undefine host_request[t];

    assert in_flight > 0 "completion that was never issued";
    in_flight := in_flight - 1;

    if !fabric_closed | BROKEN = BROKEN_NOTICE_IN_RESET then
      post_notice(t);
    else
      cover "completion while the fabric halves are closed" true;
    end;
  end;
end;

-- notice crosses to the core
rule "notice"
  !core_in_reset & notice_fifo.count != 0
==>
var t: tag_t;
begin
  t := notice_fifo.entry[0];
  for i: 0 .. NOTICE_DEPTH - 2 do
    if i + 1 < notice_fifo.count then
      notice_fifo.entry[i] := notice_fifo.entry[i + 1];
    end;
  end;
  notice_fifo.count := notice_fifo.count - 1;
  undefine notice_fifo.entry[notice_fifo.count];

  assert sequencer[t] = WAITING "notice for a tag that awaits none";
  sequencer[t] := NOTICED;
  cover "notice overtakes an older block of its port"
    exists p: port_t do
      list_length[p] > 1 & tag_list[p][0] != t & sequencer[tag_list[p][0]] = WAITING
    end;
end;

-- A skewed FIFO whose reader runs hands out an old entry.
rule "request replay"
  request_fifo.skewed & !fabric_closed
==>
begin
  error "request FIFO replays an old entry";
end;

rule "notice replay"
  notice_fifo.skewed & !core_in_reset
==>
begin
  error "notice FIFO replays an old entry";
end;

-- status read, of the head block or overlapped with the head's words
ruleset p: port_t; position: 0 .. 1 do
  rule "status read"
    !core_in_reset
    & position < list_length[p]
    & sequencer[tag_list[p][position]] = NOTICED
    & (position = 0 | sequencer[tag_list[p][0]] = STATUS_READ)
  ==>
  var t: tag_t;
  begin
    t := tag_list[p][position];
    assert slot_use[t] = FILLED "status read before completion";
    status_poison[t] := slot[t].poison;
    sequencer[t] := STATUS_READ;
    cover "status read overlaps the head block" position = 1;
  end;
end;

-- word read, in order, tag freed after the last word
ruleset p: port_t do
  rule "word read"
    !core_in_reset
    & list_length[p] > 0
    & sequencer[tag_list[p][0]] = STATUS_READ
  ==>
  var t: tag_t;
  begin
    t := tag_list[p][0];
    assert slot_use[t] = FILLED | slot_use[t] = PART_READ "word read before completion";
    assert slot[t].port = p "word of another port's request";
    assert slot[t].seq = expected_seq(p) "word out of request order";
    assert status_poison[t] = slot[t].poison "poison of another completion";
    cover "poisoned word" slot[t].poison;

    if BROKEN = BROKEN_EARLY_FREE & next_word[p] = 0 then
      free[t] := true;
    end;

    if next_word[p] = WORDS - 1 then
      slot_use[t] := UNUSED;
      undefine slot[t];
      free_tag(p);
      next_word[p] := 0;
    else
      slot_use[t] := PART_READ;
      next_word[p] := next_word[p] + 1;
    end;
  end;
end;

-- core reset: cause, fabric halves close, core reset, drain, release
rule "reset cause"
  !cause & !resets_stopped
==>
begin
  cause := true;
  release := false;
end;

rule "fabric halves close"
  cause & !fabric_closed
==>
begin
  fabric_closed := true;
  if BROKEN = BROKEN_CLEAR_ON_CLOSE then
    request_fifo.skewed := true;
    notice_fifo.skewed := true;
  end;
end;

procedure reset_core();
begin
  core_in_reset := true;
  for p: port_t do
    wants[p] := false;
    list_length[p] := 0;
    next_word[p] := 0;
  end;
  undefine tag_list;
  for t: tag_t do
    free[t] := true;
    sequencer[t] := IDLE;
    if slot_use[t] != UNUSED then
      slot_use[t] := UNUSED;
      undefine slot[t];
    end;
  end;
  undefine status_poison;
  clear_fifos();
end;

rule "core reset"
  cause & (fabric_closed | BROKEN = BROKEN_CORE_FIRST) & !core_in_reset
==>
begin
  reset_core();
  if !fabric_closed then
    request_fifo.skewed := true;
    notice_fifo.skewed := true;
  end;
end;

-- The host is reset with the fabric, so nothing stays in flight. Both halves
-- of every FIFO are reset at once because both take the reset asynchronously.
rule "fabric reset"
  !resets_stopped & (!fabric_closed | in_flight != 0)
==>
begin
  for t: tag_t do
    host_pending[t] := false;
  end;
  undefine host_request;
  in_flight := 0;
  cause := true;
  release := false;
  fabric_closed := true;
  if !core_in_reset then
    reset_core();
  end;
end;

-- A cause lasts at least until the fabric halves have closed and the core
-- reset has begun, which the minimum reset length ensures.
rule "reset cause ends"
  cause & fabric_closed & (core_in_reset | BROKEN = BROKEN_ABORTED_CLOSE)
==>
begin
  cause := false;
end;

rule "drained"
  !cause & fabric_closed & !release
  & (core_in_reset | BROKEN = BROKEN_ABORTED_CLOSE)
  & (in_flight = 0 | BROKEN = BROKEN_EARLY_RELEASE)
==>
begin
  release := true;
end;

-- the two halves see the release through their own synchronizers
rule "core leaves reset"
  release & core_in_reset
==>
begin
  core_in_reset := false;
  release := fabric_closed;
  cover "core leaves reset first" fabric_closed;
end;

rule "fabric halves open"
  release & fabric_closed
==>
begin
  fabric_closed := false;
  release := core_in_reset;
  cover "fabric halves open first" core_in_reset;
end;

-- ownership
invariant "a tag has one owner"
  forall t: tag_t do owners(t) = 1 end;

invariant "a free tag has nothing in flight"
  forall t: tag_t do
    (free[t] & !core_in_reset) -> (!host_pending[t] & slot_use[t] = UNUSED)
  end;

-- reach
cover "a port alone holds every tag"
  exists p: port_t do list_length[p] = TAGS end;

cover "a port at the shared cap while the other waits"
  exists p: port_t do
    list_length[p] = SHARED_CAP & exists q: port_t do q != p & wants[q] & list_length[q] = 0 end
  end;

cover "drain waits for a completion"
  core_in_reset & !cause & in_flight != 0;

-- deadlock
--
-- A new reset clears every hang, so the drain is checked in the states from
-- which no new reset may start.
rule "no more resets"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

liveness "work can always drain"
  !resets_stopped
  | (!cause & !fabric_closed & !core_in_reset & in_flight = 0
     & forall p: port_t do !wants[p] & list_length[p] = 0 end);
