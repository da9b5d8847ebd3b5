-- Tag pipeline, cycle by cycle

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  READS_OUTSTANDING: 3;
  READS_PER_LINE: 1;
  REQUEST_SLOTS: 1;
  MEMORY_SLOTS: 3;
  REFILL_SLOTS: 2;
  SCRUB_COUNT: 0;
  WRITE_BYPASS: 1;
  REFILL_READ_STALL: 1;
  STALE_BYPASS: 1;
  UNCORRECTABLE_LINES: 0;
  UNCORRECTABLE_CANCEL: 1;

type
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  Value: 0..1;
  Entry: 0..ENTRY_COUNT-1;
  Buffer: 0..1;
  RequestCount: 0..REQUEST_SLOTS;
  RequestSlot: 0..REQUEST_SLOTS-1;
  MemoryCount: 0..MEMORY_SLOTS;
  MemorySlot: 0..MEMORY_SLOTS-1;
  RefillCount: 0..REFILL_SLOTS;
  RefillSlot: 0..REFILL_SLOTS-1;

  Kind: enum { READ, WRITEBACK };

  Request: record
    kind: Kind;
    line: Line;
    value: Value;
  end;

  MemoryPacket: record
    read: boolean;
    line: Line;
    value: Value;
    entry: Entry;
  end;

  Refill: record
    line: Line;
    value: Value;
    uncorrectable: boolean;
    entry: Entry;
  end;

  -- One slot of the tag macro word. Both ways share the word.
  TagSlot: record
    valid: boolean;
    dirty: boolean;
    line: Line;
  end;
  TagWord: array [Way] of TagSlot;

  EntryState: enum { FREE, SEND, WAIT, READY, PARKED, ISSUED };
  MissEntry: record
    state: EntryState;
    miss: boolean;
    kind: Kind;
    line: Line;
    way: Way;
  end;

  -- Stage 0 to stage 1
  Operation: enum { NO_OP, LOOKUP, REPLAY, REFILL, SCRUB_READ, SCRUB_WRITE, SCRUB_VERIFY };
  Stage1: record
    op: Operation;
    kind: Kind;
    line: Line;
    entry: Entry;
    value: Value;
    uncorrectable: boolean;
    claim: boolean;
    word: TagWord;
  end;

  -- Stage 1 to stage 2
  DataCommand: enum { NO_DATA, READ_RESPONSE, READ_VICTIM, READ_SCRUB, READ_VERIFY,
                      WRITE_WRITEBACK, WRITE_REFILL, WRITE_SCRUB };
  Job: enum { NO_JOB, RESPONSE_JOB, EVICT_JOB, SCRUB_JOB };
  Stage2: record
    data: DataCommand;
    way: Way;
    buffer: Buffer;
    claim: boolean;
    line: Line;
    read_line: Line;
    read_entry: Entry;
    value: Value;
    uncorrectable: boolean;
    release_scrub: boolean;
    forward: boolean;
    tag_write: boolean;
    word: TagWord;
  end;

  ResponseBuffer: record
    job: Job;
    line: Line;
    value: Value;
    read_line: Line;
    read_entry: Entry;
  end;

  -- Cores as one requester. A line may be read by several cores at once
  -- and is modified only by one that holds it alone.
  CoreState: enum { IDLE, CLEAN, MODIFIED };
  ScrubState: enum { SCRUB_IDLE, SCRUB_OFFERED, SCRUB_READING, SCRUB_LOADED, SCRUB_WRITING,
                     SCRUB_REWRITTEN, SCRUB_VERIFYING };

