======================
LLC tile specification
======================

The tile ``llc_tile`` is one of the 64 last-level cache slices of the server
processor's mesh, which holds 8 MB of cache in all. Each tile holds 128 KB of
data in 2,048 lines of 64 bytes, organized as 8 ways by 256 sets, and a
five-port router that carries mesh traffic past it. The cores sit in tiles of
their own. The tile is built flat, as one sign-off level, in ASAP7 at 1.0 GHz,
so its sign-off timing is its flat timing and no separate flat analysis
across a hierarchy is needed.

A line is stored as four 144-bit segments. Each segment holds 128 data bits
and 16 check bits, which form two (72,64) SEC-DED codewords. A segment crosses
the mesh as one flit, exactly as it is stored, and the requester corrects it.
Nothing along the way recomputes the check bits of a data segment. The tile
decodes each array read and incoming line only to log errors and to
queue scrubs, off the datapath.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - unit
     - modules
     - function
   * - router
     - ``router``, ``router_input``, ``router_allocator``,
       ``router_crossbar``, ``router_output``, ``rr_arbiter``
     - Five ports (north, south, east, west, local), XY routing, two virtual
       channels (VCs), input buffers with one entry reserved per VC, a
       separable switch allocator and a crossbar.
   * - network interface
     - ``net_interface``
     - Takes packets off the local output, checks their heads and collects
       their segments in line buffers. Builds response, memory-read and
       memory-writeback packets and writes them into the two local VC1
       queues.
   * - tag pipeline
     - ``tag_pipeline``, ``miss_queue``, ``plru_array``, ``tag_secded``
     - Lookup, hit and victim choice, an 8-entry miss queue and pseudo-LRU in
       flops. Drives the data bank.
   * - data bank
     - ``data_bank``, ``bank_read_mux``
     - The 16 data and 2 check macros with their 576-bit read and write
       paths.
   * - segment checker
     - ``segment_checker``, ``scrub_queue``, ``error_log``
     - Decodes array reads and incoming lines, logs syndromes and queues
       scrubs.
   * - register port
     - ``cfg_port`` (``cfg_clk``), ``cfg_registers`` (``clk``)
     - Request/acknowledge access to the registers across the two clocks.
   * - wrappers
     - ``sram_256x256``, ``sram_2048x39``, ``sram_256x128``, ``clock_gate``,
       ``sync_cell``, ``reset_sync``
     - Macros, clock gates and synchronizers are instantiated only through
       these.

The sizes are fixed in ``llc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - parameter
     - value
     - meaning
   * - ``BUFFER_DEPTH``
     - 4
     - Entries of each link input buffer and of each local VC1 queue, set
       from the first synthesis within the accepted 3 to 5 (see `Buffer
       depth`_).
   * - ``EJECT_DEPTH``
     - 4
     - Entries of the network interface per VC at the ejection port.
   * - ``MISS_ENTRIES``
     - 8
     - Miss queue entries.
   * - ``RESET_QUIET_CYCLES``
     - 4
     - Cycles after the main reset in which the links stay silent.
   * - ``SCAN_CHAINS``
     - 16
     - Scan chains.

Links
=====

Each of the four links carries 152 bits in each direction. For a link on edge
``d`` (``north``, ``south``, ``east``, ``west``) the tile drives ``d_out_*``
and receives ``d_in_*``. The flit wires carry the tile's own flits to the
neighbour, and the credit wires return credits for the neighbour's flits.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - field
     - bits
     - meaning
   * - ``flit``
     - 144
     - A head flit or a data segment.
   * - ``valid``
     - 1
     - A flit is on the link in this cycle.
   * - ``vc``
     - 1
     - Its virtual channel.
   * - ``head``, ``tail``
     - 2
     - First and last flit of a packet. A one-flit packet has both.
   * - ``parity``
     - 1
     - ``valid ^ vc ^ head ^ tail``, so that the five bits XOR to 0.
   * - ``credit``
     - 2
     - Bit v returns one entry of VC v to the other tile.
   * - ``credit_parity``
     - 1
     - ``credit[0] ^ credit[1]``.

Both parities are checked in each cycle outside reset, whether or not a flit
is present. A parity bit can detect a flipped control bit but cannot correct
it, and a flipped ``valid``, ``vc`` or credit bit would create or lose a flit
or a credit. A parity error is therefore fatal for its link (see `Error
handling`_).

Flits and packets
=================

A data flit is a segment as stored. Word k (k = 0, 1) is ``flit[64k+63:64k]``
and its check byte is ``flit[128+8k+7:128+8k]``. Segment s of a line is
``line[144s+143:144s]``, and segment 0 is sent first.

A head flit uses the same two codewords. The network interface that builds a
head computes its check bytes, and the receiving network interface corrects
it. Reserved bits are sent as 0 and are covered by the check bytes.

.. list-table:: Head flit
   :header-rows: 1
   :widths: 14 26 60

   * - bits
     - field
     - meaning
   * - 7:0
     - destination, copy 0
     - Node id ``{y[3:0], x[3:0]}``. x grows to the east, y to the north.
   * - 15:8
     - destination, copy 1
     -
   * - 18:16
     - type
     - Packet type, below.
   * - 19
     - poison
     - The data of this packet cannot be used. It is meaningful in
       responses, writebacks, memory writebacks and refills.
   * - 23:20
     - class
     - Class of service. Carried and ignored in the base revision.
   * - 31:24
     - transaction id
     - Chosen by the sender of a request and returned in its reply.
   * - 39:32
     - source
     - Node id of the sender.
   * - 63:40
     - reserved
     -
   * - 71:64
     - destination, copy 2
     -
   * - 117:72
     - line address
     - LA[45:0], which is bits 51 to 6 of the physical address.
   * - 127:118
     - reserved
     -
   * - 135:128
     - check byte of word 0
     -
   * - 143:136
     - check byte of word 1
     -

The router never decodes the payload. It routes on the bitwise majority of
the three destination copies, so that a single flipped bit cannot misroute a
packet.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 8 22 20 8 42

   * - type
     - packet
     - flits
     - VC
     - from, to
   * - 0
     - read
     - head
     - 0
     - core to home slice
   * - 1
     - writeback
     - head and 4 segments
     - 0
     - core to home slice
   * - 2
     - response
     - head and 4 segments
     - 1
     - slice to core
   * - 3
     - memory read
     - head
     - 1
     - slice to memory controller
   * - 4
     - memory writeback
     - head and 4 segments
     - 1
     - slice to memory controller
   * - 5
     - refill
     - head and 4 segments
     - 1
     - memory controller to slice

Types 6 and 7 are reserved. A response carries the transaction id of its
read. A memory read carries the slice's own transaction id, and the memory
controller returns it, with the line address, in the refill. A memory
controller may set the poison bit of a refill, and the slice then answers the
miss with a poisoned response.

