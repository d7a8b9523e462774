-- Reorder buffer read pipeline, one rule firing per core cycle

const
  PORTS: 2;
  PAIRS: 2;
  BLOCKS: 2;

  -- Lane stages from grant to the partition's input register, and the stages
  -- from a word leaving the input FIFO to the credit counter. The design has
  -- 5 and 3 with a pool of 12. The model keeps the pool 2 above the loop.
  LANE_STAGES: 2;
  CREDIT_STAGES: 1;
  CREDITS: 7;

  -- 0 is the design. The others are the broken variants run by make broken.
  BROKEN: 0;
  BROKEN_CREDIT_ON_WRITE: 1;
  BROKEN_ONE_STATUS_REGISTER: 2;
  BROKEN_ARBITER_PARKS: 3;
  BROKEN_SHALLOW_FIFO: 4;

type
  port_t: 0 .. PORTS - 1;
  port_or_none_t: 0 .. PORTS;
  pair_t: 0 .. PAIRS - 1;
  position_t: 0 .. BLOCKS - 1;
  length_t: 0 .. BLOCKS;
  stage_t: 1 .. LANE_STAGES;
  credit_stage_t: 1 .. CREDIT_STAGES;
  credit_t: 0 .. CREDITS;
  parity_t: 0 .. 1;

  status_t: enum { UNREAD, READING, READ };

  block_t: record
    noticed: boolean;
    status: status_t;
    -- Stands in for the status word. It holds the parity of the block it
    -- was read for, so a word using another block's status is seen.
    status_word: parity_t;
  end;

  word_t: record
    block: parity_t;
    index: pair_t;
  end;

var
  -- u_rdarb sequencers
  block: array [port_t] of array [position_t] of block_t;
  length: array [port_t] of length_t;
  head_parity: array [port_t] of parity_t;
  next_word: array [port_t] of pair_t;
  credit: array [port_t] of credit_t;

  -- arbiters
  pair_pointer: array [pair_t] of port_t;
  status_pointer: port_t;

  -- bank-pair data register, crossbar and lane registers, input register
  lane_valid: array [port_t] of array [stage_t] of boolean;
  lane: array [port_t] of array [stage_t] of word_t;

  -- partition: input FIFO and the credit path back
  fifo_count: array [port_t] of credit_t;
  credit_return: array [port_t] of array [credit_stage_t] of boolean;

  -- checker: next word each input FIFO must take
  expected: array [port_t] of word_t;

function fifo_depth(): credit_t;
begin
  return (BROKEN = BROKEN_SHALLOW_FIFO ? CREDITS - 1 : CREDITS);
end;

