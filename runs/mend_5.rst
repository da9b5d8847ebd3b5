The ECO's legalization near the macros, and the sign-off of the settle read
===========================================================================

The tiles of ``runs/mend_4.rst`` (RTL of d08518b) were routed clean, but the
base's first ECO round lost its timing to legalization: cells that slew and
hold repair had put over the north and south data macros were moved up to
43 um after the timing repairs had judged them where they stood. 71f42db
changes ``flow/eco.tcl`` only:

- each pass of slew repair (three at most) is followed, while any new cell
  stands off the rows, by a legalization of the new and resized cells with
  every other cell locked and no displacement bound, and the nets of every
  cell that moved are estimated again, so that the next slew pass and the
  setup, skew and hold repairs see the buffers where they will stand;
- a new cell still off the rows after hold repair is taken to the middle of
  the pins that it drives before the final legalization;
- the final legalization, with its steps as before, estimates the nets of
  every cell that it moved again, so that the report after legalization
  includes them.

No other stage input changed, so both revisions start the ECO from the routed
databases of ``runs/mend_4.rst``.

Dry run to legalization
-----------------------

Before the change was committed, a copy of ``flow/eco.tcl`` with ``exit``
after its report after legalization ran on both routed tiles at four threads
(the flow runs the stage at twelve); the revision's copy was taken before the
step that takes off-row cells to their loads was added. A first copy stopped before
legalization, on the base, listed the new cells by place: 92 of 469 new or
resized cells had their middle off every row, 88 of them buffers of slew
repair over the north and south data macros, up to 33.5 um from a row, and a
hold buffer (``hold27651``) 32.9 um from one, between its driver
(``wire11473``, a BUFx16f in a west macro channel) and three west link entry
flit registers 73 um east. With the change:

.. list-table::
   :header-rows: 1

   * - dry run
     - base
     - class of service
   * - slew pass 1
     - 225 buffers in 197 nets, 88 new cells off the rows; 246 cells moved
       by the legalization, 486 nets estimated again
     - 81 new cells off the rows; 305 cells moved, 609 nets estimated again
   * - slew pass 2
     - 2 slew violations, no new cell off the rows
     - 1 new cell off the rows, legalized; pass 3 none
   * - after hold repair
     - 4 new cells off the rows taken to their loads; 508 new or resized
       cells, legalized with 10,850 unchanged cells free (10 um by 5 um)
     - 898 new or resized cells, legalized with every unchanged cell
       locked (10 um by 5 um)
   * - moved over 5 um by the final legalization
     - 0 (75 in the first round of ``runs/mend_4.rst``)
     - 4
   * - setup and hold after legalization, moved nets estimated
     - -22.37 ps (TNS -0.13 ns), hold -0.28 ps
     - -59.05 ps (TNS -1.05 ns), hold +5.02 ps

The base's first round
----------------------

``make gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1`` reran the ECO stage
from ``11_route.odb`` with the script of 71f42db. Its repairs and
legalization gave the figures of the dry run (the same 508 cells, setup
-22.37 ps and hold -0.28 ps after legalization): 28 clock gate steps in three
passes, 225 slew buffers, 166 cells resized for setup, 10 skew buffers and 75
hold buffers. The full route reached 0 violations in 6 passes (31,222, 4,163,
2,927, 110, 4, 0) in 3,338 s, 1,400,553 um and 1,132,385 vias, and the stage
took 4,428 s with a peak of 35.6 GB. On its own extracted wires::

   eco: 0 markers after the ECO, 0 of them on its own nets, 0 after the route stage
   eco: setup -109.76 ps, hold -38.51 ps in the two modes

The routed tile passes every floorplan item (``scripts/check_floorplan.tcl``
with the routed items on ``final.odb``): utilization 47.5% (13,725 um2), band
density 57.3%, densest band window 68.6% at x 180 um, y 86 um.
``scripts/clock_report.tcl`` reads a clock-pin slew of 53.0 ps at TT.

What the estimate missed, from a path report on ``12_eco.odb`` with its SPEF
(propagated clocks, outside the flow):

- Hold: the worst misses are the address and enable pins of data macros 4
  and 6 (-38.51 ps, -38.26 ps, -36.65 ps at FF). Their clock arrives later
  than on the route stage's wires: a comparison of every register and macro
  clock pin of ``11_route.odb`` and ``12_eco.odb`` (15,478 pins, both with
  their SPEF) reads a mean change of -0.46 ps at SS with a deviation of
  2.60 ps, 238 pins changed by more than 10 ps, and the clock pins of data
  macros 4 and 6 later by 48.8 ps at SS and 38.1 ps at FF. The ECO's full
  route takes the wires off every signal net, the clock nets among them, so
  the clock arrivals on which hold repair judged those pins did not hold.
