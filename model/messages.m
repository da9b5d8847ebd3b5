-- Slice message protocol

const
  LINE_COUNT: 2;
  ENTRY_COUNT: 2;
  GENERATION_COUNT: 2;
  CORE_OUTSTANDING: 2;
  CHANNEL_SLOTS: 2;
  MEMORY_SLOTS: 1;
  QUEUE_SLOTS: 2;
  TIMEOUT_ENABLED: 0;
  LATE_LIMIT: 2;
  LOSS_ENABLED: 0;
  SPLIT_LINES: 1;
  MOVE_LIMIT: 1;
  SETTLE_LIMIT: 0;

type
  Line: 0..LINE_COUNT-1;
  Value: 0..1;
  Node: 0..1;
  Entry: 0..ENTRY_COUNT-1;
  Generation: 0..GENERATION_COUNT-1;
  Queue: 0..1;
  Buffer: 0..1;
  ChannelCount: 0..CHANNEL_SLOTS;
  ChannelSlot: 0..CHANNEL_SLOTS-1;
  MemoryCount: 0..MEMORY_SLOTS;
  MemorySlot: 0..MEMORY_SLOTS-1;
  QueueCount: 0..QUEUE_SLOTS;
  QueueSlot: 0..QUEUE_SLOTS-1;
  ReadCount: 0..2+2*QUEUE_SLOTS+4*MEMORY_SLOTS;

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
    node: Node;
    entry: Entry;
    generation: Generation;
    late: boolean;
    settle: boolean;
    newest: boolean;
  end;

  -- VC1, memory to slice
  Refill: record
    line: Line;
    value: Value;
    entry: Entry;
    generation: Generation;
    late: boolean;
    settle: boolean;
    newest: boolean;
  end;

  RequestChannel: record
    count: ChannelCount;
    slot: array [ChannelSlot] of Request;
  end;

  PacketChannel: record
    count: ChannelCount;
    slot: array [ChannelSlot] of Packet;
  end;

  MemoryChannel: record
    count: MemoryCount;
    slot: array [MemorySlot] of Packet;
  end;

  RefillChannel: record
    count: MemoryCount;
    slot: array [MemorySlot] of Refill;
  end;

  LocalQueue: record
    count: QueueCount;
    slot: array [QueueSlot] of Packet;
  end;

  CoreState: enum { IDLE, READING, CLEAN, MODIFIED };

  EntryState: enum { FREE, SEND, WAIT, READY, PARKED, POISON, SETTLE };
  MissEntry: record
    state: EntryState;
    miss: boolean;
    writeback: boolean;
    line: Line;
    generation: Generation;
    sent: boolean;
    node: Node;
    owed: boolean;
    owed_generation: Generation;
    owed_shared: boolean;
    settle_wait: boolean;
    settle_repeat: boolean;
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
  line_node: array [Line] of Node;
  memory: array [Node] of array [Line] of Value;
  core_to_slice: RequestChannel;
  slice_to_core: PacketChannel;
  slice_to_memory: array [Node] of MemoryChannel;
  memory_to_slice: array [Node] of RefillChannel;
  local_queue: array [Queue] of LocalQueue;
  last_queue: Queue;
  memory_queue: Queue;
  tag: TagSlot;
  entry: array [Entry] of MissEntry;
  generation: array [Entry] of Generation;
  moves: 0..MOVE_LIMIT;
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

procedure PopResponse();
begin
  for i: ChannelSlot do
    if i < slice_to_core.count - 1 then
      slice_to_core.slot[i] := slice_to_core.slot[i + 1];
    end;
  end;
  undefine slice_to_core.slot[slice_to_core.count - 1];
  slice_to_core.count := slice_to_core.count - 1;
end;

procedure PushResponse(packet: Packet);
begin
  slice_to_core.slot[slice_to_core.count] := packet;
  slice_to_core.count := slice_to_core.count + 1;
end;

procedure PopMemory(n: Node);
begin
  for i: MemorySlot do
    if i < slice_to_memory[n].count - 1 then
      slice_to_memory[n].slot[i] := slice_to_memory[n].slot[i + 1];
    end;
  end;
  undefine slice_to_memory[n].slot[slice_to_memory[n].count - 1];
  slice_to_memory[n].count := slice_to_memory[n].count - 1;
