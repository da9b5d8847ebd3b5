-- Slice message protocol

const
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  GENERATION_COUNT: 2;
  CORE_OUTSTANDING: 2;
  CHANNEL_SLOTS: 2;
  QUEUE_SLOTS: 2;
  TIMEOUT_ENABLED: 0;
  LATE_LIMIT: 2;
  LOSS_ENABLED: 0;
  LOSS_LIMIT: 2;

type
  Line: 0..LINE_COUNT-1;
  Value: 0..1;
  Entry: 0..ENTRY_COUNT-1;
  Generation: 0..GENERATION_COUNT-1;
  OwedCount: 0..LATE_LIMIT+LOSS_LIMIT;
  Queue: 0..1;
  Buffer: 0..1;
  ChannelCount: 0..CHANNEL_SLOTS;
  ChannelSlot: 0..CHANNEL_SLOTS-1;
  QueueCount: 0..QUEUE_SLOTS;
  QueueSlot: 0..QUEUE_SLOTS-1;

  -- VC0, core to slice
  RequestKind: enum { READ, WRITEBACK };
  Request: record
    kind: RequestKind;
    line: Line;
    value: Value;
  end;

  -- VC1, slice to core or memory
  PacketKind: enum { RESPONSE, MEMORY_READ, MEMORY_WRITEBACK };
  Packet: record
    kind: PacketKind;
    line: Line;
    value: Value;
    poison: boolean;
    entry: Entry;
    generation: Generation;
    late: boolean;
  end;

  -- VC1, memory to slice
  Refill: record
    line: Line;
    value: Value;
    entry: Entry;
    generation: Generation;
    late: boolean;
  end;

  RequestChannel: record
    count: ChannelCount;
    slot: array [ChannelSlot] of Request;
  end;

  PacketChannel: record
    count: ChannelCount;
    slot: array [ChannelSlot] of Packet;
  end;

  RefillChannel: record
    count: ChannelCount;
    slot: array [ChannelSlot] of Refill;
  end;

  LocalQueue: record
    count: QueueCount;
    slot: array [QueueSlot] of Packet;
  end;

  CoreState: enum { IDLE, READING, CLEAN, MODIFIED };

  EntryState: enum { FREE, SEND, WAIT, READY, PARKED, POISON };
  MissEntry: record
    state: EntryState;
    miss: boolean;
    writeback: boolean;
    line: Line;
    generation: Generation;
    sent: boolean;
  end;

  JobKind: enum { NO_JOB, RESPONSE_JOB, EVICT_JOB };
  ResponseBuffer: record
    job: JobKind;
    line: Line;
    value: Value;
    read_line: Line;
    read_entry: Entry;
    read_generation: Generation;
    read_late: boolean;
  end;

  WritebackBuffer: record
    busy: boolean;
    offered: boolean;
    forward: boolean;
    line: Line;
    value: Value;
  end;

  TagSlot: record
    valid: boolean;
    dirty: boolean;
    line: Line;
    value: Value;
  end;

var
  core: array [Line] of CoreState;
  latest: array [Line] of Value;
  memory: array [Line] of Value;
  core_to_slice: RequestChannel;
  slice_to_core: PacketChannel;
  slice_to_memory: PacketChannel;
  memory_to_slice: RefillChannel;
  local_queue: array [Queue] of LocalQueue;
  last_queue: Queue;
  memory_queue: Queue;
  tag: TagSlot;
  entry: array [Entry] of MissEntry;
  generation: array [Entry] of Generation;
  owed: array [Entry] of OwedCount;
  owed_generation: array [Entry] of Generation;
  witness: array [Entry] of array [Entry] of boolean;
  losses: 0..LOSS_LIMIT;
  older: array [Entry] of array [Entry] of boolean;
  response_buffer: array [Buffer] of ResponseBuffer;
  older_buffer: Buffer;
  writeback_buffer: WritebackBuffer;

-- Channel operations

