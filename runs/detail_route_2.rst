First routed database and GDS of the tile
=========================================

This run took the netlist of 4135d6a (64,228 cells at synthesis) from its
clock tree to a GDS, in a clean checkout of e0cc6e8 with the fill fix of
2eeabb0 applied to ``flow/finish.tcl`` before the finish stage. The stages
up to the clock tree were those of the run started at 91b898f
(``runs/detail_route_1.rst``, six threads); their inputs were unchanged, so
their content stamps held. The command was::

   make signoff THREADS=6 ROUTE_THREADS=12 ROUTE_END_ITER=0 ECO_REPAIR=0 SIGNOFF_ARGS=--record

``ROUTE_END_ITER=0`` stops the detailed router after its first pass, so that
a routed database, a marker map, the GDS and the sign-off run fit six
hours. The ECO round was left out (``ECO_REPAIR=0``), since a
second detailed route over tens of thousands of violations would not end in
that session either. The build folder, the logs and the databases of this
run were lost with the machine it ran on; the figures below were read from
its log and reports while the run was going, and the two pictures were made
from its databases then.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - stage time (six threads)
     - 3,223 s, of which the router 34:45
   * - congestion iterations
     - 16 beyond the first, overflow 0
   * - wirelength, vias
     - 1,519,688 um, 1,032,463
   * - peak memory
     - 4.2 GB
   * - setup at SS after repair (global-route parasitics)
     - -214.7 ps, TNS -35.93 ns
   * - hold at FF after repair
     - -74.96 ps, TNS -19.57 ns

The worst setup path ran from ``west_in_flit[1]`` into the west input
buffer's route register (``u_router.g_link[3].u_input.entry_route[12]``),
with 164 ps of wire and a 492 ps slew on one net. The next group ran from
the tag pipeline's PLRU rows to ``s2_victim_address``, at -188 ps, with the
launch clock at 580 ps and the capture clock at 432 ps: the tree clocks those
two groups of registers about 150 ps apart. The worst hold paths end at the
tag macros' write-data pins (``wd_in``) at FF, whose Liberty view asks for
50 ps of hold at every corner. The same stage of the frozen netlist read
-107 ps and -38.9 ps (``runs/frozen_route.rst``).

Detailed routing, first pass
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - stage time (12 threads)
     - 6,152 s: pin access 11:21 (2 h 07 min of CPU), first pass 88 min (15.5 h of CPU)
   * - peak memory
     - 30.5 GB
   * - violations after the first pass (router)
     - 32,813 (frozen netlist: 45,873)
   * - markers in ``route_drc.rpt``
     - 30,458
   * - wirelength
     - 1,308,974 um

The markers by kind, the largest groups (``make route-markers``):

::

   M2 EolKeepOut    8,296
   M2 Recheck       4,527
   M3 Recheck       3,453
   M3 spacing       1,799
   M2 short         1,079

.. image:: pictures/first_route_markers.png

The map bins the markers into squares of 10 by 10 um over the macros
(grey). They cover the logic band east of the tag macros, densest between
x = 170 and 270 um and y = 110 and 170 um, with 200 to 320 markers in each
square there, and the pin channels of the data rows, about 230 in one square
of the channel at x = 110 um. Over the tag macros and the data macros there
are few. The band is where the cells are densest: a density map of the same
placement (squares of 10 by 10 um, cell area over row area) had 76 squares
above 60% and 4 above 70% after detailed placement, and 112 above 60%, 46
above 70% and 6 above 80% after the clock tree and its hold repair (densest
85.5%). The tree adds about 9,600 cells, 5,895 of them ``BUFx2`` hold
buffers and about 3,000 clock buffers.

Finish and GDS
--------------

.. image:: pictures/first_route.png

Fill first stopped with DPL-0050 ("No fillers found for LVTN"): the tile
holds cells of three threshold voltages and only the R fillers were named.
With the R, L and SL fillers (2eeabb0) the finish stage took 396 s. On the
routed wires as extracted there, setup at SS read -219.35 ps (TNS
-42.07 ns, worst at ``u_tag_pipeline.s2_victim_address[40]``) and hold at
FF -78.97 ps (TNS -17.83 ns, worst at tag macro 0's ``wd_in[39]``). The
report gave a design area of 71,324 um2, macros included. The GDS stage
wrote ``final.gds`` in 28 s with 203 cells and no error.

Reading its own SPEF back, the finish report printed 232 STA-1648 and
STA-1650 warnings for nets whose names carry escaped brackets
(``scan_in\[4\]_buffer``), so those nets were timed without their
parasitics there. Sign-off extracts its own parasitics, so this touches the
flow's own report only; it is listed as a weakness.

Sign-off
--------

The full ``signoff run signoff/llc_tile.toml --record`` of this run started
and was ended with the machine before it finished. Before that it had
reported PASS for size (2 of 2), structure (7 of 7), bench (16 of 16),
placement (4 of 4), design (14 of 14), crossings (6 of 6), coverage (3 of
3), grid (7 of 7), equiv (6 of 6) and mutants (2 of 2); N/A for frozen,
rebuilt and antenna (the kit's technology LEF has no antenna rules); and
N/A for lock, because the locked limits were not reachable from that
checkout. The rtl, gatesim, timing, extraction, DRC and LVS checks had not
reported. No sign-off record of this run exists.

Findings
--------

* The router does not continue from a saved database in a new session:
  ``read_db`` of a routed database followed by ``detailed_route`` stops with
  DRT-0415 ("Net ... already has routes"), also with the wires marked FIXED
  or COVER and the guides cleared. A second ``detailed_route`` in the same
  session keeps the wires but starts its pass schedule again (on the
  platform's small ``gcd`` design 23 violations became 46). So detailed
  routing and the ECO round must end in one session, and the ECO round now
  runs in the router's session (daf1fec).
* The ECO round of daf1fec was tried on the platform's ``gcd`` design only
  (hold -10.8 ps became +8.4 ps with one buffer, 6 nets routed again). Setup
  repair there sizes cells only: with buffering, ``repair_timing`` stopped
  with RSZ-0074, and starting incremental global routing after the repair
  crashed in the router. It has not run on the tile.
* Density. On the placement of this run's netlist, a global placement target
  of 0.55 in place of 0.60 left 31 squares above 60% and none above 70% at
  detailed placement (densest 68.3%), for 3.9% more half-perimeter
  wirelength and -75.7 ps (TNS -1.59 ns) at detailed placement against the
  baseline's figures above. Padding one site on the right of every cell gave
  36 squares above 60% and -35.3 ps (TNS -1.05 ns), but needs the padding in
  every detailed placement. Neither was measured through the clock tree or
  routing. The flow now places at 0.55 (0ceafeb).
* Hold buffers. On this run's clock-tree database, hold repair with
  ``BUFx2`` alone added 5,466 cells and left -568 ps of hold TNS; with the
  kit's delay cells allowed it used 3,189 ``HB4xp67`` and 8 ``BUFx2``, left
  -35.5 ps of TNS at one endpoint (``south_out_flit[119]``) and added 0.5% of
  area. Setup read -145.8 ps after either. The flow now allows the delay
  cells for hold repair only (0ceafeb).

Not run
-------

Detailed routing past its first pass, the ECO round, the hand-off views,
the sign-off checks that had not reported, and the project's checks of the
routed tile (scan shift on the final netlist, four-state, the floorplan
check with ``CHECK_ROUTED=1`` and the clock report).
