LLC tile interface
==================

``llc_tile`` meets its four mesh neighbours through 152-bit links, software
through a register port on its own clock, and the tester through 16 scan
chains. The behaviour at these ports and at the registers is given here, and
so are the conditions that the mesh around the tile must meet. The design
behind the ports is given in the LLC tile specification.

Ports
-----

A link port is written with its edge ``d``, one of ``north``, ``south``,
``east`` and ``west``, so each ``d_`` row stands for four ports. A budget is
the external delay that the neighbour or the top may use, in and out, in
``func`` mode. In ``shift`` mode all ports have 4 ns. All ports have a minimum
delay of 0 in both directions, a BUFx4 driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 22 36

   * - port
     - width
     - dir
     - clock
     - budget
   * - ``clk``
     - 1
     - in
     -
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - ``clk``, synchronized inside
     - 350 ps
   * - ``node_x``
     - 4
     - in
     - ``clk``, static strap
     - 350 ps
   * - ``node_y``
     - 4
     - in
     - ``clk``, static strap
     - 350 ps
   * - ``d_in_flit``
     - 144
     - in
     - ``clk``
     - link budget
   * - ``d_in_valid``
     - 1
     - in
     - ``clk``
     - link budget
   * - ``d_in_vc``
     - 1
     - in
     - ``clk``
     - link budget
   * - ``d_in_head``
     - 1
     - in
     - ``clk``
     - link budget
   * - ``d_in_tail``
     - 1
     - in
     - ``clk``
     - link budget
   * - ``d_in_parity``
     - 1
     - in
     - ``clk``
     - link budget
   * - ``d_in_credit``
     - 2
     - in
     - ``clk``
     - link budget
   * - ``d_in_credit_parity``
     - 1
     - in
     - ``clk``
     - link budget
   * - ``d_out_flit``
     - 144
     - out
     - ``clk``
     - link budget
   * - ``d_out_valid``
     - 1
     - out
     - ``clk``
     - link budget
   * - ``d_out_vc``
     - 1
     - out
     - ``clk``
     - link budget
   * - ``d_out_head``
     - 1
     - out
     - ``clk``
     - link budget
   * - ``d_out_tail``
     - 1
     - out
     - ``clk``
     - link budget
   * - ``d_out_parity``
     - 1
     - out
     - ``clk``
     - link budget
   * - ``d_out_credit``
     - 2
     - out
     - ``clk``
     - link budget
   * - ``d_out_credit_parity``
     - 1
     - out
     - ``clk``
     - link budget
   * - ``cfg_clk``
     - 1
     - in
     -
     - 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - ``cfg_clk``, synchronized inside
     - 4 ns
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - 4 ns
   * - ``cfg_we``
     - 1
     - in
     - ``cfg_clk``
     - 4 ns
   * - ``cfg_addr``
     - 8
     - in
     - ``cfg_clk``
     - 4 ns
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - 4 ns
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - 4 ns
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - 4 ns
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - 350 ps in ``func``, low in functional operation
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - 4 ns in ``shift``
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - 4 ns in ``shift``

The link budget is 350 ps on the north and south links and 450 ps on the east
and west links, where the core tiles keep their routers at the far side. Each
link sits on its own edge, and the register port, clocks, resets, straps and
scan ports are on the south edge.

Link protocol
-------------

The fields, the head flit layout, the packet types and the SEC-DED codes are
given in the LLC tile specification (sections Links, Flits and packets, and
SEC-DED codes). Each link output of the tile comes straight from a register.

A sender drives a flit with ``valid`` high for one cycle, and the receiver
writes it into its input buffer at the end of that cycle. ``vc`` stays the
same for all flits of a packet. A packet's flits may have idle cycles between
them, and flits of a packet on the other VC may come between them, but no
other packet on the same VC. A sender may send only within the credit rule of
the specification (section Link credits), starting from ``BUFFER_DEPTH``
entries after reset. A receiver pulses ``credit[v]`` for one cycle for each
entry of VC v that it frees. A sender may use a credit from the cycle after it
is on the link.

The table follows a flit that enters on the west link and leaves on the east
link, and the credits on both links, with no contention.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - ports
   * - 0
     - ``west_in_valid`` is high with the head flit, which is written into
       the west buffer and routed.
   * - 1
     - The flit wins switch allocation, which frees its entry.
   * - 2
     - ``west_out_credit`` returns the flit's credit.
   * - 3
     - ``east_out_valid`` is high with the flit.
   * - 5
     - The east neighbour returns its credit on ``east_in_credit``, if it
       grants the flit in cycle 4.
   * - 6
     - The tile's east output can grant a flit into the freed entry, which is
       on ``east_out_flit`` in cycle 8.