end;

procedure PushMemory(packet: Packet);
begin
  slice_to_memory[packet.node].slot[slice_to_memory[packet.node].count] := packet;
  slice_to_memory[packet.node].count := slice_to_memory[packet.node].count + 1;
end;

procedure PopRefill(n: Node);
begin
  for i: MemorySlot do
    if i < memory_to_slice[n].count - 1 then
      memory_to_slice[n].slot[i] := memory_to_slice[n].slot[i + 1];
    end;
  end;
  undefine memory_to_slice[n].slot[memory_to_slice[n].count - 1];
  memory_to_slice[n].count := memory_to_slice[n].count - 1;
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
  if local_queue[q].count = 0 & !isundefined(memory_queue) & memory_queue = q then
    undefine memory_queue;
  end;
end;

procedure PushQueue(q: Queue; packet: Packet);
begin
  local_queue[q].slot[local_queue[q].count] := packet;
  local_queue[q].count := local_queue[q].count + 1;
end;

-- Reads on their way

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
  for n: Node do
    for i: MemorySlot do
      if i < slice_to_memory[n].count & slice_to_memory[n].slot[i].kind = MEMORY_READ
         & slice_to_memory[n].slot[i].entry = e then
        slice_to_memory[n].slot[i].late := true;
      end;
      if i < memory_to_slice[n].count & memory_to_slice[n].slot[i].entry = e then
        memory_to_slice[n].slot[i].late := true;
      end;
    end;
  end;
end;

-- Count the reads of an entry from its evict job or local queue to its
-- refill. With every_generation false, only reads with read id
-- {g, e} count.
function ReadsOnWay(e: Entry; g: Generation; every_generation: boolean): ReadCount;
var
  count: ReadCount;
begin
  count := 0;
  for b: Buffer do
    if response_buffer[b].job = EVICT_JOB & response_buffer[b].read_entry = e
       & (every_generation | response_buffer[b].read_generation = g) then
      count := count + 1;
    end;
  end;
  for q: Queue do
    for i: QueueSlot do
      if i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
         & local_queue[q].slot[i].entry = e
         & (every_generation | local_queue[q].slot[i].generation = g) then
        count := count + 1;
      end;
    end;
  end;
  for n: Node do
    for i: MemorySlot do
      if i < slice_to_memory[n].count & slice_to_memory[n].slot[i].kind = MEMORY_READ
         & slice_to_memory[n].slot[i].entry = e
         & (every_generation | slice_to_memory[n].slot[i].generation = g) then
        count := count + 1;
      end;
      if i < memory_to_slice[n].count & memory_to_slice[n].slot[i].entry = e
         & (every_generation | memory_to_slice[n].slot[i].generation = g) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The entry's read has left and its refill was lost on the way
function ReadLost(e: Entry): boolean;
begin
  return entry[e].state = WAIT & entry[e].sent
    & ReadsOnWay(e, entry[e].generation, false) = 0;
end;

function OwingEntries(): 0..ENTRY_COUNT;
var
  count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if entry[e].owed then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Note a memory read as it enters a local queue, with the node that it goes to
procedure NoteSent(e: Entry; n: Node);
begin
  entry[e].sent := true;
  entry[e].node := n;
end;

-- Slice tables

-- An older request to the same line, in any state but retired
function LineBusy(line: Line; replay: boolean; self: Entry): boolean;
begin
  return exists f: Entry do
    entry[f].state != FREE & entry[f].state != POISON & entry[f].state != SETTLE
    & entry[f].line = line
    & (!replay | (f != self & older[f][self]))
  end;
end;

function WayPending(): boolean;
begin
  return exists e: Entry do
    (entry[e].state = SEND | entry[e].state = WAIT) & entry[e].miss
  end;
end;

function Allocatable(e: Entry): boolean;
begin
  return entry[e].state = FREE;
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

-- Drop the age of an entry that no longer replays
procedure ForgetAge(e: Entry);
begin
  for f: Entry do
    undefine older[e][f];
    undefine older[f][e];
  end;
end;

