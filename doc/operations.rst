Operations
==========

The slice serves four kinds of work: read requests and writebacks from the
cores on VC0, refills from the memory controllers on VC1, and scrubs queued by
the segment checker. The network interface (``net_interface``) takes packets
off the router's local output, checks their heads and collects their data
segments in line buffers. The tag pipeline (``tag_pipeline``) looks every
operation up in the four tag macros, decides it in one cycle, and then drives
the data bank and hands packet jobs back to the network interface, which
builds the response, memory-read and memory-writeback packets and writes them
into the two local VC1 queues of the router.

Unit interfaces
---------------

Every port below is in the ``clk`` domain. Every flop that holds control state
is reset synchronously by ``reset_n``. Line buffers, data registers and the
tag macros have no reset. ``scan_en`` is the test enable of the clock gates.

The network interface and the tag pipeline meet on eight groups of signals:
requests, refills, line buffer control, buffer loads, packet jobs, miss queue
sends, and the write line of the data bank, whose command comes from the tag
pipeline and whose data comes from a line buffer in the network interface.

net_interface
~~~~~~~~~~~~~

.. code-block:: systemverilog

   module net_interface
     import llc_pkg::*;
   (
     input  logic clk,
     input  logic reset_n,
     input  logic scan_en,
     input  logic [3:0] node_x,
     input  logic [3:0] node_y,

     // Configuration
     input  logic [5:0] memory_select,
     input  logic [63:0] memory_node,

     // Router ejection
     input  logic [FLIT_WIDTH-1:0] eject_flit,
     input  logic eject_valid,
     input  logic eject_vc,
     input  logic eject_head,
     input  logic eject_tail,
     output logic [1:0] eject_credit,

     // Router injection
     output logic inject_valid,
     output logic inject_queue,
     output logic inject_head,
     output logic inject_tail,
     output logic [FLIT_WIDTH-1:0] inject_flit,
     input  logic [1:0][COUNT_WIDTH-1:0] inject_free,

     // Requests to the tag pipeline
     output logic request_valid,
     output logic request_writeback,
     output logic [LA_WIDTH-1:0] request_address,
     output logic [NODE_WIDTH-1:0] request_source,
     output logic [TXN_WIDTH-1:0] request_txn,
     output logic [CLASS_WIDTH-1:0] request_class,
     input  logic request_ready,

     // Refills to the tag pipeline
     output logic refill_valid,
     output logic [LA_WIDTH-1:0] refill_address,
     output logic [TXN_WIDTH-1:0] refill_txn,
     output logic refill_poison,
     input  logic refill_ready,

     // Line buffer state
     output logic [1:0] buffer_free,
     output logic scrub_corrected,
     output logic writeback_poison,

     // Line buffer control from the tag pipeline
     input  logic load_valid,
     input  logic load_buffer,
     input  logic [1:0] line_select,
     input  logic line_release,

     // Packet jobs from the tag pipeline
     input  logic job_valid,
     input  logic [1:0] job_kind,
     input  logic job_buffer,
     input  logic [LA_WIDTH-1:0] job_address,
     input  logic [NODE_WIDTH-1:0] job_node,
     input  logic [TXN_WIDTH-1:0] job_txn,
     input  logic [LA_WIDTH-1:0] job_read_address,
     input  logic [TXN_WIDTH-1:0] job_read_txn,

     // Miss queue sends from the tag pipeline
     input  logic send_valid,
     input  logic send_poison,
     input  logic send_settle,
     input  logic [LA_WIDTH-1:0] send_address,
     input  logic [NODE_WIDTH-1:0] send_node,
     input  logic [TXN_WIDTH-1:0] send_txn,
     output logic send_ready,
     output logic read_sent,
     output logic [2:0] read_sent_entry,
     output logic [NODE_WIDTH-1:0] read_sent_node,

     // Data bank lines
     input  logic [LINE_WIDTH-1:0] read_line,
     output logic [LINE_WIDTH-1:0] write_line,

     // Incoming lines to the segment checker
     output logic line_valid,
     output logic line_kind,
     output logic [LA_WIDTH-1:0] line_address,
     output logic [LINE_WIDTH-1:0] line_data,

     // Head error events to the registers
     output logic head_error_valid,
     output logic head_error_fatal,
     output logic head_error_word,
     output logic [31:0] head_error_address,
     output logic [7:0] head_error_syndrome
   );

tag_pipeline
~~~~~~~~~~~~

The four ``sram_256x128`` tag macros, the miss queue, the pseudo-LRU array and
eight ``tag_secded`` decoders are instantiated inside ``tag_pipeline``.

.. code-block:: systemverilog

   module tag_pipeline
     import llc_pkg::*;
   (
     input  logic clk,
     input  logic reset_n,

     // Configuration
     input  logic timeout_enable,
     input  logic [15:0] miss_timeout,
     input  logic [WAYS-1:0] way_mask,
     output logic [CLASS_WIDTH-1:0] lookup_class,

     // Requests from the network interface
     input  logic request_valid,
     input  logic request_writeback,
     input  logic [LA_WIDTH-1:0] request_address,
     input  logic [NODE_WIDTH-1:0] request_source,
     input  logic [TXN_WIDTH-1:0] request_txn,
     input  logic [CLASS_WIDTH-1:0] request_class,
     output logic request_ready,

     // Refills from the network interface
     input  logic refill_valid,
     input  logic [LA_WIDTH-1:0] refill_address,
     input  logic [TXN_WIDTH-1:0] refill_txn,
     input  logic refill_poison,
     output logic refill_ready,

     // Line buffer state
     input  logic [1:0] buffer_free,
     input  logic scrub_corrected,
     input  logic scrub_uncorrectable,
     input  logic writeback_poison,

     // Line buffer control
     output logic load_valid,
     output logic load_buffer,
     output logic [1:0] line_select,
     output logic line_release,

     // Packet jobs
     output logic job_valid,
     output logic [1:0] job_kind,
     output logic job_buffer,
     output logic [LA_WIDTH-1:0] job_address,
     output logic [NODE_WIDTH-1:0] job_node,
     output logic [TXN_WIDTH-1:0] job_txn,
     output logic [LA_WIDTH-1:0] job_read_address,
     output logic [TXN_WIDTH-1:0] job_read_txn,

     // Miss queue sends
     output logic send_valid,
     output logic send_poison,
     output logic send_settle,
     output logic [LA_WIDTH-1:0] send_address,
     output logic [NODE_WIDTH-1:0] send_node,
     output logic [TXN_WIDTH-1:0] send_txn,
     input  logic send_ready,
     input  logic read_sent,
     input  logic [2:0] read_sent_entry,
     input  logic [NODE_WIDTH-1:0] read_sent_node,

     // Data bank commands
     output logic bank_read_enable,
     output logic [2:0] bank_read_way,
     output logic [SET_WIDTH-1:0] bank_read_set,
     output logic bank_write_enable,
     output logic [2:0] bank_write_way,
     output logic [SET_WIDTH-1:0] bank_write_set,

     // Array reads to the segment checker
     output logic check_valid,
     output logic [1:0] check_kind,
     output logic [2:0] check_way,
     output logic [SET_WIDTH-1:0] check_set,

     // Scrub requests from the segment checker
     input  logic scrub_valid,
     input  logic [2:0] scrub_way,
     input  logic [SET_WIDTH-1:0] scrub_set,
     output logic scrub_ready,

     // Events to the registers
     output logic timeout_valid,
     output logic [31:0] timeout_address,
     output logic tag_error_valid,
     output logic tag_error_fatal,
     output logic tag_error_hard,
     output logic [2:0] tag_error_way,
     output logic [SET_WIDTH-1:0] tag_error_set,
     output logic [TAG_CHECK_WIDTH-1:0] tag_error_syndrome
   );

miss_queue
~~~~~~~~~~

.. code-block:: systemverilog

   module miss_queue
     import llc_pkg::*;
   (
     input  logic clk,
     input  logic reset_n,

     // Timeout
     input  logic timeout_enable,
     input  logic [15:0] miss_timeout,

     // Search (request address in stage 0, result in stage 1)
     input  logic [SET_WIDTH-1:0] search_set,
     input  logic [TAG_WIDTH-1:0] search_tag,
     input  logic search_replay,
     input  logic [2:0] search_index,
     output logic [WAYS-1:0] pending_ways,
     output logic line_busy,
     output logic [2:0] free_index,
     output logic [3:0] free_count,
     output logic [4:0] free_generation,

     // Entry read port (stage 1)
     input  logic [2:0] read_index,
     output logic [2:0] read_state,
     output logic [4:0] read_generation,
     output logic [SET_WIDTH-1:0] read_set,
     output logic [TAG_WIDTH-1:0] read_tag,
     output logic [2:0] read_way,

     // Entry write port (end of stage 1)
     input  logic write_valid,
     input  logic write_repair,
     input  logic write_refill,
     input  logic [2:0] write_index,
     input  logic [2:0] write_state,
     input  logic write_new,
     input  logic write_miss,
     input  logic write_writeback,
     input  logic [SET_WIDTH-1:0] write_set,
     input  logic [TAG_WIDTH-1:0] write_tag,
     input  logic [2:0] write_way,
     input  logic [NODE_WIDTH-1:0] write_source,
     input  logic [TXN_WIDTH-1:0] write_txn,
     input  logic [CLASS_WIDTH-1:0] write_class,

     // Wake the parked entries of a set (end of stage 1)
     input  logic wake_valid,
     input  logic [SET_WIDTH-1:0] wake_set,

     // Refill that matched no entry (end of stage 1)
     input  logic late_valid,
     input  logic [2:0] late_index,
     input  logic [4:0] late_generation,

     // Replay (stage 0)
     output logic replay_valid,
     output logic [2:0] replay_index,
     output logic replay_writeback,
     output logic [LA_WIDTH-1:0] replay_address,
     output logic [NODE_WIDTH-1:0] replay_source,
     output logic [TXN_WIDTH-1:0] replay_txn,
     output logic [CLASS_WIDTH-1:0] replay_class,
     input  logic replay_take,
     input  logic first_valid,
     input  logic [2:0] first_index,

     // Sends to the network interface
     output logic send_valid,
     output logic send_poison,
     output logic send_settle,
     output logic [LA_WIDTH-1:0] send_address,
     output logic [NODE_WIDTH-1:0] send_node,
     output logic [TXN_WIDTH-1:0] send_txn,
     input  logic send_ready,

     // Memory read heads as the network interface writes them
     input  logic read_sent,
     input  logic [2:0] read_sent_entry,
     input  logic [NODE_WIDTH-1:0] read_sent_node,

     // Timeout event
     output logic timeout_valid,
     output logic [LA_WIDTH-1:0] timeout_address
   );

plru_array
~~~~~~~~~~

.. code-block:: systemverilog

   module plru_array
     import llc_pkg::*;
   (
     input  logic clk,
     input  logic [SET_WIDTH-1:0] read_set,
     input  logic [SET_WIDTH-1:0] request_set,
     input  logic read_request,
     input  logic [SET_WIDTH-1:0] set,
     input  logic [WAYS-1:0] eligible,
     output logic [2:0] victim,
     output logic [WAYS-1:0] victim_select,
     output logic victim_found,
     input  logic touch,
     input  logic [2:0] touch_way,
     input  logic clear,
     input  logic [SET_WIDTH-1:0] clear_set
   );

tag_secded
~~~~~~~~~~

.. code-block:: systemverilog

   module tag_secded
     import llc_pkg::*;
   (
     input  logic [TAG_DATA_WIDTH+TAG_CHECK_WIDTH-1:0] codeword,
     output logic [TAG_CHECK_WIDTH-1:0] syndrome,
     output logic error,
     output logic uncorrectable,
     output logic [TAG_DATA_WIDTH+TAG_CHECK_WIDTH-1:0] corrected
   );