procedure PopRequest();
begin
  for i: ChannelSlot do
    if i < core_to_slice.count - 1 then
      core_to_slice.slot[i] := core_to_slice.slot[i + 1];
    end;
  end;
  undefine core_to_slice.slot[core_to_slice.count - 1];
  core_to_slice.count := core_to_slice.count - 1;
end;

procedure PushRequest(kind: RequestKind; line: Line; value: Value);
begin
  core_to_slice.slot[core_to_slice.count].kind := kind;
  core_to_slice.slot[core_to_slice.count].line := line;
  if kind = WRITEBACK then
    core_to_slice.slot[core_to_slice.count].value := value;
  end;
  core_to_slice.count := core_to_slice.count + 1;
end;

procedure PopPacket(var channel: PacketChannel);
begin
  for i: ChannelSlot do
    if i < channel.count - 1 then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  undefine channel.slot[channel.count - 1];
  channel.count := channel.count - 1;
end;

procedure PushPacket(var channel: PacketChannel; packet: Packet);
begin
  channel.slot[channel.count] := packet;
  channel.count := channel.count + 1;
end;

procedure PopRefill();
begin
  for i: ChannelSlot do
    if i < memory_to_slice.count - 1 then
      memory_to_slice.slot[i] := memory_to_slice.slot[i + 1];
    end;
  end;
  undefine memory_to_slice.slot[memory_to_slice.count - 1];
  memory_to_slice.count := memory_to_slice.count - 1;
end;

procedure PopQueue(q: Queue);
begin
  for i: QueueSlot do
    if i < local_queue[q].count - 1 then
      local_queue[q].slot[i] := local_queue[q].slot[i + 1];
    end;
  end;
  undefine local_queue[q].slot[local_queue[q].count - 1];
  local_queue[q].count := local_queue[q].count - 1;
end;

procedure PushQueue(q: Queue; packet: Packet);
begin
  local_queue[q].slot[local_queue[q].count] := packet;
  local_queue[q].count := local_queue[q].count + 1;
end;

-- Late reads

-- Mark every read of the entry that memory has yet to answer. The mark
-- exists only in the model, to check that a refill is taken only by the
-- read that it answers.
procedure MarkLate(e: Entry);
begin
  for b: Buffer do
    if response_buffer[b].job = EVICT_JOB & response_buffer[b].read_entry = e then
      response_buffer[b].read_late := true;
    end;
  end;
  for q: Queue do
    for i: QueueSlot do
      if i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
         & local_queue[q].slot[i].entry = e then
        local_queue[q].slot[i].late := true;
      end;
    end;
  end;
  for i: ChannelSlot do
    if i < slice_to_memory.count & slice_to_memory.slot[i].kind = MEMORY_READ
       & slice_to_memory.slot[i].entry = e then
      slice_to_memory.slot[i].late := true;
    end;
    if i < memory_to_slice.count & memory_to_slice.slot[i].entry = e then
      memory_to_slice.slot[i].late := true;
    end;
  end;
end;

function OwedReads(): 0..ENTRY_COUNT*(LATE_LIMIT+LOSS_LIMIT);
var
  count: 0..ENTRY_COUNT*(LATE_LIMIT+LOSS_LIMIT);
begin
  count := 0;
  for e: Entry do
    count := count + owed[e];
  end;
  return count;
end;

function LateReads(e: Entry): 0..2*CHANNEL_SLOTS+2*QUEUE_SLOTS+2;
var
  count: 0..2*CHANNEL_SLOTS+2*QUEUE_SLOTS+2;
begin
  count := 0;
  for b: Buffer do
    if response_buffer[b].job = EVICT_JOB & response_buffer[b].read_entry = e
       & response_buffer[b].read_late then
      count := count + 1;
    end;
  end;
  for q: Queue do
    for i: QueueSlot do
      if i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
         & local_queue[q].slot[i].entry = e & local_queue[q].slot[i].late then
        count := count + 1;
      end;
    end;
  end;
  for i: ChannelSlot do
    if i < slice_to_memory.count & slice_to_memory.slot[i].kind = MEMORY_READ
       & slice_to_memory.slot[i].entry = e & slice_to_memory.slot[i].late then
      count := count + 1;
    end;
    if i < memory_to_slice.count & memory_to_slice.slot[i].entry = e
       & memory_to_slice.slot[i].late then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The entry's read has left and its refill was lost on the way