The tile accepts both credit bits high in one cycle. It returns at most one
credit per link in a cycle, except after the quiet window below, when credits
held through the window leave one per VC per cycle and both bits can be high
together.

Both parities are checked in each cycle after reset. A parity error stops the
port until the main reset. For an error on the input pins of port p in cycle
e, a flit in cycle e is still taken if ``vc``, ``head``, ``tail`` and
``parity`` XOR to 1, and from cycle e + 1 the input takes no flit.
``LINK_STATUS`` bit p is set from cycle e + 1. Output p sends no flit and no
credit from cycle e + 2, so the credits of flits already buffered at port p
are not returned. Packets that the tile would route out of port p wait in its
buffers until the main reset.

Cycle r, the first cycle after a main reset, begins at the second ``clk`` edge
at which ``rst_n`` is high. The tile ignores its link inputs while it is in
reset and takes flits from cycle r. From the third ``clk`` edge at which
``rst_n`` is low, through cycle r + 3 (``RESET_QUIET_CYCLES``), it drives
``d_out_valid``, ``d_out_vc``, ``d_out_head``, ``d_out_tail``,
``d_out_parity``, ``d_out_credit`` and ``d_out_credit_parity`` low. The first
credit can leave in cycle r + 4 and the first flit in cycle r + 5.
``d_out_flit`` is not reset and holds no meaning until the first flit.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``.

#. You drive ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``,
   and hold all four until ``cfg_ack`` rises.
#. The tile carries out the access in the main domain and raises ``cfg_ack``.
   After a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
#. You drop ``cfg_req``.
#. The tile drops ``cfg_ack``. You may raise the next request after that.

The request and the acknowledge each cross a two-flop synchronizer, so a
phase takes a few cycles of each clock. Do not rely on a cycle count.
``cfg_rdata`` is not reset and is unknown until the first access has been
acknowledged.

The main domain enters reset at the second ``clk`` edge at which ``rst_n`` is
low. ``cfg_ack`` is low from the third ``cfg_clk`` edge after that, and stays
low while the main domain is in reset. A request that is still waiting for its
acknowledge then is withdrawn, and it is offered again, with the address and
data that you still hold, once the main domain has left reset. A request
raised during the reset waits until then. The main domain leaves reset
waiting for the request to fall, so an access that was acknowledged before
the reset is not carried out again while you hold ``cfg_req``. If you still
hold ``cfg_req`` then, ``cfg_ack`` rises again without a second access, and
falls after you drop ``cfg_req``. The outcome of an access that meets a reset
is given in `Where requests meet`_.

Register map
------------

