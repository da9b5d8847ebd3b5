Link registers at their pins, repair after the tree, resistance-aware routing
============================================================================

The first closure run (``runs/closure_1.rst``) ended at -193.4 ps of setup at
global routing. Its worst paths ran from the west pins to the route registers
of the west input unit, which global placement had put at x = 264 to 284 um,
beside the rest of the router east of the band's center, and every router
register lay between x = 250 and 300 um. These runs place each link's
control and output registers next to its pins (``flow/link_place.tcl``),
repair every failing endpoint after the tree instead of the worst path only,
keep the input port nets out of hold repair, and route long nets on the
upper layers. All of them start from the netlist, floorplan, grid and taps
of the closure 1 build (frozen RTL, 64,228 cells), at four threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - change
     - result
   * - fences
     - exclusive placement fences (dbRegion) around the four link groups
     - global placement stopped (GPL-0305): each fence's density penalty grew
       to 1e32 with 40% overflow left in it
   * - F1
     - link registers seeded in four boxes at the band's edges (west box in
       the corner above the west strip), held during timing-driven placement;
       full setup repair after the tree
     - detailed placement +1.9 ps (ideal clock, was -32.8 ps); after the tree
       -105.3 ps on 720 endpoints, repaired to +0.1 ps in 45 minutes, then
       -115.8 ps after hold repair; global routing -159.7 ps, TNS -22.66 ns,
       hold -16.0 ps
   * - E1
     - on the closure 1 global-route database: full setup repair with
       global-route parasitics inside an incremental route
     - the incremental router stopped (GRT-0228, an edge usage of 65,533)
   * - E1b
     - the same repair without the incremental route
     - stopped after 25 minutes without finishing its first pass
   * - E2a, E2b
     - F1's clock-tree database routed globally without repair, without and
       with ``-resistance_aware``
     - -489.4 ps, TNS -88.17 ns (1,335 s at two threads) against -86.2 ps,
       TNS -2.11 ns (2,081 s)
   * - F2
     - F1 with a 40 ps setup margin at detailed placement, the input port nets
       held during hold repair, resistance-aware global routing, wires over
       100 um buffered by the slew repair at global routing
     - detailed placement +41.5 ps; after the tree -65.0 ps on 348
       endpoints, -16.4 ps after repair; global routing -133.0 ps, TNS
       -5.42 ns, hold -8.8 ps, no overflow (see below)
   * - F3
     - F2 with the west box moved to the top of the band east of the tag
       group, wires over 100 um buffered by every slew repair
     - after the tree -30.3 ps on 220 endpoints before repair; see below
   * - F4
     - F3 without a west box
     - after the tree -117.2 ps on 340 endpoints before repair; stopped
   * - F5
     - F3 with the boxes seeded at a density of 0.35 (west box 8.64 um deep)
     - band window 67.0% at global placement; detailed placement +39.3 ps;
       after the tree -41.0 ps on 170 endpoints before repair, -3.0 ps
       (TNS -0.01 ns) and hold +9.5 ps after repair, 1,911 hold buffers,
       stage 2,025 s; stopped in global routing at this record
   * - F6, F7
     - F5's placement with the east box 8.64 um deep and the west box 12 um
       deep (F6), and both 12 um deep (F7), to global placement
     - band window 71.1% (F6, fails the 70% budget) and 68.2% (F7)

F2 at global routing
--------------------

F2 is the best of these runs at global routing. Its scripts are those of
a460113 with the link boxes of c018bfa (the west box in the corner above the
west strip, registers at a density of 0.5).

.. image:: pictures/closure_2_global_route.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - F2
     - closure 1
   * - setup after detailed placement (SS, ideal clock)
     - +41.5 ps (40 ps margin)
     - -32.8 ps
   * - setup after the tree and its repair (placement parasitics)
     - -16.4 ps, TNS -0.29 ns
     - -89.5 ps, TNS -7.84 ns
   * - hold after the tree (FF)
     - +10.0 ps, 14 hold buffers
     - +8.2 ps, 994 hold cells
   * - global routing
     - no overflow, 1,554,036 um, 25 min 46 s at four threads
     - no overflow, 1,566,159 um
   * - setup at global routing (SS)
     - -133.0 ps, TNS -5.42 ns
     - -193.4 ps, TNS -22.01 ns
   * - hold at global routing (FF)
     - -8.8 ps, TNS -0.27 ns
     - -22.4 ps, TNS -1.75 ns
   * - floorplan check at global routing
     - utilization 49.7%, band 59.9%, densest window 76.2% at x 190 y 86
     - 48.0%, 57.6%, 68.7%
   * - stage times
     - clock tree 2,610 s, global routing 5,610 s
     - 888 s, 1,459 s

The global route's congestion map is empty (``pictures/closure_2_congestion.png``).
Read again with global-route parasitics (a script of the run's own, on the
saved database), 204 endpoints fail: 80 in the router down to -133.0 ps, all
on the allocator loop through the west box (its queue heads, routes, entry
state and credit counts, and the allocator's ``held`` registers), 58 in the
tag pipeline (the PLRU rows to -104.9 ps, the victim address to -43.4 ps and
the miss queue state to -11.8 ps), 32 in the network interface within
-17.6 ps (gate-copy enables and the inject head), and 34 error-log and data
macro inputs within -13.8 ps. No output port fails. The worst::

    u_router.u_allocator.held[30]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1312.23 1445.20 -132.97 (VIOLATED)
    u_router.u_allocator.held[34]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1312.26 1444.23 -131.97 (VIOLATED)

The hold misses are the south link's entry flit registers, by 6 to 9 ps.

Causes and what follows
-----------------------

Seeding the link registers removed the pin paths from the top of the list:
after detailed placement no west input path fails, and at global routing no
output port fails. The tag pipeline's paths, which closure 1 left at
-153 ps, pass after the tree's full repair on placement parasitics and fail
again by up to 105 ps on the global route. The allocator loop is what the
seeding costs: with the west box 200 um from
the allocator, the loop reads -489 ps on plain global-route wires and
-133 ps after repair on resistance-aware ones. F3 moves the west box next to
the tag group, which halves that distance, and its tree stage ended at
-30.3 ps before repair against F2's -65.0 ps.

Resistance-aware layer assignment is the largest single gain: on F1's tree
database it took setup before repair from -489.4 ps to -86.2 ps, because the
long wires between the boxes and the allocator leave M2 and M3.

Two changes cost time that the six-hour budget of ``make signoff`` cannot
spare. The tree stage's full setup repair takes 25 to 45 minutes at both
corners on a propagated clock (2,610 s for the stage with the 40 ps margin,
3,772 s without). The slew repair at global routing with a 100 um wire limit
inserted 2,163 buffers on F2, whose earlier stages had no such limit, and
took most of F2's 5,610 s there; F3 and the flow since a460113 apply the
limit before the tree as well (2,161 buffers at resize on F3), so that few
long wires are left for global routing.

The south box's window reached 76.2% on F2 at global routing. The boxes now
seed at a density of 0.35 (361e56f), which left 67.0% at global placement
with the east box 12 um deep (run F5). At 8.64 um deep, as the review of the
placement proposed, the east window read 71.1% (run F6), and with both the
east and the west box 12 um deep it read 68.2% (run F7), which the flow now
uses.

Not run: detailed routing (setup at global routing is far from the -30 ps
at which a whole-tile route is started), the clock report at global routing,
sign-off, and the class-of-service revision with the boxes. F3 was in its
28th extra iteration of global routing after 85 minutes, and F5 had just
started global routing, when this record was written, and both were stopped;
their global routing is the first thing to finish next.