function ReadLost(e: Entry): boolean;
begin
  return entry[e].state = WAIT & entry[e].sent
    & !exists q: Queue do exists i: QueueSlot do
        i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
        & local_queue[q].slot[i].entry = e & !local_queue[q].slot[i].late
      end end
    & !exists i: ChannelSlot do
        (i < slice_to_memory.count & slice_to_memory.slot[i].kind = MEMORY_READ
         & slice_to_memory.slot[i].entry = e & !slice_to_memory.slot[i].late)
        | (i < memory_to_slice.count & memory_to_slice.slot[i].entry = e
           & !memory_to_slice.slot[i].late)
      end;
end;

-- Note a memory read as it enters a local queue. Its refill will settle
-- every read that the slice owed when it left, since memory serves the
-- slice in order and the mesh keeps the order.
procedure NoteSent(e: Entry);
begin
  entry[e].sent := true;
  for f: Entry do
    witness[e][f] := owed[f] > 0;
  end;
end;

procedure Settle(f: Entry);
begin
  for e: Entry do
    if witness[f][e] & owed[e] > 0 then
      owed[e] := 0;
      undefine owed_generation[e];
      if entry[e].state = PARKED then
        entry[e].state := READY;
      end;
    end;
  end;
end;

-- Slice tables

-- An older request to the same line, in any state but retired
function LineBusy(line: Line; replay: boolean; self: Entry): boolean;
begin
  return exists f: Entry do
    entry[f].state != FREE & entry[f].state != POISON & entry[f].line = line
    & (!replay | (f != self & older[f][self]))
  end;
end;

function WayPending(): boolean;
begin
  return exists e: Entry do
    (entry[e].state = SEND | entry[e].state = WAIT) & entry[e].miss
  end;
end;

-- The entry's next read id is still owed to a timed-out read
function OwedNext(e: Entry): boolean;
begin
  return owed[e] != 0 & (generation[e] + 1) % GENERATION_COUNT = owed_generation[e];
end;

function Allocatable(e: Entry): boolean;
begin
  return entry[e].state = FREE & !OwedNext(e);
end;

function AllocatableEntryExists(): boolean;
begin
  return exists e: Entry do Allocatable(e) end;
end;

function FreeBufferExists(): boolean;
begin
  return exists b: Buffer do response_buffer[b].job = NO_JOB end;
end;

function ReadyMissExists(): boolean;
begin
  return exists e: Entry do
    entry[e].state = READY & entry[e].miss
  end;
end;

-- The one replay the miss queue offers: the oldest refilled miss, else
-- the oldest ready entry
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
    & !exists f: Entry do
      f != e & entry[f].state = READY & older[f][e]
    end;
end;

function CandidateCanIssue(e: Entry): boolean;
begin
  return IsCandidate(e) & (entry[e].writeback | FreeBufferExists());
end;

function ReplayWins(): boolean;
begin
  return exists e: Entry do CandidateCanIssue(e) end;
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
  undefine entry[e].writeback;
  undefine entry[e].line;
  undefine entry[e].generation;
  undefine entry[e].sent;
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

-- Take a free response line buffer. Jobs leave in the order they came.
function TakeBuffer(): Buffer;
begin
  for b: Buffer do
    if response_buffer[b].job = NO_JOB then
      older_buffer := response_buffer[1 - b].job = NO_JOB ? b : 1 - b;
      return b;
    end;
  end;
  error "no response line buffer for a data read";
end;

procedure ReleaseWriteback();
begin
  writeback_buffer.busy := false;
  writeback_buffer.offered := false;
  writeback_buffer.forward := false;
  undefine writeback_buffer.line;
  undefine writeback_buffer.value;
end;