procedure ClearEntry(e: Entry);
begin
  entry[e].state := FREE;
  undefine entry[e].miss;
  undefine entry[e].writeback;
  undefine entry[e].line;
  undefine entry[e].generation;
  undefine entry[e].sent;
  undefine entry[e].node;
  entry[e].owed := false;
  undefine entry[e].owed_generation;
  undefine entry[e].owed_shared;
  undefine entry[e].settle_wait;
  undefine entry[e].settle_repeat;
  ForgetAge(e);
end;

procedure FreeEntry(e: Entry);
begin
  ClearEntry(e);
  WakeParked();
end;

procedure AllocateEntry(e: Entry);
begin
  for f: Entry do
    if f != e & entry[f].state != FREE & entry[f].state != POISON & entry[f].state != SETTLE then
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
      if response_buffer[1 - b].job != NO_JOB then
        older_buffer := 1 - b;
      end;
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

-- Fix the read id of an entry's next memory read
procedure AdvanceGeneration(e: Entry);
begin
  generation[e] := (generation[e] + 1) % GENERATION_COUNT;
  assert ReadsOnWay(e, generation[e], false) = 0
    "read id sent again while a refill with it can still arrive";
  entry[e].generation := generation[e];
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

  elsif WayPending() then
    -- no eligible way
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
      AdvanceGeneration(slot);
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
-- while that one is still queued, so that packets to one node keep their
-- order. Everything else alternates.
function ChooseQueue(to_memory: boolean): Queue;
begin
  if to_memory & !isundefined(memory_queue) then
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

-- Settle reads

-- owed_generation is the oldest generation of a settling entry that may
-- still be answered, and generation[e] the last one sent
function MayBeAnswered(e: Entry; g: Generation): boolean;
begin
  return (g + GENERATION_COUNT - entry[e].owed_generation) % GENERATION_COUNT
    <= (generation[e] + GENERATION_COUNT - entry[e].owed_generation) % GENERATION_COUNT;
end;

-- Clear the model's newest mark on every read of the entry on its way
procedure MarkOlder(e: Entry);
begin
  for q: Queue do
    for i: QueueSlot do
      if i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
         & local_queue[q].slot[i].entry = e then
        local_queue[q].slot[i].newest := false;
      end;
    end;
  end;
  for n: Node do
    for i: MemorySlot do
      if i < slice_to_memory[n].count & slice_to_memory[n].slot[i].kind = MEMORY_READ
         & slice_to_memory[n].slot[i].entry = e then
        slice_to_memory[n].slot[i].newest := false;
      end;
      if i < memory_to_slice[n].count & memory_to_slice[n].slot[i].entry = e then
        memory_to_slice[n].slot[i].newest := false;
      end;
    end;
  end;
end;

-- A read of a settling entry on its way whose generation the entry holds
-- as answered or lost
function ReadOutsideWindow(e: Entry): boolean;
begin
  return (exists q: Queue do exists i: QueueSlot do
            i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
            & local_queue[q].slot[i].entry = e
            & !MayBeAnswered(e, local_queue[q].slot[i].generation)
          end end)
    | (exists n: Node do exists i: MemorySlot do
         (i < slice_to_memory[n].count & slice_to_memory[n].slot[i].kind = MEMORY_READ
          & slice_to_memory[n].slot[i].entry = e
          & !MayBeAnswered(e, slice_to_memory[n].slot[i].generation))
         | (i < memory_to_slice[n].count & memory_to_slice[n].slot[i].entry = e
            & !MayBeAnswered(e, memory_to_slice[n].slot[i].generation))
       end end);
end;

-- Memory writebacks

function WritebackQueued(l: Line): boolean;
begin
  return (exists q: Queue do exists i: QueueSlot do
            i < local_queue[q].count
            & local_queue[q].slot[i].kind = MEMORY_WRITEBACK
            & local_queue[q].slot[i].line = l
          end end)
    | (exists n: Node do exists i: MemorySlot do
         i < slice_to_memory[n].count
         & slice_to_memory[n].slot[i].kind = MEMORY_WRITEBACK
         & slice_to_memory[n].slot[i].line = l
       end end);
end;

function WritebackOnWay(l: Line): boolean;
begin
  return WritebackQueued(l)
    | (writeback_buffer.forward & writeback_buffer.line = l)
    | exists b: Buffer do response_buffer[b].job = EVICT_JOB & response_buffer[b].line = l end;
