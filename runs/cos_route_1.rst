First detailed route of the class-of-service revision
=====================================================

This route is the revision's half of ``make signoff THREADS=4
ROUTE_THREADS=12`` in a clean checkout of e0f03c9, which builds the revision
beside the base from the base's ``5_global_place.odb``. Its detailed route
did not converge and was stopped by hand after 54 passes, so that the base's
ECO, which waits for the same route lock, could run. No routed database of
the revision was written.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 74 s
     - 67,019 cells
   * - global placement
     - 523 s
     -
   * - repair and detailed placement
     - 274 s
     -
   * - scan stitching
     - 38 s
     -
   * - clock tree
     - 1,532 s
     -
   * - global routing
     - 1,490 s
     - setup -31.68 ps, hold -13.72 ps, overflow 0, 1,619,537 um
   * - detailed routing
     - stopped after about 70 minutes
     - 1 to 3 markers from pass 8 to pass 54, peak 30.5 GB

The global route repeats the figures of ``runs/cos_place_2.rst`` exactly,
although that run used three threads and this one four.

.. image:: pictures/cos_route_1_global_route.png
   :width: 600

The route
---------

The router's passes took the markers down quickly::

   [INFO DRT-0199]   Number of violations = 30108.
   [INFO DRT-0199]   Number of violations = 3899.
   [INFO DRT-0199]   Number of violations = 2899.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 3.

and then held one to three markers for 46 more passes, each between a few
seconds and five minutes. Every one of them was an M6 short at the east edge
of tag macro 3 (x 109.8 to 110.3 um, y 130.2 to 131.2 um), where the band's
logic starts beside the tag group, between nets that changed from pass to
pass::

   violation type: Short
     srcs: net:net20300 net:net13460
     bbox = (109.8770, 131.0080) - (110.1470, 131.0400) on Layer M6
   violation type: Short
     srcs: net:_033132_ net:u_tag_pipeline.g_macro\[3\].u_tags.read_data\[74\]
     bbox = (107.7970, 130.1760) - (107.9870, 130.2080) on Layer M6

The base, on the same floorplan, routes to zero in six passes
(``runs/closure_3.rst``). The cause of the crowding at that spot was not
traced further.

Fix
---

ee934da bounds the revision's detailed route to 16 passes
(``COS_ROUTE_END_ITER``), and the ECO stage of both revisions now takes the
wires off every net that a marker of the route names and routes them again
with its own edits. Neither change has run yet.

The densest window
------------------

The floorplan check gives the revision's densest 20 um window of the band as
73.0% at global routing, at x 280 um, y 156 um (budget 70%). That window
holds 286 um2 of cells, 189 um2 of them in 573 flops, and 402 of those are
the east input unit's entry flit registers, which the east pins reach through
a two-input mux only. The tree added 12 um2 of clock cells and 21 um2 of
hold delay cells there. The base's densest window is the same kind of block,
the south input unit's entry flit registers (``doc/plan.rst``, Density).