Signal meaning
~~~~~~~~~~~~~~

The signals between the two units have the following meaning. A handshake
(``valid`` with ``ready``) transfers in the cycle in which both are high.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - from
     - meaning
   * - ``request_*``
     - NI
     - The oldest VC0 packet. A read with a clean head is offered from the
       cycle its head is on the eject port, a read whose head needed
       correction one cycle later (see `Receive`_), and a writeback only once
       its four segments are in the writeback line buffer.
       ``request_ready`` is the issue of that request into the tag pipeline
       in the same cycle.
   * - ``refill_*``
     - NI
     - A refill whose four segments are in the refill line buffer.
       ``refill_txn`` is the transaction id of the memory read, ``{generation,
       entry}``. ``refill_ready`` is the issue of the refill.
   * - ``buffer_free[b]``
     - NI
     - Response line buffer b holds no job. It falls in the cycle after the job
       is handed over and rises in the cycle after the job's last flit is
       written into a queue, or after a scrub's rewrite.
   * - ``scrub_corrected``
     - NI
     - The response line buffer that holds a scrub reread has been corrected
       and can be written back.
   * - ``writeback_poison``
     - NI
     - The poison bit of the head of the writeback in the writeback line
       buffer. It is valid from the cycle in which the writeback is offered
       until the buffer is freed. The buffer holds one writeback at a time,
       so stage 1 reads the bit here for a new writeback and for a replayed
       one alike, and the miss queue does not store it.
   * - ``load_valid``, ``load_buffer``
     - TP
     - ``read_line`` is valid in this cycle and is written into response line
       buffer ``load_buffer`` at its end.
   * - ``line_select``
     - TP
     - Which line buffer drives ``write_line``: 0 refill, 1 writeback,
       2 response buffer 0, 3 response buffer 1. It comes from a flop and is
       valid in every cycle in which ``bank_write_enable`` is high.
   * - ``line_release``
     - TP
     - The buffer named by ``line_select`` is free at the end of this cycle,
       with or without a write.
   * - ``job_*``
     - TP
     - A packet job for the injector, handed over from stage 2. The kinds are
       listed below.
   * - ``send_*``
     - TP
     - A miss queue entry that needs a head-only memory read
       (``send_poison`` low) or a poisoned response (``send_poison`` high).
       ``send_ready`` is high in the cycle in which the injector takes the
       send, which is one cycle before it writes that packet's head.
   * - ``head_error_*``
     - NI
     - One-cycle event in the cycle after a head reaches the eject port, for
       a corrected head (``head_error_fatal`` low) or a dropped one (high).
       It carries LA[31:0], the word of the first failing codeword
       (``head_error_word``, 0 when word 0 fails) and its syndrome, which is
       0 for a malformed head without a bit error. The NI cannot tell which
       link the packet came in on, so the port field of the record is
       ``PORT_LOCAL`` (4).
   * - ``timeout_*``
     - TP
     - One-cycle event when a miss retires, with LA[31:0].
   * - ``tag_error_*``
     - TP
     - One-cycle event in stage 2 of a repair, or of a held replay that
       reads a repeated error (see `Repair and replay`_), with the set, one
       way and its 7-bit syndrome. The way is the lowest uncorrectable one,
       else the lowest one with a repeated error, else the lowest failing
       one. ``tag_error_fatal`` is high for an uncorrectable slot and
       ``tag_error_hard`` for a repeated error. A pass that rewrites several
       slots gives one event.

.. list-table:: Job kinds
   :header-rows: 1
   :widths: 10 18 72

   * - ``job_kind``
     - name
     - packets
   * - 0
     - response
     - Read response from ``job_buffer`` to ``job_node`` with ``job_txn`` and
       ``job_address``.
   * - 1
     - evict
     - Memory writeback of the victim at ``job_address`` from ``job_buffer``,
       then the memory read of ``job_read_address`` with ``job_read_txn``, as
       one job in one queue.
   * - 2
     - forward
     - Memory writeback of ``job_address`` from the writeback line buffer (a
       writeback miss).
   * - 3
     - scrub
     - No packet. ``job_buffer`` receives the scrub reread and is corrected in
       place.

The package defines these encodings as named constants (``JOB_RESPONSE``,
``JOB_EVICT``, ``JOB_FORWARD``, ``JOB_SCRUB`` and ``LINE_REFILL_BUFFER``,
``LINE_WRITEBACK_BUFFER``, ``LINE_RESPONSE_BUFFER0``,
``LINE_RESPONSE_BUFFER1``).

``lookup_class`` is the class of the operation in stage 1, and ``way_mask`` is
applied to that operation's victim choice in the same cycle. The
class-of-service revision drives ``way_mask`` from its class table.

The remaining connections of the two units are as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - port
     - connects to
   * - NI ``eject_*``, ``inject_*``
     - the router's ports of the same names
   * - TP ``bank_read_*``, ``bank_write_*``; NI ``write_line``, ``read_line``
     - ``data_bank`` ``read_*``, ``write_*``, ``write_line``, ``read_line``
   * - TP ``check_valid``, ``check_kind``, ``check_way``, ``check_set``
     - ``segment_checker`` ``read_valid``, ``read_kind``, ``read_way``,
       ``read_set`` (``read_line`` from the data bank)
   * - NI ``line_*``
     - ``segment_checker`` ``line_valid``, ``line_kind``, ``line_address``,
       ``line_data``
   * - TP ``scrub_*``
     - ``segment_checker`` ``scrub_*``, including ``scrub_uncorrectable``,
       the flag of a scrub reread that cannot be corrected (see `Scrub`_)
   * - NI ``memory_select``, ``memory_node``; TP ``timeout_enable``,
       ``miss_timeout``
     - ``cfg_registers`` outputs of the same names
   * - NI ``head_error_*``; TP ``timeout_*``, ``tag_error_*``
     - ``cfg_registers`` event inputs
   * - TP ``way_mask``
     - all ones in the base revision
   * - NI ``scan_en``
     - the tile's ``scan_en`` pin

Sub-unit behaviour
~~~~~~~~~~~~~~~~~~

A tag slot is 64 bits: the tag in bits 37 to 0 (LA[45:14] in bits 37 to 6 and
LA[5:0] in bits 5 to 0), valid in bit 38, dirty in bit 39, the spare bits 43 to
40 written 0, the check bits from ``tag_check`` in bits 50 to 44, and bits 63 to
51 written 0. Way 2m is in bits 63 to 0 of tag macro m and way 2m+1 in bits 127
to 64. The line address of a slot is {tag[37:6], set, tag[5:0]}.

``tag_secded`` is combinational. ``codeword`` is bits 50 to 0 of a slot.
``syndrome`` is the recomputed check bits XOR the stored ones, ``error`` is a
non-zero syndrome, and ``uncorrectable`` is a syndrome that is neither a data
column nor a single check bit. ``corrected`` is the codeword with the bit that
the syndrome names inverted, or unchanged when ``error`` is low.

``plru_array`` holds 7 bits for each of 256 sets in flops with no reset. It
registers the set of the operation in stage 0 as a one-hot row, ``read_set``
for a refill or replay and ``request_set`` for a new request, which
``read_request`` chooses. It decodes both sets before the choice, which is the
latest of the three inputs. In stage 1 it selects that set's bits, where
``set`` names the same set.
``victim``, the same way one-hot (``victim_select``) and ``victim_found`` are
combinational from those bits and ``eligible``, by the walk in
`Pseudo-LRU`_. At the end of a cycle with ``touch`` high, the bits of ``set``
updated for ``touch_way`` are registered, and they are written into the array
at the end of the next cycle. A stage 1 read of the same set in that cycle
takes the registered bits, so every operation sees the touch of the one ahead
of it. With ``clear`` high the bits of ``clear_set`` are written 0 in the same
way, whatever ``touch`` is. The sweep clears through this port.

``miss_queue`` behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ports
     - behaviour
   * - ``search_set``, ``search_tag``
     - The request address in stage 0. The queue registers its compare with
       every entry and with the fields that the write port writes in that
       cycle. A replay is searched with a line match of every pair of entries
       that the queue keeps. With ``write_new`` high, ``write_set`` and
       ``write_tag`` must equal ``search_set`` and ``search_tag`` of the cycle
       before.
   * - ``pending_ways``
     - One bit for the way of each entry in ``SEND`` or ``WAIT`` with
       ``miss`` set and the same set as the stage 1 lookup.
   * - ``line_busy``
     - An entry that is not ``FREE``, ``POISON`` or ``SETTLE`` has the same
       set and tag as the stage 1 lookup.
       With ``search_replay`` high, entry ``search_index`` itself and entries
       younger than it do not count.
   * - ``free_index``, ``free_count``, ``free_generation``
     - The lowest ``FREE`` entry, the number of ``FREE`` entries and the
       generation of the entry that ``free_index`` names.
   * - ``read_*``
     - The fields of entry ``read_index``, combinational.
   * - ``write_*``
     - With ``write_valid`` high, entry ``write_index`` takes
       ``write_state`` and ``write_way`` at the end of the cycle, and
       ``write_miss`` unless the state is ``READY``, which keeps the miss
       bit. With ``write_new`` high, the request's set, tag, writeback flag,
       source, txn and class are written into entry ``write_index``, which
       becomes younger than every other entry. The tag pipeline raises
       ``write_new`` for every new request in stage 1 and names the free
       entry, so that the fields are written whether or not the request is
       allocated. Writing ``WAIT`` to a miss advances its generation by one
       (an evict job).
   * - ``write_repair``
     - Stage 1 found a tag error. Entry ``write_index`` becomes ``READY``
       whatever ``write_valid`` and ``write_state`` are. Its way is written,
       a new request's miss bit is cleared and a replay's is kept, the
       generation does not advance, and ``wake_valid`` is ignored.
   * - ``write_refill``
     - The write port carries an accepted refill. It is the only write of
       an entry in ``SEND`` or ``WAIT``, and it holds back a timeout of the
       same entry in that cycle.
   * - ``replay_*``
     - Entry ``first_index`` while ``first_valid`` is high and the entry is
       ``READY``, else the oldest ``READY`` entry with ``miss`` set, else the
       oldest ``READY`` entry. ``replay_take`` moves it to ``ISSUED``.
   * - ``first_valid``, ``first_index``
     - The entry whose replay the repair hold waits for (see `Repair and
       replay`_).
   * - ``send_*``
     - The oldest entry in ``SEND`` or ``POISON``, or in ``SETTLE`` without
       a settle read outstanding. Once offered, the same entry stays offered
       until it is taken. A send carries {generation + 1, index} and the
       entry's LA for a memory read, and the requester's node, txn and LA
       for a poisoned response. ``send_settle`` is high for a settle read,
       whose ``send_node`` is the entry's ``sent_node``. For other memory
       reads ``send_node`` is the requester's node, and the NI ignores it.
       On ``send_ready`` a ``SEND`` entry moves to ``WAIT`` with its
       generation advanced, a ``POISON`` entry goes to ``SETTLE`` if its
       ``owed`` bit is set and to ``FREE`` otherwise, and a ``SETTLE`` entry
       advances its generation and waits for the settle read's refill.
   * - ``timeout_*``
     - See `Miss timeout`_.
   * - ``wake_valid``, ``wake_set``
     - At the end of the cycle every ``PARKED`` entry of ``wake_set`` becomes
       ``READY``. The tag pipeline asserts it in stage 1 whenever it writes an
       entry ``FREE``, accepts a refill, or retires an entry on a poisoned
       refill. A timeout, and the send of a poisoned response, which frees
       its entry or moves it to ``SETTLE``, wake the parked entries of their
       set inside the miss queue.
       An entry that the write port writes ``PARKED`` in a cycle with a
       wake of its set becomes ``READY`` instead, so that it cannot miss the
       event it parks for.
   * - ``late_valid``, ``late_index``, ``late_generation``
     - A refill in stage 1 that matched no entry, and the entry and
       generation that its transaction id names. If that entry is in
       ``SETTLE`` with a settle read outstanding, the refill frees the entry
       or moves its ``owed_generation`` at the end of the cycle (see `Miss
       timeout`_). Any other late refill changes nothing in the queue.
   * - ``read_sent``, ``read_sent_entry``, ``read_sent_node``
     - The network interface writes the head of a memory read into a local
       queue in this cycle, with the entry that its transaction id names and
       its destination node (see `Miss timeout`_).