A core sets the poison bit of a writeback when its copy of the line had an
uncorrectable error. A tag slot has no bit in which the slice could keep the
flag, so the slice never keeps a poisoned line. It sends the writeback on to
the memory controller as a memory writeback with the poison bit set, and it
invalidates its own copy of the line if it holds one. The memory controller
keeps the flag with the line and sets it in the refill of every later read,
until a writeback without the flag replaces the line. Poison therefore stays
with the line until clean data replaces it.

Routes and virtual channels
---------------------------

Packets are routed XY, along x first. A packet holds its output port and its
VC from head to tail, so the flits of two packets never interleave on one VC.
A head also ends any packet that its own input VC still has open: it may take
an output VC that is free or held by its own input VC, and its grant releases
the output VC of the open packet. A sender that breaks off a packet without a
tail therefore blocks nothing beyond its next head.
The router grants only the turns that XY routing makes. A flit from the north
or south input never leaves east or west, and no flit leaves by the link it
came in on. A flit that asks for another turn can only come from a faulty
neighbour, and it stalls its own VC at that input until the main reset.

Requests travel on VC0 and replies on VC1. All endpoints sink VC1
without condition, because the resources for each VC1 packet were reserved
when its request was issued. The slice sinks a refill into a line buffer of
its own and writes it into the arrays at top priority without waiting on
injection, and it sends the miss response later by a re-read. The slice may
stall VC0 at its local port when its miss queue is full. VC1 therefore never
waits on VC0, XY routing has no cyclic dependence within a VC, and the entry
reserved for each VC keeps VC1 moving through buffers that VC0 has filled.

Packets between the same two nodes on the same VC arrive in the order in
which they entered the mesh. Within the slice, its memory packets keep their
order through the two local queues, while its responses can pass each other
there (see `Local port`_). A requester matches responses by transaction id.

SEC-DED codes
=============

Data segments and head flits use a (72,64) code, and tag slots a (51,44) code.
Both are odd-weight-column codes defined by one rule. Check bit j is the XOR
of the data bits whose column has bit j set, and the column of check bit j is
the unit vector with bit j set.

The column of data bit i of a 64-bit word is the i-th 8-bit value of weight 3
in ascending order, for bits 0 to 55 (``0x07``, ``0x0B``, ``0x0D``, ``0x0E``,
``0x13`` and so on up to ``0xE0``). Bits 56 to 63 take the first eight 8-bit
values of weight 5 in ascending order: ``0x1F``, ``0x2F``, ``0x37``, ``0x3B``,
``0x3D``, ``0x3E``, ``0x4F``, ``0x57``.

The tag code applies the same rule to 7-bit values. Data bits 0 to 34 take the
35 values of weight 3 (``0x07`` up to ``0x70``), and bits 35 to 43 the first
nine of weight 5: ``0x1F``, ``0x2F``, ``0x37``, ``0x3B``, ``0x3D``, ``0x3E``,
``0x4F``, ``0x57``, ``0x5B``.

The syndrome is the stored check bits XOR the check bits computed from the
stored data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - syndrome
     - meaning
   * - 0
     - No error.
   * - a single bit j set
     - Check bit j is flipped. The data is correct as stored.
   * - equal to the column of data bit i
     - Data bit i is flipped. Invert it.
   * - any other value
     - Two or more bits are flipped, and the word is uncorrectable.

These vectors can be used to check an encoder.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - data
     - code
     - check bits
   * - ``64'h0000_0000_0000_0001``
     - (72,64)
     - ``8'h07``
   * - ``64'h8000_0000_0000_0000``
     - (72,64)
     - ``8'h57``
   * - ``64'h0123_4567_89AB_CDEF``
     - (72,64)
     - ``8'h42``
   * - ``64'hFFFF_FFFF_FFFF_FFFF``
     - (72,64)
     - ``8'hD8``
   * - ``44'h001``
     - (51,44)
     - ``7'h07``
   * - ``44'h123_4567_89AB``
     - (51,44)
     - ``7'h56``
   * - ``44'hFFF_FFFF_FFFF``
     - (51,44)
     - ``7'h03``

Flow control
============

Link credits
------------

The input buffer of each link port holds ``BUFFER_DEPTH`` (D) entries that the
two VCs share, with one entry reserved for each VC. The flits of one VC leave
in the order in which they arrived.

The sending tile keeps two counts for each output: ``free``, the entries of
the neighbour's buffer that it may still fill (0 to D), and ``held[v]``, the
entries that VC v occupies there (0 to D - 1). After reset ``free`` is D and
both ``held`` counts are 0. In cycle t let ``c[v]`` be the credit of VC v
registered from the link and ``s[v]`` a grant on VC v. VC v may be granted
only if

.. code-block:: text

   free + c[0] + c[1] > 0   and   held[v] - c[v] < D - 1

and at the end of the cycle

.. code-block:: text

   free'    = free + c[0] + c[1] - s[0] - s[1]
   held[v]' = held[v] - c[v] + s[v]

An output grants at most one flit per cycle. A credit counts in the grant of
the cycle in which it is registered, which keeps the loop at 5 cycles. One VC
alone can therefore hold D - 1 entries, and the other VC always finds its
reserved entry. The receiving buffer never holds more than D - 1 flits of one
VC or D flits in all. A bench can check both sides against these formulas.

The receiver returns a credit for VC v in the cycle after a flit of VC v wins
switch allocation, because that frees its entry. A flit that is on an input
in cycle c is credited on the link in cycle c + 2 at the earliest. A credit
on the link in cycle m is registered at the end of m, counts in the sender's
allocation in m + 1, and the flit that reuses the entry is on the link in
m + 3. The tile accepts both credit bits in one cycle. It returns at most one
credit per link in a cycle, except that credits held through the quiet
window after reset leave one per VC per cycle, so both bits can be set
together then (see `Clocks, modes and resets`_).

Local port
----------

The router's local output drives the network interface from a register. The
network interface holds ``EJECT_DEPTH`` entries for each VC, with no sharing.
The router counts them from ``EJECT_DEPTH`` after reset, and the network
interface returns a one-cycle ``eject_credit[v]`` pulse for each entry that it
frees.

The slice injects only VC1. The local input port holds two VC1 queues of D
entries each, and it sends at most one flit per cycle from either. The
network interface writes a whole packet into one queue and the next packet
into the other, so that a response waiting for credits on one link does not
block the next response to another link. It reads the free count of each
queue from a register, so its credit loop is 2 cycles.

The router serves the two queues round robin, so a packet in one queue can
leave before an older packet in the other. The network interface therefore
writes a memory read or memory writeback into the queue of the previous memory
packet while that queue is not empty. The slice's memory packets thus leave in
the order in which they were written, and a memory read of a line never
passes an earlier memory writeback of the same line. Responses alternate
freely (see `Transmit`_).