function lane_count(p: port_t): 0 .. LANE_STAGES;
var n: 0 .. LANE_STAGES;
begin
  n := 0;
  for s: stage_t do
    if lane_valid[p][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function return_count(p: port_t): 0 .. CREDIT_STAGES;
var n: 0 .. CREDIT_STAGES;
begin
  n := 0;
  for r: credit_stage_t do
    if credit_return[p][r] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Status is read in list order, so only the first unread block may ask.
function status_position(p: port_t): 0 .. BLOCKS;
begin
  for i: position_t do
    if i < length[p] then
      if block[p][i].status = UNREAD then
        if block[p][i].noticed then
          return i;
        else
          return BLOCKS;
        end;
      end;
    end;
  end;
  return BLOCKS;
end;

function asks_word(p: port_t): boolean;
begin
  return length[p] > 0 & block[p][0].status = READ & credit[p] > 0;
end;

-- round robin from the pointer
function pair_winner(k: pair_t): port_or_none_t;
var q: port_t;
begin
  for i: 0 .. PORTS - 1 do
    q := (pair_pointer[k] + i) % PORTS;
    if asks_word(q) & next_word[q] = k then
      return q;
    end;
    if BROKEN = BROKEN_ARBITER_PARKS then
      return PORTS;
    end;
  end;
  return PORTS;
end;

function status_winner(): port_or_none_t;
var q: port_t;
begin
  for i: 0 .. PORTS - 1 do
    q := (status_pointer + i) % PORTS;
    if status_position(q) != BLOCKS then
      return q;
    end;
  end;
  return PORTS;
end;

startstate
begin
  for p: port_t do
    undefine block[p];
    length[p] := 0;
    head_parity[p] := 0;
    next_word[p] := 0;
    credit[p] := CREDITS;
    for s: stage_t do
      lane_valid[p][s] := false;
    end;
    undefine lane[p];
    fifo_count[p] := 0;
    for r: credit_stage_t do
      credit_return[p][r] := false;
    end;
    expected[p].block := 0;
    expected[p].index := 0;
  end;
  for k: pair_t do
    pair_pointer[k] := 0;
  end;
  status_pointer := 0;
end;

-- Inputs of a cycle: a tag allocated to one port, one notice popped from the
-- notice FIFO for any block still waiting, and which partitions take a word.
ruleset allocate: 0 .. PORTS;
        notice: 0 .. PORTS * BLOCKS;
        drain: 0 .. (1 << PORTS) - 1 do
  rule "cycle"
    (allocate = PORTS | length[allocate] < BLOCKS)
    & (notice = PORTS * BLOCKS
       | ((notice % BLOCKS) < length[notice / BLOCKS]
          & !block[notice / BLOCKS][notice % BLOCKS].noticed))
  ==>
  var
    pop: array [port_t] of boolean;
    granted: array [port_t] of boolean;
    winner: port_or_none_t;
    reader: port_or_none_t;
    position: 0 .. BLOCKS;
    word: word_t;
    path: array [credit_stage_t] of boolean;
    carried_valid: array [stage_t] of boolean;
    carried: array [stage_t] of word_t;
  begin
    -- partition takes words
    for p: port_t do
      pop[p] := ((drain >> p) & 1) = 1 & fifo_count[p] > 0;
      granted[p] := false;
    end;

    cover "bank pairs collide"
      exists k: pair_t do
        forall p: port_t do asks_word(p) & next_word[p] = k end
      end;

    -- bank-pair arbiters, pointer past the winner
    for k: pair_t do
      winner := pair_winner(k);
      if winner != PORTS then
        assert !granted[winner] "two bank pairs granted one port";
        granted[winner] := true;
        pair_pointer[k] := (winner + 1) % PORTS;
        assert block[winner][0].status_word = head_parity[winner]
          "word sent with another block's status";
      end;
    end;

    -- status read port
    reader := status_winner();
    if reader != PORTS then
      position := status_position(reader);
      status_pointer := (reader + 1) % PORTS;
    end;

    -- notice sets its block's ready bit
    if notice != PORTS * BLOCKS then
      block[notice / BLOCKS][notice % BLOCKS].noticed := true;
    end;

    -- status word registered one cycle after the read
    for p: port_t do
      for i: position_t do
        if i < length[p] then
          if block[p][i].status = READING then
            block[p][i].status := READ;
            block[p][i].status_word := (head_parity[p] + i) % 2;
            if BROKEN = BROKEN_ONE_STATUS_REGISTER & i = 1 then
              block[p][0].status_word := block[p][1].status_word;
            end;
          end;
        end;
      end;
    end;
    if reader != PORTS then
      block[reader][position].status := READING;
      cover "status read overlaps the words of the block ahead" position = 1;
    end;

    -- input FIFO takes the input register
    for p: port_t do
      if lane_valid[p][LANE_STAGES] then
        assert lane[p][LANE_STAGES] = expected[p] "word lost or out of order";
        assert fifo_count[p] < fifo_depth() "input FIFO overflow";
        fifo_count[p] := fifo_count[p] + 1;
        if expected[p].index = PAIRS - 1 then
          expected[p].index := 0;
          expected[p].block := 1 - expected[p].block;
        else
          expected[p].index := expected[p].index + 1;
        end;
      end;
      if pop[p] then
        fifo_count[p] := fifo_count[p] - 1;
      end;
    end;

    -- credit back to the sequencer
    for p: port_t do
      path := credit_return[p];
      if credit_return[p][CREDIT_STAGES] then
        assert credit[p] < CREDITS "credit pool overflow";
        credit[p] := credit[p] + 1;
      end;
      for r: credit_stage_t do
        if r > 1 then
          credit_return[p][r] := path[r - 1];
        end;
      end;
      if BROKEN = BROKEN_CREDIT_ON_WRITE then
        credit_return[p][1] := lane_valid[p][LANE_STAGES];
      else
        credit_return[p][1] := pop[p];
      end;
    end;

    -- lane moves one stage
    for p: port_t do
      carried_valid := lane_valid[p];
      carried := lane[p];
      for s: stage_t do
        if s > 1 & carried_valid[s - 1] then
          lane_valid[p][s] := true;
          lane[p][s] := carried[s - 1];
        else
          lane_valid[p][s] := false;
          undefine lane[p][s];
        end;
      end;
    end;

    -- granted words enter the bank-pair data register
    for p: port_t do
      if granted[p] then
        word.block := head_parity[p];
        word.index := next_word[p];
        lane_valid[p][1] := true;
        lane[p][1] := word;
        credit[p] := credit[p] - 1;

        -- tag freed after the last word
        if next_word[p] = PAIRS - 1 then
          for i: 0 .. BLOCKS - 2 do
            if i + 1 < length[p] then
              block[p][i] := block[p][i + 1];
            end;
          end;
          length[p] := length[p] - 1;
          undefine block[p][length[p]];
          head_parity[p] := 1 - head_parity[p];
          next_word[p] := 0;
        else
          next_word[p] := next_word[p] + 1;
        end;
      end;
    end;

    -- tag allocated to a port joins its list
    if allocate != PORTS then
      block[allocate][length[allocate]].noticed := false;
      block[allocate][length[allocate]].status := UNREAD;
      length[allocate] := length[allocate] + 1;
    end;

    cover "both ports take a word in one cycle" forall p: port_t do granted[p] end;
  end;
end;

-- Every word in flight holds one credit.
invariant "credits are conserved"
  forall p: port_t do
    credit[p] + lane_count(p) + fifo_count[p] + return_count(p) = CREDITS
  end;

cover "input FIFO full"
  exists p: port_t do fifo_count[p] = CREDITS end;

-- deadlock
function work_remains(): boolean;
begin
  return exists p: port_t do
    length[p] > 0 | lane_count(p) > 0 | fifo_count[p] > 0 | return_count(p) > 0
  end;
end;

-- Something moves in the next cycle for some choice of inputs.
function can_progress(): boolean;
begin
  return
    (exists k: pair_t do pair_winner(k) != PORTS end)
    | status_winner() != PORTS
    | exists p: port_t do
        lane_count(p) > 0 | fifo_count[p] > 0 | return_count(p) > 0
        | exists i: position_t do
            i < length[p] & (!block[p][i].noticed | block[p][i].status = READING)
          end
      end;
end;

invariant "some progress while work remains"
  work_remains() -> can_progress();