If the write port and a send or a timeout name the same entry in one cycle,
the write port wins, then the send. The wait count of an entry restarts in
every cycle in which it is neither in ``SEND`` or ``WAIT`` nor waiting for a
settle read's refill, and in the cycle after any late refill while it
waits for one. In ``SEND`` and ``WAIT`` this gives the count since
allocation, because an entry enters those states only through a write, and
in ``SETTLE`` it gives the count since the injector took the settle read or
since the last late refill.

Tag pipeline
------------

The tag pipeline has four stages. Every operation passes through them in
order, one operation per stage, and no stage ever holds an operation for a
second cycle. An operation that cannot finish goes back to the miss queue
instead.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - stage
     - read hit
     - work
   * - 0 issue
     - cycle 3
     - The arbiter picks one operation. A lookup or refill addresses all four
       tag macros with its set, so the macros capture the read at the end of
       the cycle.
   * - 1 decide
     - cycle 4
     - The tag word of every way comes out of the macros. The pipeline
       compares the tags, checks the eight syndromes, reads the miss queue and
       pseudo-LRU of the set, chooses a victim and decides the operation. The
       miss queue and pseudo-LRU are written at the end of this cycle, and the
       data bank command, tag write and job are registered.
   * - 2 execute
     - cycle 5
     - The data bank command and the tag write are driven from flops. A job
       for the network interface is handed over.
   * - 3 return
     - cycle 6
     - ``read_line`` is valid, is written into a response line buffer and is
       seen by the segment checker (``check_valid``).

Because the miss queue and pseudo-LRU are read and written in stage 1 only,
each operation sees every table update of the operations ahead of it. Only the
tag macros are written later than they are read, and the rules for that gap
are given in `Tag read-modify-write`_.

Issue
~~~~~

In each cycle the arbiter issues the first operation in the list below whose
conditions hold. Nothing issues while the post-reset sweep runs or while a tag
write is in stage 2.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - order
     - operation
     - condition
   * - 1
     - refill
     - ``refill_valid``.
   * - 2
     - scrub rewrite or verify read
     - The scrub in progress is ready for its next step.
   * - 3
     - replay
     - The miss queue offers an entry (``replay_valid``). A read needs a free
       response line buffer.
   * - 4
     - new request
     - ``request_valid`` and a miss entry that can be allocated
       (``free_count``). A read needs a free response line buffer.
   * - 5
     - new scrub
     - ``scrub_valid``, no scrub in progress and a free response line buffer.

A response line buffer counts as free for issue when ``buffer_free`` is high
for it and it is not claimed. An operation that may read data into a buffer
(a read, or a scrub reread) claims one at issue and holds the claim through
stage 2, where the job is handed over. A claim is dropped at the end of stage 1
if the operation turns out not to need the buffer. A new request needs a miss
entry that can be allocated at issue, counting an entry as taken when a new
request is in stage 1, because every new request may allocate one.

Two more rules hold back reads. A read or a new scrub never issues in the cycle
in which a refill is in stage 1, and a read that is offered on
``request_valid`` is never issued ahead of a writeback that arrived before it
(the network interface offers VC0 packets in arrival order). Writebacks,
refills and scrub steps do not wait for a response line buffer.

Decide
~~~~~~

A lookup (a new request or a replay) is decided from the tag word, the miss
queue and pseudo-LRU. A way hits when its raw tag equals the request tag and
its valid bit is set. The decision is taken in this order:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - condition
     - outcome
   * - any slot of the set has a non-zero syndrome
     - Repair. Every macro word with an error is rewritten in stage 2 from
       its corrected value, and an uncorrectable slot is rewritten as the zero
       word (invalid). The operation goes back to the miss queue as a ready
       entry and is replayed with the rewritten words (see `Repair and
       replay`_). ``tag_error_valid`` is asserted in stage 2, where the
       repair is counted and logged. While another repair holds its words,
       the operation goes back without a write or an event.
   * - ``line_busy``: an older entry of the miss queue holds the same line
     - Park.
   * - hit on a pending way
     - Park.
   * - read hit
     - Data read (``READ_RESPONSE``) into the claimed buffer in stage 2,
       response job. Pseudo-LRU is touched.
   * - writeback hit, poison bit set
     - Invalidate and forward. The hit way's tag slot is rewritten in stage 2
       as the zero word (invalid, clean), with the other slot of the macro
       word as read, and a forward job sends the line to memory with the
       poison bit set. No data write, and pseudo-LRU is not touched.
   * - writeback hit
     - Data write from the writeback line buffer in stage 2, which releases
       it. The tag slot is rewritten with the dirty bit set if it was clean.
       Pseudo-LRU is touched.
   * - writeback miss
     - Forward job: the network interface sends the writeback line buffer to
       the memory controller as a memory writeback, with the writeback's
       poison bit. No tag, data or pseudo-LRU change.
   * - read miss, no eligible way
     - Park.
   * - read miss, victim clean or invalid
     - Allocate a miss with the victim way. The entry waits for its memory
       read to be sent (state ``SEND``). Pseudo-LRU is touched.
   * - read miss, victim valid and dirty
     - Allocate a miss with the victim way. Data read (``READ_VICTIM``) of the
       victim into the claimed buffer in stage 2 and an evict job, which sends
       the memory writeback of the victim and then the memory read. The entry
       waits for its refill (state ``WAIT``). Pseudo-LRU is touched.

A new request that parks or misses takes the free entry that ``free_index``
names. A replay keeps its own entry, and is freed when it hits or forwards.

The poison bit of a writeback is not carried with the request. Stage 1 reads
it from ``writeback_poison``, which the network interface keeps with the
writeback line buffer until the buffer is freed. A poisoned writeback parks
like any other writeback, so it invalidates a line only once every older
request to that line has finished and no miss is refilling its way. The data
arrays keep the old line under the invalid slot, and nothing reads it again.
A scrub of the invalidated way goes on. Its rewrite puts the corrected old
data under an invalid slot or under a pending way whose refill has not been
written yet, and the refill's data write cancels the rest of the scrub.

A refill is decided from the entry that its transaction id names. It is
accepted when that entry is a miss in state ``WAIT`` with the same generation
and line address. An accepted refill writes its way's tag slot (tag, valid,
clean) together with the other slot of the macro word as read, writes the data
from the refill line buffer, releases that buffer, and makes the entry
``READY``. It also repairs any macro word of the set with a tag error in the
same write, and reports the repair as a lookup does. A refill with the poison
bit set writes nothing, releases its buffer and retires the entry as a timeout
does, with a poisoned response. It makes no log record and no count, and no
timeout event. Its read has been answered, so the entry is ``FREE`` once the
poisoned response is taken. Its segments are still checked as an incoming
line. A refill that matches no entry is a late refill. It is dropped and
releases its buffer. If it answers the settle read of the entry that its id
names, it frees that entry (see `Miss timeout`_).

Repair and replay
~~~~~~~~~~~~~~~~~

A repair rewrites the set's macro words, but a stuck bit in a tag macro spoils
every rewrite. A replay that read the macros again would find the same error
and repair again without end. The replay of a repair therefore takes the
rewritten words from a repair hold in the tag pipeline instead of from the
macros, in the same way as the bypass of `Tag read-modify-write`_. A hard bit
then costs one repair for each lookup that meets it, and the replay is decided
on the corrected slots. Deciding a repeated error on the corrected slots in
stage 1 would also end the loop, but it would put the correction in front of
the tag compare on the tile's critical stage, whereas the hold is selected by
flops and adds no logic level there.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - The hold waits for the replay of its entry.
   * - entry
     - 3
     - Miss queue entry of the repaired lookup.
   * - set
     - 8
     - The repaired set.
   * - macros
     - 4
     - Tag macros whose words are held.
   * - slots
     - 8 x 51
     - Codeword of each slot of the held macros, as last written.
   * - errors
     - 8
     - Slots that the repair corrected or cleared.

The hold follows these rules.

#. A lookup repair takes the hold in stage 2, with the words that it writes,
   when the hold is free. A refill repairs in its own tag write and needs no
   replay, so it never takes the hold.
#. While the hold is valid, every tag write to its set also writes the held
   words of the macros that it writes, so the hold always contains what
   those macros should contain.
#. The miss queue offers the held entry ahead of every other replay
   (``first_valid``). In stage 1 that replay takes the held words in place of
   the output of the held macros, and the hold is free at the end of the
   cycle, whatever the decision. A write of the same macro in stage 2 takes
   precedence through the bypass of `Tag read-modify-write`_, since its word
   is newer.
#. Any other lookup that finds a tag error while the hold is valid, or while
   the repair that takes it is in stage 2, goes back to the miss queue as a
   repair does, but it writes nothing and gives no event. It is repaired in a
   later pass, once the hold is free.
#. If the held replay finds an error in a macro that is not held, it repairs
   that macro and takes the hold again, keeping the macros already held. Each
   pass therefore either decides or adds a macro to the hold.
#. If the held replay reads an error in a slot that its repair corrected or
   cleared, the slot has failed again straight after its rewrite. Stage 2
   reports it as a hard error (``tag_error_hard``) with the way and the new
   syndrome, unless the same pass repairs an uncorrectable slot, which is
   reported instead. Nothing is rewritten, so the next lookup of the set
   meets the bit again and repairs it once more.

An uncorrectable slot is held as the zero word, so its replay finds the slot
invalid and fetches the line from memory, as it would without the hold.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - lookup that meets a correctable tag error, issued in cycle c
   * - c+1
     - Stage 1. Repair, entry ``READY``.
   * - c+2
     - Stage 2. Tag write and ``tag_error_valid``. The hold is taken at the
       end of the cycle. Nothing issues.
   * - c+3
     - The held entry's replay issues, at the earliest.
   * - c+4
     - Stage 1 with the held words. The replay is decided, and the hold is
       free at the end of the cycle.
   * - c+5
     - Stage 2 of the replay. ``tag_error_valid`` and ``tag_error_hard`` if
       a held slot failed again.

A read hit that meets a correctable tag error is therefore answered three
cycles later than in `Read hit`_. A lookup that meets no error is never held
back by the hold, except that its replay waits while the held entry is
offered.

Cycle tables
------------

Cycle numbers below count from the cycle in which the request head flit is on
an input port of the tile (cycle 0). They assume that nothing else competes,
so you add the waits of `Issue`_ and of the injector when traffic meets.
The router takes cycles 0 to 2 for every packet that it ejects to the network
interface.

Read hit
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - read hit
   * - 3
     - Head on the eject port. Its syndrome is zero, so the NI offers the
       request from the raw head bits, and the tag pipeline issues it
       (stage 0).
   * - 4
     - Stage 1. Hit, pseudo-LRU touched, data command registered.
   * - 5
     - Stage 2. ``bank_read_enable`` for the hit way. Response job handed to the
       NI.
   * - 6
     - ``read_line`` into the response line buffer. The NI writes the response
       head into a local VC1 queue.
   * - 7 to 10
     - Segments 0 to 3 are written into the same queue.
   * - 9
     - The response head flit leaves on the output port.
   * - 10
     - Segment 0 leaves, within the specification's limit of 11.