var
  -- environment
  core: array [Line] of CoreState;
  reading: array [Line] of 0..READS_PER_LINE;
  latest: array [Line] of Value;
  memory: array [Line] of Value;
  request_count: RequestCount;
  request: array [RequestSlot] of Request;
  memory_count: MemoryCount;
  memory_queue: array [MemorySlot] of MemoryPacket;
  refill_count: RefillCount;
  refill: array [RefillSlot] of Refill;

  -- arrays
  tag: TagWord;
  data: array [Way] of Value;
  data_uncorrectable: array [Way] of boolean;
  lru: Way;

  -- miss queue
  entry: array [Entry] of MissEntry;
  older: array [Entry] of array [Entry] of boolean;

  -- pipeline
  stage1: Stage1;
  stage2: Stage2;

  -- network interface buffers
  response_buffer: array [Buffer] of ResponseBuffer;
  older_buffer: Buffer;
  writeback_busy: boolean;
  writeback_offered: boolean;
  writeback_forward: boolean;
  writeback_line: Line;
  writeback_value: Value;
  writeback_uncorrectable: boolean;

  -- scrub
  scrub: ScrubState;
  scrubs_left: 0..SCRUB_COUNT;
  scrub_way: Way;
  scrub_buffer: Buffer;
  scrub_stale: boolean;
  scrub_uncorrectable: boolean;

-- Tables and buffers

procedure ClearStage1(var s: Stage1);
begin
  s.op := NO_OP;
  s.claim := false;
  undefine s.kind;
  undefine s.line;
  undefine s.entry;
  undefine s.value;
  undefine s.uncorrectable;
  undefine s.word;
end;

procedure ClearStage2(var s: Stage2);
begin
  s.data := NO_DATA;
  s.claim := false;
  s.release_scrub := false;
  s.forward := false;
  s.tag_write := false;
  undefine s.way;
  undefine s.buffer;
  undefine s.line;
  undefine s.read_line;
  undefine s.read_entry;
  undefine s.value;
  undefine s.uncorrectable;
  undefine s.word;
end;

procedure FreeBufferRecord(b: Buffer);
begin
  response_buffer[b].job := NO_JOB;
  undefine response_buffer[b].line;
  undefine response_buffer[b].value;
  undefine response_buffer[b].read_line;
  undefine response_buffer[b].read_entry;
end;

procedure ReleaseWriteback();
begin
  writeback_busy := false;
  writeback_offered := false;
  writeback_forward := false;
  undefine writeback_line;
  undefine writeback_value;
  undefine writeback_uncorrectable;
end;

function Pending(w: Way): boolean;
begin
  return exists e: Entry do
    (entry[e].state = SEND | entry[e].state = WAIT) & entry[e].miss & entry[e].way = w
  end;
end;

function LineBusy(line: Line; replay: boolean; self: Entry): boolean;
begin
  return exists f: Entry do
    entry[f].state != FREE & entry[f].line = line
    & (!replay | (f != self & older[f][self]))
  end;
end;

function FreeEntryCount(): 0..ENTRY_COUNT;
var
  count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if entry[e].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeBufferCount(): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for b: Buffer do
    if response_buffer[b].job = NO_JOB then
      count := count + 1;
    end;
  end;
  return count;
end;

function ReadyMissExists(): boolean;
begin
  return exists e: Entry do entry[e].state = READY & entry[e].miss end;
end;

function IsCandidate(e: Entry): boolean;
begin
  if entry[e].state != READY then
    return false;
  end;
  if entry[e].miss then
    return !exists f: Entry do
      f != e & entry[f].state = READY & entry[f].miss & older[f][e]
    end;
  end;
  return !ReadyMissExists()
    & !exists f: Entry do f != e & entry[f].state = READY & older[f][e] end;
end;

procedure WakeParked();
begin
  for e: Entry do
    if entry[e].state = PARKED then
      entry[e].state := READY;
    end;
  end;
end;

procedure FreeEntry(e: Entry);
begin
  entry[e].state := FREE;
  undefine entry[e].miss;
  undefine entry[e].kind;
  undefine entry[e].line;
  undefine entry[e].way;
  for f: Entry do
    undefine older[e][f];
    undefine older[f][e];
  end;
  WakeParked();
end;

procedure AllocateEntry(e: Entry);
begin
  for f: Entry do
    if f != e & entry[f].state != FREE then
      older[f][e] := true;
      older[e][f] := false;
    end;
  end;
