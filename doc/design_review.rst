Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. Rows 1 to 18 are their
findings, rows 19 to 27 were found while the specification was written, and
rows 28 to 34 when the RTL was compared with it. Rows 35 to 39 are the findings
of a second review of the plan, which checked three of its cases against the
RTL as well. Row 40 was found by a bench run with a stuck bit in a tag macro.
Rows 43 to 49 are the findings of a review of the revised floorplan, power
grid and clock tree, by a reader who had only the requirements and the plan,
rows 50 to 57 those of the same kind of review of the link registers'
placement (Link registers in the plan), and rows 58 to 70 those of a review
of the timing ECO (Timing ECO and Skew budgets in the plan). Rows 71 to 73
are defects of the slice's RTL and their mends.
A row whose severity is "none" is a case that was worked through and holds.
Bench runs are named by their ``+test`` value. Flow runs are named by the
stage at which they are checked.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - 1
     - Read hits sustained only one per 7 cycles at depth 4. Every response
       went through one local VC1 queue, one VC holds 3 entries per 5-cycle
       loop, so a response left in slots s, s+1, s+2, s+5 and s+6 and held
       up the next one.
     - high
     - Two local VC1 queues, filled in turn a whole packet at a time. The
       rates for each depth are stated.
     - ``workload`` (goal 5.0 cycles per hit, neighbours on a 5-cycle loop),
       ``link_rate``
   * - 2
     - One VC streaming on one link moves 3/5 of a flit per cycle at depth 4
       and 4/5 at depth 5, not the one flit per cycle asked of each output.
     - high
     - None within depths 3 to 5, because registered tile boundaries make
       the loop 5 cycles. The switch moves one flit per output per cycle,
       and the specification states the sustained rates and the two ways to
       line rate (depth 6, or unregistered outputs at depth 5).
     - ``link_rate``
   * - 3
     - A single response register was overwritten. Two hits in consecutive
       cycles, or a backed-up queue at one hit per 5 cycles, loaded the next
       line before segments 2 and 3 had left, so the requester got another
       line's data with valid check bits, and a head landed inside a packet.
     - high
     - Two response line buffers. A data read is launched only when one is
       free, and each packet is written whole into one queue.
     - ``latency``, ``workload`` (two hits in consecutive cycles, output
       credits withheld), an assertion of one write per queue per cycle
   * - 4
     - The slice did not sink VC1 without condition. A pipeline stalled on
       injection could not take a refill, and two slices in one mesh row with
       crossing refills and responses deadlocked.
     - high
     - A refill line buffer of its own, refills written into the arrays at
       top priority, the miss response sent later by a re-read.
     - ``miss`` (every VC1 output credit held at 0 while 8 refills arrive),
       message model
   * - 5
     - Nothing marked the victim way between victim choice and refill. A
       writeback to the old dirty line was lost when the refill overwrote
       it, and pseudo-LRU chose the same way for a second miss (allocate way
       4, hit ways 5, 6 and 0, miss again and get way 4).
     - high
     - The way is pending from victim choice to refill. Victim choice takes
       pseudo-LRU over the ways that are neither pending nor masked, and a
       request with no eligible way waits behind the set's pending entry and
       replays.
     - ``hazards`` (that sequence and both data-loss sequences), pipeline
       model
   * - 6
     - A tag read-modify-write undid another update of the same macro word.
       A refill into one way of a word rewrote the other way with the value
       read before a writeback had marked it dirty, which lost the dirty bit
       and later the data. Two misses to one line one cycle apart both
       allocated.
     - high
     - A cycle table for every operation, each tag word read and written in
       one pass, and a stated stall or bypass for a set with a write in
       flight. The pipeline model has only those.
     - ``hazards``, pipeline model
   * - 7
     - The tags were never initialized, and the kit's macro models OR each
       write into the stored word. The first lookup after reset read stale or
       unknown tags, and a clean refill left A OR B in the array.
     - high
     - A zero sweep of all 256 sets and of pseudo-LRU after each main reset,
       with VC0 held. The project's macro models replace the word.
     - ``resets`` (access in the first cycle after reset), ``miss`` (nine
       misses to one set, read back), four-state run, gate simulation from
       all ones at RTL freeze
   * - 8
     - A main reset lost credits across tiles, and neighbours whose
       synchronizers released a cycle apart dropped a first flit.
     - high
     - The main reset is mesh-wide, counts start at the neighbour's depth,
       a tile sends nothing for 4 cycles after release, and every router of
       the mesh has one depth.
     - ``resets`` (mid-traffic with the neighbours reset, neighbours
       released a cycle apart, access in the first cycle after)
   * - 9
     - Link errors misrouted or hung the mesh. A flipped destination bit sent
       a request off the mesh edge, a flipped valid, vc or credit bit forged
       or lost a flit or credit, and a refill head with two bad bits left its
       miss waiting for ever.
     - high
     - Three destination copies routed by majority. A control or credit
       parity error stops the link and is logged as fatal, an uncorrectable
       head is dropped and logged, and a miss times out with a poisoned
       response.
     - ``errors`` (each destination, control and credit bit flipped, a
       double flip on a refill head, the timeout)
   * - 10
     - With class masks a miss can find no eligible way, for a mask of one
       way that is pending or a mask of 0.
     - medium
     - Victim choice takes a mask and parks a request with no eligible way.
       The class-of-service specification defines mask 0, and its model
       includes the mask.
     - class-of-service revision's bench and model (one-way mask with two
       misses to one set, mask 0)
   * - 11
     - The register port could acknowledge during a main reset with read
       data 0, and a ``cfg_rst_n`` that cleared the held address and data let
       the main domain write 0 to address 0.
     - medium
     - ``cfg_ack`` is withheld through the main reset synchronized into
       ``cfg_clk``, a waiting request is withdrawn and offered again after
       the reset, and the main domain leaves reset waiting for the request to
       fall. ``cfg_rst_n`` resets only the handshake. Four-phase handshake
       with ``cfg_rdata`` valid while ``cfg_ack`` is high, and log records
       frozen until cleared.
     - ``resets`` (each reset swept in 1 ns steps around an access),
       ``registers`` (a log read while a second error arrives)
   * - 12
     - There was no address map. A set index from the slice-select bits would
       use 4 of 256 sets, and a miss had no memory controller node.
     - medium
     - Set LA[13:6], tag ``{LA[45:14], LA[5:0]}``, a register table of
       memory controller nodes, and in-order service per slice in the
       integration notes.
     - ``miss`` (destination of each memory read), ``random`` (set
       coverage)
   * - 13
     - The logic band ran at 62 to 80% while the tile is at 44%, and a
       166.6 um check strip must cover the middle of a 300 um band.
     - medium
     - Enable stages in the pin channels and ORing along each row. The
       strips, first laid along the band's edges, now stand upright at the
       core's ends (row 39), and the tags stand together in the band. The
       density is budgeted by region and held by the CI floorplan check.
     - trial placement (band density, global-route overflow at the center)
   * - 14
     - Credit accounting between tiles was unstated. Separate per-VC counters
       starting at the depth let VC0 take the entry reserved for VC1.
     - medium
     - The reservation rule and the initial count are stated for both ends of
       a link.
     - ``random`` (neighbour models check the rule), ``link_rate`` (VC0
       stalled while VC1 flows)
   * - 15
     - VC1 moves one flit per credit loop through buffers that a stalled VC0
       has filled, about 25 cycles for a refill.
     - low
     - None. The reserved entry guarantees progress, and the rate is stated.
     - ``miss`` (miss queue full with refills on the same link, refill
       latency printed)
   * - 16
     - The hit table booked cycle 3 twice, and at one hit per 5 cycles a
       head collided with the previous segment 3.
     - low
     - Cycles 0 to 2 relabeled with the buffer written from the pins, and
       the head written in cycle 6.
     - ``latency`` (pass-through 3 cycles, first data flit 10)
   * - 17
     - The write path was given as 512 bits, with no path for the check
       bytes.
     - low
     - A 576-bit write path.
     - ``miss`` (refills and writebacks read back exactly as received)
   * - 18
     - A hard single-bit error queued scrubs for ever.
     - low
     - A scrub's own reads queue no scrub, and a repeat is logged as a hard
       error.
     - ``errors`` (a stuck bit gives one scrub and one hard-error record)
   * - 19
     - The two local VC1 queues filled in turn reorder packets to one memory
       controller. A dirty victim's memory writeback waits in one queue
       behind a busy output while a later miss to the same line puts its
       memory read in the other queue. Round-robin lets the read go first,
       and the controller returns the old data.
     - high
     - The network interface writes a memory packet into the queue that
       holds the previous memory packet while that one is still queued. Only
       responses alternate freely.
     - ``hazards`` (victim writeback and a miss to the same line with the
       output held busy), message model
   * - 20
     - Over a macro row only M6 runs horizontally, with 1,312 tracks. With
       ways 0 to 3 in one row, the row's 512-bit read chain and 512-bit write
       bus need 1,024 of them (78%) before any power strap.
     - high
     - Accepted, and applied in the specification's floorplan. The north
       row holds macro 2w of every way (segments 0 and 1) and the south row
       macro 2w + 1, each beside its own check strip. A row then carries 256
       bits each way, about 530 tracks (40%). Both track counts are estimates
       from the bus widths.
     - trial placement (global-route overflow over the rows)
   * - 21
     - The tag macros at the band's ends block M1 to M4 over 84 of its 87 um,
       so east and west link pins on M4, and the links on M2 and M4, cannot
       pass them.
     - medium
     - East and west pins on M6 at a 0.128 um pitch (39 um of edge). Since
       the upright check strips (row 39) cover the middle of the east and
       west edges, the east link crosses its strip on M6 before it spreads
       over the band. The west link stands over the north row's first macro,
       above the tag macros, whose M6 tracks the tag data already fill.
     - trial placement (pin placement, overflow at the band's ends)
   * - 22
     - At depth 3, which synthesis may choose, one VC moves 2 flits per loop,
       so a response holds its queue for 11 cycles and two queues give one
       read hit per 5.5 cycles at best, 6.25 on two alternating links,
       against the required 5.
     - medium
     - ``BUFFER_DEPTH`` is 4, the depth nearest 50,000 cells that meets the
       hit rate, set from the first synthesis. At depth 4 the workload run
       measures 5.0 cycles per read hit, and 8.3 with every response on one
       link.
     - ``workload``, ``link_rate``
   * - 23
     - The plan said that an access cut off by ``cfg_rst_n`` writes nothing.
       Once the request has crossed into the main domain, the write happens.
     - low
     - The specification states the outcome. An access whose request has
       reached the main domain completes there with its own address and
       data, one cut off before its request left the port writes nothing,
       and nothing else is ever written. After ``cfg_rst_n`` the port takes
       a request only when it has seen the main domain's acknowledge low for
       8 ``cfg_clk`` cycles in a row.
     - ``resets`` (``cfg_rst_n`` swept around a write, the register reads
       back the old or the new value)
   * - 24
     - The plan put the ``cfg_clk`` flops in the scan chains without a rule
       for the crossing. With the two clocks unrelated in shift, a chain
       that passes from ``cfg_clk`` to ``clk`` flops has no timing relation
       at that point and can lose or repeat a bit.
     - low
     - The ``cfg_clk`` flops sit at the end of one chain behind a lockup
       latch, and the tester drives both clocks from one source in shift.
     - scan shift simulation through every chain at RTL freeze; the hold
       check of both hops in the ``shift`` mode (``make
       check-shift-crossings``)
   * - 25
     - The hit table addressed the tag macros in cycle 3 without saying
       whether the set is corrected. With the raw set, a head with a flipped
       set bit is looked up in the wrong set, and a false miss puts a second
       copy of the line in the cache.
     - low
     - A head with zero syndromes drives the tag address from its raw bits in
       cycle 3, and these are then correct. A head with an error is written
       corrected into the eject FIFO and offered from there one cycle later,
       which keeps the decoders off the address path.
     - ``errors`` (single flips of each head bit on reads and writebacks)
   * - 26
     - A lookup that finds an uncorrectable tag slot rewrites it as invalid.
       When the slot held a dirty line, its data is lost, and a later read
       returns the memory copy with valid check bits. The register map has
       no count or record kind for tag errors, so nothing shows the loss.
     - high
     - Fixed by tag error logging. A repair is counted as corrected, or as
       uncorrected when a slot cannot be corrected, and recorded as kind 1
       or 2 with the tag flag in ``ERROR_STATUS`` bit 7, ``{way, set}`` in
       ``ERROR_ADDRESS`` and the 7-bit syndrome in ``ERROR_SYNDROME``.
     - ``errors`` (double flip in the tag slot of a dirty line, then a read
       of that line)
   * - 27
     - A read request whose head arrives with two flipped bits is dropped and
       logged, and no response ever reaches its core.
     - medium
     - None in the slice, which cannot trust the source field of that head.
       The integration notes require requesters to time out their own
       requests, and the fatal record shows the cause.
     - ``errors`` (double flip on a read head gives a kind 5 record and no
       response)
   * - 28
     - The specification dropped packets at the local port only by type. A
       read head
       without its tail bit took the next packet's flits as its own, and a
       writeback or refill head with its tail bit left the collection of its
       line waiting for segments that never came, with VC0 or VC1 backed up
       behind it.
     - medium
     - A head whose tail bit does not fit its type is dropped with its packet
       and logged as kind 5. A head that arrives while a line is being
       collected abandons the partial line, and a stray segment is
       discarded. In the router a head ends the packet that its input VC
       still has open: it may take an output VC that is free or held by its
       own input VC, and its grant releases the output VC that the open
       packet held, so a head without a tail no longer holds an output VC
       until the main reset.
     - ``errors`` (packets of the wrong type, a read head without its tail, a
       writeback head with it), ``malformed`` (a read head without its tail,
       then good reads on the same link and on another)
   * - 29
     - The read-miss table wrote the memory read head in the cycle in which
       the injector took the send. That head was built from the miss
       queue's entry multiplexer, the memory node lookup and both check-byte
       encoders in one cycle, and ``send_ready`` waited on the end of the
       packet being written.
     - low
     - The injector takes a send only when it is idle and writes the head
       from its head register in the next cycle. The memory read of a clean
       miss is on the link in cycle 9, not 8.
     - ``latency`` (memory read of a clean miss)
   * - 30
     - The scrub queue holds four requests. A correctable read of a fifth line
       while the queue was full lost its scrub without a trace, so software
       could not tell that a line kept its error.
     - low
     - ``SCRUB_DROPS`` (0x15) counts the lost scrubs and is cleared with the
       counts.
     - ``errors`` (five correctable reads of distinct lines in a row)
   * - 31
     - A tag repair reports one way. A set with a double flip in the slot of
       way 1 and a single flip in way 5 is repaired in one pass, way 1 is
       counted and recorded, and the corrected error of way 5 leaves no
       count.
     - low
     - None. The count is of repairs, and the uncorrectable slot, which can
       lose a line, is the one reported. The interface specification states it.
     - ``errors`` (two failing slots in one set)
   * - 32
     - A register write that the main domain carries out just before a main
       reset, while its acknowledge is still crossing to ``cfg_clk``, is
       withdrawn and offered again after the reset, so it is carried out
       twice. One that is acknowledged just before the reset is undone by
       it.
     - low
     - None in the design, since the reset restores every register. The
       interface specification states that such an access is carried out
       before the reset, after it or both and is acknowledged once, and the
       integration notes have the configuration written after every main
       reset.
     - ``resets`` (main reset swept in 1 ns steps around an access)
   * - 33
     - A parity error on the east input in cycle e stops the east output from
       cycle e + 1. A flit that won the switch toward east in cycle e is
       discarded, and the rest of its packet and every later packet routed
       east wait in their input buffers until the main reset.
     - low
     - None. The link is already lost, and only a main reset of the mesh
       recovers it. The specification states the latencies and the
       behaviour of the stopped port.
     - ``errors`` (control and credit parity on each port with traffic
       routed through it)
   * - 34
     - The specification said the tile returns at most one credit per link in
       a cycle. Flits of both VCs that arrive in cycles r and r + 1 after a
       reset are ejected during the quiet window, and both held credits leave
       together in cycle r + 4.
     - low
     - None. The exception is stated, and a neighbour accepts both credit
       bits in one cycle.
     - ``resets`` (flits sent from cycle r)
   * - 35
     - A core writes back line X with the poison bit set, because its copy
       had an uncorrectable error. A tag slot has no room for the flag, so
       a hit wrote the line into the arrays. The next read of X hit, its
       response head had the poison bit clear, every codeword decoded
       cleanly, and the core used corrupt data. An eviction would also have
       sent the line to memory without the flag.
     - high
     - A poisoned line is never kept in the slice. A poisoned writeback goes
       to memory with the poison bit set in its memory writeback head, on a
       miss as before and on a hit, where its tag write also invalidates the
       way through the normal read-modify-write of the macro word. A read
       behind it misses, and its memory read follows the forward in the same
       local queue. The integration notes make the memory controller keep
       the flag with the line until a clean writeback replaces it.
     - ``errors`` (poisoned writebacks on a clean hit, a dirty hit and a
       miss, each with a read of the line in the next cycle, then a clean
       writeback)
   * - 36
     - A read of X misses and its refill is written into way 0, which then
       stops being pending, while the response waits for a re-read. Both
       response line buffers are held by responses on a congested link.
       Writeback hits on ways 1, 2 and 4 point pseudo-LRU back at way 0, and
       a read of another line Y of the set could take way 0 and evict X
       before its re-read.
     - none
     - None needed. Only a read chooses a victim, and a read, a replay
       included, issues only with a free response line buffer. The refilled
       miss is the first replay offered, and a replay issues ahead of every
       new request, so X's re-read passes stage 1 before Y's. Writeback
       misses go around the slice, parked entries replay after refilled
       misses, and scrubs choose no victim. Only the replay of a tag repair
       is offered ahead of X (row 40). If it takes way 0, X's re-read misses
       and fetches the line again.
     - ``hazards`` (that sequence, with the credits of two links withheld)
   * - 37
     - A miss of X times out and its way stops being pending. Its refill
       arrives later, when its entry is free, parked, a newer miss of another
       line, or a newer miss of X whose memory read has not been sent.
     - none
     - None needed. A refill is accepted only by a ``WAIT`` entry with its
       generation and line address, and the generation advances when a
       memory read's transaction id is fixed, so the late refill is dropped
       in each of these states. A miss never changes the tag array, so the
       released way still holds the victim's valid tag. A dirty victim whose
       memory writeback has already left stays dirty, which only costs a
       second memory writeback of the same data when it is evicted again.
     - ``errors`` (late refills beside a newer miss of the same line, after
       the set changed, and a refill head that cannot be corrected),
       ``messages_timeout`` model run (every late refill finds its entry in
       ``POISON`` or ``SETTLE``)
   * - 38
     - At a ``BUFFER_DEPTH`` of 5 a whole memory writeback fits into one
       local VC1 queue. A memory read of the same line written into the
       other queue could leave first, because the router serves the two
       queues round robin.
     - none
     - None needed. At every depth from 3 to 5 the network interface writes
       a memory packet into the queue of the previous memory packet while
       ``inject_free`` shows that queue below ``BUFFER_DEPTH``, which counts
       every write up to the previous cycle. An evict job writes its memory
       read into the queue of its memory writeback, and a send after a
       forward follows the same rule. Once that queue is empty, the previous
       packet has won switch allocation, and its output keeps the order.
     - ``hazards`` (memory read behind a writeback held by a through
       packet, and a read miss behind a writeback miss of the same line with
       nothing parked, once through each local queue), also run at depth 5,
       where the second case fails with the queue rule removed
   * - 39
     - The plan laid both 166.6 um check-byte strips on their side (R90)
       along the band. ASAP7 has one gate and fin direction, so a rotated
       SRAM cannot be manufactured, and its M4 pins and internal metal would
       run against the preferred directions.
     - high
     - Every macro is placed in R0, R180, MX or MY, and the floorplan is
       redrawn with both strips upright.
     - floorplan check in CI (macro orientation)
   * - 40
     - A tag bit of a valid slot in set S is stuck at the opposite of its
       stored value. A lone read of S finds a correctable error, the set is
       rewritten corrected, and the read replays, reads the bit again and
       repairs again. The read was never answered (46 repairs in 187
       cycles, still open after 3,000 cycles), and since it never became a
       miss, the miss timeout could not end it.
     - high
     - A repair keeps the words that it writes in a repair hold, the miss
       queue offers the repaired entry first, and its replay takes the held
       words in place of the macro output, so it is decided on the
       corrected slots. A lookup that meets a tag error while the hold is
       taken goes back without a write. A held slot that fails again is
       logged as a hard error (kind 3 with the tag flag). Each lookup of S
       costs one repair.
     - ``tag_hard_error`` (a read of the stuck set beside a read of another
       set, then eight more reads of the stuck set)
   * - 41
     - The plan budgets the band's routing but not the read buses over the
       macro rows. Global routing of the first pass left 45,835 overflow,
       nearly all horizontal on M4 and M6 over the two central macro pairs
       of each row: the bank read mux was one AND-OR tree per bit, placed in
       the central pin channels, so each macro's 256-bit bus crossed every
       macro between it and the center on M6.
     - high
     - The read mux is a chain along each row. The cells of each pin channel
       take the two ways that face it and the bus from the channel outside
       it, so one bus crosses each macro, and the cells are instantiated so
       that synthesis keeps the chain.
     - global routing of the next pass (overflow)
   * - 42
     - The clock gate copies are clocked up to 175 ps before their
       registers, because the tree builder puts two buffer levels below each
       copy and balances the registers. An enable that comes from the link
       pins (the router's entry gates) then misses setup by up to 166 ps
       before repair.
     - medium
     - Each gate copy now drives its group of at most 20 registers
       directly, and the tree builder balances the copies' clock inputs with
       the ungated leaf buffers (``flow/cts.tcl``), so a copy is clocked one
       leaf-driver delay before its registers instead of two buffer levels.
       Open: that delay is 72 ps at SS (row 44), and the leaf-driver inputs
       still spread by about 70 ps at SS.
     - clock-tree runs of the first pass; clock reports of the designed tree
       after the tree and at global routing
   * - 43
     - The tag macros leave no clock arrival at which both of their setup
       paths pass. With an ideal clock at SS the worst tag read slack is
       -3.8 ps and the worst tag input slack -5.3 ps, and the two are equal
       within a few picoseconds for each macro, so the best arrival leaves
       about -4.5 ps on each. The 10 ps macro arrival budget then allows
       -13.8 ps on the read path or -15.3 ps on the inputs, and 5% OCV on the
       drivers that the two paths do not share (70.9 and 71.8 ps at SS)
       costs at least 7 ps more. The access time is a typical-only figure.
     - high
     - Open. The RTL is frozen, so the two paths must gain their margin in
       placement and sizing of the tag group and its pipeline, and each tag
       macro's arrival is set from its own measured slacks.
     - sign-off setup at SS of the tag read and input paths
   * - 44
     - Every gate copy captures its enable one leaf delay before its
       registers launch it: an ``ICGx4`` into the 20 fF of a full group takes
       72.6 ps at SS and a ``BUFx5`` 71.8 ps, against the plan's 34 ps at TT.
       The enable setup of ``ICGx4`` at SS is 59 to 76 ps, against 18 to
       37 ps for the D pin of ``SDFHx1``, so an enable path has about 110 ps
       less than a register path, which the placement repair, timed with an
       ideal clock, cannot see.
     - high
     - Open. Proposed: time the enables with their tree arrival from
       placement on (a clock latency of minus one leaf delay on the gate
       pins in the constraints before the tree, stated as an exception with
       its reason), and duplicate an enable register for each cluster that
       its net reaches.
     - clock gating setup checks at SS after the tree, on every copy
   * - 45
     - The skew budgets leave out OCV. Two registers whose branches part at
       the tap have 272 to 541 ps of unshared latency at SS (six or seven
       branch buffers and the leaf driver), so 5% OCV takes 27 to 54 ps of
       setup beside the 30 ps skew budget, and 13 to 25 ps of hold at FF. A
       scan hop across the first split ends between +2 and -10 ps of hold.
     - medium
     - Open. Proposed: add the OCV of the unshared latency to the clock
       budget and to the placement repair's setup margin, and build fewer,
       stronger levels. Hold repair fixes the scan hops.
     - setup and hold at SS and FF with 5% OCV after the tree
   * - 46
     - The sizing trim assumed that a larger driver is earlier. At SS into
       20 fF a ``BUFx4`` is later than a ``BUFx3``, and so are ``BUFx5``
       after ``BUFx4f``, ``BUFx8`` after ``BUFx6f`` and ``BUFx12`` after
       ``BUFx10``. Into 3 fF an ``ICGx2`` takes 40.3 ps and an ``ICGx5``
       45.5 ps, so shrinking an early copy makes it earlier. Four of the
       other steps are 12 to 23 ps wide against a 4 ps window.
     - medium
     - Partly fixed. The trim now only sizes up, from ``BUFx5`` and
       ``ICGx4``, and never shrinks a driver. Its buffer ladder still holds
       the step from ``BUFx6f`` to ``BUFx8``, which is later at SS into
       20 fF, so choosing each size from its computed delay at its own load
       is still open.
     - clock report after the tree, by leaf driver
   * - 47
     - When a gate's registers are spread over the band, some copies drive
       very few registers. A copy that drives 2 registers (about 3 fF) takes
       40 to 46 ps at SS, a full copy at its fastest 70.4 ps, so the two are
       at least 24.9 ps apart at SS and 10.8 ps at FF whatever their sizes,
       83% of the 30 ps budget at SS before any branch skew.
     - medium
     - Open. Proposed: merge a gate's sparse registers into groups of about
       8 or more within 40 um, or put a delay stage ahead of a light copy.
     - skew report by leaf group after the tree, for copies of fewer than 5
       registers
   * - 48
     - The IR drop limit is not shared with the top. The drops of the
       levels of a hierarchy add, and the plan gives the tile the whole 3%
       from its M7 pins. The placed database reads 3.04% on VDD before the
       clock tree.
     - none
     - The locked limits give the tile 3% per rail as a block, and the
       project holds no other level, so its share is the whole limit. The
       placed figure has each clock gate drive its whole net alone (one
       drives 609 clock pins); with a tree the same grid reads 1.15%. The
       integration notes give the tile's drop so that the top can budget
       its own.
     - sign-off IR drop on the routed tile
   * - 49
     - The density target leaves no margin for the clock tree. The band's
       densest 20 um window is 64.6% after detailed placement, and the tree
       and hold cells add about 10% of cell area, mostly where the
       registers are densest, which gives at least 71% against the 70%
       budget. CI measures the window only at global placement.
     - low
     - Open. The floorplan check measures the window again on the routed
       tile (``check_floorplan_routed.band_window``, pending at 74.0%). The
       designed tree adds fewer cells (372 um2 of clock cells against
       651 um2, 92 dummy loads against 746), and its hold cells are still
       to be measured on a routed tile.
     - ``make check-floorplan CHECK_ROUTED=1`` on the routed tile
   * - 50
     - The east box stands at the band's east edge against the check strip,
       at x = 288.6 to 300.6 um, which is 128 to 140 um from the band's
       center (x = 160.5 um), where the router sits. The west box, now just
       east of the tag group, is about 85 to 100 um from the center, so the
       east box is the farthest from the allocator, and the plan gives no
       loop slack for it. The west box was moved because it stood 200 um
       away, where the loop missed by 490 ps. XY routing sends west input
       flits straight out east, so one cycle carries the east box's credit
       counts through the east output's arbitration into the west box's
       pointer update. That path crosses the 180 to 220 um between the two
       boxes wherever the allocator is placed.
     - high
     - Open. The east box lies 12 um deep at the east end of the band
       (x = 289.1 to 301.1 um). The loop slack of each box and of the path
       between the west and east boxes is to be reported at global routing
       before the floorplan is fixed.
     - global routing timing, then setup at SS in sign-off
   * - 51
     - The section gives the east and west input paths 550 ps, but 1000 -
       450 ps leaves 520 ps after the 30 ps setup uncertainty, and 470 ps
       at a port register that is 50 ps early within its skew limit. The
       west pins lie at x = 0 and y = 187.8 to 251.8 um, and the west box
       at the top of the band from about x = 108 um, so a destination bit
       near the top of the pin span is 176 to 205 um from a route register
       in the box. The route path measured before took 713 ps over 280 um
       (-193 ps against 520 ps). Its logic does not shrink with the wire,
       so a buffered route path needs at least 713 ps times its share of
       280 um. That passes 470 ps beyond 185 um and 520 ps beyond 204 um.
     - medium
     - Open. The plan now states 520 ps at the mean register arrival. The
       order of the west pins (route bits at the lower end of the span) is
       not changed, since both revisions share the pins and the reviewed
       pin plan; the west input slack is reported at global routing.
     - global routing timing, port budgets in sign-off
   * - 52
     - The 576 entry flit registers of each input unit are left to the
       placer because the pins reach them through a two-input mux only.
       That answers the logic depth but not the wire. The plan found that
       the crossbar ties a link's registers far more than the pins do, and
       that the placer pulled them to x = 250 to 300 um. From there
       ``west_out_flit`` missed its budget by 124 ps on a path with no
       logic. If the west entry registers land there again, the input flit
       path is that path reversed with a mux added and misses by about as
       much. The plan gives no figure for where they land with the boxes
       in place.
     - medium
     - Open. The west entry flit registers are left to the placer, and the
       slack of ``west_in_flit`` at global routing decides whether they are
       held as well.
     - global routing timing, port budgets in sign-off
   * - 53
     - The west box has no stated position along the top edge, because the
       rule of centering a box on its pins cannot apply to it. With the
       tag group's two pair channels as wide as the data rows' 6.804 um,
       the group ends near x = 108 um (7 um east of the 20.33 um strip,
       then four macros of 16.72 um). The north box is centered on the
       north pins at x = 146.6 um on the same edge with the same 8.64 um
       depth. The two fit side by side only if each is at most 25.9 um
       long, or 224 um2 holding 78 um2 of registers, which is 0.31 um2 for
       each of about 250. The kit's DFFHQNx1 alone takes 0.29 um2 and a
       scan flop takes more, so the boxes meet or overlap. An overlap seeds
       registers at 0.70, above the 0.5 at which the east box's window
       reached 70.9%.
     - medium
     - Fixed. The west box is 12 um deep from the tag group's east edge
       (x = 111.6 to 134.1 um) and ends short of the north box (from
       x = 141.8 um). ``flow/link_place.tcl`` stops placement when two boxes
       overlap, which CI's global placement runs, and was seen to stop with
       the west box 8.64 um deep.
     - floorplan check in CI at global placement
   * - 54
     - The densest 20 um window of the band, at the east box, holds 67.0%
       at global placement, 3 points under the 70% budget. The clock tree
       and hold buffers then add about 10% of cell area, most of it where
       the registers are densest, and the boxes are the densest register
       groups by design. Spread evenly, that already gives 67.0 x 1.10 =
       73.7%, and after a target of 0.60 the squares above 70% held most
       of the markers of the first detailed-routing pass. The window also
       lies in front of the east strip's read pins (y = 101.2 to 168.8 um).
       The CI check runs only through global placement, so it passes the
       window at 67.0%.
     - medium
     - Open. At 8.64 um deep the east box put 71.1% into the densest window
       at global placement, against 68.2% at 12 um, so it stays 12 um deep
       and the boxes seed at 0.35 instead of 0.5. The window is measured
       again at global routing and on the routed tile by the floorplan
       check.
     - density after clock tree and hold repair, detailed routing DRC
   * - 55
     - Routing layers and pins still says that the west link crosses only
       the north row's first macro, where the read chain has only begun.
       With the west box at the top of the band from about x = 108 um, its
       304 wires run on M6 over north macros 0, 2 and 4 (x = 0 to 106.6 um)
       before they drop into the band, because the 7.92 um of rows above
       the tag macros hold only 123 M6 tracks. Over macros 2 and 4 the read
       chain, write bus and controls take about 530 of the 1,312 tracks, and
       the link brings them to about 834 (64%). That fits, but the stated
       reason for the pin place no longer holds.
     - low
     - Fixed in Routing layers and pins.
     - global routing congestion over the north row
   * - 56
     - North, south and east pins to their boxes, and the credit loop. A
       north or south pin reaches its box across the 84 um row and at most
       46 um more, 130 um in all, against 620 ps (1000 - 350 - 30). An east
       pin crosses the 20.33 um strip and at most 44 um more, 65 um in all,
       against 520 ps. The credit loop stays at 5 cycles, because the boxes
       move registers and add no stage.
     - none
     - Against the west route path (713 ps over 280 um), the north path is
       150 um shorter with 100 ps more and holds once wire costs 0.62 ps a
       micron. The east path is 215 um shorter and holds from 0.90 ps a
       micron. With a register 50 ps early the thresholds are 0.95 and
       1.13. The ``west_out_flit`` path gives at least 1.16 ps a micron
       (644 ps, less at most 100 ps of clock to output and port buffer,
       over at most 468 um).
     - global routing timing, port budgets in sign-off
   * - 57
     - Clock tree, scan, hold and the class-of-service revision with the
       boxes in place. A box of about 250 registers forms at least 13 leaf
       groups of at most 20 within 24 um, each with its gate copy or leaf
       buffer in the middle of the group, in a box that its registers fill
       to 0.35. The box registers are port registers held to 50 ps from the
       mean. The revision adds about 1,016 um2 (8% of 12,700 um2) and takes
       the band from 54% to at most 58.8% of its 21,340 um2 of rows.
     - none
     - The 50 ps limit already holds the whole register spread because scan
       reaches a first flop anywhere in the band, and the placer had put
       router registers at the band's east end before. The shortest new
       paths lie within a box, between registers of one leaf group or of
       neighbours held to 15 ps at FF. The boxes hold only router
       registers, which the revision leaves as they are, so the same boxes
       are placed, the floorplans stay identical, and the band stays under
       its 60% average.
     - clock tree skew at SS and FF, scan shift simulation, floorplan
       check in CI for both revisions
   * - 58
     - Useful skew on the paths out of a delayed register. A buffer ahead of
       a register's clock pin delays its capture edge, which gives setup to
       the paths into the register and takes the same time from the paths
       out of it, because it now launches them later. Three buffers of about
       20 ps at SS add about 60 ps of launch after capture on those paths, on
       top of the 30 ps that the tree allows. Timing ECO said that the 30 ps
       budget is exceeded on the incoming paths, which gain setup.
     - medium
     - Fixed in Timing ECO, which now names the paths out. The guard was
       already on the right paths. A buffer goes in only where the paths out
       still keep 25 ps, and the test is made before each pass, so a path out
       keeps 25 ps less one buffer's delay, about 5 ps at SS, however many
       passes its register takes.
     - sign-off setup at SS and FF, ``make clock-report``
   * - 59
     - Hold into a delayed register. Each buffer takes its delay from the
       hold of every path into the register. In the shift mode one of them is
       the scan hop from the register's predecessor in its chain, which has
       about 25 ps of data delay at FF against 10 ps of hold and
       uncertainty. That is 15 ps of slack for two registers clocked
       together, and none when the register is already 15 ps later, within
       the neighbour budget of Skew budgets. If step 4 required 25 ps of input
       hold in the shift mode too, only a register whose predecessor is
       clocked at least 10 ps later could take a buffer. If it checks the
       functional mode alone, each delayed register loses the buffer's delay
       at FF on its hop.
     - low
     - Resolved by the order of the round, because step 5 repairs hold in the
       shift mode after step 4 and puts delay cells on the broken hops. Open
       in the text, which should say that step 4 checks functional hold and
       at which corners, and that the ECO exceeds the 15 ps neighbour budget
       as well as the 30 ps one.
     - sign-off hold at SS, TT and FF in the shift mode, ``make scan-shift``
   * - 60
     - Port registers whose own clock stays as it is still move against the
       mean, at each corner by a different amount. Port budgets and the macro
       arrivals count from the mean register arrival. Useful skew moves that
       mean later (every 240 registers that take three buffers move it about 1
       ps among the 14,228 flops of the trial synthesis), and the text sets no
       bound on how many registers take them. Step 1 resizes any gate copy or
       leaf buffer with a pin over 74 ps, the drivers of port register groups
       included. A larger cell changes its own delay and the load on the branch
       net that it shares with other leaf drivers, and step 1 reads only SS.
       Legalization may also move the leaf driver of a port group when it frees
       nearby cells.
     - medium
     - Open. Excluding port registers from step 4 is not enough for the
       50 ps at every corner. The text should say that the port registers are
       measured from the mean at SS, TT and FF after each round, and what the
       round does with a port group whose driver step 1 must resize.
     - sign-off clocks port skew at SS, TT and FF, ``make clock-report``
   * - 61
     - Which registers are on port paths. Skew budgets holds the whole register
       spread to 50 ps from the mean because the scan inputs reach a first flop
       of each chain anywhere in the band. The text does not say in which mode
       step 4 finds the registers on port paths, and step 4 can only work in
       the functional mode (row 59). If it takes them from that mode, with
       ``scan_en`` at 0, a first flop that ``scan_in`` reaches only in the
       shift mode can be delayed by about 60 ps. A register already 50 ps after
       the mean can also end 110 ps after it, beyond the register spread of 100
       ps at SS, which the text does not mention.
     - medium
     - Open. The text should say that the registers on port paths of both
       modes keep their arrival, the first flops of the chains among them,
       and Skew budgets should say that the ECO exceeds the register spread
       for the registers that are on no port path.
     - sign-off clocks port skew in the shift mode, ``make clock-report``
   * - 62
     - Gate copies stepped up to ``ICGx5p33DC``, ``ICGx6p67DC`` or
       ``ICGx8DC``. A gate copy is clocked one leaf-driver delay (about
       35 ps at TT) before its registers, so its enable, launched by
       registers at leaf depth, already reaches it late. The larger cell has
       the same pins and function, but its enable pin may load the enable
       net more, which drives all the copies of one RTL gate (842 copies of
       58 gates), and its enable setup may differ.
     - none
     - Resolved by the text. The arrival at the copy's own clock pin changes
       only by the load on its branch net, and its registers come earlier,
       which is what step 1 is for. Step 1 comes before the slew, setup and
       hold steps of the same round, so the enable nets and the enable setup
       and hold of the resized copies are repaired and timed with the rest.
       The clock-pin slew at TT of the copies is row 63.
     - sign-off setup and hold at SS and FF, equivalence
   * - 63
     - The clock-pin slew threshold of step 1 comes from the ratio of one pin
       (63.19 ps at TT to 83.26 ps at SS, 0.759). It turns 74 ps at SS into
       56.2 ps at TT, 3.8 ps under the 60 ps limit. A pin whose slew falls
       less from SS to TT passes step 1 and fails at TT once its ratio is
       above 60 / 74 = 0.81, and the text gives no spread of the ratio over
       the tile's clock pins. The ladders end at ``ICGx8DC`` and the largest
       ``BUFx``, and the text does not say what a pin that still misses at
       the top gets.
     - medium
     - Open. Step 1 should read the slew at TT itself, or the text should
       give the largest ratio over the clock pins of a routed tile, and say
       how a group that misses at the largest driver is split.
     - sign-off clocks slew at TT
   * - 64
     - The 20% slew margin covers the one pin it was taken from. The flow
       read 0.320 ns where sign-off read 0.395 ns on the same wires, 19% less.
       A net that the flow leaves at 80% of the limit therefore reads about
       98.7% in sign-off at that pin, 1.3% under, and more on a net where the
       two differ more. The text does not say at which corners step 2
       repairs, while sign-off checks slew at each corner against that
       corner's limits, and it gives no reason for the same margin on
       capacitance.
     - medium
     - Open. The text should give the ratio of sign-off to flow slew over the
       nets of a routed tile, at each corner that step 2 repairs, and set the
       margin above the largest. A later session with the flow's two corners
       read 0.419 ns at SS at the same pin, on the route stage's SPEF and on
       sign-off's alike, so the flow does not read less there, and the ratio
       over the tile's nets is still not given.
     - sign-off electrical slew at SS, TT and FF
   * - 65
     - Area of the slew margin. Every net between 80% and 100% of the limit is
       repaired, ``scan_en`` included (15,383 enables, already 626 buffers),
       and the text gives no count, area or place for the cells that this
       adds. The band's densest 20 um window is budgeted at 73.5% on the
       routed tile, and the tree and hold cells already add about 10% of cell
       area where the registers are densest.
     - low
     - Open. The text should give the cells and area that the margin adds in
       a round, and the band window is to be measured on the ECO's database.
     - ``make check-floorplan CHECK_ROUTED=1`` (band window), sign-off
       placement
   * - 66
     - Legalization of new and resized cells. The text keeps them within
       10 um along and 5 um across rows and frees the unchanged cells nearby
       when that fails, but it does not say what the round does when the
       freed cells do not make room either. It does not say that the ECO
       keeps the free site on each side of every cell that detailed
       placement keeps for M2 pin access. The freed cells may include gate
       copies, leaf buffers and the buffers of step 4, whose moves change
       clock arrivals that steps 1 and 4 measured.
     - medium
     - Open. The text should say whether the round stops, undoes the change
       or lifts the limit when legalization fails, that the padding of
       detailed placement is kept, and whether clock cells may be freed.
     - sign-off placement, routing and DRC, ``make clock-report``
   * - 67
     - Rerouting of the changed nets. Nets of the cells that legalization
       moves are covered, since every net whose pins moved is routed again.
       The text names only the detailed router in incremental mode, while the
       new buffers of steps 2 to 4 and the delay cells of step 5 bring nets
       that have no global route, and step 3 refers to the incremental global
       router without placing it in the round. The text names no antenna
       repair on the rerouted nets.
     - medium
     - Open. The text should say that the changed nets are globally routed
       in incremental mode before the detailed route, and how their antennas
       are repaired.
     - sign-off routing, antenna and DRC
   * - 68
     - Hold repair per mode. With the constant on the scan flops' SE pins,
       as in the hand-off views, the repair no longer works on scan-enable
       paths that sign-off does not time, and it reaches the input port paths
       (-18.09 ps with ``scan_en`` free). The text names no corner for the
       repair, though hold is signed off at the slow and the fast corner.
       ``scan_en`` is also the test enable of the 842 gate copies (Scan), and
       the text does not say how the shift mode treats them, held or cut off
       from ``scan_en``, or that the gated registers are clocked in it.
     - medium
     - Resolved by the text for the split of the modes. Open for the corners
       of the repair and for the gate copies in the shift mode, which the
       text should state. The delay cells on input port paths take time from
       the input budgets (row 69).
     - sign-off hold at SS, TT and FF in both modes
   * - 69
     - What the last round is judged on. A round repairs setup in step 3,
       then adds the clock buffers of step 4 and the delay cells of step 5,
       and a changed net is timed on a placement estimate until the next
       round extracts it. The last round therefore ends with hold cells that
       no later setup repair sees, some of them on input port paths whose
       budget is already short on the west link (row 51), and with every
       changed net on an estimate.
       The text gives neither the number of rounds (``ECO_ROUNDS``) nor a
       rule to stop.
     - medium
     - Open. The text should say how many rounds run or what stops them, and
       that the ECO ends with setup and hold in both modes at SS and FF on
       the extracted wires of its last route.
     - sign-off setup and hold at SS and FF on extracted parasitics
   * - 70
     - Threshold voltage in setup sizing. Step 3 sizes cells for setup and
       does not say whether a cell may move to a lower threshold voltage.
       The requirements allow SLVT for at most 25% of cells, and the plan
       states neither that limit nor how the flow keeps to it (the trial
       synthesis used LVT and RVT cells).
     - low
     - Open. The text should say which threshold voltages ECO sizing may use
       and state the SLVT limit once.
     - SLVT share of the floorplan check on the final database
       (``make check-floorplan CHECK_ROUTED=1``)
   * - 71
     - ``MISS_TIMEOUT`` = 30. A read of A misses in entry 0 and sends memory
       read 0x08 (generation 1), which a slow memory controller holds while
       it serves the slice in order. The miss times out, the core writes A
       back with new data V1 and retries the read after each poisoned
       response. Every retry takes entry 0, and the 32nd read from it carries
       0x08 again. The refill of the first read then matched that retry
       (``WAIT``, generation 1, line A) and was accepted, so the retry got
       the old data V0, and A stayed in the slice with V0 while memory held
       V1. After a poisoned writeback the slice kept a copy without poison.
     - high
     - A miss that times out in ``WAIT`` leaves its read owed. After the
       poisoned response its entry goes to ``SETTLE`` and stays out of use
       until the owed read is settled by the refill of a settle read, which
       the entry sends to the same node (row 73). A read id is therefore
       never fixed, at the send of a clean victim or the evict job of a
       dirty one, while a read with the same id can still be answered, and
       a refill is accepted only by the read that it answers.
     - ``tag_hard_error,late_refill_wrap,scrub_queued_write,lost_refill_heads`` (``late_refill_wrap``)
   * - 72
     - Scrubbing enabled, line A in the slice. A writeback of A with one
       flipped bit is stored as received (kind 4, corrected), and a read of A
       finds the correctable word (kind 1) and queues a scrub. Up to 2 cycles
       after the read's head, a writeback of A with two flipped bits in one
       word hits (kind 4, uncorrected), and its data write lands before the
       scrub's reread. The scrub could not correct the reread, rewrote it
       unchanged, and its verify read counted a hard error, so
       ``ERROR_COUNTS`` read 0x00010102 instead of 0x00000102. A refill of an
       uncorrectable line into a victim way whose scrub was queued did the
       same.
     - medium
     - The segment checker flags a scrub reread with an uncorrectable
       codeword (``scrub_uncorrectable``, in cycle s+6), and the tag pipeline
       cancels the rewrite and the verify read, which then write, log and
       count nothing. A line written before the reread is otherwise scrubbed
       as it stands, and a write after the reread cancels the scrub, so a
       hard error means that a line the scrub could correct failed its
       verify read.
     - ``tag_hard_error,late_refill_wrap,scrub_queued_write,lost_refill_heads`` (``scrub_queued_write``, writeback case only; the refill case is not run)
   * - 73
     - ``MISS_TIMEOUT`` = 40. Eight reads of new lines miss in the eight
       entries, and every refill head arrives with two flipped bits in one
       codeword. Each is dropped as fatal, and each miss times out with a
       poisoned response (review case 9, eight times). With the mend of row
       71 each of those reads stayed owed until the main reset. Reads of new
       lines, one at a time with every 16th a hit, were answered for 248
       misses, 31 from each entry. Then every entry's next id was owed, and
       no request issued, hits included. Settling an owed read by the
       refill of a later read to a controller of the same node id stopped
       the slice in the same way when all later reads went to another node.
       After the node registers changed, it also let a refill from the new
       node settle a read owed to the old one, and the old node's late
       refill then answered a newer read of the line with the data from
       before a writeback. With settle reads sent again up to 31 times, an
       entry whose 31st settle read lost its refill stayed in ``SETTLE``
       until the main reset, and eight such entries stopped the slice.
     - high
     - A miss in ``WAIT`` times out only after its memory read has left, and
       the entry keeps the destination node of that read's head. After the
       poisoned response the entry sends a settle read of the same line to
       that node and is free once the settle read's refill arrives. The
       settle read leaves behind the owed read, and the node serves the
       slice in order and VC1 keeps the order between two nodes, so the
       owed refill has then arrived or will never come. The refill of any
       read of the entry shows the same for every read sent before it, so
       the entry keeps the oldest generation that may still be answered. A
       settle read whose refill does not come within the timeout is sent
       again with the next generation, or with its own once every
       generation may still be answered, and a refill of that generation
       frees all the others. The entry frees only on the refill of a
       generation that it sent once, after all its others. The wait of a
       settle read restarts after every late refill, since the refills of
       earlier reads are still arriving. Without that, eight entries
       settling at one node at ``MISS_TIMEOUT`` = 40 sent settle reads
       faster than the slice took in refills, and none was freed. A lost
       refill, a settle read's included, therefore costs its miss one
       poisoned response and its entry at most one timeout and two round
       trips to the same node after the last late refill, once that node
       answers within the timeout, whatever nodes the later reads go to and
       whatever the node registers then hold (`Miss timeout` in the
       operations chapter).
     - ``tag_hard_error,late_refill_wrap,scrub_queued_write,lost_refill_heads`` (``late_refill_wrap``, ``lost_refill_heads``), ``malformed,lost_refill_one_node,late_refill_node_change,settle_read_resend,settle_refill_fault_one_entry`` (``lost_refill_one_node``, ``late_refill_node_change``, ``settle_read_resend``, ``settle_refill_fault_one_entry``), ``settle_refill_fault,settle_slow_node`` (both), ``registers,settle_late_owed_refill`` (``settle_late_owed_refill``); message model runs ``messages_loss`` (lost refills), ``messages_move`` (node change with a read owed) and ``messages_settle`` (settle reads sent again)

These were worked through while the specification was written and found
sound: the pin count of each edge (at most 424 pins, which take 41 um of a
300 um edge), the 5-cycle credit loop against the router's registered
outputs and credit inputs, the hit table against the stages of the tag
pipeline, the 99.3 um height of the band between the data rows, and the link
outputs and register port through each reset alone.
