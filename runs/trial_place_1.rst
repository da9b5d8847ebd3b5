First trial placement
=====================

The first placement of the full tile ran ``make place`` on the trial outline (300 by 255 um core, the floorplan of ``flow/floorplan.tcl``) with the RTL of commit ba701b5 and the miss-queue change that commit 8d9f461 later recorded. Timing was read on the detailed placement at the SS corner in the ``func`` mode, with ideal clocks, placement parasitics, 5% derates and 10% on the macros.

Global placement took 1,453 s on six threads. Repair before timing repair fixed 715 slew and 21 capacitance violations with 1,160 buffers. Timing repair then ran out of moves::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -413.40

On the detailed placement the worst slack was smaller, because the repair's own estimate counts the buffers it was still moving::

    tns max -10631.21
    wns max -161.99

.. list-table:: Violating endpoints by unit
   :header-rows: 1

   * - unit
     - endpoints
   * - tag pipeline, miss queue
     - 145
   * - error log and registers
     - 61
   * - network interface, injector
     - 8
   * - tag pipeline, pseudo-LRU
     - 6
   * - others
     - 3

The worst path started at a tag macro, went through the tag SEC-DED check into the tag error event, and ended in the error log's 8-bit saturating counts (1,092 ps of arrival against 930 ps required). The events entered the count adders in the cycle they were decided.

Fix. The error log now registers every event input before it counts or records it (commit 32a795a), which removes these paths at the cost of one cycle of log latency that no port can see. The miss queue and pseudo-LRU paths are the tag pipeline's stage 1, where a 256-way multiplexer of pseudo-LRU state, the victim walk and the miss-queue write follow each other in one cycle. The network interface's path is the memory-node lookup (a shift by ``MEMORY_SELECT`` and an 8-way byte select) into the head register.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - worst setup slack, func, SS
     - -162 ps
   * - total negative slack
     - -10.6 ns
   * - violating endpoints
     - 223

Not checked in this run: hold (no clock tree), routing, and the floorplan check.