The injection port writes one flit a cycle, so one read hit needs five cycles
of it and the slice sustains one read hit every five cycles. Lookups can issue
every cycle, so a second read that arrives one cycle behind the first waits
only for the injector, and its head is written in cycle 11. A request head
with a single-bit error is offered corrected one cycle later, which moves
every row from cycle 3 on by one cycle. The same holds for the other tables.

Read miss
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - clean or invalid victim
     - dirty victim
   * - 3
     - Issue.
     - Issue.
   * - 4
     - Miss. Entry allocated in ``SEND``, victim way pending.
     - Miss. Entry allocated in ``WAIT``, generation advanced, victim way
       pending.
   * - 5
     - The entry offers a send, and the idle injector takes it
       (``send_ready``).
     - ``READ_VICTIM`` of the victim. Evict job handed to the NI.
   * - 6
     - Memory read head written into a local queue. The entry is in
       ``WAIT``.
     - Victim line into the buffer. Memory writeback head written into a
       local queue.
   * - 7 to 10
     -
     - Victim segments 0 to 3 written.
   * - 11
     -
     - Memory read head written into the same queue.

With a clean victim the memory read head is on the output link in cycle 9,
and with a dirty victim the memory writeback head is. The injector takes a
send only while it is idle, so a send waits for any packet that is being
written, and it leaves the injection port idle for one cycle after that
packet's tail (see `Transmit`_).

The tag array is not changed on a miss. The victim keeps its tag, valid and
dirty bits until the refill overwrites them, and a request that hits the
victim in the meantime parks (see `Same-line ordering`_).

Refill
~~~~~~

Cycle r is the cycle in which the refill's last segment is on the eject port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - refill
   * - r
     - Last segment written into the refill line buffer.
   * - r+1
     - ``refill_valid`` and ``line_valid`` (the segment checker sees the
       line). The refill issues at top priority.
   * - r+2
     - Stage 1. Entry checked, tag word built, entry ``READY``, parked
       entries of the set woken. No read issues in this cycle.
   * - r+3
     - Stage 2. Tag write, data write from the refill line buffer,
       ``line_release``. Nothing issues (tag write).
   * - r+4
     - The entry's replay issues, ahead of every other read.
   * - r+5 to r+7
     - Hit, ``READ_RESPONSE``, line into a response line buffer. The response
       head is written in r+7 and segment 0 in r+8.

A refill waits for nothing but a tag write in stage 2 or the sweep, so it
issues within two cycles of being offered, and its buffer is released at the
end of r+3. The next refill's flits wait in the VC1 eject FIFO meanwhile, so VC1 is
sunk at the eject port without depending on injection.

Writeback
~~~~~~~~~

Cycle w is the cycle in which the writeback's last segment is on the eject
port.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - cycle
     - hit
     - miss
     - hit, poison bit set
   * - w+1
     - Offered and issued. ``line_valid`` to the segment checker.
     - Offered and issued. ``line_valid`` to the segment checker.
     - Offered and issued. ``line_valid`` to the segment checker.
   * - w+2
     - Hit. Tag word with dirty set built if the line was clean.
     - Miss. No state changes.
     - Hit. Tag word with the hit slot cleared built.
   * - w+3
     - Data write from the writeback line buffer, tag write if needed,
       ``line_release``.
     - Forward job handed to the NI.
     - Tag write. Forward job handed to the NI.
   * - w+4
     -
     - Memory writeback head written into a local queue, segments in w+5 to
       w+8. The writeback line buffer is free after the tail.
     - As for a miss, with the poison bit set in the head.

A writeback miss goes around the slice to memory and is not allocated. A
writeback is a whole line, so allocating it would need no memory read, but it
would need a victim and possibly a victim writeback, and it would hold a way
pending for a line that its core has just given up. Going around keeps every
victim choice in the read path, where a response line buffer is already
claimed, and it never parks a writeback for lack of a way. The cost is a
memory read if the line is read again.

A writeback with the poison bit set goes around the slice in the same way,
on a hit as well as on a miss, and its memory writeback carries the poison
bit. On a hit its tag write invalidates the way, so the line's stale copy,
clean or dirty, is dropped and the next read of the line misses. That read
is served from memory, which returns the line with the poison bit set until
a clean writeback replaces it.

Scrub
~~~~~

A scrub of (set, way) takes four operations through the pipeline. Cycle s is
the cycle in which the scrub issues.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - scrub
   * - s
     - Issue, claiming a response line buffer. ``scrub_ready`` is high.
   * - s+2
     - ``READ_SCRUB`` of the line. Scrub job handed to the NI.
   * - s+3
     - Line into the buffer. The segment checker sees it with kind
       ``READ_SCRUB`` and neither counts, records nor queues anything.
   * - s+4 to s+7
     - The NI corrects segments 0 to 3, one per cycle. The segment checker
       classifies the reread in s+5, and in s+6 it raises
       ``scrub_uncorrectable`` for one cycle if any codeword is
       uncorrectable, which cancels the rewrite and the verify read.
   * - s+8
     - ``scrub_corrected``. The rewrite issues.
   * - s+10
     - Data write of the corrected line from the buffer, ``line_release``.
   * - s+11
     - The verify read issues.
   * - s+13
     - ``READ_VERIFY``. The segment checker logs any error of this read as a
       hard error.

A scrub reads no tag and does not check that the way still holds the same
line. A data write to the scrubbed way (a writeback hit or a refill) that
lands before the reread is scrubbed with the way. A clean line is rewritten
unchanged and verifies clean, and a line with correctable words is corrected
and rewritten like any scrub. A line with an uncorrectable word cancels the
rewrite and the verify read. The cancelled rewrite writes nothing and
releases its buffer, and nothing is logged or counted for the reread, so the
line keeps its error and its next read reports it. A rewrite over a newer
write would lose that write, so any data write to the scrubbed way after the
reread cancels the rest of the scrub in the same way. The rewrite and the
verify read check this in stage 1, where they must also count a write to the
same way that is in stage 2 in that cycle. The newer write replaced the whole
line, so the error is gone with it.

Post-reset sweep
~~~~~~~~~~~~~~~~

The sweep starts in the first cycle in which ``reset_n`` is high (cycle 0).
In cycle n, for n from 0 to 255, the tag pipeline writes the zero word into set
n of all four tag macros and clears the seven pseudo-LRU bits of set n. The
zero word is a valid codeword of an invalid, clean line. The first operation
can issue in cycle 256, so the sweep takes exactly 256 cycles. Until then
``request_ready``, ``refill_ready`` and ``scrub_ready`` stay low.

During the sweep the NI still moves a writeback into the free writeback line
buffer, which returns the credits of its five flits, and offers it after the
sweep. Collection depends only on the line buffer being free, and the
writeback cannot issue before the sweep ends, so it never meets an unswept
tag. A refill would be collected the same way. Reads, and any VC0 packet
behind a collected writeback, wait in the VC0 eject FIFO without returning
their credits, and the router holds further VC0 flits at the local port.

Cycle 0 of the sweep is also the first cycle in which the links take flits.
At the tile's pins it is the second cycle after ``rst_n`` rises: if ``rst_n``
is first sampled high at a clock edge, ``reset_sync`` releases ``reset_n`` at
the next edge, and cycle 0 begins there.

Miss timeout
~~~~~~~~~~~~

Every miss entry counts the cycles since its allocation while it is in
``SEND`` or ``WAIT``. When ``timeout_enable`` is set and the count is at least
``miss_timeout``, the entry retires at the end of that cycle: it goes to
``POISON``, its way is no longer pending, the parked entries of its set are
woken, and ``timeout_valid`` is high for that cycle with ``timeout_address``
set to LA[31:0]. An entry in ``WAIT`` retires only once the head of its memory
read has been written into a local queue, so an evict job that waits at the
injector holds back the timeout of its miss. A ``POISON`` entry then offers a
poisoned response on the send port: the requester's head with the poison bit
set and four zero segments. The head is written in the cycle after the
injector takes that send. At the end of the cycle of the take, an entry that
timed out in ``WAIT`` goes to ``SETTLE`` (below), and any other is free. A
write of the miss queue in stage 1 in the same cycle wins over the timeout,
so a refill decided in that cycle is taken, and so does a send of the same
entry, whose memory read then goes out.

An entry fixes the transaction id of its memory read at the send for a clean
victim and at the evict job for a dirty victim, and not at allocation. Its
5-bit generation then advances by one, and the id is {generation, entry} with
the advanced generation.

A miss that times out in ``WAIT`` leaves its memory read owed, because memory
may still answer it later, and the entry must not send that read id again
until the refill has arrived or never can. The entry therefore settles the
read before it is used again:

1. The timeout sets the entry's ``owed`` bit and keeps the owed read's
   generation in ``owed_generation``. The entry goes to ``POISON`` and sends
   its poisoned response as any retired miss does.
2. When the injector takes the poisoned response, the entry goes to
   ``SETTLE`` instead of ``FREE``. It then offers a settle read on the send
   port: a memory read of the same line, with the next generation
   ({generation + 1, index}), addressed to ``sent_node``, the node id to
   which the owed read went. ``sent_node`` is taken from the memory read's
   head as the network interface writes it into a local queue
   (``read_sent``), so the settle read goes to that node even after
   ``MEMORY_NODE_LOW`` or ``MEMORY_NODE_HIGH`` has changed.
3. The entry stays in ``SETTLE``, out of use, until no read that it sent
   can still be answered. The refills of its reads match no entry and are
   dropped as late refills. The node serves the slice's reads in order and
   VC1 keeps the order between two nodes, so the refill of any read of the
   entry shows that every read that the entry sent before that one has been
   answered or lost. ``owed_generation`` holds the oldest generation that
   may still be answered, and ``generation`` the last one sent. A late
   refill of the entry while a settle read is outstanding acts by its
   generation, as the table below gives, at the end of the cycle in which
   it reaches stage 1. A late refill at any other time changes nothing.
4. With ``timeout_enable`` set, a settle read whose refill has not come
   ``miss_timeout`` cycles after the injector took it, or after the last
   late refill of any entry, whichever is later, is given up, and the
   entry offers a new settle read with the next generation. The count
   restarts one cycle after each late refill, because refills arrive in
   order and a late refill shows that earlier reads are still being
   answered. A new settle read would only lengthen the queue of refills
   ahead of the outstanding one. If the next
   generation equals ``owed_generation``, every generation may still be
   answered, so the entry sets ``settle_repeat`` and sends the given-up
   read again with its own generation, after every later timeout too. The
   first refill of that generation shows every other generation answered
   or lost. ``owed_generation`` then takes that generation, ``owed_shared``
   is set because further copies of it may still be answered, and the
   entry offers a settle read with the next generation at once. A settle read
   makes no record and no response.

.. list-table:: Late refill of an entry with a settle read outstanding
   :header-rows: 1
   :widths: 40 60

   * - generation of the refill
     - effect
   * - ``generation``, ``settle_repeat`` clear
     - The entry becomes ``FREE``. This read was sent once, after every
       other read of the entry.
   * - ``generation``, ``settle_repeat`` set
     - ``owed_generation`` takes ``generation``, ``owed_shared`` is set,
       ``settle_repeat`` is cleared, and the outstanding read is given up.
   * - ``owed_generation`` with ``owed_shared`` set
     - None.
   * - from ``owed_generation`` up to ``generation - 1``, modulo 32
     - ``owed_generation`` takes the refill's generation + 1, and
       ``owed_shared`` is cleared.
   * - any other
     - None.