- Setup: the worst path (-109.76 ps) runs from the west link's
  ``read_entry[2]`` register to ``east_out_flit[114]``. An OAI22x1 in the
  router's middle drives 28.86 fF with a slew of 370 ps to ``wire27473``,
  a slew buffer 30 um east that was never moved; the placement estimate of
  that net is about a fifth of the routed load. The other misses are the
  data macros' write data bit 205 (-96.8 ps), ``eject_flit[8]``, the west
  link's route registers and the network interface's response segments and
  scrub hold, where the routes of the router's middle are long.

``12_eco.odb`` of this round is kept in the build folder as
``12_eco_1.odb``.

.. image:: pictures/mend_5_base_eco1.png
   :width: 600

e6aea98 keeps the wires of every clock net whose pins did not change in the
full route. The base's second round ran from ``12_eco_1.odb`` with that
script, by hand with the command and environment that the stage gives a
second round (``ECO_ROUND=2``, the Makefile's ``ECO_*`` values, ``openroad
-threads 12 flow/eco.tcl``), so that the first round's route was not run
again.

The revision's round
--------------------

``make cos-gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1`` started beside the
base and ran the ECO with the script of 71f42db. From -93.57 ps of setup and
-12.23 ps of hold on the route's wires it took 54 clock gate steps in three
passes, 267 slew buffers in two passes (81 new cells off the rows in the
first, 1 in the second), 407 cells resized for setup, 52 skew buffers and 140
hold buffers. All 898 new or resized cells were legalized at the first step,
with every unchanged cell locked, and 4 of them moved over 5 um (at most
9.0 um, two skew buffers). After legalization it read -59.05 ps of setup
(TNS -1.05 ns) and +5.02 ps of hold. It waited for the route lock while the
base's first round routed, and its full route reached 0 violations in 6
passes (34,063, 4,742, 3,137, 124, 1, 0) in 3,591 s, 1,468,999 um and
1,200,864 vias, with a peak of 36.6 GB::

   eco: 0 markers after the ECO, 0 of them on its own nets, 0 after the route stage
   eco: setup -64.93 ps, hold -5.54 ps in the two modes

The session then stopped with ``invalid command name "setup_slack"`` at line
786 of ``eco.tcl``, after it had written ``12_eco_1.odb``, its SPEF and its
status. e6aea98 had changed ``flow/eco.tcl`` while the session ran, and
OpenROAD reads its script as it goes, so the session read the new file's
text from the old file's end. Every message of the log up to the status is
the old script's, in its order, and the new lines (``clock nets keep their
wires``) do not appear, so the round's databases are those of the script of
71f42db. make stopped on the error, so ``12_eco_1.odb`` and its SPEF were
copied to ``12_eco.odb`` and ``12_eco.spef`` by hand, and ``flow/finish.tcl``
(325 s) and ``flow/gds.py`` (21 s) ran with the stage's environment. The
stage's stamp was not written, so make runs the revision's ECO again with
the current script.