-- Decide one lookup. The entry e holds the request when replay is true,
-- and a free entry is taken for a new request that misses or parks.
procedure Lookup(kind: RequestKind; line: Line; replay: boolean; e: Entry);
var
  hit: boolean;
  slot: Entry;
  found: boolean;
  chosen: Buffer;
begin
  hit := tag.valid & tag.line = line;

  -- choose the entry for a miss or a park
  if replay then
    slot := e;
  else
    found := false;
    for f: Entry do
      if !found & Allocatable(f) then
        slot := f;
        found := true;
      end;
    end;
    assert found "new request issued without an allocatable miss entry";
  end;

  if LineBusy(line, replay, slot) | (hit & WayPending()) then
    -- park behind the older request or the pending way
    if !replay then
      AllocateEntry(slot);
    end;
    entry[slot].state := PARKED;
    entry[slot].miss := false;
    entry[slot].writeback := kind = WRITEBACK;
    entry[slot].line := line;
    undefine entry[slot].generation;
    if kind = WRITEBACK then
      writeback_buffer.offered := false;
    end;

  elsif hit then
    if kind = READ then
      chosen := TakeBuffer();
      response_buffer[chosen].job := RESPONSE_JOB;
      response_buffer[chosen].line := line;
      response_buffer[chosen].value := tag.value;
    else
      tag.value := writeback_buffer.value;
      tag.dirty := true;
      ReleaseWriteback();
    end;
    if replay then
      FreeEntry(slot);
    end;

  elsif kind = WRITEBACK then
    -- writeback miss goes around the slice to memory
    writeback_buffer.forward := true;
    writeback_buffer.offered := false;
    if replay then
      FreeEntry(slot);
    end;

  elsif WayPending() | OwedNext(slot) then
    -- no eligible way, or the read id is owed
    if !replay then
      AllocateEntry(slot);
    end;
    entry[slot].state := PARKED;
    entry[slot].miss := false;
    entry[slot].writeback := false;
    entry[slot].line := line;
    undefine entry[slot].generation;

  else
    -- read miss, victim is the only way
    if !replay then
      AllocateEntry(slot);
    end;
    entry[slot].miss := true;
    entry[slot].writeback := false;
    entry[slot].line := line;
    undefine entry[slot].generation;
    entry[slot].sent := false;
    if tag.valid & tag.dirty then
      -- the read's transaction id is fixed here
      generation[slot] := (generation[slot] + 1) % GENERATION_COUNT;
      entry[slot].generation := generation[slot];
      chosen := TakeBuffer();
      response_buffer[chosen].job := EVICT_JOB;
      response_buffer[chosen].line := tag.line;
      response_buffer[chosen].value := tag.value;
      response_buffer[chosen].read_line := line;
      response_buffer[chosen].read_entry := slot;
      response_buffer[chosen].read_generation := generation[slot];
      response_buffer[chosen].read_late := false;
      entry[slot].state := WAIT;
    else
      entry[slot].state := SEND;
    end;
  end;
end;

-- Local queue choice. A memory packet follows the previous memory packet
-- while that one is still queued, so that packets to one controller keep
-- their order. Everything else alternates.
function ChooseQueue(to_memory: boolean): Queue;
begin
  if to_memory & local_queue[memory_queue].count > 0 then
    return memory_queue;
  end;
  return 1 - last_queue;
end;

procedure NotePacket(q: Queue; to_memory: boolean);
begin
  last_queue := q;
  if to_memory then
    memory_queue := q;
  end;
end;

-- Core

function ReadsOutstanding(): 0..LINE_COUNT;
var
  count: 0..LINE_COUNT;
begin
  count := 0;
  for l: Line do
    if core[l] = READING then
      count := count + 1;
    end;
  end;
  return count;
end;