Router pipeline
===============

The router has three stages. A flit is written into its input buffer straight
from the pins, and its route is computed from the head at the end of its
arrival cycle (BW, cycle 0). It wins switch allocation in the next cycle (SA,
cycle 1), which arbitrates first at each input and then at each output, round
robin, and checks output VC ownership and credits. It crosses the crossbar
into the output register in the cycle after (ST, cycle 2), and it is on the
output pins in cycle 3. The pass-through latency is therefore 3 cycles, against
the specification's limit of 4. Credit inputs are registered before they are
used.

The allocator loop (requests, input and output arbitration, VC ownership,
credit counts and pointer update) closes in one cycle and cannot be
pipelined. Adding stages elsewhere buys no slack on it.

Sustained rates
===============

The credit loop of a link is 5 cycles, from one grant at the sender to the
next grant that reuses the same entry.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - The sender grants a flit.
   * - 1
     - The flit crosses into the sender's output register.
   * - 2
     - The flit is on the link and is written into the receiver's buffer.
   * - 3
     - The receiver grants the flit, which frees its entry.
   * - 4
     - The credit is on the link and is registered by the sender.
   * - 5
     - The sender grants a flit into the same entry.

One VC alone holds D - 1 entries, so it moves (D - 1)/5 of a flit per cycle on
one link. Both VCs together move D/5, and an output never moves more than one
flit per cycle. A single VC reaches one flit per cycle only at a depth of 6,
or with a 4-cycle loop (unregistered outputs) at a depth of 5, and neither is
part of this design.

A read response is five flits, and the single injection port moves one flit
per cycle, so the slice sustains at most one read hit every 5 cycles. It
reaches that rate when consecutive responses leave on different links. The
rates below follow for each depth.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - D
     - one VC, flits per cycle
     - both VCs, flits per cycle
     - read hits, responses on alternating links, cycles per hit
     - read hits, responses on one link, cycles per hit
   * - 3
     - 0.4
     - 0.6
     - 6.25
     - 12.5
   * - 4
     - 0.6
     - 0.8
     - 5
     - 8.3
   * - 5
     - 0.8
     - 1.0
     - 5
     - 6.25

At a depth of 3 a response occupies one queue for 11 cycles, because its link
moves 2 flits per loop, so even responses spread over three or more links
come no faster than one every 5.5 cycles. The read-hit rate of the
specification therefore needs a depth of at least 4.

A VC1 packet that passes through buffers filled by a stalled VC0 moves one
flit per credit loop, about 25 cycles for a refill on each such link.

The workload runs of the testbench at depth 4 measure 5.0 cycles per read hit
with responses on alternating links and 8.3 on one link, 0.6 flit per cycle
for one VC on one link, 0.81 for both VCs, and 0.2 for VC1 past a stalled
VC0.

Buffer depth
============

``BUFFER_DEPTH`` is 4. The first full synthesis of the tile, the trial
synthesis run (Yosys, flat, ASAP7 SS library with LVT and RVT cells, before the
flops were swapped for scan flops), gave 60,496 cells with the 22 macros, among
them 14,228 flops, 58 clock gates and 2,955 buffers and inverters. The standard
cells take about 9,416 um2 of liberty area.

A depth of 3 would bring the tile nearer the expected 50,000 cells, but the
two local VC1 queues would then drain at 2 x (3 - 1)/5 = 0.8 flit per cycle,
so that a read hit would need 6.25 cycles against the specification's 5. A
depth of 5 adds six entries of about 150 flops and moves further from 50,000.
Depth 4 is therefore the depth nearest 50,000 cells that meets the hit rate.

The planned size of the tile is therefore about 64,000 cells, not the
specification's estimate of 50,000. The frozen RTL (fec4a75) synthesizes to
64,228 cells with the 22 macros, and the scan flops, the clock gates that
synthesis infers and the mapping of the tag-repair hold account for the
difference. The locked cell limit of 100,000 is a ceiling at twice the
specification's estimate, because synthesis settings alone can move a count by
half, and the tile stays well inside it.

By the rule in `Sizes`_ this cell area puts the core at about 300 by 262 um
(aspect 1.15). This is an estimate, and the scan flops will raise the area
before RTL freeze.

Read hit latency
================

The table follows a read request that arrives on a link and hits, with no
contention.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - read hit
   * - 0
     - The request head flit is on the input port and is written into the
       buffer (BW).
   * - 1, 2
     - SA and ST to the local output register.
   * - 3
     - The network interface checks the head. Its syndromes are zero, so it
       addresses the four tag macros with the set bits as received.
   * - 4
     - Tag data out, tag SEC-DED check, 8-way compare, hit way registered.
   * - 5
     - The two data macros of the hit way and both check macros are
       addressed.
   * - 6
     - Macro data out, bank read mux, 576 bits into a free response line
       buffer. The response head flit is written into a local VC1 queue.
   * - 7 to 10
     - Segments 0 to 3 are written into the same queue, one per cycle.
   * - 7, 8
     - The head wins SA and crosses. It is on the output port in cycle 9.
   * - 10
     - Segment 0, the first data flit, is on the output port.

The first data flit leaves in cycle 10, against the specification's limit of
11. The read from the farthest data macro through the bank read mux into the
line buffer takes one cycle (cycle 6), and it sets the hit bound together with
the allocator loop. The tag pipeline launches a data read only when a response
line buffer is free. A head with a single-bit error is corrected in the
network interface and takes one cycle more, so its first data flit leaves in
cycle 11.

.. include:: operations.rst

Address map
===========

The line address LA[45:0] is bits 51 to 6 of the physical address. The set
index is LA[13:6], and the 38-bit tag is ``{LA[45:14], LA[5:0]}``. All line
address bits outside the set index are stored, so the slice is correct whatever
hash the requesters use to choose the home slice. The hash must leave LA[13:6]
free, or some sets go unused.

The memory controller of a miss is chosen from the line address. With ``s``
the value of ``MEMORY_SELECT``, the controller index is LA[s+2:s], and the
node id of controller k is byte k of ``{MEMORY_NODE_HIGH, MEMORY_NODE_LOW}``.
The interface specification gives these registers.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 16 42

   * - role
     - macro
     - count
     - size (um)
     - organization
   * - data
     - ``fakeram7_256x256``
     - 16
     - 33.25 x 84.0
     - Addressed by set. Way w uses macro 2w for segments 0 and 1 and macro
       2w + 1 for segments 2 and 3, 128 data bits each.
   * - check bytes
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - Addressed by ``{way, set}``. Macro 0 holds the check bytes of segment 0
       in bits 15:0 and of segment 1 in bits 31:16, and macro 1 those of
       segments 2 and 3. Bits 38:32 are written 0 and not read.
   * - tags
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - Addressed by set. Macro m holds way 2m in bits 63:0 and way 2m + 1 in
       bits 127:64.

