Upright floorplan
=================

The trial floorplan laid both ``fakeram7_2048x39`` check-byte strips on their
side (R90 and R270). ASAP7 has one gate and fin direction, so a macro turned
by 90 degrees cannot be built, although placement and routing accept its
abstract. Upright, a strip is 20.33 by 166.6 um, taller than the 87 to 99 um
band between the data rows, so the floorplan was redrawn. Each strip now
stands at one end of the core across its own data row and most of the band,
the rows shift by one strip width, and the four tag macros stand together in
the west half of the band. The trial core grew to 320.706 by 267.3 um, the
outline that 44% gives for 12,600 um2 of cells at the aspect limit of 1.2.

.. image:: pictures/place_upright.png
   :width: 600

Runs
----

Each run was ``make place`` with eight threads on a machine shared with other
runs, read at detailed placement at SS in ``func`` with ideal clocks and
placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS
     - TNS
   * - first upright placement
     - pin channels left without rows (5.4 um minimum row width)
     - -81.9 ps
     - -2.48 ns
   * - channel rows kept, stock global placement
     - rows of 4.644 um kept in every channel
     - -33.0 ps
     - -0.20 ns
   * - channel rows kept, 256 bins, one timing repair at 30% overflow
     - global placement settings
     - -9.4 ps
     - -0.10 ns
   * - final, committed scripts of 82fc619
     - macro widths rounded up to whole sites
     - -21.2 ps
     - -0.30 ns

Without rows in the pin channels, global placement put the channel logic over
the macros, diverged in both passes, and legalization added 23% of
wirelength. ``cut_rows`` keeps a row only when it is two sites longer than
the given width, so the scripts pass 4.536 um to keep the 4.644 um rows. With
the stock settings one global placement diverged at its second timing repair
(20% overflow); 256 bins a side and one repair at 30% gave -9.4 ps on the same
netlist. A run in between quoted -6.6 ps, and commit 82fc619 repeats that
figure, but its macros overlapped their neighbours by 0.04 um through site
rounding, and the flow's macro check failed it on "macros legal". The final run
rounds macro widths up to whole sites and is the one recorded here.

The final run synthesized the RTL while the tag-repair hold was being added:
the RTL of commit 9f232ad without the top-level connection of its hard-error
event, which synthesis therefore left out of the error log.

Final run
---------

::

    cells 78429, without buffers 63404, taps 10345, macros 22
    cell area 12703.7 um2, macro area 57079.9 um2
    Vt R   17687 cells,  22.6%
    Vt L   60146 cells,  76.7%
    Vt SL    596 cells,   0.8%
    worst slack max -21.2
    tns max -295.0

The worst paths::

    -21.2 ps  levels 10  wire 474.0 um  u_data_bank.u_read_mux.way_selected[0] (128,100)
              -> u_net_interface.g_response[1].g_segment[2].stored[98] (200,134)
    -17.8 ps  levels 13  wire 392.6 um  u_tag_pipeline.s1_held (118,107)
              -> u_tag_pipeline.s2_victim_address[33] (123,107)
    -15.9 ps  levels 21  wire 366.6 um  u_tag_pipeline.refill_codeword[25] (128,124)
              -> u_tag_pipeline.u_miss_queue.state[6] (127,117)

The first is the floorplan's: the registered way select fans out across the
bank read mux, and the line buffer stands 70 um east of it. The second is the
fanout of the new hold flag. The third is logic depth, the refill's compare
into the miss-queue and pseudo-LRU updates, with start and end within 30 um.

.. list-table::
   :header-rows: 1

   * - figure
     - trial floorplan (1cfcc9c)
     - upright floorplan
   * - core
     - 300 x 255 um
     - 320.706 x 267.3 um
   * - utilization, global placement
     - 62.9%
     - 44.4%
   * - band average, global placement
     - 78.8%
     - 54.8%
   * - densest 20 um window of the band
     - not measured
     - 68.8%
   * - placed WNS, func, SS
     - -51.5 ps (trial layout, tag-pipeline retiming)
     - -21.2 ps
   * - static IR drop at TT, VDD and VSS
     - 1.99% and 1.88% (M5 pairs every 2.7 um)
     - 1.24% and 1.17% (M5 pairs every 4.32 um)

The static drop is the estimate of ``flow/ir.tcl`` on the placed database, at
TT, with the specification's macro power and the cells at an activity of 0.2.
At an M5 pitch of 5.4 um, 34 cells in the 4.644 um channel rows were left
without a strap, so 4.32 um is the widest pitch that reaches every such row.

Landed RTL
----------

A last run placed the RTL of commit 9f232ad, with its hard-error connection,
on the scripts of 82fc619, with four threads::

    cells 78339, without buffers 63545, taps 10345, macros 22
    cell area 12646.0 um2, macro area 57079.9 um2
    Vt SL   1138 cells,   1.5%
    worst slack max -45.5
    tns max -1924.1

Its worst path starts at the tag pipeline's stage-1 search address, goes
through the miss queue's eight line compares and its next-state logic, and
ends in the entry generation (974 ps of arrival against 929 ps required). The
hard-error event adds a term to that stage, and the run's different thread
count gave a different placement, so the two runs differ by 24 ps. Both are
within the trial's bar of -50 ps, and -45.5 ps is the figure of the landed
RTL. The stage-1 compare into the miss queue is the first path to take up at
RTL freeze.

Checks
------

The floorplan check passed every item on the final run (utilization 44.4%,
band 54.8%, densest window 68.8%, every macro upright and facing rows, 1,336
pins on their edges, 1,700 of 5,079 M7 tracks kept). Each new or changed item
was seen to fail on a damaged copy of the placed database: a strip in R90
failed ``macro_upright``, ``keep_outs``, ``pin_channels`` and
``macro_orientations``; a strip turned so that its read pins left the band
failed ``macro_orientations``; a turned tag macro failed ``pin_channels``; a
strip moved by 0.5 um failed ``keep_outs``; added cells failed
``band_density``, ``band_window`` and ``utilization``. The fault patch
``tests/faults/check_strip_rotated.patch`` has not yet been run through
signoff's ``faults`` check, which needs a global placement.

Not checked: hold (no clock tree), routing and congestion at the channel
mouths. Global placement still takes 17 to 29 minutes, most of it in the
timing-driven repair inside it.