end;

-- Drop the copy that a node keeps of a line that has moved away, once no
-- read of the line can reach that node
procedure ForgetMemory();
begin
  for n: Node do
    for l: Line do
      if line_node[l] != n
         & !exists q: Queue do exists i: QueueSlot do
             i < local_queue[q].count & local_queue[q].slot[i].kind = MEMORY_READ
             & local_queue[q].slot[i].node = n & local_queue[q].slot[i].line = l
           end end
         & !exists i: MemorySlot do
             i < slice_to_memory[n].count & slice_to_memory[n].slot[i].line = l
           end
         & !exists e: Entry do
             entry[e].owed & entry[e].node = n & entry[e].line = l
           end then
        undefine memory[n][l];
      end;
    end;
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
  PopResponse();
  assert packet.kind = RESPONSE "core got a packet that is not a response";
  assert core[packet.line] = READING "core got a response it did not ask for";
  if packet.poison then
    core[packet.line] := IDLE;
  else
    assert packet.value = latest[packet.line] "read response carries stale data";
    core[packet.line] := CLEAN;
  end;
end;

-- Node registers

-- A write of the node registers moves every line to the other node. It
-- comes only while no miss is outstanding. Memory moves each line's data
-- to its new node once every memory writeback has arrived, and the old
-- node keeps its copy. MOVE_LIMIT bounds the writes, which keeps the run
-- short.
rule "node registers change"
  moves < MOVE_LIMIT
  & !exists e: Entry do
      entry[e].state = SEND | entry[e].state = WAIT | entry[e].state = POISON
    end
  & !exists l: Line do WritebackOnWay(l) end
==>
begin
  for l: Line do
    memory[1 - line_node[l]][l] := memory[line_node[l]][l];
    line_node[l] := 1 - line_node[l];
  end;
  moves := moves + 1;
  ForgetMemory();
end;

-- Memory nodes A (0) and B (1), each serving the slice in order

ruleset n: Node do
  rule "memory serves oldest packet"
    slice_to_memory[n].count > 0
    & (slice_to_memory[n].slot[0].kind = MEMORY_WRITEBACK | memory_to_slice[n].count < MEMORY_SLOTS)
  ==>
  var
    packet: Packet;
  begin
    packet := slice_to_memory[n].slot[0];
    PopMemory(n);
    assert packet.kind != RESPONSE "memory got a read response";
    if packet.kind = MEMORY_WRITEBACK then
      memory[n][packet.line] := packet.value;
    else
      alias refill: memory_to_slice[n].slot[memory_to_slice[n].count] do
        refill.line := packet.line;
        refill.value := memory[n][packet.line];
        refill.entry := packet.entry;
        refill.generation := packet.generation;
        refill.late := packet.late;
        refill.settle := packet.settle;
        refill.newest := packet.newest;
      end;
      memory_to_slice[n].count := memory_to_slice[n].count + 1;
    end;
    ForgetMemory();
  end;
end;

-- Router, local VC1 queues to the mesh. Either queue may win the output.

ruleset q: Queue do
  rule "router sends queued packet"
    local_queue[q].count > 0
    & (local_queue[q].slot[0].kind = RESPONSE
       ? slice_to_core.count < CHANNEL_SLOTS
       : slice_to_memory[local_queue[q].slot[0].node].count < MEMORY_SLOTS)
  ==>
  var
    packet: Packet;
  begin
    packet := local_queue[q].slot[0];
    PopQueue(q);
    if packet.kind = RESPONSE then
      PushResponse(packet);
    else
      PushMemory(packet);
    end;
  end;
end;

-- Slice, VC1 in. A refill is taken without any condition, from either node.