A tag slot holds the tag in bits 37:0, valid in bit 38, dirty in bit 39 and
four spare bits in 43:40, which are written 0 in the base revision. These 44
bits are covered by the (51,44) code, whose check bits follow in 50:44. Bits
63:51 are written 0. Pseudo-LRU is a 7-bit tree for each set, 1,792 flops in
all.

The macros have no write mask. A tag update therefore rewrites both slots of a
macro word from the values read in the same pass, and each data write is a
whole line of 576 bits, data and check bytes together. A read and a write
never share a cycle, because the check macros serve all ways. The macro
output is unknown in the cycle after a cycle with ``ce_in`` low, so the bank
read mux selects with way enables registered at the capture edge and never
with macro outputs. The kit's simulation models OR each write into the stored
word, and the project's simulations use models of their own that replace it.

Error handling
==============

The segment checker registers each 576-bit array read and each complete
incoming line, decodes the eight codewords in the following cycles, and never
delays or changes the data. Each line gives at most one event, which carries
the syndrome of its first failing codeword (segment 0, word 0 first), and the
event counts as uncorrectable, with no scrub, if any codeword is uncorrectable.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - error
     - count
     - record kind
     - action
   * - correctable, response or victim read
     - corrected
     - 1
     - A scrub of (way, set) is queued when scrubbing is enabled and the
       queue has room, and a scrub lost to a full queue is counted in
       ``SCRUB_DROPS``. The data is sent as stored.
   * - uncorrectable, response or victim read
     - uncorrected
     - 2
     - The line is sent as stored, and the requester sees the error. No
       scrub is queued.
   * - any error in the verify read after a scrub
     - hard
     - 3
     - Nothing more is queued.
   * - any error in an incoming refill or writeback
     - corrected or uncorrected
     - 4
     - The line is stored as received.
   * - single-bit error in a head at the local port
     - corrected
     - none
     - The head is corrected and the packet served.
   * - uncorrectable head, or a malformed packet (see `Receive`_)
     - fatal
     - 5
     - The packet is dropped.
   * - tag slot error found by a lookup or refill
     - corrected, or uncorrected for an uncorrectable slot
     - 1 or 2, with the tag flag
     - The set's macro words are rewritten corrected, an uncorrectable slot
       as invalid, and a lookup replays with the rewritten words (see
       `Repair and replay`_). A repair gives one event, for the lowest
       uncorrectable way, or else the lowest failing way.
   * - error in a tag slot read by the replay of its own repair
     - hard
     - 3, with the tag flag
     - The replay is decided on the rewritten words, and the macro keeps
       the bit. The event names the lowest such way and its new syndrome.
   * - refill with the poison bit set
     - none
     - none
     - The miss retires with a poisoned response. The refill's segments are
       checked as an incoming line.
   * - writeback with the poison bit set
     - none
     - none
     - The line goes to memory in a memory writeback with the poison bit
       set, and a copy held in the slice is invalidated (see `Decide`_). The
       writeback's segments are checked as an incoming line.
   * - miss timeout
     - fatal
     - 6
     - The miss retires with a poisoned response.
   * - link control or credit parity
     - fatal
     - 7
     - The link stops until the next main reset.

A scrub rereads the line, corrects it in a response line buffer and rewrites it
through the tag pipeline at low priority (see `Scrub`_). The read after the
rewrite is a verify read. Neither the scrub's reread nor the verify read queues
a further scrub, so a stuck bit gives one scrub and one hard-error record. A
reread with an uncorrectable codeword, which a data write to the way ahead of
the reread can leave, cancels the rewrite and the verify read without an event.
A hard error in the data arrays is therefore found only by the verify read of a
line that the scrub could correct. A stuck bit in a tag macro costs each lookup
of its set one repair, one replay and one hard error in the counts. A miss that
waits longer than ``MISS_TIMEOUT`` cycles retires with a poisoned response and
a record, so that no requester waits forever.

A link parity error stops its port until the main reset of the mesh, which
alone recovers the link. For an error on the pins of port p in cycle e:

* A flit in cycle e is still taken if its own control bits pass (``vc``,
  ``head``, ``tail`` and ``parity`` XOR to 1), so a credit parity error alone
  does not drop a good flit. From cycle e + 1 the input takes nothing.
* ``link_error[p]``, and with it ``LINK_STATUS`` bit p, is set from cycle
  e + 1. The error is counted once as fatal.
* Flits already in the buffer of port p are still forwarded, but their
  credits are no longer returned.
* Output p sends no flit and no credit from cycle e + 2, because the credits
  from that neighbour can no longer be trusted. A flit that won the switch
  toward port p in cycle e is discarded.
* Packets routed to output p wait in their input buffers, and a packet cut
  off at input p keeps the output VC that its head took.

The record and count rules of the log are given in the interface
specification.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 20 14 32 34

   * - clock
     - port
     - func
     - shift
   * - main
     - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - register port
     - ``cfg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, from the same source as ``clk``

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks. Timing is
signed off at SS (0.63 V, 100 C) and FF, with 5% OCV, and power and IR drop
at TT. The modes are ``func`` and ``shift``.

Each domain has its own reset, ``rst_n`` for ``clk`` and ``cfg_rst_n`` for
``cfg_clk``. Each passes through a two-flop synchronizer in ``reset_sync`` and
is applied synchronously, in assertion as well as release, because no ASAP7
scan flop has an asynchronous reset. The clock of a domain must run while its
reset is held.

The main reset alone resets the router, the network interface, the tag
pipeline, the segment checker and the registers. While the main domain is in
reset, the links accept no flit and return no credit. Cycle r, the first
cycle out of reset, is the second cycle after ``rst_n`` rises at the pins, and
the links take flits from it. In cycles r to r + 3 (``RESET_QUIET_CYCLES``)
the tile sends no flit and no credit, so that neighbours released a cycle
apart lose no flit. The first credit can leave in cycle r + 4 and the first
flit in r + 5. Credits for entries freed during the window are held and
returned after it. The local queues show the network interface no free entry
in cycle r and ``BUFFER_DEPTH`` from r + 1. The main reset is applied to all
tiles of the mesh together, because link credits are counted across tiles.
After each main reset the tag pipeline writes zeros, a valid codeword with
valid clear, into all 256 sets of the four tag macros and clears pseudo-LRU,
while VC0 is held at the local port. The sweep runs in cycles r to r + 255,
as given in `Post-reset sweep`_.

``cfg_port`` passes the main domain's synchronized reset through a
synchronizer of its own into ``cfg_clk`` and withholds ``cfg_ack`` while the
main domain is in reset. A request that is waiting when the main reset starts
is withdrawn and offered again after it, and the main domain leaves reset
waiting for the request to fall, so that an access that was acknowledged
before the reset is not repeated. ``cfg_rst_n`` alone resets only the
handshake flops of ``cfg_port``, and never the held address and data, so that
an access that it cuts off completes with its own address and data or not at
all. The interface specification gives what each reset does at the ports,
with its cycle counts.