end;

function FirstFreeEntry(): Entry;
begin
  for e: Entry do
    if entry[e].state = FREE then
      return e;
    end;
  end;
  error "no free miss entry at stage 1";
end;

function FirstFreeBuffer(): Buffer;
begin
  for b: Buffer do
    if response_buffer[b].job = NO_JOB then
      return b;
    end;
  end;
  error "data read launched without a free response line buffer";
end;

-- A write to the scrubbed way, earlier or in stage 2 now, cancels the
-- rest of the scrub
function ScrubStale(): boolean;
begin
  return scrub_stale
    | (STALE_BYPASS = 1
       & (stage2.data = WRITE_WRITEBACK | stage2.data = WRITE_REFILL)
       & stage2.way = scrub_way);
end;

-- Stage 1, a lookup of a new request or a replay. Tables (miss queue and
-- pseudo-LRU) are read and written here, so they are always current.
procedure DecideLookup(s: Stage1; word: TagWord; var next: Stage2);
var
  hit: boolean;
  hit_way: Way;
  victim_found: boolean;
  victim: Way;
  slot: Entry;
  replay: boolean;
begin
  replay := s.op = REPLAY;
  hit := false;
  for w: Way do
    if word[w].valid & word[w].line = s.line then
      assert !hit "line in two ways";
      hit := true;
      hit_way := w;
    end;
  end;

  -- victim over ways that are not pending
  victim_found := false;
  if !Pending(lru) then
    victim := lru;
    victim_found := true;
  elsif !Pending(1 - lru) then
    victim := 1 - lru;
    victim_found := true;
  end;

  if replay then
    slot := s.entry;
  end;

  if replay & entry[s.entry].miss then
    assert hit & !Pending(hit_way) "re-read after refill did not hit";
  end;

  if LineBusy(s.line, replay, s.entry) | (hit & Pending(hit_way)) | (!hit & s.kind = READ & !victim_found) then
    -- park
    if !replay then
      slot := FirstFreeEntry();
      AllocateEntry(slot);
    end;
    entry[slot].state := PARKED;
    entry[slot].miss := false;
    entry[slot].kind := s.kind;
    entry[slot].line := s.line;
    undefine entry[slot].way;
    if s.kind = WRITEBACK then
      writeback_offered := false;
    end;

  elsif hit then
    lru := 1 - hit_way;
    next.way := hit_way;
    if s.kind = READ then
      next.data := READ_RESPONSE;
      next.claim := true;
      next.line := s.line;
    else
      next.data := WRITE_WRITEBACK;
      if !word[hit_way].dirty then
        next.tag_write := true;
        next.word := word;
        next.word[hit_way].dirty := true;
      end;
    end;
    if replay then
      FreeEntry(slot);
    end;

  elsif s.kind = WRITEBACK then
    next.forward := true;
    writeback_offered := false;
    if replay then
      FreeEntry(slot);
    end;

  else
    -- read miss
    if !replay then
      slot := FirstFreeEntry();
      AllocateEntry(slot);
    end;
    lru := 1 - victim;
    entry[slot].miss := true;
    entry[slot].kind := READ;
    entry[slot].line := s.line;
    entry[slot].way := victim;
    if word[victim].valid & word[victim].dirty then
      entry[slot].state := WAIT;
      next.data := READ_VICTIM;
      next.claim := true;
      next.way := victim;
      next.line := word[victim].line;
      next.read_line := s.line;
      next.read_entry := slot;
    else
      entry[slot].state := SEND;
    end;
  end;
end;

-- Stage 1, a refill
procedure DecideRefill(s: Stage1; word: TagWord; var next: Stage2);
begin
  alias target: entry[s.entry] do
    assert target.state = WAIT & target.miss & target.line = s.line "refill matches no miss";
    next.tag_write := true;
    next.word := word;
    next.word[target.way].valid := true;
    next.word[target.way].dirty := false;
    next.word[target.way].line := s.line;
    next.data := WRITE_REFILL;
    next.way := target.way;
    next.value := s.value;
    next.uncorrectable := s.uncorrectable;
    target.state := READY;
    WakeParked();
  end;