Late refills come only from settle reads and from timed-out reads, and no
settling entry gives a settle read up while they keep coming, so they end. An entry in
``SETTLE`` whose node answers again within ``miss_timeout`` therefore
returns to use at most ``miss_timeout`` cycles and two round trips after
the last late refill of the slice, whatever refills were lost before. With
``timeout_enable`` clear, an entry waits for the refill of its last settle
read without limit.

A refill that arrives while its entry is in ``POISON`` or ``SETTLE`` is
therefore never accepted, and no memory read of a miss is sent with an id
that an earlier read can still answer, so a refill is accepted only by the
read that it answers. Only a repeated settle read shares its id with an
outstanding read, and its refill is never taken as data. A refill whose head cannot be corrected is dropped as fatal
before it reaches the tag pipeline, and its miss gets one poisoned response.
The entry's settle read then frees it one round trip later, whatever node the
slice's later reads go to. An entry in ``SETTLE`` is not pending and does not
make its line busy, so other requests for its set and line go on. The main
reset clears ``owed``, ``settle_wait`` and ``settle_repeat`` and returns
every entry to ``FREE``, since the memory controllers drop their outstanding transactions
with it.

Miss queue
----------

The miss queue has 8 entries. Each entry holds one request that could not be
finished in its first pass, either a miss waiting for memory or a request
parked behind one.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - field
     - bits
     - meaning
   * - ``state``
     - 3
     - ``FREE`` 0, ``SEND`` 1, ``WAIT`` 2, ``READY`` 3, ``PARKED`` 4,
       ``POISON`` 5, ``ISSUED`` 6, ``SETTLE`` 7
   * - ``miss``
     - 1
     - The entry owns a victim way and a memory read.
   * - ``writeback``
     - 1
     - The request is a writeback. Its line stays in the writeback line
       buffer.
   * - ``set``, ``tag``
     - 8, 38
     - Line address of the request.
   * - ``way``
     - 3
     - Victim way of a miss.
   * - ``source``, ``txn``, ``class``
     - 8, 8, 4
     - Requester, its transaction id and its class.
   * - ``generation``
     - 5
     - Memory reads sent from this entry, modulo 32. Reset to 0.
   * - ``count``
     - 16
     - Cycles since allocation while in ``SEND`` or ``WAIT``, and since the
       settle read was taken or the last late refill, whichever is later,
       while one is outstanding, saturating.
   * - ``sent``, ``sent_node``
     - 1, 8
     - The head of the entry's memory read has been written into a local
       queue (kept in ``WAIT`` only), and the destination node of the last
       memory read head of the entry.
   * - ``owed``
     - 1
     - The entry's memory read timed out in ``WAIT`` and is not settled.
       Reset to 0.
   * - ``owed_generation``
     - 5
     - Oldest generation of the entry that may still be answered in
       ``SETTLE``, from the owed read's generation on.
   * - ``owed_shared``
     - 1
     - The generation in ``owed_generation`` may still be answered by
       further copies of a repeated settle read.
   * - ``settle_wait``
     - 1
     - A settle read of the entry is outstanding. Reset to 0.
   * - ``settle_repeat``
     - 1
     - Every generation may still be answered, so settle reads repeat the
       current generation. Reset to 0.
   * - age
     - 7
     - One bit for every other entry, set when that entry is older.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 14 86

   * - state
     - meaning
   * - ``SEND``
     - Miss whose memory read the NI has not taken yet. The way is pending.
   * - ``WAIT``
     - Miss waiting for its refill. The way is pending.
   * - ``READY``
     - Wants a replay. A miss is ``READY`` after its refill is written, a
       parked entry after it is woken.
   * - ``PARKED``
     - Waits for an event of its set.
   * - ``POISON``
     - Retired miss whose poisoned response has not been sent.
   * - ``ISSUED``
     - Its replay is in the pipeline. Stage 1 writes its next state.
   * - ``SETTLE``
     - Timed-out miss whose owed read is being settled (see `Miss
       timeout`_). It offers a settle read and waits for its refill. Its way
       is not pending and its line is not busy.

Pending ways are not stored. ``pending_ways`` is decoded from the entries in
``SEND`` or ``WAIT`` whose set matches, so a way becomes pending at victim
choice and stops being pending when its refill is written, or when its miss
retires. Victim choice takes pseudo-LRU over the ways that are neither pending
nor masked by ``way_mask``. ``way_mask`` is all ones in the base revision.

The miss queue is full when no entry is ``FREE``, and an entry in ``SETTLE``
counts as in use. New requests then stop issuing, the NI stops taking VC0
packets off its eject FIFO, and VC0 backs up at the local port. Replays,
refills, sends and scrubs go on, so every entry can still finish.

A parked entry becomes ``READY`` at the end of any cycle in which an entry of
the same set is freed by stage 1, becomes ``READY`` from ``WAIT`` (its refill
was written), retires, or has its poisoned response taken. No entry waits for
an entry in ``SETTLE``, so its return to ``FREE`` wakes nothing. The miss
queue offers one replay at a time: the entry that the repair hold waits for,
then the oldest ``READY`` miss, and otherwise the oldest ``READY`` entry.
When the replay issues (``replay_take``), the entry goes to ``ISSUED``.

An entry of a set whose ways are all pending or masked can wait only for a
miss of that set, and with ``way_mask`` all ones there always is one. A zero
mask would leave a request with nothing to wait for, and the class-of-service
revision must define it.

Pseudo-LRU
~~~~~~~~~~

Each set has a binary tree of 7 bits. Bit 0 chooses between ways 0 to 3 (0) and
4 to 7 (1), bits 1 and 2 choose a pair within each half, and bits 3 to 6
choose a way within each pair. Victim choice walks from the root and follows
each bit unless the side it points to has no eligible way. A touch of way w
sets the three bits on its path to point away from w. Lookups touch the hit
way or the victim, and refills do not touch. After the sweep every bit is 0,
so the first victim of a set is way 0 and eight misses in a row fill all eight
ways.

Same-line ordering
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - rule
   * - read or writeback to a line with a miss outstanding
     - ``line_busy`` matches the miss entry, and the request parks. It is
       woken when the refill is written and replays after the miss entry's
       own re-read.
   * - request to the victim line of a pending miss
     - It hits a pending way and parks until that miss's refill is written.
       A writeback to the victim is therefore never written into data that
       the refill is about to replace.
   * - requests to a line with an older parked request
     - ``line_busy`` matches every older entry that is not ``FREE`` or
       ``POISON``, so requests to one line replay in arrival order.
   * - read behind a writeback to the same line on VC0
     - The NI offers VC0 packets in arrival order, so the writeback issues
       first and the read either hits the written line, parks behind it, or
       follows its forward to memory.
   * - refill against a newer writeback
     - A writeback that arrives while the miss is outstanding parks and is
       written after the refill. The refill is never written over it.
   * - memory read behind the writeback of the same victim
     - The evict job writes the memory writeback and the memory read into one
       queue, the writeback first.
   * - memory read behind a forward of the same line
     - The injector starts a pending forward before any other job, and memory
       packets keep their order through the local queues (see
       `Network interface`_).
   * - read behind a poisoned writeback of the same line
     - A read issued in the cycle after the writeback takes the cleared
       slot through the bypass of `Tag read-modify-write`_, nothing issues
       in the cycle of the tag write, and later reads find the slot
       invalid, so every read behind the writeback misses. Its memory read
       follows the poisoned forward, as in the row above, and the memory
       controller returns the line poisoned.
   * - two misses to one line one cycle apart
     - The first allocates at the end of its stage 1, so the second sees it in
       ``line_busy`` and parks.
   * - scrub racing a write
     - A data write to the scrubbed way after the reread cancels the rest of
       the scrub. A line written before the reread is scrubbed, and the
       scrub is cancelled if the line cannot be corrected.
   * - refilled line chosen as a victim before its re-read
     - Not possible without a tag error. No read issues while the refill is
       in stage 1, nothing issues during its tag write, and the refilled miss
       is the first replay offered. Every operation that can choose a victim
       is a read, so the re-read passes stage 1 before any other victim
       choice in the set. Only the held replay of a repair is offered ahead
       of it, and if that read misses in the same set and takes the refilled
       way, the re-read misses and fetches the line again.

Tag read-modify-write
---------------------

The tag macros have no write mask. A tag write (refill, writeback hit on a
clean line, poisoned writeback hit, repair) rewrites a whole macro word, both
ways, from the word that its own operation read in stage 0, with its change
applied in stage 1. The word is written in stage 2, two cycles after the
read. Only these rules cover
the gap:

#. A tag write in stage 2 uses the macro port, so nothing issues in that cycle.
#. The operation issued in the cycle after a tag-writing operation reads the
   macros before the write. In its stage 1, if its set equals the writer's set,
   it takes the writer's word for the macro that the writer writes, in place of
   the macro output. Apart from the repair hold of `Repair and replay`_, this
   is the only bypass.
#. An operation issued two or more cycles after a writer reads the macros after
   the write, since rule 1 leaves the cycle of the write empty.

Pseudo-LRU and the miss queue are read and written in stage 1, so no lookup
ever meets a write of them in flight and they need no stall or bypass. The
data bank is read and written in stage 2 only, in operation order, so a read
that follows a write of the same line sees the new data.

Network interface
-----------------

Receive
~~~~~~~

The NI has one eject FIFO of ``EJECT_DEPTH`` flits for each VC. It returns one
``eject_credit`` pulse for each flit that it removes, in the cycle it removes
it. A flit that arrives while its FIFO is empty is visible at the FIFO output
in its arrival cycle, unless it is a head with a non-zero syndrome, so that a
clean read head reaches the tag pipeline in cycle 3.

Every head is checked as two (72,64) codewords in the cycle in which it is on
the eject port, and it is written into its FIFO corrected. The decisions of
the arrival cycle (offer, move into a line buffer, drop) are taken from the
raw bits of a head whose syndromes are zero, which are then correct, and a
head with an error is handled from the FIFO in the next cycle. This keeps the
decoders and the correction multiplexer off the path from the eject register
to the tag macro address. Only the zero test of the syndromes still gates
``request_valid``, ``eject_credit`` and the moves into the line buffers.

A single-bit error in either word is corrected and reported with
``head_error_valid`` high and ``head_error_fatal`` low. A head with an
uncorrectable word is dropped together with the rest of its packet, up to its
tail or the next head, and is reported with ``head_error_fatal`` high. A
malformed packet is dropped and reported the same way, with a syndrome of 0
when its head has no bit error. A packet is malformed when its type does not
belong on its VC (anything but a read request or writeback on VC0, anything
but a refill on VC1), or when the tail bit of its head does not fit its type:
a read head must carry the tail, and a writeback or refill head must not.
Without the length check a read head without its tail would claim the next
packet's flits, and a writeback or refill head with its tail would leave the
collection of its line waiting for segments that never come.
``head_error_address`` is LA[31:0] of the corrected head, or of the head as
received when it cannot be corrected, and ``head_error_syndrome`` is the
syndrome of the first failing word. Data segments are never decoded or
re-encoded.

A head that reaches the front of its FIFO while a writeback or refill line is
being collected abandons that partial line, which is neither offered nor
logged, and is handled in the next cycle. A segment that arrives outside a
packet is discarded. Both keep the VC moving when a sender breaks the packet
format.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - packet
     - handling
   * - read request
     - Offered on ``request_*`` and removed when ``request_ready`` is high.
   * - writeback
     - Waits at the front of the VC0 FIFO until the writeback line buffer is
       free, during the post-reset sweep too. The head and four segments are
       then moved into the buffer, the line is shown to the segment checker
       (``line_kind`` = ``LINE_WRITEBACK``) and the writeback is offered.
       The head's poison bit stays with the buffer (``writeback_poison``). The
       VC0 packet behind it is offered only after the writeback has issued.
   * - refill
     - Waits until the refill line buffer is free, then moves in the same way
       and is offered on ``refill_*`` (``line_kind`` = ``LINE_REFILL``).

