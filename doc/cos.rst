Class-of-service specification
==============================

The class-of-service revision ``llc_tile_cos`` lets software divide the
eight ways of every set among 16 classes of requesters. A read carries its
class in its head flit. Each class has an allocation mask, which names the
ways that its read misses may take as victims, and an occupancy count, which
is the number of valid lines in the slice that misses of the class filled.
Hits are not restricted, so any request hits any line whatever the classes
involved. The masks and counts are registers of the register port, and the
interface specification (section Class of service) gives their addresses,
the class field, and what the resets and the register port do to them.

Everything that this document does not change is as in the base revision,
described in the LLC tile specification and the interface specification. The
revision has the same ports, pipeline stages, cycle tables, latencies and
throughput. Every mask resets to 0xFF, which makes victim choice the base's,
so until software writes a mask the revision behaves at its ports exactly as
the base does, for class 0 and for every other class. The owner bits and the
counts are then visible only through the count registers.

The revision adds 128 mask flops, sixteen 12-bit counters, a 16-to-1 mask
select in stage 1, and an owner field in each tag slot, which uses the four
spare bits that the base writes as 0. The tag macros and their (51,44) code
are unchanged, because the spare bits are already covered by the code.

Classes and owners
------------------

The class of a read is the class field of its head flit. It is kept with the
request in its miss queue entry, as in the base, so a parked read replays with
its own class. The class of a writeback, a refill or any other packet has no
effect, and every head that the slice builds carries class 0, as in the base.

Each tag slot holds its line's owner in bits 43:40, the class of the read
whose miss filled the way. The refill's tag write sets it from the class in
the miss entry. Every other tag write keeps the owner of each slot that it
rewrites, with one exception: a write that invalidates a slot writes the zero
word, whose owner is 0. Those writes are the post-reset sweep, the
invalidation by a poisoned writeback hit, and the clearing of an
uncorrectable slot by a tag repair. The owner of an invalid slot has no
meaning. A read hit or writeback hit never changes the owner, so a line
filled by class 3 and later written back by a core that sends class 7 still
belongs to class 3.

Victim choice
-------------

A read that misses in stage 1 chooses its victim from the ways that are
eligible for it:

.. code-block:: text

   eligible = CLASS_MASK[class] & ~pending_ways

The choice then walks the set's pseudo-LRU tree as in the base (LLC tile
specification, section Pseudo-LRU), following each bit unless the side that it
points to has no eligible way, and touches the victim. The tree is shared by
all classes, and hits touch it as in the base, whatever the class of the
request and the owner of the line. A mask restricts only where a class
allocates. Within its ways the shared tree chooses the victim.

The mask is the value that ``CLASS_MASK`` holds in the lookup's stage 1
cycle. It is selected from the stage 1 class register and does not wait for
the tag data, so victim choice still runs beside the macro read.

On a swept set the misses of one class fill the ways of its mask in the
tree's order. With a mask of 0xF0, four misses in a row take ways 4, 6, 5
and 7.

When no way is eligible
-----------------------

A mask is never 0, because a write of 0 to a mask is ignored (interface
specification, section Class of service). A read whose mask leaves no
eligible way has therefore found every way of its mask pending. It parks, as a
read miss without an eligible way does in the base, and is woken when an
entry of its set is freed, when a refill of its set is accepted, or when a
miss of its set retires. Every pending way belongs to a miss of the same set,
so one of these events always comes, when that miss's refill is written or
when the miss times out.
The woken read replays ahead of every new request and decides again with the
mask of its replay cycle. If another read of the set has taken the way in the
meantime, it parks again.

A mask of 0 would leave a read with nothing to wait for. It would park while
no way of its mask was pending, and nothing but an unrelated event in its set
would ever wake it, even after the mask had been rewritten. The pipeline
model finds this (counterexample C1 below). Ignoring the write costs one NOR
of eight bits on the write enable.

Parked reads hold miss queue entries, and the eight entries are shared by
all classes. Misses of a class confined to one way are served one at a time
for each set, and up to seven of its reads can park behind them. New requests
of every class then wait at the local port until an entry is freed, as they
do in the base when the queue is full.

Occupancy counts
----------------

Each class has a count of the valid lines that it owns, clean or dirty. The
counts change only at the tag writes below, at the end of the operation's
stage 2, which is the cycle of its tag write.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - operation
     - count change
   * - refill accepted and written
     - Plus one for the class of the miss. Minus one for the victim slot's
       owner if the slot is valid as corrected, and none if it is
       uncorrectable. A victim of the same class gives no net change.
   * - writeback hit with the poison bit set
     - Minus one for the owner of the invalidated slot.
   * - read hit, writeback hit, writeback miss, poisoned writeback miss
     - None.
   * - poisoned refill, late refill, miss timeout
     - None. The victim keeps its line, its owner and its count.
   * - tag repair that corrects a slot
     - None. The corrected slot keeps its owner.
   * - tag repair that clears an uncorrectable slot
     - None, because the slot's owner cannot be trusted.
   * - scrub
     - None.
   * - main reset
     - Every count is 0, and the sweep leaves every slot invalid.