end;

-- Stage 2 effects that land at the end of the cycle
procedure ExecuteStage2();
var
  b: Buffer;
begin
  if stage2.tag_write then
    tag := stage2.word;
  end;

  switch stage2.data
  case READ_RESPONSE:
    b := FirstFreeBuffer();
    older_buffer := response_buffer[1 - b].job = NO_JOB ? b : 1 - b;
    response_buffer[b].job := RESPONSE_JOB;
    response_buffer[b].line := stage2.line;
    response_buffer[b].value := data[stage2.way];
  case READ_VICTIM:
    b := FirstFreeBuffer();
    older_buffer := response_buffer[1 - b].job = NO_JOB ? b : 1 - b;
    response_buffer[b].job := EVICT_JOB;
    response_buffer[b].line := stage2.line;
    response_buffer[b].value := data[stage2.way];
    response_buffer[b].read_line := stage2.read_line;
    response_buffer[b].read_entry := stage2.read_entry;
  case READ_SCRUB:
    b := FirstFreeBuffer();
    response_buffer[b].job := SCRUB_JOB;
    response_buffer[b].value := data[stage2.way];
    scrub_buffer := b;
    scrub := SCRUB_LOADED;

    -- cancel the rewrite and verify of a reread that cannot be corrected
    scrub_uncorrectable := data_uncorrectable[stage2.way];
    scrub_stale := UNCORRECTABLE_CANCEL = 1 & scrub_uncorrectable;
  case READ_VERIFY:
    assert !data_uncorrectable[stage2.way] "verify read finds an error that no stuck bit explains";
    scrub := SCRUB_IDLE;
    undefine scrub_way;
    undefine scrub_buffer;
    scrub_stale := false;
    undefine scrub_uncorrectable;
  case WRITE_WRITEBACK:
    data[stage2.way] := writeback_value;
    data_uncorrectable[stage2.way] := writeback_uncorrectable;
    ReleaseWriteback();
  case WRITE_REFILL:
    data[stage2.way] := stage2.value;
    data_uncorrectable[stage2.way] := stage2.uncorrectable;
  case WRITE_SCRUB:
    data[stage2.way] := response_buffer[scrub_buffer].value;
    data_uncorrectable[stage2.way] := scrub_uncorrectable;
  end;

  -- any other write to the scrubbed way makes the scrub's copy stale
  if (stage2.data = WRITE_WRITEBACK | stage2.data = WRITE_REFILL)
     & (scrub = SCRUB_LOADED | scrub = SCRUB_WRITING | scrub = SCRUB_REWRITTEN
        | scrub = SCRUB_VERIFYING)
     & scrub_way = stage2.way then
    scrub_stale := true;
  end;

  if stage2.release_scrub then
    FreeBufferRecord(scrub_buffer);
    if scrub_stale then
      scrub := SCRUB_IDLE;
      undefine scrub_way;
      undefine scrub_buffer;
      scrub_stale := false;
      undefine scrub_uncorrectable;
    else
      scrub := SCRUB_REWRITTEN;
    end;
  end;

  if stage2.forward then
    writeback_forward := true;
  end;
end;

-- Core

function ReadsOutstanding(): 0..READS_OUTSTANDING;
var
  count: 0..READS_OUTSTANDING;
begin
  count := 0;
  for l: Line do
    count := count + reading[l];
  end;
  return count;
end;

procedure PushRequest(kind: Kind; line: Line);
begin
  request[request_count].kind := kind;
  request[request_count].line := line;
  if kind = WRITEBACK then
    request[request_count].value := latest[line];
  end;
  request_count := request_count + 1;
end;