The registers are 32 bits wide at word addresses. Addresses that are not
listed read 0 and ignore writes, and so do bits that are not listed. Writes to
read-only registers are ignored. Write-only registers read 0. The main reset
restores the reset values below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 14 38

   * - address
     - register
     - access
     - bits
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x4C4C0001
     - Tile identifier.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - 1
     - ``scrub_enable``. A correctable array read error queues a scrub.
   * -
     -
     -
     - 1
     - 1
     - ``timeout_enable``. Misses retire after ``MISS_TIMEOUT``.
   * - 0x02
     - ``MISS_TIMEOUT``
     - RW
     - 15:0
     - 4096
     - ``clk`` cycles that a miss may wait before it retires with a poisoned
       response. A miss retires once its wait is at least this value and its
       memory read, if it has one, has left the slice, so a miss that has
       already waited longer retires at once when you lower the value or set
       ``timeout_enable`` again. With no contention, the poisoned response
       head is on the link ``MISS_TIMEOUT`` + 9 cycles after the request
       head, and 12 cycles after it for a ``MISS_TIMEOUT`` below 3.
   * - 0x03
     - ``MEMORY_SELECT``
     - RW
     - 5:0
     - 14
     - Line address bit s at which the 3-bit memory controller index
       LA[s+2:s] starts. Index bits above LA[45] read as 0.
   * - 0x04
     - ``MEMORY_NODE_LOW``
     - RW
     - 31:0
     - 0
     - Byte k is the node id of memory controller k, for k = 0 to 3.
   * - 0x05
     - ``MEMORY_NODE_HIGH``
     - RW
     - 31:0
     - 0
     - Byte k is the node id of memory controller k + 4.
   * - 0x10
     - ``ERROR_COUNTS``
     - RO
     - 7:0
     - 0
     - Corrected errors.
   * -
     -
     -
     - 15:8
     - 0
     - Uncorrected errors.
   * -
     -
     -
     - 23:16
     - 0
     - Hard errors.
   * -
     -
     -
     - 31:24
     - 0
     - Fatal errors.
   * - 0x11
     - ``ERROR_STATUS``
     - RO
     - 0
     - 0
     - Record valid.
   * -
     -
     -
     - 3:1
     - 0
     - Record kind, below.
   * -
     -
     -
     - 5:4
     - 0
     - Segment of the first failing codeword (kinds 1 to 4, 0 in tag
       records).
   * -
     -
     -
     - 6
     - 0
     - Word of the first failing codeword (kinds 1 to 5, 0 in tag records).
   * -
     -
     -
     - 7
     - 0
     - Tag flag. The record (kind 1 or 2) is a tag slot error.
   * -
     -
     -
     - 10:8
     - 0
     - Way (kinds 1 to 3).
   * - 0x12
     - ``ERROR_ADDRESS``
     - RO
     - 31:0
     - 0
     - LA[31:0] for kinds 4 to 6, ``{way, set}`` in bits 10:0 for kinds 1 to
       3, and 0 for kind 7.
   * - 0x13
     - ``ERROR_SYNDROME``
     - RO
     - 7:0
     - 0
     - Syndrome of the first failing codeword (kinds 1 to 5), or the 7-bit
       tag syndrome in bits 6:0 of a tag record. It is 0 for a malformed
       packet whose head has no bit error.
   * -
     -
     -
     - 15:8
     - 0
     - Port: 0 north, 1 south, 2 east, 3 west for kind 7, and always 4
       (local) for kind 5, because the network interface cannot tell on
       which link a packet arrived. 0 for other kinds.
   * - 0x14
     - ``ERROR_CLEAR``
     - WO
     - 0
     - 0
     - Writing 1 clears the record.
   * -
     -
     -
     - 1
     - 0
     - Writing 1 clears the counts, ``SCRUB_DROPS`` and ``LINK_STATUS``
       bit 4.
   * - 0x15
     - ``SCRUB_DROPS``
     - RO
     - 7:0
     - 0
     - Scrub requests lost because the scrub queue was full, saturating at
       255. A request for a way and set already in the queue is dropped
       without a count.
   * - 0x18
     - ``LINK_STATUS``
     - RO
     - 3:0
     - 0
     - Bit p is set when link port p (0 north, 1 south, 2 east, 3 west) has
       stopped on a parity error, until the main reset.
   * -
     -
     -
     - 4
     - 0
     - A head with an error, corrected or not, or a malformed packet has
       reached the local port.
   * - 0x40 to 0x4F
     - ``CLASS_MASK``
     - reserved
     -
     - 0
     - Way masks of the class-of-service revision. The base reads 0 and
       ignores writes.
   * - 0x50 to 0x5F
     - ``CLASS_COUNT``
     - reserved
     -
     - 0
     - Occupancy counts of the class-of-service revision. The base reads 0.

.. list-table:: Record kinds
   :header-rows: 1
   :widths: 10 30 60

   * - kind
     - event
     - count
   * - 1
     - correctable array read error, or a tag slot repair in which every
       error is correctable (tag flag set)
     - corrected
   * - 2
     - uncorrectable array read error, or a tag slot repair with an
       uncorrectable slot (tag flag set)
     - uncorrected
   * - 3
     - any error in a verify read, or in a tag slot read by the replay of its
       own repair (tag flag set), a hard error
     - hard
   * - 4
     - error in an incoming refill or writeback
     - corrected or uncorrected
   * - 5
     - uncorrectable head, or a malformed packet (a type that does not belong
       on its VC, or a head whose tail bit does not fit its type), packet
       dropped
     - fatal
   * - 6
     - miss timeout
     - fatal
   * - 7
     - link parity error
     - fatal

A corrected head error is counted as corrected and sets ``LINK_STATUS`` bit 4,
but it makes no record. A malformed head with a single-bit error is one fatal
event with that bit's syndrome, and it is not counted as corrected. A link
parity error is counted once, when its port stops. A tag slot repair is one
event, even when it rewrites several slots of a set. It names the lowest
uncorrectable way, or the lowest failing way when every error is correctable. A
stuck tag bit gives a kind 1 or 2 event for the repair and then a kind 3 event
for the same way when the replay of the repair reads it again. The kind 3 event
is left out when that replay repairs an uncorrectable slot of another macro,
which is recorded instead. A kind 4 record does not say whether the line was a
refill or a writeback. A refill or writeback with the poison bit set is not an
event, but its segments are checked as an incoming line.