The configuration registers live in the main domain. ``cfg_port`` captures a
request on ``cfg_clk`` and holds its address and data. The request level
passes to ``clk`` through a two-flop synchronizer, and the acknowledge returns
the same way.

Scan
----

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), shifted at
100 MHz with ``scan_en`` high. Each clock gate is the ASAP7 ICG cell behind
``clock_gate``, with ``scan_en`` as its test enable, so that all flops shift.
The ``cfg_clk`` flops stand together inside chain 0, between a lockup latch
on the way in (``scan_lockup_into_cfg_clk``) and one on the way out
(``scan_lockup_into_clk``), so that no chain starts or ends in the
``cfg_clk`` domain. The tester drives ``cfg_clk`` and ``clk`` from one source
in shift, so the two hops through the latches are timed as synchronous paths
in the ``shift`` mode. The scan
ports are declared in the RTL, with ``scan_out`` tied low until the chains are
stitched.

Floorplan
=========

Utilization is the area of the placed standard cells, taps included and fill
and decap left out, divided by the core area less the macro footprints. The
outline is a rectangle of at most 1.2:1, fixed at base RTL freeze so that
utilization is 44%. The class-of-service revision uses the same outline,
pins and macro placement and lands near 48%.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - data macros
     - 16 x 33.25 x 84.0 = 44,688 um2
   * - check macros
     - 2 x 20.33 x 166.6 = 6,774 um2
   * - tag macros
     - 4 x 16.72 x 84.0 = 5,618 um2
   * - macro area
     - 57,080 um2
   * - standard cells at RTL freeze
     - 12,700 um2 (placed cells of the frozen RTL at global placement)
   * - core at 44%
     - 57,080 + 12,700 / 0.44 = 85,944 um2
   * - frozen core
     - 320.922 x 267.84 um (5,943 sites by 992 rows), aspect 1.198
   * - area outside the macros
     - 85,956 - 57,080 = 28,876 um2, 44.0% for 12,700 um2

At the aspect limit the height is the square root of the core area over 1.2,
rounded up to whole rows, and the width is the area over the height, rounded
up to whole sites. The square root of 85,944 / 1.2 is 267.62 um, or 991.2
rows, so the core has 992 rows. Every macro position in
``flow/floorplan.tcl`` is found from the core and the macro sizes, so the
outline changes only the two core dimensions. The trial core before freeze
was 320.706 x 267.3 um, from an estimate of 12,600 um2.

Macro placement
---------------

Every macro is placed upright, in R0, R180, MX or MY. ASAP7 has one gate and
fin direction, so a macro turned by 90 degrees cannot be built, and its M4
pins and internal wires would run against the preferred directions.

The data macros stand in two rows along the north and south edges, with their
M4 pins on a long side. The north row holds macro 2w of each way (segments 0
and 1), and the south row macro 2w + 1 (segments 2 and 3). Within a row the
macros of ways 2k and 2k + 1 face each other across a pin channel, which holds
their enable stage and pin buffers, and neighbouring pairs stand back to back.
The north row is mirrored top to bottom, so that the address and control pins
of both rows lie towards the logic band.

A check-byte macro is 166.6 um tall, which is more than the band between the
rows, so each strip stands at one end of the core and spans one data row and
most of the band. The strip of macro 1, which serves the south row, stands at
the west edge from the south edge up, turned by 180 degrees. The strip of
macro 0 stands at the east edge from the north edge down. The south row
therefore starts east of the west strip and runs to the east edge, and the
north row starts at the west edge and ends west of the east strip. Each row
holds eight macros of 33.25 um in the core width less one strip, which leaves
five pin channels a row: four of 6.804 um for the pairs and one of about
7.0 um beside the strip. Both strips face the core, and each strip's read pins (the lower
67.6 um of an upright strip) lie inside the band, so the 32 check bits of a
read reach the bank read mux over the band.

The bank read mux is built as a chain along each row, so that the read buses
do not cross the row side by side. The cells of each pair's pin channel take
the two ways that face it and the bus from the channel outside it, the two
chains of a row meet at its center, and so one 256-bit bus crosses each
macro. As one AND-OR tree per bit, placed in the central pin channels, the
mux drew up to four buses over each central macro on M6, the one horizontal
layer over a macro, and the first pass's global routing overflowed there.
The chain's cells are instantiated from the kit (``rtl/read_mux_stage.sv``),
because synthesis would otherwise merge the stages into one tree.

The logic band between the rows is 267.84 - 2 x 84 = 99.84 um high. The router
sits at its center, with the network interface, the line buffers and the
segment checker beside its local port, and each link's control and output
registers stand at the band's edge next to that link's pins (see `Link
registers`_). The four tag macros stand together in
the west half of the band as two facing pairs, centered in its height, and
the tag pipeline lies between them and the network interface. Keeping the
four together keeps the tag pipeline's first stage within one region: with
two tag macros at each end of the band that stage crossed the band twice.

The group starts one pin channel east of the west strip. The tag macros fill
84 of the band's 99.84 um, and over them only M6 runs horizontally, so every
wire between the west end of the band and the rest of the tile crosses them
on M6. With two channels there, global placement filled the gap with link
and tag logic, and 1,411 of the 2,310 overflow of the first routing probe of
the frozen RTL lay over the tag macros. One channel holds only the strip's
read pin buffers.

Each channel gates its two macros with the registered way enables and ORs
them, and the channels of a row are ORed along the row, so that the center
receives 256 bits from each row. The write data reaches the channels the same
way, 256 bits to a row. Over a macro only M5 and M7 run vertically and M6
horizontally, and M6 has 84 / 0.064 = 1,312 tracks across a row. A row's read
chain, write bus and controls need about 530 of them (40%), an estimate from
the bus widths.

Link registers
~~~~~~~~~~~~~~

A link's input pins reach the route computation and the entry state of its
input unit through logic, within the 520 ps that the east and west input
budgets leave at the mean register arrival after the 30 ps setup
uncertainty, and its output registers drive the pins within the same time.
Left to itself, global placement pulled the router's registers to the east of
the band's center (x = 250 to 300 um), since the crossbar and the allocator
tie a link's registers together far more than the pins tie them to their
edge. The west pins are at x = 0, so the west link's route computation drew
280 um of wire across the tag group: -193 ps of setup at global routing, and
the output budget miss at ``west_out_flit`` (-124 ps) of the first sign-off.