procedure PopRequest();
begin
  for i: RequestSlot do
    if i < request_count - 1 then
      request[i] := request[i + 1];
    end;
  end;
  undefine request[request_count - 1];
  request_count := request_count - 1;
end;

ruleset l: Line do

  rule "core sends read"
    core[l] != MODIFIED & reading[l] < READS_PER_LINE
    & request_count < REQUEST_SLOTS & ReadsOutstanding() < READS_OUTSTANDING
  ==>
  begin
    PushRequest(READ, l);
    reading[l] := reading[l] + 1;
  end;

  rule "core modifies line"
    core[l] = CLEAN & reading[l] = 0
  ==>
  begin
    latest[l] := 1 - latest[l];
    core[l] := MODIFIED;
  end;

  rule "core drops clean line"
    core[l] = CLEAN
  ==>
  begin
    core[l] := IDLE;
  end;

  rule "core writes back line"
    core[l] = MODIFIED & request_count < REQUEST_SLOTS
  ==>
  begin
    PushRequest(WRITEBACK, l);
    core[l] := IDLE;
  end;

end;

-- Memory controller, in order

procedure PushMemory(read: boolean; line: Line; value: Value; e: Entry);
begin
  assert memory_count < MEMORY_SLOTS "memory queue overflow";
  memory_queue[memory_count].read := read;
  memory_queue[memory_count].line := line;
  if read then
    memory_queue[memory_count].entry := e;
  else
    memory_queue[memory_count].value := value;
  end;
  memory_count := memory_count + 1;
end;

-- A refill, like a writeback, may bring an uncorrectable word, which the
-- slice stores as received.
ruleset broken: boolean do
  rule "memory serves oldest packet"
    memory_count > 0 & (!memory_queue[0].read | refill_count < REFILL_SLOTS)
    & (!broken | (UNCORRECTABLE_LINES = 1 & memory_queue[0].read))
  ==>
  var
    packet: MemoryPacket;
  begin
    packet := memory_queue[0];
    for i: MemorySlot do
      if i < memory_count - 1 then
        memory_queue[i] := memory_queue[i + 1];
      end;
    end;
    undefine memory_queue[memory_count - 1];
    memory_count := memory_count - 1;
    if packet.read then
      refill[refill_count].line := packet.line;
      refill[refill_count].value := memory[packet.line];
      refill[refill_count].uncorrectable := broken;
      refill[refill_count].entry := packet.entry;
      refill_count := refill_count + 1;
    else
      memory[packet.line] := packet.value;
    end;
  end;
end;

-- Network interface

ruleset broken: boolean do
  rule "network interface collects writeback"
    request_count > 0 & request[0].kind = WRITEBACK & !writeback_busy
    & (!broken | UNCORRECTABLE_LINES = 1)
  ==>
  begin
    writeback_busy := true;
    writeback_offered := true;
    writeback_line := request[0].line;
    writeback_value := request[0].value;
    writeback_uncorrectable := broken;
    PopRequest();
  end;
end;

-- The injector takes a forward first, then the oldest buffer job or a send.
rule "injector writes forward"
  writeback_forward & memory_count < MEMORY_SLOTS
==>
begin
  PushMemory(false, writeback_line, writeback_value, 0);
  ReleaseWriteback();
end;

ruleset b: Buffer do
  rule "injector writes buffer job"
    !writeback_forward
    & (response_buffer[b].job = RESPONSE_JOB | response_buffer[b].job = EVICT_JOB)
    & (older_buffer = b | response_buffer[1 - b].job = NO_JOB
       | response_buffer[1 - b].job = SCRUB_JOB)
    & (response_buffer[b].job = RESPONSE_JOB | memory_count + 1 < MEMORY_SLOTS)
  ==>
  begin
    alias buffer: response_buffer[b] do
      if buffer.job = RESPONSE_JOB then
        assert reading[buffer.line] > 0 "response nobody asked for";
        assert buffer.value = latest[buffer.line] "read response carries stale data";
        reading[buffer.line] := reading[buffer.line] - 1;
        core[buffer.line] := CLEAN;
      else
        PushMemory(false, buffer.line, buffer.value, 0);
        PushMemory(true, buffer.read_line, 0, buffer.read_entry);
      end;
    end;
    FreeBufferRecord(b);
  end;