ruleset l: Line do

  rule "core sends read"
    core[l] = IDLE
    & core_to_slice.count < CHANNEL_SLOTS
    & ReadsOutstanding() < CORE_OUTSTANDING
  ==>
  begin
    PushRequest(READ, l, 0);
    core[l] := READING;
  end;

  rule "core modifies line"
    core[l] = CLEAN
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
    core[l] = MODIFIED & core_to_slice.count < CHANNEL_SLOTS
  ==>
  begin
    PushRequest(WRITEBACK, l, latest[l]);
    core[l] := IDLE;
  end;

end;

rule "core takes response"
  slice_to_core.count > 0
==>
var
  packet: Packet;
begin
  packet := slice_to_core.slot[0];
  PopPacket(slice_to_core);
  assert packet.kind = RESPONSE "core got a packet that is not a response";
  assert core[packet.line] = READING "core got a response it did not ask for";
  if packet.poison then
    core[packet.line] := IDLE;
  else
    assert packet.value = latest[packet.line] "read response carries stale data";
    core[packet.line] := CLEAN;
  end;
end;

-- Memory controller

rule "memory serves oldest packet"
  slice_to_memory.count > 0
  & (slice_to_memory.slot[0].kind = MEMORY_WRITEBACK | memory_to_slice.count < CHANNEL_SLOTS)
==>
var
  packet: Packet;
begin
  packet := slice_to_memory.slot[0];
  PopPacket(slice_to_memory);
  assert packet.kind != RESPONSE "memory got a read response";
  if packet.kind = MEMORY_WRITEBACK then
    memory[packet.line] := packet.value;
  else
    memory_to_slice.slot[memory_to_slice.count].line := packet.line;
    memory_to_slice.slot[memory_to_slice.count].value := memory[packet.line];
    memory_to_slice.slot[memory_to_slice.count].entry := packet.entry;
    memory_to_slice.slot[memory_to_slice.count].generation := packet.generation;
    memory_to_slice.slot[memory_to_slice.count].late := packet.late;
    memory_to_slice.count := memory_to_slice.count + 1;
  end;
end;

-- Router, local VC1 queues to the mesh. Either queue may win the output.

ruleset q: Queue do
  rule "router sends queued packet"
    local_queue[q].count > 0
    & (local_queue[q].slot[0].kind = RESPONSE
       ? slice_to_core.count < CHANNEL_SLOTS
       : slice_to_memory.count < CHANNEL_SLOTS)
  ==>
  var
    packet: Packet;
  begin
    packet := local_queue[q].slot[0];
    PopQueue(q);
    if packet.kind = RESPONSE then
      PushPacket(slice_to_core, packet);
    else
      PushPacket(slice_to_memory, packet);
    end;
  end;
end;

-- Slice, VC1 in. A refill is taken without any condition.

rule "slice takes refill"
  memory_to_slice.count > 0
==>
var
  refill: Refill;
begin
  refill := memory_to_slice.slot[0];
  PopRefill();
  alias target: entry[refill.entry] do
    if target.state = WAIT & target.miss
       & target.generation = refill.generation & target.line = refill.line then
      assert !refill.late "refill taken by a read that it does not answer";
      tag.valid := true;
      tag.dirty := false;
      tag.line := refill.line;
      tag.value := refill.value;
      target.state := READY;
      Settle(refill.entry);
      WakeParked();
    else
      assert refill.late & owed[refill.entry] > 0 "refill matches no miss";
      owed[refill.entry] := owed[refill.entry] - 1;
      if owed[refill.entry] = 0 then
        undefine owed_generation[refill.entry];
      end;
      if target.state = PARKED then
        target.state := READY;
      end;
    end;
  end;
end;

-- A refill whose head cannot be corrected is dropped on the way
rule "refill is lost"
  LOSS_ENABLED = 1 & memory_to_slice.count > 0 & losses < LOSS_LIMIT
==>
begin
  PopRefill();
  losses := losses + 1;
end;

-- Slice, VC0 in

rule "slice takes read"
  core_to_slice.count > 0
  & core_to_slice.slot[0].kind = READ
  & !writeback_buffer.offered
  & AllocatableEntryExists()
  & FreeBufferExists()
  & !ReplayWins()
==>
var
  request: Request;