``flow/link_place.tcl`` therefore places each link's control registers (the
entry state, routes and queue heads of its input unit and the credit state of
its output unit) and its output registers in a box at the band's edge next to
its pins before the timing-driven placement, and holds them there while it
runs. The box has the registers' area at a density of 0.35 and a depth of
8.64 um (north, south) or 12 um (east, west), and is centered on the pins
along the edge. The west box starts at the tag group's east edge and ends
short of the north box on the same edge, and the script stops if two boxes
overlap. An east box 8.64 um deep put 71.1% into the densest 20 um window at
global placement, and 12 um deep 68.2%. At a density of 0.5 the placer filled the gaps in the east box, and
the densest 20 um window of the band reached 70.9% at global placement
against the 70% budget (67.0% at 0.35). About 250 registers go to each box.
The 576 entry flit registers of
each input unit stay with the placer, because the pins reach them through a
two-input mux only.

The west box cannot stand at the west edge. The allocator loop (see `Router
pipeline`_) runs from every input unit's queue heads through arbitration and
back in one cycle, and with the west box in the corner above the west strip,
200 um from the allocator, that loop missed by 490 ps at global routing
before repair. The west box therefore stands at the top of the band just
east of the tag group, which splits the distance between the west pins and
the allocator.

Exclusive placement fences in the same boxes stopped global placement, whose
density penalty inside each fence grew without bound with 40% overflow left.

Density
-------

The band holds 21,340 um2 of rows between the data rows, the rows beside the
tag macros included, of the tile's 25,340 um2 of rows. In the trial
placement the band averaged 54.8% at global placement and 56.1% after
detailed placement, while the tile was at 44.4% and 45.4%. The floorplan
check in CI holds the band to 60% on average and to 73.5% in any 20 by 20 um
window. A target of 0.70 let the densest window reach 79%.

The densest window of the band is a block of one input unit's entry flit
registers beside its link's pins, which reach them through a two-input mux
only. At global routing of the base (``runs/signoff_2.rst``) it lies at x 190
to 210 um and y 88 to 108 um and holds 289 um2 of cells, 181 um2 of them in
526 flops, 296 of which are the south input unit's entry flit registers. The
tree adds 27 um2 of clock and hold cells there. Flops carry 13.7 signal pins
per um2 against about 30 for the other cells, so this window has 19.7 pins
per um2, fewer than the band's 23.0. The tile routed to zero violations
twice with 73.2% in this window (``runs/closure_3.rst`` and
``runs/signoff_2.rst``), while the first sign-off's tile, with 74.0% on its
older grid and tree, did not (``runs/signoff_1.rst``). The window budget of
73.5% lies between the two. It was 70% before, set from the squares that
held most markers of the first routing pass. In the class-of-service
revision the densest window is the east input unit's entry flit registers
(``runs/cos_route_1.rst``).

Global placement runs at a target density of 0.55, which its timing-driven
buffering raises to about 0.60. The band then averages 54% after detailed
placement, 64.6% in its densest 20 um window. A target of 0.51, just above
what the cells fill, spread the band's logic into the pin channels (40% of
their rows instead of 32%) and lowered the band to 51.7%, but it lengthened
the wires by 5%, and global routing needed 16 extra iterations instead of 7
and 9% more wire. The clock tree and its hold buffers add about 10% of cell
area after detailed placement, most of it where the registers are densest.
From a target of 0.60, 46 squares of 10 by 10 um in the band then held more
than 70% of cell area and up to 86%, and those squares held most of the
markers of the first detailed-routing pass (``runs/detail_route_2.rst``).
Hold repair uses the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
need about 40% fewer cells than ``BUFx2`` for the same repair.

The timing-driven placement repairs slew, load and wire length once, at 30%
overflow, and keeps its 11,200 buffers, which are then placed with the rest.
The placed tile has 13,425 buffers, and they serve these nets:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - nets
     - buffers
     - cause
   * - ports
     - 1,704
     - a buffer at each switching port, which sign-off asks for, and the
       repair of the port nets
   * - ``scan_en``
     - 626
     - 15,383 scan enables, repaired for slew while free of case analysis
   * - inputs of the macros
     - 2,807
     - each write data bit reaches eight macros along a row, about 260 um
   * - nets with 64 loads or more
     - 1,453
     - read-mux way selects (512 loads), injection selects (up to 1,217),
       PLRU write nodes and the synchronized reset
   * - nets whose pins all lie within 20 um
     - 2,064
     - buffered at 30% overflow, before the cells converged
   * - other nets
     - 4,771
     - slew and load of nets with 5 to 63 loads, and wire length

Synthesis maps without buffering, so a register that drives 300 to 1,200
loads reaches placement as one net, and the placement repair builds its
tree. The buffers on short nets stay. With the 2,822 buffers whose input
and output nets lie within 20 um removed before the resize step, that
step's repair buffered only 201 nets again, but setup began at -358 ps
instead of -228 ps. Undone in global placement and left to the resize step,
the repair inserted as many buffers (11,130) and setup began at -774 ps.

Detailed placement keeps a site free on each side of every cell, so that
neighbouring pins leave room for M2 pin access, and repairs setup once more
on the legal placement. Legalization moves the cells that global placement
leaves over the macros, about 1,600 of them by 14 um on average, and the
second repair takes setup from -76.9 ps to -32.8 ps.

Each pin channel is 6.804 um wide and keeps one 4.644 um column of rows
between the keep-outs of its two macros. These rows must stay: without them
global placement put the channel logic over the macros, and legalization then
added 23% of wirelength.

Routing layers and pins
-----------------------

The tile routes on M1 to M7. The top keeps a third of the M7 tracks for chip
wires crossing the tile, as full-height obstructions 100 tracks wide, so the
tile's wires and M7 straps use the remaining two thirds. Of the 5,079 M7
tracks across the trial core, 1,700 (33.5%) are kept.

Each link sits on its own edge. The register port, clocks, resets, node
straps and scan ports are on the south edge beside the south link.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 16 50

   * - edge
     - pins
     - layer
     - pitch (um)
     - place
   * - north
     - 304
     - M5
     - 0.096
     - 44 um centered on the seam of data macros 6 and 8
   * - south
     - 424
     - M5
     - 0.096
     - the link in 44 um centered on the seam of data macros 7 and 9, the
       register port west of the middle and the clocks, resets, straps and
       scan east of it
   * - east
     - 304
     - M6
     - 0.128
     - 64 um at the middle of the edge, over the east check strip
   * - west
     - 304
     - M6
     - 0.128
     - 64 um from 4 um above the north row's lower edge, over data macro 0