The refill takes the victim's owner from the slot as corrected, through the
same bypass as its other tag bits, so a correctable error in the owner bits
does not move a count.

Without uncorrectable tag errors, the count of class c equals the number of
valid slots whose owner is c, and the counts add up to at most 2,048. Each
uncorrectable tag slot, which is logged as an uncorrected tag error, can
leave the count of the slot's real owner one too high until the next main
reset. A count stops at 0 and at 4,095 instead of wrapping.

Changing a mask
---------------

A new mask applies to every lookup that reaches stage 1 after the write has
been carried out, which includes parked reads that replay later. It changes
nothing else.

* Lines already in the slice stay where they are, keep their owner and their
  count, and still hit for every class. A line in a way that its owner's new
  mask leaves out goes only when a read of a class whose mask includes that
  way takes it as a victim, or when a poisoned writeback invalidates it. The
  revision has no flush, so ways are handed over as misses replace their
  lines.
* A miss that has already chosen its victim keeps that way, whatever the new
  mask. Its refill is written there and counted for its class.
* A read that has not yet reached stage 1, or that is parked, decides with
  the mask of its own stage 1 cycle.

For example, if class 2 shrinks from 0xFF to 0x03 while it holds lines in
every way, its count does not drop at the write. It falls as misses of other
classes replace its lines in ways 2 to 7, and its own misses from then on
take only ways 0 and 1.

Timing
------

The mask select is a 16-to-1 multiplexer of 8 bits from the stage 1 class
register, which comes from flops, and it meets the pending-way decode ahead
of the tree walk. The victim's owner is taken with the same one-hot select as
its dirty bit and tag. The counters are updated from stage 2 flops. These are
design estimates, and the revision's synthesis decides whether stage 1 keeps
its slack.

Model checking
--------------

The revision's changes to the pipeline model and the reference model are a
patch in ``eco/``, applied to copies of the base's models so that the base's
own runs are unchanged. ``make model-cos`` (``eco/cos.mk``) patches the
copies and checks the pipeline model with Rumur as the base's runs are
checked. The patched pipeline model adds two classes (a scalarset), a mask
of the two ways for each class, written at any time between two cycles, the
owner in each tag slot, the counts with their stage 2 updates, and poisoned
writebacks and poisoned refills with the ``POISON`` state of the miss queue.
The reads of the cores choose their class freely. It checks that each count
equals the valid lines of its class, that the slice never holds poisoned
data, that no mask is 0, and all the base's properties, including the
liveness property that every read can still be answered.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 10

   * - run
     - configuration
     - states
     - time
   * - ``cos_mask``
     - 2 lines, one 2-way set, 2 miss entries, 2 reads outstanding, masks
       written at any time, no poison, no scrub
     - 1,841,496
     - 70 s
   * - ``cos_poison``
     - as above, masks at 0xFF, poisoned writebacks and refills
     - 940,255
     - 28 s

The times are for two threads and include the liveness proof. Masks and
poison together ran past five minutes even at two lines (11,147,016 states in
519 s), and masks alone at three lines was stopped with more than four
million states explored and its queue still growing. The runs are therefore
cut down to two lines and check masks and poison apart. Besides what the
base's pipeline model leaves out, they leave out scrubs, miss timeouts, tag
errors (so the count rule for an uncorrectable slot is not model-checked),
and more than two classes.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - id
     - counterexample
     - change
   * - C1
     - A read of class 1 missed while its mask was 0 and no way was pending,
       so it parked. The mask was then written to include a way. The read
       stayed parked, because no miss, refill or free came in its set, and
       it was never answered.
     - A write of 0 to a mask is ignored.

Rules checked by removal
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - rule removed
     - run
     - result
   * - a write of 0 to a mask is ignored
     - ``cos_mask``
     - C1, a liveness failure after 3,414,106 states.

Bench tests
-----------

Each file in ``tests/cases`` whose name begins with ``cos_`` is a test of
the revision's top-level testbench, given as stimulus and expected outcome at
the tile's ports. The testbench compares every response, memory packet and
register read with the patched reference model, whose ``read_lookup`` takes
the request's class, and whose ``write_mask``, ``read_class_register`` and
``drop_slot`` follow the registers and an uncorrectable tag slot.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - covers
   * - ``cos_zero_mask.txt``
     - C1, and writes of 0 to a mask.
   * - ``cos_one_way_mask.txt``
     - Two misses to one set under a one-way mask, and design review
       finding 10.
   * - ``cos_mixed_classes.txt``
     - Mask enforcement with several classes, fill order under a mask, hits
       outside the mask.
   * - ``cos_occupancy.txt``
     - Counts through fills, evictions, poisoned writebacks, poisoned and
       late refills, timeouts and an uncorrectable tag slot.
   * - ``cos_mask_change.txt``
     - A mask change in mid-traffic.
   * - ``cos_resets.txt``
     - Each reset alone in mid-traffic, and an access in the first cycle
       after each.