begin
  request := core_to_slice.slot[0];
  PopRequest();
  Lookup(READ, request.line, false, 0);
end;

rule "network interface collects writeback"
  core_to_slice.count > 0
  & core_to_slice.slot[0].kind = WRITEBACK
  & !writeback_buffer.busy
==>
begin
  writeback_buffer.busy := true;
  writeback_buffer.offered := true;
  writeback_buffer.line := core_to_slice.slot[0].line;
  writeback_buffer.value := core_to_slice.slot[0].value;
  PopRequest();
end;

rule "slice takes writeback"
  writeback_buffer.offered & AllocatableEntryExists() & !ReplayWins()
==>
begin
  Lookup(WRITEBACK, writeback_buffer.line, false, 0);
end;

-- Slice, replays. A refilled miss goes before a parked read.

ruleset e: Entry do

  rule "slice replays entry"
    CandidateCanIssue(e)
  ==>
  begin
    Lookup(entry[e].writeback ? WRITEBACK : READ, entry[e].line, true, e);
  end;

  -- A miss in WAIT times out once its memory read has left, and only while
  -- fewer than LATE_LIMIT reads are owed in all, which keeps the run short.
  -- Two are enough for one entry's next read id to come round to an owed
  -- one. A miss whose refill was lost always times out, and LOSS_LIMIT
  -- bounds those.
  rule "miss times out"
    TIMEOUT_ENABLED = 1
    & (entry[e].state = SEND
       | (entry[e].state = WAIT & entry[e].sent & (OwedReads() < LATE_LIMIT | ReadLost(e))))
  ==>
  begin
    if entry[e].state = WAIT then
      if owed[e] = 0 then
        owed_generation[e] := entry[e].generation;
      end;
      owed[e] := owed[e] + 1;
      for f: Entry do
        witness[f][e] := false;
      end;
      MarkLate(e);
    end;
    entry[e].state := POISON;
    WakeParked();
  end;

end;

-- Network interface injector. A forward goes first, then the oldest buffer
-- job or a send. A job is written whole into one queue.

rule "injector writes forward"
  writeback_buffer.forward
  & local_queue[ChooseQueue(true)].count < QUEUE_SLOTS
==>
var
  q: Queue;
  packet: Packet;
begin
  q := ChooseQueue(true);
  packet.kind := MEMORY_WRITEBACK;
  packet.line := writeback_buffer.line;
  packet.value := writeback_buffer.value;
  packet.poison := false;
  PushQueue(q, packet);
  NotePacket(q, true);
  ReleaseWriteback();
end;

ruleset b: Buffer do
  rule "injector writes buffer job"
    !writeback_buffer.forward
    & response_buffer[b].job != NO_JOB
    & (older_buffer = b | response_buffer[1 - b].job = NO_JOB)
    & local_queue[ChooseQueue(response_buffer[b].job = EVICT_JOB)].count
      + (response_buffer[b].job = EVICT_JOB ? 2 : 1) <= QUEUE_SLOTS
  ==>
  var
    q: Queue;
    packet: Packet;
  begin
    alias buffer: response_buffer[b] do
      q := ChooseQueue(buffer.job = EVICT_JOB);
      packet.line := buffer.line;
      packet.value := buffer.value;
      packet.poison := false;
      if buffer.job = RESPONSE_JOB then
        packet.kind := RESPONSE;
        PushQueue(q, packet);
        NotePacket(q, false);
      else
        packet.kind := MEMORY_WRITEBACK;
        PushQueue(q, packet);
        undefine packet.value;
        packet.kind := MEMORY_READ;
        packet.line := buffer.read_line;
        packet.entry := buffer.read_entry;
        packet.generation := buffer.read_generation;
        packet.late := buffer.read_late;
        PushQueue(q, packet);
        NotePacket(q, true);
        NoteSent(buffer.read_entry);
      end;
      buffer.job := NO_JOB;
      undefine buffer.line;
      undefine buffer.value;
      undefine buffer.read_line;
      undefine buffer.read_entry;
      undefine buffer.read_generation;
      undefine buffer.read_late;
    end;
  end;
