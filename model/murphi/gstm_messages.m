const
  NUM_CORES: 2;
  NUM_BANKS: 2;
  QUEUE_DEPTH: 2;
  SCRIPT_LENGTH: 4;

  -- 0 is the design
  -- 1 the swap is a flag beside the descriptor queue, taken whenever the engine runs
  -- 2 the engine takes the next descriptor right after the flip
  FAULT: 0;

type
  core_t: 0..NUM_CORES-1;
  requester_t: 0..NUM_CORES;
  bank_t: 0..NUM_BANKS-1;
  half_t: 0..1;
  buffer_t: 0..1;
  tag_t: 0..1;
  reads_t: 0..3;
  writes_t: 0..2*NUM_BANKS;

  -- 0 reset value, 1 any core, 2 the first transfer, 3 the second
  value_t: 0..3;

  request_kind_t: enum { READ_REQUEST, WRITE_REQUEST };
  request_t: record
    kind: request_kind_t;
    bank: bank_t;
    half: half_t;
    value: value_t;
    tag: tag_t;
  end;
  slot_t: record
    valid: boolean;
    request: request_t;
  end;

  entry_kind_t: enum { TRANSFER, SWAP_MARKER };
  entry_t: record
    kind: entry_kind_t;
    value: value_t;
  end;

  phase_t: enum { RUN, DRAIN, WAIT_OLD };
  buffer_state_t: enum { FREE, ISSUED, FULL };

var
  active_half: half_t;
  memory: array [half_t] of array [bank_t] of value_t;

  -- one port entry stands for the skid buffer and the mapper register
  port: array [requester_t] of slot_t;
  copy: array [requester_t] of slot_t;

  -- response path of each core
  response: array [core_t] of record
    valid: boolean;
    tag: tag_t;
  end;
  core: array [core_t] of record
    reads: reads_t;
    issue_tag: tag_t;
    expect_tag: tag_t;
  end;

  script_position: 0..SCRIPT_LENGTH;
  queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of entry_t;
  end;
  swap_flag: boolean;

  engine: record
    phase: phase_t;
    old_half: half_t;
    buffer: array [buffer_t] of record
      state: buffer_state_t;
      value: value_t;
    end;
    next_issue: buffer_t;
    next_drain: buffer_t;
    drain_bank: bank_t;
    writes: writes_t;
    grants: writes_t;
  end;
  burst_outstanding: array [buffer_t] of boolean;

  -- swaps done so far and the words of the active half no core has written since
  flips: 0..2;
  fresh: array [bank_t] of boolean;

function core_holds_half(h: half_t): boolean;
begin
  return exists c: core_t do
    (port[c].valid & port[c].request.half = h) | (copy[c].valid & copy[c].request.half = h)
  endexists;
end;