Error log
---------

Each event adds one to its count, and the counts saturate at 255. Several
events in one cycle are all counted.

The first event after a reset or a clear of the record fills the record, and
the record then stays frozen until you clear it with ``ERROR_CLEAR`` bit 0.
Later events only count. When several events arrive in one cycle, the record
takes the most severe. A link parity error comes first (the lowest port
first), then an uncorrectable head or malformed packet, a miss timeout, a tag
slot event, an array read error and an incoming line error. While the record
is not valid, ``ERROR_STATUS``, ``ERROR_ADDRESS`` and ``ERROR_SYNDROME`` read
0.

Resets
------

``rst_n`` and ``cfg_rst_n`` each pass through a two-flop synchronizer, so the
tile enters and leaves each reset at the second edge of its clock at which the
pin has its new value. Both clocks must run while a reset is held. Hold
``rst_n`` low for at least five ``cfg_clk`` periods (50 ns), so that the
register port sees the main reset and withdraws a waiting request, and
``cfg_rst_n`` low for at least one ``cfg_clk`` period. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - port
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - links
     - Outputs quiet during reset and in cycles r to r + 3. Inputs ignored
       during reset and taken from cycle r. Buffers emptied, credit counts
       back to ``BUFFER_DEPTH``, stopped links restarted.
     - No effect.
   * - local port
     - In cycles r to r + 255 the tag macros are swept. Meanwhile the network
       interface takes one writeback into its line buffer, and up to
       ``EJECT_DEPTH`` further VC0 flits move into its eject FIFO. The link
       credits of these flits are returned as they move, 9 in all (5 for the
       writeback and 4 for the FIFO). Further VC0 flits wait in the router's
       buffers without their credits. The first request issues in cycle
       r + 256 at the earliest.
     - No effect.
   * - register port
     - ``cfg_ack`` withheld, and a waiting request withdrawn and offered
       again after the reset (see `Register port`_).
     - ``cfg_ack`` low and ``cfg_req`` ignored during reset. The port leaves
       reset at the second ``cfg_clk`` edge at which ``cfg_rst_n`` is high.
       It then takes a request only after it has seen the main domain's
       acknowledge low for 8 ``cfg_clk`` cycles in a row, so that the
       acknowledge of a cut-off access is not taken for a new one.
   * - registers
     - Back to their reset values, the record, the counts and
       ``SCRUB_DROPS`` cleared.
     - Keep their values.

