First whole-tile route to zero violations
=========================================

This run is ``make signoff`` in a clean checkout of 758272e on this machine,
started with::

   make signoff THREADS=4 ROUTE_THREADS=12 SIGNOFF_ARGS=--record

It routed the tile to zero violations and then stopped in the ECO stage, so
no GDS was written and ``signoff run`` did not start.

What changed before it
----------------------

The runs F3 and F5 of ``runs/closure_2.rst`` buffered every wire over 100 um
in each slew repair. Neither cleared its global-route overflow, F3 after 28
and F5 after 32 extra iterations. A bounded global route of F5's clock-tree
database left 265 overflowed cells, all in the south pin channel (x 200 to
220 um, y 0 to 60 um) and the north pin channel (x 160 to 200 um, y 200 to
240 um), where about 300 wire buffers stood against 31 on F2. 758272e removes
the wire limit from the slew repairs at resize, after the tree and at global
routing. A run of the same scripts (F9) on another machine gave the global
route figures below, and this run repeats them exactly at the same thread
count.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold at FF
     - other
   * - synthesis to taps
     - 73 s
     -
     -
     -
   * - global placement
     - 433 s
     -
     -
     -
   * - repair and detailed placement
     - 341 s
     - +31.9 ps (40 ps margin, ideal clock)
     -
     - 78,230 cells, 64,324 without buffers, 10,360 taps
   * - scan stitching
     - 30 s
     -
     -
     - 78,311 cells
   * - clock tree
     - 1,047 s
     - -58.99 ps before repair, 267 endpoints
     -
     - 815 gate copies, 569 leaf buffers
   * - global routing
     - 1,240 s
     - -8.87 ps, TNS -0.04 ns
     - -24.01 ps, TNS -0.93 ns
     - overflow 0 after 17 extra iterations, 1,580,700 um
   * - detailed routing
     - 2,365 s
     - -59.52 ps, TNS -3.48 ns (extracted)
     - -29.70 ps, TNS -0.55 ns (extracted)
     - 0 violations, 1,371,205 um, 1,106,231 vias, peak 31.0 GB
   * - ECO
     - stopped
     -
     -
     - RSZ-0074 in ``repair_design``

The slack of the routed tile is the ECO stage's own report before its edits,
on the route stage's extracted wires.

.. image:: pictures/closure_3_route.png
   :width: 600

The global route's congestion map is empty
(``pictures/closure_3_congestion.png``). The detailed router's passes from the second on (the first left 29,743
violations, as in the route of ``runs/signoff_2.rst``, which repeats this
one)::

   [INFO DRT-0199]   Number of violations = 4018.
   [INFO DRT-0199]   Number of violations = 2726.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The first pass left 29,743 violations against 32,771 in
``runs/signoff_1.rst``, and the whole route took 39 minutes at twelve
threads.

Clock tree at global routing
----------------------------

``scripts/clock_report.tcl`` on the global-route database (ps)::

   SS  clk flops  15238  340.8  432.1  404.1  skew 91.4  slew 75.4  off 63.4
   SS  clk ports   3226  378.3  431.4  411.7  skew 53.1  slew 62.7  off 27.2
   SS  clk macros    22  399.1  430.6  414.7  skew 31.5  slew 28.5  off 26.5
   TT  clk flops  15238  256.4  324.3  302.4  skew 67.8  slew 52.6  off 46.0
   TT  clk ports   3226  283.2  323.2  308.1  skew 40.0  slew 43.3  off 20.8

Every corner passes: the port registers lie within 27.2 ps of their mean at
SS (limit 50 ps), and the worst clock-pin slew at TT is 52.6 ps (limit
60 ps).

Floorplan check at global routing
---------------------------------

Every item passes except the band window::

   PASS utilization: 47.8% (13794 of 28876 um2), bar 40 to 50%
   PASS band_density: 57.8% (12339 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
   FAIL band_window: 73.2% in the densest 20 um window of the band, at x 190 y 88, budget 70%
   PASS m7_share: 1700 of 5082 tracks kept (33.5%), 0 straps and 0 signal wire crossings in them

The window at the south box is 73.2% against the 70% budget, and the tile
routes to zero violations with it, so the budget is now tighter than what
routes. It stays a listed miss until the budget is set from a probe.

Causes and what follows
-----------------------

Setup moves from -8.87 ps at global routing to -59.52 ps on the extracted
route, and hold from -24.01 ps to -29.70 ps. Both are meant for the ECO
stage. It stopped at its first repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_102480_/Y' and net '_056263_' at grid (117135, 106305): found route to 1 pins, expected 2

Before it, the estimate from the guides warned of missing routes to the
``SE`` pins of the scan-enable tree (``EST-0026``, over 1,000 times). The
guides of those nets no longer reach every pin after detailed routing, and
the incremental router's tree of such a net fails. The ECO stage has so far
run on the platform's ``gcd`` design only. It must rebuild the guides of the
nets it edits (or route them globally again) before the repair.

Not run: the ECO's repairs, fill, the GDS, ``signoff run``, the project's
checks of the routed tile, and the clock report of the routed tile.