``scripts/check_floorplan.tcl`` with the routed items and
``CHECK_REVISION=cos-`` on ``final.odb`` passes every item::

   PASS utilization: 49.7% (14341 of 28876 um2), bar 40 to 50%
   PASS band_density: 59.3% (12665 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
   PASS band_window: 70.2% in the densest 20 um window of the band, at x 288 y 158, budget 73.5%
   PASS m7_tracks: 2279 of 5014 tracks over the core free (45.5%), 92750 routed nets, 0 nets unrouted

``scripts/clock_report.tcl`` reads clock pins up to 86.5 ps at TT (106.3 ps
at SS), over the 60 ps limit: the clock driver steps judged the route's
clock wires, and the full route then routed the clock nets again. At SS its
port registers' clocks reach from 365.1 ps to 466.1 ps around a mean of
424.1 ps. A path report outside the flow on ``final.odb`` with its SPEF
counts one pin over 0.32 ns at SS (``output1223/A``, 347.6 ps) and no load
over its Liberty limit at SS or FF.

.. image:: pictures/mend_5_cos_eco.png
   :width: 600

The base's second round
-----------------------

From -109.76 ps and -38.51 ps on the first round's wires, the second round
took 2 clock gate steps, 27 slew buffers in 48 nets (13 off the rows, all
legalized in the first slew pass), 28 cells resized for setup, 1 skew
buffer and 47 hold buffers; 3 new cells still off the rows were taken to
their loads, and of 107 new or resized cells 2 moved over 5 um (at most
5.5 um). After legalization it read -37.37 ps of setup (TNS -0.20 ns) and
+4.63 ps of hold. 1,559 clock nets kept their wires, and 85,269 nets were
routed again, to 0 violations in 7 passes (34,880, 3,255, 1,949, 32, 3, 3,
0) in 3,709 s, 1,397,055 um and 1,101,783 vias, with a peak of 35.3 GB::

   eco: 0 markers after the ECO, 0 of them on its own nets, 0 after the route stage
   eco: setup -75.02 ps, hold -3.30 ps in the two modes

Kept clock wires held the clock arrivals: between ``12_eco_1.odb`` and the
second round's ``12_eco.odb`` the 15,478 clock pins change by +1.64 ps on
average at SS with a deviation of 1.02 ps, and 37 change by more than 10 ps,
the most (+26.9 ps) at ``u_router.g_link[3].u_input.entry_route[12]``
behind the round's skew buffer. Hold on the routed wires came within 8 ps of
the estimate (-3.30 ps against +4.63 ps), where the first round's had missed
it by 38 ps. Setup still missed its estimate by 38 ps: the worst paths end at
``u_router.g_link[3].u_input.entry_route[12]`` (-75.02 ps), the data macros'
write data bit 205 (-71.27 ps at macros 12 and 14), ``east_out_flit[114]``
(-68.15 ps) and ``eject_flit[8]`` (-50.36 ps), the same paths through the
router's middle as in the first round, with TNS down from -2.91 ns to
-0.63 ns.

The round's databases were taken as the stage's result (``12_eco_2.odb`` and
its SPEF copied to ``12_eco.odb`` and ``12_eco.spef``, the stamp written by
``make build/llc_tile/12_eco.stamp THREADS=4 ROUTE_THREADS=12
ECO_ROUNDS=2``), and ``make gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2``
ran the finish (311 s) and the GDS (23 s). The stamp holds the script of
e6aea98, which ran the second round; the first round ran the script of
71f42db, so ``make`` from a clean build runs both rounds with e6aea98 and
need not give this tile.

Project checks on the finished base tile (``final.odb`` with its SPEF):

- ``scripts/check_floorplan.tcl`` with the routed items passes every item:
  utilization 47.6% (13,736 um2), band density 57.4%, densest band window
  68.7% at x 186 um, y 88 um.
- ``scripts/clock_report.tcl``: clock pins up to 54.2 ps at TT (75.2 ps at
  SS, 44.9 ps at FF); the port registers' clocks from 360.1 ps to 465.5 ps
  around a mean of 420.5 ps at SS, 272.9 ps to 353.2 ps around 314.0 ps at
  TT and 224.0 ps to 291.5 ps around 254.5 ps at FF.
- A path report outside the flow counts 10 pins over 0.32 ns at SS (worst
  ``place14833/A`` at 612.4 ps).

.. image:: pictures/mend_5_base_eco2.png
   :width: 600

The revision's sign-off
-----------------------

Once the base's second route had ended, the commands of ``make signoff-cos``
(``signoff_checks`` in the Makefile, ``-j 6 --record``) ran by hand on the
revision's finished tile, because make would have run its ECO again with the
script of e6aea98. ``signoff run`` took 3,571 s::

   SIGNOFF OPEN llc_tile_cos (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

- slack: setup -64.93 ps at SS (232 of 37,174 endpoints, TNS -3.30 ns),
  worst from ``u_tag_pipeline.refill_codeword[13]`` to the miss queue's
  ``state[13]``; hold -5.54 ps at FF (10 endpoints, at
  ``u_net_interface.u_inject.writeback_line[142]``); setup and hold met at
  TT, and setup at FF.
- clocks: 124 of 15,826 clock pins over 60 ps at TT (86.5 ps at worst), and
  the port registers 62.0 ps from their mean at SS (18 of 3,226 over); port
  skew passes at TT and FF.
- electrical: one pin over 0.32 ns at SS (``output1223/A``, 0.3476 ns), none
  at TT or FF; no load over its limit.
- passed: LVS with 0 shorts and 0 of 92,947 nets open, DRC (258 rules),
  routing (0 violations), IR drop 1.03% on VDD and 0.84% on VSS, power
  242.7 mW at TT on the workload, bench, coverage, mutants, equivalence and
  gate simulation among the 26.

The project's checks then passed: scan shift (24,769,569 bits in 2,058
cycles, 16 chains of 989 flops), the four-state reset check (1,148 cycles),
``check_floorplan.tcl`` with the routed items, and ``clock_report.tcl`` at
SS, TT and FF.

Not run
-------

The base's tile after its second round has not been through sign-off: its
route ended at 06:49 of a session that had to land by six hours, and its
sign-off took 79 minutes in ``runs/mend_3.rst``. Views of neither new tile
were written. ``make`` from a clean build would run the revision's ECO with
the script of e6aea98, and the base's two rounds both with it, so neither
tile of this record is what ``make`` alone now gives.

A clean checkout of bfb84e6 passed ``.ci/run`` in 1,092 s beside the
revision's sign-off.