end;

ruleset e: Entry do
  rule "injector writes miss queue send"
    !writeback_buffer.forward
    & (entry[e].state = SEND | entry[e].state = POISON)
    & local_queue[ChooseQueue(entry[e].state = SEND)].count < QUEUE_SLOTS
  ==>
  var
    q: Queue;
    packet: Packet;
  begin
    q := ChooseQueue(entry[e].state = SEND);
    packet.line := entry[e].line;
    if entry[e].state = SEND then
      generation[e] := (generation[e] + 1) % GENERATION_COUNT;
      entry[e].generation := generation[e];
      packet.kind := MEMORY_READ;
      packet.poison := false;
      packet.entry := e;
      packet.generation := entry[e].generation;
      packet.late := false;
      PushQueue(q, packet);
      NotePacket(q, true);
      entry[e].state := WAIT;
      NoteSent(e);
    else
      packet.kind := RESPONSE;
      packet.poison := true;
      PushQueue(q, packet);
      NotePacket(q, false);
      FreeEntry(e);
    end;
  end;
end;

startstate
begin
  for l: Line do
    core[l] := IDLE;
    latest[l] := 0;
    memory[l] := 0;
  end;
  clear core_to_slice;
  undefine core_to_slice.slot;
  clear slice_to_core;
  undefine slice_to_core.slot;
  clear slice_to_memory;
  undefine slice_to_memory.slot;
  clear memory_to_slice;
  undefine memory_to_slice.slot;
  for q: Queue do
    local_queue[q].count := 0;
    undefine local_queue[q].slot;
  end;
  last_queue := 1;
  memory_queue := 0;
  tag.valid := false;
  tag.dirty := false;
  undefine tag.line;
  undefine tag.value;
  for e: Entry do
    entry[e].state := FREE;
    undefine entry[e].miss;
    undefine entry[e].writeback;
    undefine entry[e].line;
    undefine entry[e].generation;
    undefine entry[e].sent;
    generation[e] := 0;
    owed[e] := 0;
    undefine owed_generation[e];
  end;
  undefine older;
  for e: Entry do
    for f: Entry do
      witness[e][f] := false;
    end;
  end;
  for b: Buffer do
    response_buffer[b].job := NO_JOB;
    undefine response_buffer[b].line;
    undefine response_buffer[b].value;
    undefine response_buffer[b].read_line;
    undefine response_buffer[b].read_entry;
    undefine response_buffer[b].read_generation;
    undefine response_buffer[b].read_late;
  end;
  older_buffer := 0;
  losses := 0;
  ReleaseWriteback();
end;

-- Properties

function Allocations(l: Line): 0..ENTRY_COUNT+1;
var
  count: 0..ENTRY_COUNT+1;
begin
  count := (tag.valid & tag.line = l) ? 1 : 0;
  for e: Entry do
    if (entry[e].state = SEND | entry[e].state = WAIT) & entry[e].miss & entry[e].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "a line is never allocated twice"
  forall l: Line do
    Allocations(l) <= 1
  end;

invariant "a clean line in the slice matches memory"
  (tag.valid & !tag.dirty & core[tag.line] != MODIFIED)
  -> (tag.value = memory[tag.line]
      | exists q: Queue do exists i: QueueSlot do
          i < local_queue[q].count
          & local_queue[q].slot[i].kind = MEMORY_WRITEBACK
          & local_queue[q].slot[i].line = tag.line
        end end
      | exists i: ChannelSlot do
          i < slice_to_memory.count
          & slice_to_memory.slot[i].kind = MEMORY_WRITEBACK
          & slice_to_memory.slot[i].line = tag.line
        end);

invariant "an entry owes at least its late reads, and exactly those while no refill is lost"
  forall e: Entry do
    owed[e] >= LateReads(e) & (LOSS_ENABLED = 0 -> owed[e] = LateReads(e))
  end;

liveness "every core request can be answered"
  forall l: Line do core[l] != READING end;