end;

ruleset e: Entry do
  rule "injector writes memory read"
    !writeback_forward & entry[e].state = SEND & memory_count < MEMORY_SLOTS
  ==>
  begin
    PushMemory(true, entry[e].line, 0, e);
    entry[e].state := WAIT;
  end;
end;

ruleset w: Way do
  rule "segment checker queues scrub"
    scrubs_left > 0 & scrub = SCRUB_IDLE
  ==>
  begin
    scrubs_left := scrubs_left - 1;
    scrub := SCRUB_OFFERED;
    scrub_way := w;
  end;
end;

-- One clock cycle of the tag pipeline

rule "clock"
  true
==>
var
  next1: Stage1;
  next2: Stage2;
  word: TagWord;
  tag_port_busy: boolean;
  claims: 0..2;
  read_ok: boolean;
  issued: boolean;
  candidate_found: boolean;
  candidate: Entry;
begin
  ClearStage1(next1);
  ClearStage2(next2);

  -- stage 1 sees the word being written in stage 2 when its op issued
  -- right behind the writer
  if stage1.op != NO_OP then
    word := stage1.word;
    if WRITE_BYPASS = 1 & stage2.tag_write then
      word := stage2.word;
    end;
  end;

  -- issue conditions are taken from the state at the start of the cycle
  tag_port_busy := stage2.tag_write;
  claims := (stage1.claim ? 1 : 0) + (stage2.claim ? 1 : 0);
  read_ok := FreeBufferCount() > claims
             & !(REFILL_READ_STALL = 1 & stage1.op = REFILL);

  -- stage 0, in priority order, from the state at the start of the cycle
  issued := false;
  if !tag_port_busy then

    -- refill
    if refill_count > 0 & stage1.op != REFILL & stage2.data != WRITE_REFILL then
      next1.op := REFILL;
      next1.line := refill[0].line;
      next1.value := refill[0].value;
      next1.uncorrectable := refill[0].uncorrectable;
      next1.entry := refill[0].entry;
      for i: RefillSlot do
        if i < refill_count - 1 then
          refill[i] := refill[i + 1];
        end;
      end;
      undefine refill[refill_count - 1];
      refill_count := refill_count - 1;
      issued := true;
    end;

    -- scrub rewrite and verify
    if !issued & scrub = SCRUB_LOADED then
      next1.op := SCRUB_WRITE;
      scrub := SCRUB_WRITING;
      issued := true;
    end;
    if !issued & scrub = SCRUB_REWRITTEN then
      next1.op := SCRUB_VERIFY;
      scrub := SCRUB_VERIFYING;
      issued := true;
    end;

    -- replay
    if !issued then
      candidate_found := false;
      for e: Entry do
        if IsCandidate(e) then
          candidate := e;
          candidate_found := true;
        end;
      end;
      if candidate_found & (entry[candidate].kind = WRITEBACK | read_ok) then
        next1.op := REPLAY;
        next1.kind := entry[candidate].kind;
        next1.line := entry[candidate].line;
        next1.entry := candidate;
        next1.claim := entry[candidate].kind = READ;
        entry[candidate].state := ISSUED;
        issued := true;
      end;
    end;

    -- new request, in arrival order
    if !issued & FreeEntryCount() > (stage1.op = LOOKUP ? 1 : 0) then
      if writeback_offered then
        next1.op := LOOKUP;
        next1.kind := WRITEBACK;
        next1.line := writeback_line;
        issued := true;
      elsif request_count > 0 & request[0].kind = READ & read_ok then
        next1.op := LOOKUP;
        next1.kind := READ;
        next1.line := request[0].line;
        next1.claim := true;
        PopRequest();
        issued := true;
      end;
    end;

    -- new scrub
    if !issued & scrub = SCRUB_OFFERED & read_ok then
      next1.op := SCRUB_READ;
      next1.claim := true;
      scrub := SCRUB_READING;
      issued := true;
    end;

    if issued then
      next1.word := tag;
    end;
  end;

  -- stage 1
  switch stage1.op
  case LOOKUP, REPLAY:
    DecideLookup(stage1, word, next2);
  case REFILL:
    DecideRefill(stage1, word, next2);
  case SCRUB_READ:
    next2.data := READ_SCRUB;
    next2.way := scrub_way;
    next2.claim := true;
  case SCRUB_WRITE:
    if !ScrubStale() then
      next2.data := WRITE_SCRUB;
      next2.way := scrub_way;
    end;
    next2.release_scrub := true;
  case SCRUB_VERIFY:
    if ScrubStale() then
      next2.data := NO_DATA;
      scrub := SCRUB_IDLE;
      undefine scrub_way;
      undefine scrub_buffer;
      scrub_stale := false;
      undefine scrub_uncorrectable;
    else
      next2.data := READ_VERIFY;
      next2.way := scrub_way;
    end;
  end;

  -- an issued writeback is no longer offered
  if next1.op = LOOKUP & next1.kind = WRITEBACK then
    writeback_offered := false;
  end;

  -- stage 2, then the registers move
  ExecuteStage2();
  stage2 := next2;
  stage1 := next1;