The writeback line buffer is freed by ``line_release`` (after a hit's data
write) or by the NI after the tail of a forward. It stays occupied while its
writeback is parked. The refill line buffer is freed by ``line_release``. If
a writeback and a refill complete in the same cycle, the refill is shown to
the segment checker first and the writeback one cycle later.

Transmit
~~~~~~~~

The injector writes one packet at a time, one flit a cycle, into one of the two
local VC1 queues, and writes a flit only when ``inject_free`` shows room in
that queue. The router ignores a write into a full queue. The NI relies on
``inject_free`` counting every write up to the previous cycle. A packet is
written whole into one queue, with nothing of any other packet between its head
and its tail.

At the start of each packet the injector chooses, in this order:

#. a forward job, if one is pending;
#. otherwise the oldest buffer job (response or evict, in the order the jobs
   were handed over) or the send that the miss queue offers, alternating
   between the two when both wait.

A job handed over in a cycle can be chosen in that cycle, and its head is
written in the next. The injector takes a send only while it is idle, so that
``send_ready`` comes from flops and the miss queue alone and does not depend
on the end of the packet being written. The send's head is built into the
head register when it is taken and written from there in the next cycle. When
a packet ends on the send's turn, the injector therefore stays idle for one
cycle before the send's head.

The queue for a packet is chosen at its head. A memory read or memory
writeback goes into the queue of the previous memory packet if that queue is
not empty (``inject_free`` below ``BUFFER_DEPTH``), and otherwise into the
queue other than the one used by the previous packet. A response always goes
into the queue other than the previous packet's. An evict job writes its
memory read directly after its memory writeback. All memory packets that are
in the local queues are therefore in one queue, and they reach each memory
controller in the order they were written. Responses alternate, so a response
that waits for credits on one link does not hold up the next one to another
link.

.. list-table:: Head flits built by the NI
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - packet
     - destination
     - type
     - txn
     - LA
     - poison
   * - read response
     - requester
     - ``TYPE_RESPONSE``
     - request's
     - request's
     - 0
   * - poisoned response
     - requester
     - ``TYPE_RESPONSE``
     - request's
     - request's
     - 1
   * - memory read
     - memory node
     - ``TYPE_MEMORY_READ``
     - {generation, entry}
     - missing line
     - 0
   * - memory writeback
     - memory node
     - ``TYPE_MEMORY_WRITEBACK``
     - 0
     - written line
     - the writeback's for a forward, 0 for an evict

The destination is written into all three copies (``HEAD_DEST0_LSB``,
``HEAD_DEST1_LSB``, ``HEAD_DEST2_LSB``). The source is {``node_y``,
``node_x``}, the class field is 0, and every other bit of the 128 is 0. The
two check bytes are computed with ``word_check``. A data segment is sent as it
came from the line buffer. The memory node is byte i of ``memory_node``, where
i is LA[``memory_select`` + 2 : ``memory_select``], and LA bits above 45 read
as 0. A settle read goes to ``send_node`` instead, the node of its entry's
timed-out read (see `Miss timeout`_). ``memory_select`` and ``memory_node``
must be changed only while the slice has no miss outstanding. A miss that
has timed out does not count, even while its entry settles its read.

Response line buffers
~~~~~~~~~~~~~~~~~~~~~

There are two response line buffers of 576 bits. A buffer is free when it
holds no job. A data read launches in stage 2 only into a buffer that its
operation claimed at issue (the lowest free buffer not already claimed), and
the buffer is loaded from ``read_line`` in stage 3 through a 2:1 multiplexer
whose other input is the scrub correction and whose select comes from flops.
``buffer_free`` goes low in the cycle after the
job is handed over and high again in the cycle after the job's last flit is
written, or after the ``line_release`` of a scrub. A response job can start
its head in the cycle after it is handed over, which is the same cycle in
which its data is loaded, because the head needs no data.

For a scrub job the NI corrects the buffer in place, segment s in the cycle
s+1 after the load, with two (72,64) decoders, and then holds
``scrub_corrected`` high until the buffer is released. Each segment is first
taken into a 144-bit register, segment 0 straight from ``read_line`` in the
load cycle and the others from the buffer, and is corrected from that
register in the next cycle. The decoders thus start from a flop and not from
the buffer's segment multiplexer. The cost is a second load on 144 bits of
``read_line`` and the 2:1 multiplexer in front of the buffers.

Resets
------

The NI and tag pipeline are reset by the main reset only. While ``reset_n`` is
low they hold every control flop in its reset state: no miss entry, no job, no
line buffer occupied, FIFOs empty, and ``eject_credit`` and ``inject_valid``
low. Everything that was in flight in them is lost, which is why the main
reset is applied to every tile of the mesh together. After ``reset_n`` rises
the sweep runs for 256 cycles, and then the slice accepts requests. A
writeback can be collected during the sweep (see `Post-reset sweep`_). The
configuration registers are reset by the main reset too, so the slice restarts
with their reset values.

A reset of the register port alone (``cfg_rst_n``) does not reach these units.
The configuration outputs of ``cfg_registers`` keep their values, and traffic
goes on.

Timing at 1.0 GHz
-----------------

A cycle leaves 970 ps after the 30 ps setup uncertainty. The macros' liberty
models give 218 ps from clock to read data and 50 ps setup on every input.
The long paths, and how each is kept inside one cycle, are these.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - path
     - how it fits
   * - tag read, compare and SEC-DED (stage 1)
     - The compare uses the raw tags. The eight syndromes are only ORed into
       one "repair" signal that runs beside the compare, so correction is off
       the decision path and feeds only the repair write register. The bypass
       of rule 2 and the repair hold share one 2:1 mux level in front of
       both, whose select and other input come from flops. The path is macro
       output, bypass, 39-bit compare or 51-bit syndrome, decision, and the
       stage-2, miss queue and pseudo-LRU registers. The miss queue searches
       a register of its own that holds a copy of the lookup address, so its
       eight line compares do not load the stage-1 address register, and
       the wait counts do not depend on the decision.
   * - victim choice (stage 1)
     - It uses pseudo-LRU, pending ways and the mask only, never the tag
       data, so it starts from the stage-1 set register and runs beside the
       macro read. Only the final 8:1 selection of the victim's dirty bit and
       tag meets the macro output.
   * - macro read through the bank read mux (stage 3)
     - ``read_line`` goes into the response line buffers through one 2:1
       multiplexer whose select comes from flops, and the load enable comes
       from a flop. The segment checker registers the same bus, the scrub
       correction register takes its first 144 bits, and nothing else loads
       it.
   * - issue to pseudo-LRU row (stage 0)
     - Both candidate sets are decoded before the issue choice, so the late
       replay issue drives one 2:1 select per row instead of eight set lines
       into 256 decoders.
   * - position straps
     - ``node_x`` and ``node_y`` are registered at the top in every cycle, so
       the route computation of each input and the source field of the NI's
       heads start from flops and not from pins with a 350 ps input budget.
   * - head check to tag address (stage 0)
     - Eject register, two (72,64) syndromes and their zero test,
       ``request_valid``, issue arbiter, macro enable. The macro address takes
       the raw set bits through the FIFO output multiplexer, and correction
       lies off the path (see `Receive`_). The other arbiter inputs come from
       flops.
   * - injection (cycles 6 to 10)
     - Head fields come from the head register, which is loaded when a packet
       is chosen, so only the two check-byte encoders lie between flops and
       ``inject_flit``. Segments come from a line buffer through the flit
       multiplexer.

These are design estimates from the structure and the macro models. The
syntheses of the units at the slow corner, without wires, estimate that
``request_valid`` settles about 720 ps into the cycle and that the NI's worst
register-to-register path with RVT cells, a buffer chain, misses by about
88 ps. The router's allocator loop meets the cycle by 6.5 ps with RVT cells
after sizing, and by 148 ps with LVT cells. A placement of the network
interface and tag pipeline as one block, without SLVT cells, gives a worst
slack of -95 ps. Its worst paths run from a tag macro through the syndromes
and the repair signal into the miss queue state, and from the miss queue's
send choice through the memory node lookup into the injector's head
register.

Model checking
--------------

Two Murphi models check the rules of this chapter before the RTL is written.
You run them with ``make model``, which generates a checker for each with
Rumur, compiles it with ``cc -O2 -mcx16`` and runs it with three threads.
Each configuration below finished inside five minutes, and the times include
the liveness proof. The pipeline runs were timed on two threads and the
message model runs on three, on a loaded host. Lines are a scalarset in the
pipeline model, and every field of a free entry, an empty channel slot or an
idle register is undefined, so that states differ only in what matters.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 10

   * - run
     - configuration
     - states
     - time
   * - ``messages``
     - 2 lines, one at each of 2 memory nodes, one 1-way set, 2 miss
       entries, 2 reads outstanding, one node change, no timeout
     - 375,482
     - 5 s
   * - ``messages_timeout``
     - as ``messages``, misses may time out, 1 read outstanding, no node
       change, a settle read given up only once no read of its entry is on
       its way
     - 7,894,218
     - 216 s
   * - ``messages_loss``
     - as ``messages_timeout``, any refill may be lost, both lines at node
       A, 1 entry owing a read at a time unless a refill was lost
     - 9,026,744
     - 185 s
   * - ``messages_move``
     - as ``messages``, misses may time out, both lines at node A until the
       node change, 1 read outstanding, 1 entry owing a read at a time, a
       settle read given up only once no read of its entry is on its way
     - 8,356,852
     - 172 s
   * - ``messages_settle``
     - as ``messages``, misses may time out, any refill may be lost, 1 miss
       entry, 3 generations, a settle read given up at any time
     - 6,664,656
     - 159 s
   * - ``pipeline``
     - 3 lines, one 2-way set, 2 miss entries, 3 reads outstanding, one
       per line, no scrub
     - 2,408,833
     - 57 s
   * - ``pipeline_shared``
     - 2 lines, 2 reads of one line at a time, 2 scrubs, uncorrectable
       lines
     - 3,133,624
     - 47 s
   * - ``pipeline_scrub``
     - 3 lines, 1 read outstanding, 1 scrub
     - 5,715,664
     - 117 s

Message model
~~~~~~~~~~~~~

The message model has one core, one slice and two memory nodes, A and B. The
core reads a line, may modify it, and writes it back or drops it, with up to
two reads outstanding. The slice handles one message at a time as the tag
pipeline decides it, with its tag, miss queue, response line buffers,
writeback line buffer, injector and the two local VC1 queues, from which the
router may send either queue's front packet first. The channels between the
core and the slice hold two messages. Each node has a channel of one message
in each direction and serves its packets in order, a memory read only while
its refill channel has room. Every channel keeps its order. A refill is taken
in every state, from either node. A message that its receiver does not expect
is an error: a response that the core did not ask for, a packet of the wrong
type, or a refill that matches no waiting miss and answers neither a late
read nor a settle read.

Line 0 is at node A and line 1 at node B, except in ``messages_loss`` and
``messages_move``, which start with both lines at node A. The injector sends a
memory packet to the node that its line is at when the packet is written, and
a settle read to the node of its entry's owed read. A write of the node
registers moves every line to the other node, and the old node keeps its copy
for the reads still addressed to it.

With timeouts, a miss in ``SEND`` may time out, and a miss in ``WAIT`` once
its memory read has entered a local queue. A miss that times out in ``WAIT``
owes its read, and every read of its entry that is still on its way is marked
late. The mark exists only in the model, for the checks below. After its
poisoned response the entry is in ``SETTLE`` and sends settle reads to the
node of the owed read. It keeps ``owed_generation``, ``owed_shared`` and
``settle_repeat`` as the miss queue does, and a refill of its reads acts as
the table in `Miss timeout`_ gives. A settle read may be given up, and the
entry then sends the next generation, or the same generation again when the
next one is the oldest that may still be answered. In ``messages_loss`` and
``messages_settle`` any refill may be dropped on its way, as a refill with an
uncorrectable head is, the refill of the last settle read included.