ruleset n: Node do

  rule "slice takes refill"
    memory_to_slice[n].count > 0
  ==>
  var
    refill: Refill;
  begin
    refill := memory_to_slice[n].slot[0];
    PopRefill(n);
    alias target: entry[refill.entry] do
      if target.state = WAIT & target.miss
         & target.generation = refill.generation & target.line = refill.line then
        assert !refill.late & !refill.settle "refill taken by a read that it does not answer";
        tag.valid := true;
        tag.dirty := false;
        tag.line := refill.line;
        tag.value := refill.value;
        target.state := READY;
        undefine target.node;
        WakeParked();
      else
        assert refill.late | refill.settle "refill matches no miss";
        if target.state = SETTLE & target.settle_wait then
          if refill.generation = generation[refill.entry] & !target.settle_repeat then
            -- last read, sent once after every other
            assert refill.settle & refill.newest
              "settling entry freed by a refill other than that of its last read";
            ClearEntry(refill.entry);
            ForgetMemory();
          elsif refill.generation = generation[refill.entry] then
            -- every other generation answered or lost
            target.owed_generation := generation[refill.entry];
            target.owed_shared := true;
            target.settle_repeat := false;
            target.settle_wait := false;
          elsif MayBeAnswered(refill.entry, refill.generation)
                & !(refill.generation = target.owed_generation & target.owed_shared) then
            -- every read up to this one answered or lost
            target.owed_generation := (refill.generation + 1) % GENERATION_COUNT;
            target.owed_shared := false;
          end;
        end;
      end;
    end;
  end;

  -- Drop a refill whose head cannot be corrected
  rule "refill is lost"
    LOSS_ENABLED = 1 & memory_to_slice[n].count > 0
  ==>
  begin
    PopRefill(n);
  end;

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

-- Slice, replays and timeouts. A refilled miss goes before a parked read.

ruleset e: Entry do

  rule "slice replays entry"
    CandidateCanIssue(e)
  ==>
  begin
    Lookup(entry[e].writeback ? WRITEBACK : READ, entry[e].line, true, e);
  end;

  -- A miss in WAIT times out once its memory read has left, and only while
  -- fewer than LATE_LIMIT entries owe a read, which keeps the run short. A
  -- miss whose refill was lost always times out.
  rule "miss times out"
    TIMEOUT_ENABLED = 1
    & (entry[e].state = SEND
       | (entry[e].state = WAIT & entry[e].sent & (OwingEntries() < LATE_LIMIT | ReadLost(e))))
  ==>
  begin
    if entry[e].state = WAIT then
      entry[e].owed := true;
      entry[e].owed_generation := entry[e].generation;
      entry[e].owed_shared := false;
      entry[e].settle_repeat := false;
      MarkLate(e);
    end;
    entry[e].state := POISON;
    ForgetAge(e);
    WakeParked();
  end;

  -- Give a settle read up. With no generation free, the next one repeats
  -- it. A SETTLE_LIMIT other than 0 gives it up only while fewer reads of
  -- the entry are on their way, which keeps the run short.
  rule "settle read times out"
    TIMEOUT_ENABLED = 1 & entry[e].state = SETTLE & entry[e].settle_wait
    & (SETTLE_LIMIT = 0 | ReadsOnWay(e, 0, true) < SETTLE_LIMIT)
  ==>
  begin
    entry[e].settle_wait := false;
    if (generation[e] + 1) % GENERATION_COUNT = entry[e].owed_generation then
      entry[e].settle_repeat := true;
    end;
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
  packet.node := line_node[writeback_buffer.line];
  PushQueue(q, packet);
  NotePacket(q, true);
  ReleaseWriteback();
end;

ruleset b: Buffer do
  rule "injector writes buffer job"
    !writeback_buffer.forward
    & response_buffer[b].job != NO_JOB
    & (response_buffer[1 - b].job = NO_JOB | older_buffer = b)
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
        packet.node := line_node[buffer.line];
        PushQueue(q, packet);
        undefine packet.value;
        packet.kind := MEMORY_READ;
        packet.line := buffer.read_line;
        packet.node := line_node[buffer.read_line];
        packet.entry := buffer.read_entry;
        packet.generation := buffer.read_generation;
        packet.late := buffer.read_late;
        packet.settle := false;
        packet.newest := false;
        PushQueue(q, packet);
        NotePacket(q, true);
        NoteSent(buffer.read_entry, packet.node);
      end;
      buffer.job := NO_JOB;
      undefine older_buffer;
      undefine buffer.line;
      undefine buffer.value;
      undefine buffer.read_line;
      undefine buffer.read_entry;
      undefine buffer.read_generation;
      undefine buffer.read_late;
    end;
  end;