At power-up the link outputs are defined from the third ``clk`` edge with
``rst_n`` low, and ``cfg_ack`` from the third ``cfg_clk`` edge with
``cfg_rst_n`` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - Two inputs contend for one output.
     - The order is free. Arbitration is round robin at each input and each
       output, so neither waits indefinitely. On one VC the first packet
       holds the output VC until its tail, and on different VCs the flits
       interleave.
   * - Both local VC1 queues hold a packet.
     - The local port sends one flit per cycle, and the order between the
       queues is free. Every queued memory packet is in one queue, so the
       slice's memory packets leave in the order in which they were written.
       Responses can pass each other.
   * - Two packets between the same nodes on the same VC.
     - They arrive in the order in which they entered the mesh.
   * - A register write meets a hardware update of the same register.
     - Only ``ERROR_CLEAR`` meets hardware updates. An event in the cycle of
       a clear is applied after the clear, so it is counted and becomes the
       new record. The same holds for a lost scrub and ``SCRUB_DROPS``, and
       for a head error and ``LINK_STATUS`` bit 4.
   * - A register access meets the start of a main reset.
     - The access is carried out before the reset, after it, or both, and it
       is acknowledged once. A write carried out only before the reset is
       undone by it, like every other register value. An acknowledge that
       rises within three ``cfg_clk`` cycles after the main domain enters
       reset can belong to such an access.
   * - A register access meets ``cfg_rst_n``.
     - An access whose request has already reached the main domain is
       carried out there with its own address and data, and one cut off
       before its request left the port is not. Nothing else is written. A
       write therefore leaves its register with the old or the new value.
   * - A log read meets a new error.
     - A frozen record does not change, so its three registers agree. Read
       ``ERROR_STATUS`` first, and if its valid bit was 0, read it again
       after the others. ``ERROR_COUNTS`` returns all four counts of one
       cycle, before or after the event. An event between reading a record
       and clearing it is counted but not recorded.
   * - Two requests to one line.
     - They are served in the order in which they reached the tag pipeline.
       While the first has a miss outstanding, the second waits in the miss
       queue and replays after the refill, so a read behind a miss hits.
   * - A writeback meets an outstanding miss to its line.
     - The writeback waits until the refill has been written, and then
       writes its data over the refilled line and marks it dirty.
   * - A refill meets a newer writeback.
     - The refill is always written first and the newer writeback after it,
       so the newer data stays. A writeback to a line that is being evicted
       is sent on to memory behind the victim's memory writeback.
   * - A scrub races a write.
     - A writeback or refill that writes the scrubbed way after the scrub's
       reread cancels the rest of the scrub, so the scrub never writes old
       data over it. One that writes the way before the reread is scrubbed
       in place of the old line. A clean line is rewritten unchanged and a
       correctable one corrected, and a line with an uncorrectable codeword
       cancels the scrub, which then logs and counts nothing.
   * - A memory read follows a memory writeback of the same line.
     - The memory read leaves the slice after the writeback, and the memory
       controller serves them in that order.
   * - A writeback with the poison bit set meets its line in the slice.
     - The slice keeps no poisoned line. The writeback goes to the memory
       controller as a memory writeback with the poison bit set, whether it
       hits or misses, and a hit invalidates the slice's copy, clean or
       dirty. A read of the line that reaches the tag pipeline after the
       writeback misses, and its memory read leaves after that memory
       writeback. Its response is poisoned when the refill is.
   * - A refill arrives after its miss has timed out.
     - The refill is dropped, because its miss entry no longer matches its
       transaction id and line address. The requester has already had a
       poisoned response. After that response the slice sends a settle
       read, a memory read of the same line with a new transaction id, to
       the node that the timed-out read went to. It does not reuse the
       timed-out read's transaction id until this refill has arrived, or
       until the refill of a later read to the same node, the settle read,
       shows that it will not come. The refill is therefore never taken for
       a newer read, even of the same line, also after ``MEMORY_NODE_LOW``
       or ``MEMORY_NODE_HIGH`` has changed. While ``timeout_enable`` is set,
       a settle read whose refill has not arrived ``MISS_TIMEOUT`` cycles
       after it was sent is sent again with a new transaction id. Once
       every id of the entry may still be answered, it is sent again with
       its own id, and a refill with that id frees the other ids. A lost
       refill, a settle read's included, therefore delays the reuse of the
       entry by at most ``MISS_TIMEOUT`` cycles and two round trips after
       the refills of the earlier reads, once the node answers within
       ``MISS_TIMEOUT`` again. This refill and the refill of a settle read are
       dropped without an event of their own, but their segments are
       checked as an incoming line.

Integration notes
-----------------

* Memory controllers must accept memory reads and memory writebacks without
  condition and must serve one slice's requests in the order in which they
  arrive. A refill must return the memory read's transaction id and line
  address unchanged.
* A memory controller must keep the poison bit of a memory writeback with its
  line and set it in the refill of every later read of that line, until a
  memory writeback without the bit replaces the line. The slice does not keep
  poisoned lines, so the memory controller alone holds the flag.
* All endpoints must sink VC1 without condition. The cores sink their
  responses, and the memory controllers their memory reads and writebacks.
* A requester must time out its own requests. A request whose head cannot be
  corrected is dropped and logged as fatal, and it gets no response.
* Senders must keep the packet lengths. A read is a head with its tail bit,
  and a writeback or refill is a head and four segments. A read head without
  its tail bit, or a writeback or refill head with it, is dropped as
  malformed and logged as fatal. A line that ends early is abandoned without
  a record when the next head arrives, and segments beyond the fourth are
  discarded.
* All routers of the mesh must be built with the same ``BUFFER_DEPTH``, because
  each output counts its neighbour's entries from that value.
* The main reset must be applied to the whole mesh, and each tile must leave
  it within one cycle of its neighbours. The memory controllers and cores must
  drop their outstanding transactions with it.
* A neighbour returns credits on its own registered timing. The tile relies
  only on their number.