The east and west edges are covered by a data row and a check strip, which
block M1 to M4, so the east and west pins are on M6. The east link crosses
its strip on M6 and spreads over M2, M4 and M6 in the band. The west link
stands above the tag macros' height and crosses the north row's first macro,
where the read chain has only begun, so that its 304 wires do not join the
tag data on the M6 tracks over the tag macros. Its registers stand at the top
of the band east of the tag group (see `Link registers`_), so the wires run
on M6 over north macros 0, 2 and 4 before they drop into the band. Over
macros 2 and 4 the read chain, write bus and controls take about 530 of the
1,312 M6 tracks, and the link brings them to about 834 (64%). The north and south links
cross the macro rows on M5 and M7 over the seam of two macros that stand back
to back, more than 10 um from any pin channel. Their port buffers then go to
the band. Centered on the middle, the north link reached the central pin
channel of its row, whose rows and M4 tracks the macro pins and the join of
the read chain already fill, and its buffers there doubled the overflow at
that channel (858 against 352 at detailed placement, two congestion
iterations).

Power grid
----------

The grid uses M1 and M2 rails along the rows, vertical M5 strap pairs,
horizontal M6 straps every 5.4 um, and vertical M7 straps between the M7
tracks kept for the top, which are the tile's supply pins. Static IR drop
must stay within 3% of the supply on each rail, 21 mV at TT (0.70 V). This
3% is the tile's own share, measured from its M7 pins, and the top's grid
adds to it.

Every M5 pair joins the M2 rails below it with a stack of vias through M3
and M4, which takes pin access and M3 and M4 tracks from the cells under it.
The M5 pitch is therefore set region by region:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - region
     - M5 pitch (um)
     - derivation
   * - band and pin channels
     - 9.18
     - the slot pitch of 73.37 um over eight, rounded to sites
   * - rows narrower than the pitch
     - one pair
     - at the center of the rows beside each check-byte strip and between
       tag macros 2 and 3
   * - over each macro
     - 4.32
     - a grid of its own that picks up the M4 supply bars

The pin channels of a row repeat at the slot pitch, and the two rows are
offset by 27.37 um, within 0.15 um of three eighths of it. A pair therefore
stands within 0.25 um of the center of every one of the eight pin channels,
each 4.644 um of rows wide. Between the rows the band's rails reach a pair
within 4.6 um, and the band has about 40% fewer via stacks to M2 than at the
earlier pitch of 4.32 um over the whole core. Rows that no pair of the pitch
crosses are found from the rows themselves and get a pair at their center.

For the analysis each macro is read every cycle: 8 mW for each 256x256, 5 mW
for each 2048x39 and 4 mW for each 256x128, 154 mW or 220 mA in all. The
densest load is a data macro, 11.4 mA over 2,793 um2. With the cells at a
toggle rate of 0.2 (``flow/ir.tcl``), the drop is:

.. list-table::
   :header-rows: 1

   * - database
     - VDD
     - VSS
   * - placed, before the clock tree
     - 3.04%
     - 2.78%
   * - placed at a target density of 0.51, before the clock tree
     - 1.96%
     - 1.95%
   * - clock tree built (that of the first sign-off run, with this grid)
     - 1.15%
     - 1.11%

Before the clock tree, each clock gate drives its whole gated clock net
alone, and the worst drop sits at a cluster of clock gates beside the
segment checker, one of which drives 609 clock pins. The tree spreads that
current over its buffers, so the last row is the one that stands for the
routed tile. The placed figure is still above 3%, and the band's pitch must
be reviewed if a routed tile shows the same. The standard-cell power for sign-off comes from the workload run's
activity.

Clock tree
----------

``flow/cts.tcl`` builds both clocks from the stitched database. It finds
every place it uses by query (the clock pins, the macros, the registers and
the clock gates), so the tree follows a change of floorplan or placement
without edits.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - stage
     - cells
     - place
   * - root
     - one ``BUFx16f``
     - the free row nearest the clock pin. The ``clk`` pin lies over data
       macro 9, so the root stands at the foot of the pin channel east of it.
   * - trunk
     - a ``BUFx12f`` every 60 um
     - on the line from the root to the tap
   * - tap
     - one ``BUFx12f``
     - the middle of the leaf drivers
   * - branches
     - ``BUFx8`` and ``BUFx12f``, six or seven deep
     - built by the tree builder on the tap net alone, in clusters of at most
       12 leaf drivers within 40 um
   * - split buffers
     - one ``BUFx12f`` for each part of a long branch net
     - the middle of each part of at most 50 um, on every branch net that
       spans more than 100 um
   * - leaf drivers
     - a gate copy (``ICGx4`` or ``ICGx5``) or a leaf buffer (``BUFx5`` to
       ``BUFx12f``) for each group of at most 20 registers within 24 um
     - the middle of the group
   * - macro drivers
     - one ``BUFx12f`` or ``BUFx16f`` for each macro
     - just outside the macro edge that holds its clock pin, on the branch
       net within 50 um whose arrival suits the macro

Each clock gate of the RTL is split into one copy for each group of its
registers, and the copy drives its group directly. A gated register
therefore lies exactly as deep in the tree as an ungated one, and its gate
copy is clocked one leaf-driver delay (about 35 ps at TT) before it. The
tile has 58 clock gates, which become 842 copies, and 584 leaf buffers drive
the 6,077 ungated registers. The tree builder sees only the tap nets, so it
leaves the trunk, the leaf groups and the macro drivers as they are.

A ``BUFx5`` and an ``ICGx4`` take the same 34 ps at TT into the 20 fF of a
leaf group, and both start at those sizes. They are never made smaller:
shrunk to ``BUFx2`` under twelve registers, a leaf group already had 79 ps
of slew at SS, and it came out far later on the global route's wires than
on the placement estimate.

The branch nets that the tree builder leaves differ by up to 70 ps at SS,
and a net with long wires across the macros is late once it is routed. A
branch net that spans more than 100 um is therefore split into parts of at
most 50 um, each behind a buffer of its own. The leaf drivers then stay on
the branch nets that the tree builder gave them, and in two rounds every
driver whose registers are more than 4 ps later than the mean at SS moves
one size up its ladder. Moving leaf drivers between branch nets by their
arrival did not settle: about 300 moved in each round, neighbouring groups
landed on unrelated branches, and hold repair then needed 3,670 delay cells.

Each macro driver whose macro lies more than 10 ps off the mean moves its
input to the branch net within 50 um whose arrival brings the macro closest
to the mean, so that a macro's net is chosen by its measured arrival and
not by its distance. A branch net takes at most three new drivers, so that
its own arrival barely moves. The macro drivers are then sized up in the
same way as the leaf drivers.

Only the trunk nets, from each root buffer to its tap, carry a non-default
rule (double spacing). The tree builder adds none, because the detailed
router's first pass over the band slows several times with a rule on every
clock net.

``cfg_clk`` is built the same way, from its own pin west of the middle. Its
87 flops and lockup latch form 20 leaf groups under two branch levels.

Macro arrival
~~~~~~~~~~~~~

A macro's clock arrival moves two paths against each other. Clocking a macro
earlier gives its read path (macro clock to register, 218 ps of access time)
more time and its input hold more margin, and takes the same time from its
input setup (register to macro). The kit's macros need 50 ps of hold at every
corner.