It checks that every read response carries the latest value of its line, that
a refill is taken only by the read that it answers, that a settling entry is
freed only by the refill of the last read that it sent, which must be a
settle read, and that every read of a settling entry still on its way has a
generation from ``owed_generation`` up to the last one sent. It checks that
no read takes a new generation while a refill with that id can still arrive,
since only a repeated settle read may share its id, and that an entry has
reads on their way only while it waits for its one read or owes one. The last
read that an entry sent is marked in the model only, for these checks. It also
checks that no line is allocated twice, that a clean line in the slice equals
memory at its node or has a memory writeback on its way, that no state is
stuck (Rumur's stuttering check), and, as liveness properties, that from every
state all reads can still be answered and every settling entry can still be
freed.

It leaves out cycle timing, flits and credits, tag errors and the head errors
other than a lost refill, poisoned refills and writebacks, scrubs, more than
one set, the class mask, and other slices. Timeouts and the giving up of a
settle read come at any time rather than after ``miss_timeout`` cycles, and
the injector may take any entry that can send, not only the oldest. A late
refill and the giving up of a settle read of one entry are separate steps,
although the miss queue can do both in one cycle. With one slice the model
cannot reach the deadlock between two slices that an unconditional refill sink
prevents, and making the refill wait for a response line buffer does not fail
at this size.

The node registers change at most once per run (``MOVE_LIMIT``), and only
while no entry is in ``SEND``, ``WAIT`` or ``POISON``, although `Transmit`_
also allows a change while a timed-out miss waits to send its poisoned
response. The change assumes that no memory writeback is on its way and that
memory moves each line's data with the line. Except in ``messages_settle``
the generation has two values, the smallest number at which an entry's first
read after its settle reads reuses the owed id. The first settle read then
fills the range, so a settle read given up before the owed refill has arrived
is sent again with its own generation.

With two entries, settle reads given up at any time make the runs too long. In
``messages_timeout``, ``messages_loss`` and ``messages_move`` a settle read is
therefore given up only once no read of its entry is on its way
(``SETTLE_LIMIT`` = 1), that is, once its refill was lost, so the runs without
loss give none up. A slow node, whose refills arrive after the settle read was
given up, is checked with one entry only, in ``messages_settle``, where a
settle read may be given up at any time and sent again as often as the
channels hold. ``messages_loss`` also keeps both lines at one node and one
read outstanding, because with either at its ``messages`` value it grew past
18 million states.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model runs the tag pipeline one clock at a time: stage 0 issue in
the priority order of `Issue`_, stage 1 with the miss queue, pending ways,
pseudo-LRU and the tag word, stage 2 with the tag write and the data bank, the
response line buffers with their claims, the writeback and refill line buffers,
and the scrub steps. It has exactly the stalls and bypass of `Tag
read-modify-write`_, the refill stall of `Issue`_ and the scrub cancel of
`Scrub`_, each behind a constant so that it can be switched off. The two ways
share one macro word, so every tag write rewrites the other way from its read.
Stage 0 decides from the state at the start of the cycle, as the hardware
does. The requesters stand for several cores: a line may be read by more than
one at a time, and only a core that holds it alone modifies and writes it
back. The injector finishes a job at any time but takes buffer jobs in order
and a forward first, and memory serves in order.

It checks the data of every read response, that no line is allocated twice,
that a pending way belongs to one miss, that a clean line equals memory, that
a data read always finds its claimed buffer and a new request its free entry,
that the re-read of a refilled miss always hits, and, as a liveness property,
that all reads can always still be answered. The clock rule is enabled in
every state, so the liveness property is the deadlock check.

It leaves out miss timeouts and poisoned refills (the message model has them),
poisoned writebacks, tag and head errors and the repair path. Data errors
are whole lines only: with ``UNCORRECTABLE_LINES`` a writeback or refill may
bring an uncorrectable word, which is stored as received, and a scrub reread
of it cancels the rewrite and verify in the same step, so the model does not
check that the s+6 flag comes before the rewrite's decision. It checks that a
verify read never finds an uncorrectable word. It also leaves out the class mask, the local VC1 queues and flit
timing, the post-reset sweep (it starts from the swept state), and the 8-way
tree (one pseudo-LRU bit for two ways). The full configuration with two reads
of one line at a time ran past five minutes with its liveness proof, so that
case runs with two lines in ``pipeline_shared``, and scrubs run with one read
outstanding in ``pipeline_scrub``.

Counterexamples
~~~~~~~~~~~~~~~

Each fault below was found by a model run on the design as it then stood. The
design was changed, and the run now passes.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - id
     - counterexample
     - change
   * - M1
     - A core writes back line 0 and reads it at once. The NI had moved the
       writeback into its line buffer, and the read behind it reached the tag
       pipeline first and returned the old data.
     - The NI offers VC0 packets in arrival order. A read behind a writeback
       is offered only after the writeback has issued.
   * - M2
     - A miss timed out after its memory read was sent. The entry was reused
       twice, once without sending a read, and the generation advanced at each
       allocation, so it wrapped. The late refill matched the newest miss of
       the same line and was written before that miss's own read was sent.
     - The generation advances when a read's transaction id is fixed, not at
       allocation.
   * - M4
     - Two reads of one entry timed out, lines 0 and 1, with their refills
       waiting in the channel. A new read of line 0 took the late refill of
       the first, which was harmless. Line 0 was then modified, written back
       and evicted by a read of line 1 whose id took the second late refill.
       The next read of line 0 reused the first id again, took the refill of
       the earlier read of line 0, and kept the old value as a clean line
       while memory held the new one.
     - An entry whose read timed out is not used again until that read is
       settled (`Miss timeout`_). A refill is checked to be taken only by the
       read that it answers.
   * - M3
     - A miss with a dirty victim timed out before its evict job was sent.
       The victim line was written again, evicted again, and the second evict
       job was sent first. The older memory writeback then overwrote the newer
       one in memory.
     - Buffer jobs are injected in the order they were handed over.
   * - P1
     - A scrub rewrite was in stage 1 while a writeback hit to the same way
       wrote its data in stage 2. The cancel flag was set at the end of that
       cycle, after the rewrite had been decided, and the rewrite wrote the old
       line over the writeback.
     - The rewrite and the verify read also count a data write to their way
       that is in stage 2 in the same cycle.
   * - P2
     - A miss allocated way 0 while a scrub of way 0 was queued. Its refill
       brought an uncorrectable word and was written before the scrub's
       reread, and the rewrite put the word back unchanged, so the verify
       read found it.
     - A scrub reread with an uncorrectable word cancels the rewrite and
       verify.
   * - M5
     - Entry 0 and then entry 1 each lost a refill on the way, and each miss
       timed out, so each entry owed a read until the main reset. Each entry
       then served one more read, which brought its next id round to the
       owed one. No entry could be allocated, the core's next read was never
       taken, and the stuttering check found the deadlock.
     - The entry sends settle reads to the node of its owed read and is
       freed once no read that it sent can still be answered, which the
       refills of reads that left after the owed one show (`Miss
       timeout`_).

One fault was in the model itself. Its first clock rule let stage 0 see the
miss queue changes of stage 1 in the same cycle, which the hardware cannot do,
and with it the refill stall could be removed without any failure. Stage 0 now
decides first, from the state at the start of the cycle.

Rules checked by removal
~~~~~~~~~~~~~~~~~~~~~~~~

Each rule was also switched off in turn to see whether the models need it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - rule removed
     - run
     - result
   * - tag write bypass
     - ``pipeline``
     - A refill's tag write is undone by the writeback hit issued behind it,
       and the re-read of the refilled miss misses.
   * - no issue during a tag write
     - ``pipeline``
     - Same failure as above.
   * - no read issue with a refill in stage 1
     - ``pipeline``
     - A new read chooses the refilled way as its victim before the re-read.
   * - scrub cancel in stage 1 for a stage-2 write
     - ``pipeline_scrub``
     - Stale read data (P1).
   * - ``line_busy``
     - ``pipeline_shared``
     - Two reads of one line both allocate.
   * - pending ways excluded from victim choice
     - ``pipeline``
     - Two misses own one way.
   * - hit on a pending way parks
     - ``pipeline``
     - A writeback to the victim is lost under the refill.
   * - buffer claims counted at issue
     - ``pipeline``
     - A data read launches with no free response line buffer.
   * - stage-1 new request counted as taking an entry
     - ``pipeline``
     - A new request reaches stage 1 with no free entry.
   * - memory packets follow the previous one's queue
     - ``messages``
     - A memory read of line 0 overtakes the forward of line 0 through the
       other local queue.
   * - forward before other jobs
     - ``messages``
     - Same reordering from the injector.
   * - VC0 arrival order in the NI
     - ``messages``
     - M1.
   * - buffer jobs in order
     - ``messages_timeout``, ``messages_loss``
     - Not caught by the model. A miss times out only after its evict job
       is in a local queue, so two evict jobs never wait at once at this
       size.
   * - generation at the read
     - ``messages_timeout``, ``messages_loss``
     - Not caught by the model. An entry that owes a read is not used again
       until the read is settled, so no late refill meets a newer miss of
       that entry.
   * - settle read before the entry is freed
     - ``messages_timeout``
     - A free entry has a read on its way. With each check removed in turn,
       the entry owes a second read and holds the first, still on its way,
       as answered, and a read id is sent again while a refill with it can
       still arrive.
   * - settle read to the node of the owed read
     - ``messages_move``
     - The settle read goes to the line's new node, and its refill frees the
       entry while the owed read is still on its way to the old node. With
       each check removed in turn, a read id is sent again while a refill
       with it can still arrive, and a refill is taken by a read that it does
       not answer.
   * - settle read, in place of a later read's refill from the node
     - ``messages_loss``, ``messages_move``
     - In ``messages_loss`` the slice deadlocks. In ``messages_move`` a
       refill from the line's new node settles a read owed to the old one, so
       a free entry has a read on its way. Without that check, the entry owes
       a second read and holds the first, still on its way, as answered.
   * - only the refill of the current generation frees the entry
     - ``messages_loss``
     - The late refill of the owed read frees the settling entry. With each
       check removed in turn, a free entry has a read on its way, the entry
       owes a second read and holds the first as answered, and a read id is
       sent again while a refill with it can still arrive.
   * - no freeing while ``settle_repeat`` is set
     - ``messages_settle``, ``messages_loss``
     - In ``messages_settle`` the refill of the first of two settle reads
       with one generation frees the entry while the second is on its way.
       Without that check, a free entry has a read on its way. No failure in
       ``messages_loss``, where a settle read is given up only once no read
       of its entry is on its way.
   * - settle read given up when no generation is free
     - ``messages_settle``, ``messages_loss``
     - The refill of the last settle read is lost and the entry stays in
       ``SETTLE``, so the slice deadlocks, with one entry in
       ``messages_settle`` and both in ``messages_loss``.
   * - a settle read sent again when no generation is free keeps its
       generation
     - ``messages_settle``, ``messages_loss``
     - In ``messages_settle`` a settle read is sent with the owed read's id
       while the owed refill can still arrive. No failure in
       ``messages_loss``, for the reason above.
   * - a refill of the oldest generation changes nothing while
       ``owed_shared`` is set
     - ``messages_settle``, ``messages_loss``
     - In ``messages_settle`` a settle read is sent three times with one
       generation. The refill of the first sets ``owed_shared``, and that of
       the second moves ``owed_generation`` past the generation while the
       third is still on its way. Without that check, a read id is sent
       again while a refill with it can still arrive. No failure in
       ``messages_loss``, for the reason above.
   * - refills of earlier reads move ``owed_generation``
     - ``messages_settle``, ``messages_loss``
     - No failure. The entry is still freed, through ``settle_repeat`` once
       the range fills.
   * - scrub cancel on an uncorrectable reread
     - ``pipeline_shared``
     - A verify read finds an uncorrectable word (P2).
   * - parked entries in ``line_busy``
     - both
     - No failure at these sizes. It is kept so that requests to one line
       replay in arrival order when several requesters park on it.
   * - refilled misses replay first
     - ``pipeline``
     - No failure at this size. It keeps a parked request from evicting a
       refilled line before its re-read, which needs three entries.
   * - refill waits for nothing
     - ``messages_timeout``
     - No failure with one slice. It is kept for the two-slice deadlock.

Decisions
~~~~~~~~~

The models needed these decisions, which the rest of this chapter follows.

* One core with up to two reads outstanding stands for the requesters in the
  message model. Ownership is the core's: it writes back only a line that it
  holds. The pipeline model adds concurrent reads of one line, because
  several cores may read a line that one of them is not modifying.
* A writeback miss goes around the slice (see `Writeback`_).
* The victim keeps its tag until the refill, and a pending way does not serve
  hits, so that the victim needs no state in the tag array.
* The memory controller serves a slice's reads and writebacks in order and
  sinks them without condition, as the integration notes require.
* A late refill is dropped without a log record, since the timeout already
  logged the miss.
* The re-read of a refilled miss is a normal lookup, and the refill stall
  makes it hit.
* Packets are atomic in the message model and jobs finish at any time in the
  pipeline model, so credit timing is covered by nondeterminism rather than
  modelled.

Bench tests from the models and the review
------------------------------------------

Each row is a test of the top-level testbench. Stimulus and outcome are at the
tile's ports, and neighbour models return credits on a tile's own 5-cycle loop
unless the row says otherwise. A row named "design review n" covers finding n
of the design review.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - source
     - stimulus
     - expected outcome
   * - M1
     - A core sends a writeback of line X with new data and, on the next
       cycle, a read of X, once with X resident and clean and once with X
       absent.
     - The read response carries the new data. With X absent, the memory
       writeback of X leaves before the memory read of X.
   * - M2
     - ``MISS_TIMEOUT`` = 64. A read of X misses and its refill is withheld.
       After the poisoned response, X is read again. The first refill is then
       delivered with data A, and the second with data B.
     - A poisoned response and one miss timeout record. The first refill is
       dropped, and the second read's response carries B.
   * - M3
     - ``MISS_TIMEOUT`` = 64 and the memory node's link credits withheld. A
       miss evicts dirty X and times out. X is read, written back with new
       data and evicted again. Credits are then returned.
     - The memory node receives both memory writebacks of X in that order,
       the second with the new data.
   * - P1
     - A single-bit error is forced in line X. X is read (a scrub is queued),
       and a writeback of X is timed so that its data write lands in the cycle
       in which the scrub rewrite is decided. The test repeats with the
       writeback shifted over 8 cycles around that point.
     - A later read of X returns the written-back data. No hard error is
       counted.
   * - tag write bypass
     - A refill into way 2w and a writeback hit to way 2w+1 of the same set,
       issued in consecutive cycles. Way 2w+1 is then evicted.
     - The refilled line is read back from the slice without a memory read,
       and the memory writeback of the other line carries the written data.
   * - refill stall
     - A refill of set S is offered while a read miss of S arrives, with
       pseudo-LRU pointing at the refilled way.
     - The miss response carries the refill data, with one memory read for
       that line.
   * - design review 1, 2
     - Throughput workload of read hits whose responses leave on different
       links. A second run with one link.
     - 5.0 cycles per hit. The single-link run prints its rate, 3/5 of a flit
       per cycle at depth 4.
   * - design review 3
     - Two read hits in consecutive cycles. A hit stream with all output
       credits withheld, then released.
     - Every response carries its own line, heads and segments are contiguous
       in one queue, and no queue is written twice in a cycle.
   * - design review 4
     - All VC1 output credits held at 0 while eight refills arrive.
     - All eight refills are taken off the link (their credits return), and
       the responses leave once credits return.
   * - design review 5
     - In one set: allocate way 4, hit ways 5, 6 and 0, miss again. Then a
       writeback of the victim line while its replacing miss is outstanding.
     - The second miss takes another way. The victim's memory writeback
       carries its old data, the writeback's data reaches memory after it, and
       a later read of the victim line returns the new data.
   * - design review 6
     - Two reads of one absent line one cycle apart, from two cores.
     - One memory read. Both responses carry the refill data.
   * - design review 7
     - A read in the first cycle after reset. Then all 8 ways of one set
       filled and a 9th miss read back.
     - The first read is answered after the 256-cycle sweep. With each
       refill returned before the next miss, the 9th line evicts the first
       line filled: a later read of it goes to memory, and reads of the other
       seven hit.
   * - design review 8
     - Main reset in mid-traffic with the neighbour models reset, and with
       neighbours released a cycle apart. An access in the first cycle after.
     - No flit is lost or duplicated after reset, and the access is served.
   * - design review 9
     - A single flip on each destination, control and credit bit. A double
       flip in a refill head. ``MISS_TIMEOUT`` = 256.
     - Single destination flips route correctly. Control and credit flips
       are logged as link errors. The refill is dropped with a fatal head
       record, and the miss retires poisoned with a timeout record.
   * - design review 10
     - A one-way mask with two misses to one set, and mask 0.
     - Class-of-service revision only.
   * - design review 11
     - Each reset swept in 1 ns steps around a register access. A log read
       while a second error arrives.
     - No acknowledge from the third ``cfg_clk`` edge of the main reset on.
       A write cut off by ``cfg_rst_n`` leaves the old or the new value and
       writes nothing else. The first record stays frozen.
   * - design review 12
     - Read misses to lines whose LA bits from ``MEMORY_SELECT`` take all
       eight values, over all 256 sets.
     - Each memory read goes to the node in ``MEMORY_NODE_LOW`` or
       ``MEMORY_NODE_HIGH`` for its index.
   * - design review 14
     - VC0 stalled at a neighbour while VC1 flows through the same link.
     - VC1 keeps moving, and VC0 never takes VC1's reserved entry.
   * - design review 15
     - Miss queue full, with refills arriving on the same link as the stalled
       VC0 traffic.
     - Every refill is taken. The test prints the refill latency.
   * - design review 16
     - One read hit, one read miss with a clean victim and one pass-through
       flit on an idle tile.
     - The pass-through flit leaves in cycle 3, the first data flit of the
       hit in cycle 10 and the memory read head of the miss in cycle 9.
   * - design review 17
     - Refills and writebacks of known lines, read back.
     - Each line reads back exactly as received, check bits included.
   * - design review 18
     - A stuck bit in one data macro model.
     - One scrub, one corrected record and one hard-error record.
   * - design review 26, 31
     - A double flip in the tag slot of a dirty line and a single flip in
       another way of the same set, then a read of the dirty line.
     - One uncorrected count and a kind 2 record with the tag flag, naming
       the way of the double flip. The other slot is corrected without a
       count, and the read goes to memory.
   * - design review 28
     - On VC0, a read head without its tail, a writeback head with its tail
       and a stray segment, each followed by a good read.
     - Each malformed packet adds a fatal count, and the first gives a kind 5
       record with port 4 and syndrome 0. The stray segment is discarded
       without a count. Every good read is served.
   * - design review 30
     - Correctable reads of six distinct lines in consecutive cycles.
     - ``SCRUB_DROPS`` counts the lost scrubs. Reading the six lines again
       after the scrubs have finished counts one corrected error for each
       lost scrub and none for the others. ``ERROR_CLEAR`` bit 1 clears
       ``SCRUB_DROPS``.
   * - design review 33
     - A control parity error on each link in turn, with traffic routed
       through it.
     - ``LINK_STATUS`` bit p from cycle e + 1, no flit or credit on output p
       from e + 2, one fatal count and a kind 7 record. Traffic that does
       not wait behind a packet routed to port p keeps moving.
   * - design review 34
     - Flits of both VCs sent in cycles r and r + 1 after a main reset,
       addressed to the tile.
     - No flit or credit leaves before cycle r + 4, and both credits leave
       together in r + 4.
   * - design review 35
     - Poisoned writebacks that hit a clean line and a dirty line and one
       that misses, each followed by a read of the line, then a clean
       writeback.
     - Each poisoned line leaves in a memory writeback with the poison bit
       set, the read misses and gets a poisoned response, and the clean
       writeback clears it.
   * - design review 36
     - A refill of X written while both response line buffers are held on
       congested links, then writeback hits that point pseudo-LRU back at
       X's way, a writeback miss and a read of another line of the set.
     - X's requester gets X, and no other read takes X's way before X's
       re-read.
   * - design review 37
     - A miss that times out, a change in its set (a writeback hit, a newer
       miss taking the way), then the late refill. Also a refill head that
       cannot be corrected, with parked reads of the line and of the victim.
     - The late refill writes nothing and sends nothing. The parked reads
       are answered after the time-out.
   * - design review 38
     - A dirty eviction whose memory writeback waits behind a through
       packet on VC1, then a read of the evicted line.
     - The memory controller sees the writeback before the read and returns
       the written data.
   * - design review 40
     - A stuck bit in one valid tag slot, a read of that set beside a read
       of another set, then eight more reads of the stuck set.
     - Every read is answered. The first record is the corrected repair,
       and a hard tag error is counted.
   * - design review 71
     - ``MISS_TIMEOUT`` = 30. A read of X misses, and the memory controller
       holds its memory read and serves everything behind it in order. X is
       written back with new data, and the read is retried after each
       poisoned response, until every entry has sent its settle reads up to
       its owed id (256 held reads) and a retry waits. The held refills are
       then answered, the first with the old data. A second round writes X
       back with the poison bit set.
     - No read reuses the id of an earlier read that can still be answered,
       every retry gets the written-back data or a poisoned response, and
       later reads of X return the written-back data, or poison after the
       poisoned writeback.
   * - design review 73
     - ``MISS_TIMEOUT`` = 40. Eight misses whose refill heads cannot be
       corrected, then several hundred reads of new lines one at a time,
       every 16th a hit, with the later reads at the same controller node
       (``lost_refill_heads``) or at another node (``lost_refill_one_node``).
       Also a read whose refill is held at node A while the node registers
       move every line to node B, then a writeback and a read of the same
       line (``late_refill_node_change``), and settle reads whose refills
       are lost or held (``settle_read_resend``).
     - Every read is answered, each timed-out miss is followed by a settle
       read to the node of its owed read with the next generation, resends
       wait at least ``MISS_TIMEOUT`` and never use the owed id, and the read
       after the writeback returns the written data.
   * - design review 72
     - A writeback of X with one flipped bit and a read of X, which queues a
       scrub, behind two reads whose responses are held so that the scrub
       waits. 1 or 2 cycles after the read's head, on the same link, a
       writeback of X with two flipped bits in one word.
     - ``ERROR_COUNTS`` reads 0x00000102 (two corrected, one uncorrected)
       before and after the scrub, no record follows the scrub, and X reads
       back as written.
   * - miss time-out records
     - Two misses of one entry pair whose refills are lost, timing out one
       or two cycles apart, and for every entry a parked read that is
       repaired on its replay and then misses.
     - The record names the first miss to retire, and each such miss times
       out.
   * - miss queue full
     - Nine misses to distinct lines back to back, refills withheld.
     - Eight memory reads. The ninth request is served after the first
       refill.

Finding 13 of the design review (band density) is covered by the placement
check in CI, not by the bench.