end;

startstate
begin
  for l: Line do
    core[l] := IDLE;
    reading[l] := 0;
    latest[l] := 0;
    memory[l] := 0;
  end;
  request_count := 0;
  undefine request;
  memory_count := 0;
  undefine memory_queue;
  refill_count := 0;
  undefine refill;

  -- the sweep leaves every slot a valid codeword of an invalid line
  for w: Way do
    tag[w].valid := false;
    tag[w].dirty := false;
    undefine tag[w].line;
    data[w] := 0;
    data_uncorrectable[w] := false;
  end;
  lru := 0;

  for e: Entry do
    entry[e].state := FREE;
    undefine entry[e].miss;
    undefine entry[e].kind;
    undefine entry[e].line;
    undefine entry[e].way;
  end;
  undefine older;

  ClearStage1(stage1);
  ClearStage2(stage2);
  for b: Buffer do
    FreeBufferRecord(b);
  end;
  older_buffer := 0;
  ReleaseWriteback();
  scrub := SCRUB_IDLE;
  undefine scrub_way;
  undefine scrub_buffer;
  scrub_stale := false;
  undefine scrub_uncorrectable;
  scrubs_left := SCRUB_COUNT;
end;

-- Properties

function Allocations(l: Line): 0..WAY_COUNT+ENTRY_COUNT;
var
  count: 0..WAY_COUNT+ENTRY_COUNT;
begin
  count := 0;
  for w: Way do
    if tag[w].valid & tag[w].line = l then
      count := count + 1;
    end;
  end;
  for e: Entry do
    if entry[e].state != FREE & entry[e].miss
       & (entry[e].state = SEND | entry[e].state = WAIT) & entry[e].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "a line is never allocated twice"
  forall l: Line do Allocations(l) <= 1 end;

invariant "a pending way belongs to one miss"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].state != FREE & entry[f].state != FREE
     & entry[e].miss & entry[f].miss
     & (entry[e].state = SEND | entry[e].state = WAIT)
     & (entry[f].state = SEND | entry[f].state = WAIT))
    -> entry[e].way != entry[f].way
  end end;

invariant "a valid clean line matches memory"
  forall w: Way do
    (tag[w].valid & !tag[w].dirty)
    -> (data[w] = memory[tag[w].line]
        | exists i: MemorySlot do
            i < memory_count & !memory_queue[i].read & memory_queue[i].line = tag[w].line
          end)
  end;

liveness "every read can be answered"
  forall l: Line do reading[l] = 0 end;