The worst slack of each kind, with an ideal clock on the stitched database of
422b2ac:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - macros
     - read, setup at SS (ps)
     - inputs, setup at SS (ps)
     - inputs, hold at FF (ps)
   * - tag macros 0 to 3
     - -3.8 to 8.9
     - -5.3 to 11.2
     - -3.4 to 7.0
   * - data macros 0 to 15
     - 230.8 to 427.7
     - 78.1 to 216.5
     - 23.0 to 111.3
   * - check macros 0 and 1
     - 391.6 to 592.9
     - 97.0 to 236.1
     - 18.1 to 120.5

The tag macros set the arrival. Their read and input setup slacks are equal
within a few picoseconds, so any offset from the registers costs one of them
as much as it gives the other. Every macro is therefore clocked at the mean
register arrival, within 10 ps at SS. The data and check macros could move
from 18 ps later to 78 ps earlier without a miss, and share the tag macros'
rule so that one hookup serves all 22. The few tag inputs that are short of
hold at FF get delay cells from hold repair.

Skew budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - budget
     - limit
     - reason
   * - registers on port paths, from the mean
     - 50 ps
     - the specification's limit, at every corner. The scan inputs reach a
       first flop of every chain anywhere in the band, so the whole register
       spread is held to it.
   * - register spread at SS
     - 100 ps
     - follows from the line above, with the mean in the middle
   * - launch after capture on one path, at SS
     - 30 ps
     - the worst path with an ideal clock misses by 75.7 ps after placement,
       so skew may cost setup no more than the uncertainty
   * - skew between neighbouring leaf groups, at FF
     - 15 ps
     - a scan shift hop (``QN`` to the next ``SI``) has about 25 ps of data
       delay at FF against 10 ps of hold and uncertainty
   * - macro from the register mean, at SS
     - 10 ps
     - derived above
   * - clock-pin slew at TT
     - 60 ps
     - the specification's limit for ASAP7

Port budgets count from the mean register arrival, so the SDC is read again
once the tree stands, on the tree's own wire estimate.

Timing ECO
~~~~~~~~~~

The routed tile is repaired by ``flow/eco.tcl`` in rounds (``ECO_ROUNDS``),
each a session of its own on the database and extracted wires of the round
before. A round works in this order:

1. Clock-pin slew. A clock driver with a register pin over 74 ps at SS
   (``ECO_CLOCK_SLEW``, about 56 ps at TT by the ratio of 63.19 ps at TT to
   83.26 ps at SS that sign-off and the flow read on the same pin) takes the
   next stronger cell of its family: ``ICGx4`` to ``ICGx5``, then the
   ``ICGx5p33DC``, ``ICGx6p67DC`` and ``ICGx8DC`` gates, which have the same
   pins and function; leaf buffers step up the ``BUFx`` ladder.
2. Signal slew and capacitance, with ``scan_en`` free, 20% under the limit
   (``ECO_SLEW_MARGIN``). The margin was set when the flow was thought to read
   0.320 ns at the read-mux selects where sign-off read 0.395 ns. A later
   session with the flow's two corners read 0.419 ns at SS there, on the
   route stage's own SPEF and on sign-off's alike, so that reason does not
   hold, and the margin stands only as an allowance for new nets, which
   repair times on a placement estimate.
3. Setup by sizing alone, toward faster Vt and larger cells. Pins are never
   swapped, gates never cloned and no buffer added: a changed net is timed
   on a placement estimate, and on the routed tile of e0f03c9 both a repair
   with every move and a buffering pass stopped the incremental global
   router (GRT-0703). Buffers wider than ``BUFx10`` are left out of every
   repair, since they found no site near their nets in the band.
4. Useful skew. A register that still misses setup, whose own paths out and
   whose input hold each keep 25 ps, gets a ``BUFx4f`` ahead of its clock
   pin, which delays its capture edge by about 20 ps at SS; three passes at
   most, so at most three buffers a register. A register on a port path keeps
   its arrival, since the port registers must stay within 50 ps of the mean.
   This deliberately exceeds the tree's budget of 30 ps for launch after
   capture on the paths out of those registers, which now launch later, and
   only where those paths have been measured to absorb it.
5. Hold, in the functional mode (``scan_en`` at 0) and then in the shift mode
   (the constant on the scan flops' SE pins, as in the hand-off views), each
   to 5 ps (``ECO_HOLD_MARGIN``). The input port paths then read +5.03 ps
   after legalization and -10.15 ps at FF after the route
   (``runs/eco_5.rst``). A margin of 20 ps put 4,363 hold buffers into the
   tile of f49ac55, which legalized only with every cell free to move. With
   ``scan_en`` free instead, hold repair spent itself on scan-enable pins
   that sign-off never times and left the input port paths at -18.09 ps.

The new and resized cells are legalized with every other cell locked, within
10 um along and 5 um across rows, and the unchanged cells nearby are freed
when that fails. The nets whose pins changed, moved or took a new master get
new guides from the incremental global router, with the route stage's layer
adjustments and resistance-aware layer assignment, and every other net keeps
its guides. With ``ECO_ROUTE=full`` (the default) the wires of every signal
net are then taken off and the detailed router routes the whole tile from the
guides. Routed from their old wires, the changed nets had held hundreds of
markers (``runs/eco_2.rst``). On incremental guides whose layers ignored
resistance, a new net of the data macros' write data took 330 ps of wire
(``runs/eco_3.rst``), and a global route of the whole tile re-rolled every
net and left -114.43 ps (``runs/eco_4.rst``). ``ECO_ROUTE=changed`` routes
only the changed nets from their old wires. The stage holds the route lock
from its detailed route until its session ends, since the session keeps the
router's memory.

RTL freeze
==========

The base RTL is frozen with the chained bank read mux and the miss queue's
search compare in stage 0, at the commit that the README names. Its placed standard-cell area is 12,700 um2 at global placement
(12,965 um2 after timing repair and legalization, both in the trial core),
and the frozen outline is 320.922 x 267.84 um, derived in `Sizes`_. From
freeze on, the floorplan uses this outline, and an RTL change needs a reason
from a report, a review or a failing test. The scan chain lengths follow from
the frozen netlist. Macro timing and power come from the kit's abstract,
typical-only models, and figures that rest on them are estimates.

Class-of-service revision
=========================

The class-of-service revision adds 16 classes, each with an 8-way allocation
mask and an occupancy counter, enforced in victim selection. It is about 8%
more logic. The base revision carries the class in the head flit and ignores
it, keeps the tag spare bits at 0, reads the revision's register ranges as 0,
and takes a way mask of all ones into victim choice. The revision is applied
as a patch to a copy of the frozen RTL and is built in the base revision's
outline.