end;

-- A miss entry sends its memory read, its poisoned response or a settle
-- read. The settle read goes to the node of the owed read, wherever the
-- line is now.
ruleset e: Entry do
  rule "injector writes miss queue send"
    !writeback_buffer.forward
    & (entry[e].state = SEND | entry[e].state = POISON
       | (entry[e].state = SETTLE & !entry[e].settle_wait))
    & local_queue[ChooseQueue(entry[e].state != POISON)].count < QUEUE_SLOTS
  ==>
  var
    q: Queue;
    packet: Packet;
  begin
    q := ChooseQueue(entry[e].state != POISON);
    packet.line := entry[e].line;
    if entry[e].state = POISON then
      packet.kind := RESPONSE;
      packet.poison := true;
      PushQueue(q, packet);
      NotePacket(q, false);
      if entry[e].owed then
        entry[e].state := SETTLE;
        undefine entry[e].miss;
        undefine entry[e].writeback;
        undefine entry[e].sent;
        entry[e].settle_wait := false;
        WakeParked();
      else
        FreeEntry(e);
      end;
    else
      if entry[e].state = SEND | !entry[e].settle_repeat then
        AdvanceGeneration(e);
      end;
      packet.kind := MEMORY_READ;
      packet.poison := false;
      packet.node := entry[e].state = SEND ? line_node[entry[e].line] : entry[e].node;
      packet.entry := e;
      packet.generation := generation[e];
      packet.late := false;
      packet.settle := entry[e].state = SETTLE;
      packet.newest := entry[e].state = SETTLE;
      if entry[e].state = SETTLE then
        MarkOlder(e);
      end;
      PushQueue(q, packet);
      NotePacket(q, true);
      if entry[e].state = SEND then
        entry[e].state := WAIT;
        NoteSent(e, packet.node);
      else
        entry[e].settle_wait := true;
      end;
    end;
  end;
end;

startstate
begin
  for l: Line do
    core[l] := IDLE;
    latest[l] := 0;
    -- line l at node l mod 2, or every line at node A
    line_node[l] := SPLIT_LINES = 1 ? l % 2 : 0;
    for n: Node do
      memory[n][l] := 0;
    end;
  end;
  clear core_to_slice;
  undefine core_to_slice.slot;
  clear slice_to_core;
  undefine slice_to_core.slot;
  for n: Node do
    slice_to_memory[n].count := 0;
    undefine slice_to_memory[n].slot;
    memory_to_slice[n].count := 0;
    undefine memory_to_slice[n].slot;
  end;
  for q: Queue do
    local_queue[q].count := 0;
    undefine local_queue[q].slot;
  end;
  last_queue := 1;
  undefine memory_queue;
  tag.valid := false;
  tag.dirty := false;
  undefine tag.line;
  undefine tag.value;
  for e: Entry do
    ClearEntry(e);
    generation[e] := 0;
  end;
  undefine older;
  for b: Buffer do
    response_buffer[b].job := NO_JOB;
    undefine response_buffer[b].line;
    undefine response_buffer[b].value;
    undefine response_buffer[b].read_line;
    undefine response_buffer[b].read_entry;
    undefine response_buffer[b].read_generation;
    undefine response_buffer[b].read_late;
  end;
  undefine older_buffer;
  moves := 0;
  ReleaseWriteback();
  ForgetMemory();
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
  -> (tag.value = memory[line_node[tag.line]][tag.line] | WritebackQueued(tag.line));

invariant "a miss entry has reads on their way only while it waits for its read or owes one"
  forall e: Entry do
    ReadsOnWay(e, 0, true) = 0
    | (entry[e].state = WAIT & ReadsOnWay(e, 0, true) = 1)
    | ((entry[e].state = POISON | entry[e].state = SETTLE) & entry[e].owed)
  end;

invariant "a settling entry holds no read on its way as answered"
  forall e: Entry do
    entry[e].owed -> !ReadOutsideWindow(e)
  end;

liveness "every core request can be answered"
  forall l: Line do core[l] != READING end;

liveness "every settling entry can be freed"
  forall e: Entry do entry[e].state != SETTLE end;