* ``node_x`` and ``node_y`` must give each tile its own position. The tile
  registers them at every ``clk`` edge and routes with the registered value,
  so they must be settled at the edge that begins cycle r (the second edge at
  which ``rst_n`` is high) and must not change until the next main reset.
* Write ``MEMORY_SELECT``, ``MEMORY_NODE_LOW`` and ``MEMORY_NODE_HIGH`` after
  each main reset and before the first request. Until then all misses go
  to node 0. Change them later only while the slice has no miss
  outstanding. A miss that has timed out does not count. The slice can
  still send settle reads of its line to the node that its memory read went
  to (see `Where requests meet`_), so that node must go on serving the
  slice after the change.
* Choose the home slice of a line from line address bits outside LA[13:6],
  or some sets go unused.
* Keep ``scan_en`` low in functional operation. In ``shift`` mode drive
  ``cfg_clk`` and ``clk`` from one source.

Class of service
----------------

This section applies to the class-of-service revision ``llc_tile_cos`` alone.
Its ports are the base's, and victim choice under a mask, occupancy and mask
changes are given in the class-of-service specification.

Class field
~~~~~~~~~~~

The class of a request is head flit bits 23:20 (the class field), a class
number from 0 to 15. The tile uses it only in read requests (type 0). In a
writeback or a refill it is carried and ignored, and every head that the tile
builds carries class 0. A requester that has no class of its own sends 0. The
field is covered by the head's check bytes, so a single flipped bit in it is
corrected, and a head with an uncorrectable error is dropped, as in the base.

Class registers
~~~~~~~~~~~~~~~

The revision fills the two ranges that the base reserves. Every other
register is as in `Register map`_.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 14 36

   * - address
     - register
     - access
     - bits
     - reset
     - content
   * - 0x40 + c
     - ``CLASS_MASK`` c, for c = 0 to 15
     - RW
     - 7:0
     - 0xFF
     - Bit w allows a read miss of class c to take way w as its victim. A
       write whose bits 7:0 are all 0 is ignored, and the mask keeps its
       value.
   * - 0x50 + c
     - ``CLASS_COUNT`` c, for c = 0 to 15
     - RO
     - 11:0
     - 0
     - Valid lines owned by class c, stopping at 0 and 4,095.

The base reads 0 at address 0x40 and the revision never does, so software can
tell the two revisions apart by reading ``CLASS_MASK`` 0.

A mask can be written at any time, with traffic running. The write is carried
out in the main domain before ``cfg_ack`` rises, and every read whose head
flit enters the tile after ``cfg_ack`` has risen decides with the new mask. A
write of 0 is acknowledged like any other write. Read the mask back if you
need to know whether a write took effect. A count read returns the count of
one cycle, but the 16 counts take 16 accesses, so while traffic runs they do
not come from one cycle.

Resets with class of service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - item
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - masks
     - Back to 0xFF. A mask write that meets the start of the reset follows
       `Where requests meet`_, so a write carried out only before the reset
       is undone.
     - Keep their values. A mask write that the reset cuts off leaves the
       old or the new mask.
   * - counts
     - 0, and the sweep leaves every line invalid.
     - Keep their values and go on counting with the traffic.
   * - first access after the reset
     - A mask reads 0xFF and a count 0. Masks written during the sweep
       (cycles r to r + 255) apply to the first request, which issues in
       cycle r + 256 at the earliest.
     - Reads return the values held, and a write takes effect as usual.

Where class-of-service requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - A mask write meets a read of its class.
     - A read that reaches stage 1 after the write has been carried out
       uses the new mask. A read whose head entered the tile before
       ``cfg_ack`` rose may use either mask.
   * - A count read meets a fill or an eviction of its class.
     - The read returns the count before or after the change.
   * - Reads of two classes miss in one set in consecutive cycles.
     - Each takes its victim from its own mask, in the order in which they
       reach stage 1. The second sees the first's way pending and the
       first's pseudo-LRU touch.
   * - A read hits a line that another class owns, in a way outside the
       read's mask.
     - It hits and touches pseudo-LRU. The owner and the counts do not
       change.
   * - A read whose mask ways are all pending meets the refill of one of
       them.
     - The read parks and is woken when the refill is accepted. The refilled
       miss is read again first, and the parked read then decides with its
       mask, so it may take the way whose refill has just been read.

Integration notes for class of service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Write the masks after each main reset, as you write ``MEMORY_SELECT``.
  Until then every class may allocate in every way.
* Give each requester that needs its own share of the slice its own class,
  and have it send that class in the head of every read.