function response_room(b: bank_t; h: half_t): boolean;
begin
  return forall c: core_t do
    (copy[c].valid & copy[c].request.kind = READ_REQUEST & copy[c].request.bank = b & copy[c].request.half = h)
      -> !response[c].valid
  endforall;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.request;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i+1];
    else
      undefine queue.entry[i];
    endif;
  endfor;
  undefine queue.entry[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

startstate "reset"
begin
  active_half := 0;
  for h: half_t do
    for b: bank_t do
      memory[h][b] := 0;
    endfor;
  endfor;
  for r: requester_t do
    clear_slot(port[r]);
    clear_slot(copy[r]);
  endfor;
  for c: core_t do
    response[c].valid := false;
    undefine response[c].tag;
    core[c].reads := 0;
    core[c].issue_tag := 0;
    core[c].expect_tag := 0;
  endfor;
  script_position := 0;
  queue.count := 0;
  undefine queue.entry;
  swap_flag := false;
  engine.phase := RUN;
  undefine engine.old_half;
  for i: buffer_t do
    engine.buffer[i].state := FREE;
    undefine engine.buffer[i].value;
    burst_outstanding[i] := false;
  endfor;
  engine.next_issue := 0;
  engine.next_drain := 0;
  engine.drain_bank := 0;
  engine.writes := 0;
  engine.grants := 0;
  flips := 0;
  for b: bank_t do
    fresh[b] := false;
  endfor;
end;

-- cores

ruleset c: core_t; b: bank_t do
  rule "core read" !port[c].valid ==>
  begin
    port[c].valid := true;
    port[c].request.kind := READ_REQUEST;
    port[c].request.bank := b;
    port[c].request.half := active_half;
    port[c].request.tag := core[c].issue_tag;
    core[c].issue_tag := 1 - core[c].issue_tag;
    core[c].reads := core[c].reads + 1;
  end;

  rule "core write" !port[c].valid ==>
  begin
    port[c].valid := true;
    port[c].request.kind := WRITE_REQUEST;
    port[c].request.bank := b;
    port[c].request.half := active_half;
    port[c].request.value := 1;
  end;
end;

ruleset c: core_t do
  rule "core takes response" response[c].valid ==>
  begin
    if core[c].reads = 0 then
      error "response with no read outstanding";
    endif;
    assert response[c].tag = core[c].expect_tag "response out of order";
    core[c].expect_tag := 1 - core[c].expect_tag;
    core[c].reads := core[c].reads - 1;
    response[c].valid := false;
    undefine response[c].tag;
  end;
end;

-- partition input

ruleset r: requester_t do
  rule "partition input takes request" port[r].valid & !copy[r].valid ==>
  begin
    copy[r] := port[r];
    clear_slot(port[r]);
  end;
end;

-- banks, in any order

ruleset b: bank_t; r: requester_t do
  rule "bank grants write"
    copy[r].valid & copy[r].request.kind = WRITE_REQUEST & copy[r].request.bank = b
  ==>
  var h: half_t;
  begin
    h := copy[r].request.half;
    if r = NUM_CORES then
      assert h != active_half "engine write landed in the active half";
      assert !core_holds_half(h) "engine write met a held core request of its half";
      engine.grants := engine.grants + 1;
    elsif h = active_half then
      fresh[b] := false;
    endif;
    memory[h][b] := copy[r].request.value;
    clear_slot(copy[r]);
  end;

  rule "bank grants merged read"
    r != NUM_CORES & copy[r].valid & copy[r].request.kind = READ_REQUEST & copy[r].request.bank = b
    & response_room(b, copy[r].request.half)
  ==>
  var h: half_t;
  begin
    h := copy[r].request.half;
    if h = active_half & flips > 0 & fresh[b] then
      assert memory[h][b] = flips + 1 "core read of the new half missed the engine data";
    endif;
    for c: core_t do
      if copy[c].valid & copy[c].request.kind = READ_REQUEST & copy[c].request.bank = b & copy[c].request.half = h then
        response[c].valid := true;
        response[c].tag := copy[c].request.tag;
        clear_slot(copy[c]);
      endif;
    endfor;
  end;
end;

-- host pushes transfer, swap, transfer, swap

rule "host pushes entry" script_position < SCRIPT_LENGTH & queue.count < QUEUE_DEPTH ==>
var entry: entry_t;
begin
  if script_position % 2 = 0 then
    entry.kind := TRANSFER;
    entry.value := 2 + script_position / 2;
  else
    entry.kind := SWAP_MARKER;
    undefine entry.value;
  endif;
  if FAULT = 1 & entry.kind = SWAP_MARKER then
    swap_flag := true;
  else
    queue.entry[queue.count] := entry;
    queue.count := queue.count + 1;
  endif;
  script_position := script_position + 1;
end;

-- prefetch engine

rule "engine takes transfer"
  engine.phase = RUN & queue.count > 0 & queue.entry[0].kind = TRANSFER
  & engine.buffer[engine.next_issue].state = FREE
==>
begin
  engine.buffer[engine.next_issue].state := ISSUED;
  engine.buffer[engine.next_issue].value := queue.entry[0].value;
  burst_outstanding[engine.next_issue] := true;
  engine.next_issue := 1 - engine.next_issue;
  pop_queue();
end;

rule "engine takes swap marker" engine.phase = RUN & queue.count > 0 & queue.entry[0].kind = SWAP_MARKER ==>
begin
  engine.phase := DRAIN;
  pop_queue();
end;

rule "engine takes swap flag" FAULT = 1 & swap_flag & engine.phase = RUN ==>
begin
  engine.phase := DRAIN;
  swap_flag := false;
end;

ruleset i: buffer_t do
  rule "axi returns burst" burst_outstanding[i] ==>
  begin
    burst_outstanding[i] := false;
    switch engine.buffer[i].state
      case ISSUED:
        engine.buffer[i].state := FULL;
      else
        error "beat for a buffer with no burst";
    endswitch;
  end;
end;

rule "engine drains buffer"
  engine.buffer[engine.next_drain].state = FULL & !port[NUM_CORES].valid
==>
begin
  port[NUM_CORES].valid := true;
  port[NUM_CORES].request.kind := WRITE_REQUEST;
  port[NUM_CORES].request.bank := engine.drain_bank;
  port[NUM_CORES].request.half := 1 - active_half;
  port[NUM_CORES].request.value := engine.buffer[engine.next_drain].value;
  engine.writes := engine.writes + 1;
  if engine.drain_bank = NUM_BANKS - 1 then
    engine.buffer[engine.next_drain].state := FREE;
    undefine engine.buffer[engine.next_drain].value;
    engine.next_drain := 1 - engine.next_drain;
    engine.drain_bank := 0;
  else
    engine.drain_bank := engine.drain_bank + 1;
  endif;
end;

rule "engine takes grant" engine.grants > 0 ==>
begin
  if engine.writes = 0 then
    error "grant with no engine write outstanding";
  endif;
  engine.writes := engine.writes - 1;
  engine.grants := engine.grants - 1;
end;

rule "engine flips half"
  engine.phase = DRAIN & engine.writes = 0
  & forall i: buffer_t do engine.buffer[i].state = FREE endforall
==>
begin
  engine.old_half := active_half;
  active_half := 1 - active_half;
  if flips < 2 then
    flips := flips + 1;
  endif;
  for b: bank_t do
    fresh[b] := true;
  endfor;
  if FAULT = 2 then
    engine.phase := RUN;
  else
    engine.phase := WAIT_OLD;
  endif;
end;

rule "engine sees old half empty" engine.phase = WAIT_OLD & !core_holds_half(engine.old_half) ==>
begin
  engine.phase := RUN;
  undefine engine.old_half;
end;

-- properties

invariant "engine owns only the idle half"
  forall b: bank_t do
    (copy[NUM_CORES].valid & copy[NUM_CORES].request.bank = b) -> copy[NUM_CORES].request.half != active_half
  endforall;

invariant "engine write count covers its requests"
  engine.writes >= engine.grants + (port[NUM_CORES].valid ? 1 : 0) + (copy[NUM_CORES].valid ? 1 : 0);

liveness "all traffic and the script can finish"
  script_position = SCRIPT_LENGTH & queue.count = 0 & !swap_flag & engine.phase = RUN
  & engine.writes = 0 & engine.grants = 0
  & (forall i: buffer_t do engine.buffer[i].state = FREE endforall)
  & (forall r: requester_t do !port[r].valid & !copy[r].valid endforall)
  & (forall c: core_t do !response[c].valid & core[c].reads = 0 endforall);
