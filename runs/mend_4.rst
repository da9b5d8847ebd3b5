The settle read, laid out with the clock tree clean-up in both revisions
========================================================================

The settle read of d08518b replaces the settlement of owed reads by a later
read to a controller of the same node byte (``doc/operations.rst``, Miss
timeout), and 1cdc971 makes the class-of-service revision's clock tree
clean-up (``flow/cts_tidy.tcl``, from ``eco/cos_cts.tcl`` of 0b899ea) the
clock tree stage of both revisions. This run lays out the RTL of d08518b in
both revisions from synthesis with the scripts of 1cdc971 and routes both
clean. The base's ECO did not give a usable tile, and neither tile is signed
off. The commits after 1cdc971 change the bench, the models and the
documents, and no stage input.

Commands: ``make gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2`` for the base
and, once the base's global placement had ended, ``make cos-gds THREADS=4
ROUTE_THREADS=12 ECO_ROUNDS=2`` for the revision. The revision's make was
stopped after its global routing, so that its detailed route would not take
the route lock from the base's ECO in between its rounds; its route ran later
with ``make cos-detail-route THREADS=4 ROUTE_THREADS=12``.

Synthesis
---------

The miss queue loses its owed counts, witness marks, controller masks and
the compare of the eight node bytes, and gains a node id, a settle flag and
an owed generation per entry. Synthesis of the base gives 64,168 cells and
66,317 um2 with the macros, against 65,359 cells and 66,664 um2 for the RTL of
14e8eba (``runs/mend_2.rst``); the revision gives 67,956 cells and 66,735 um2.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - class of service
   * - synthesis
     - 53 s, 64,168 cells
     - 54 s, 67,956 cells
   * - global placement
     - 494 s
     - 526 s
   * - repair and detailed placement
     - 416 s
     - 689 s
   * - clock tree with the clean-up
     - 1,117 s; 179 of 924 gates and copies merged, scan enable 640
       buffers (205.4 um2) for 728 (96.3 um2), 1,326 shift-path cells
       removed, densest window 70.4% to 67.9%, 268 hold buffers; cell area
       13,657.7 um2, setup -37.37 ps (TNS -1.24 ns) on placement estimates
     - 4,977 s; 156 of 886 merged, scan enable 652 buffers (208.4 um2) for
       707 (92.3 um2), 1,200 shift-path cells removed, densest window 71.8%
       to 69.9%, 210 hold buffers; cell area 14,240.0 um2, setup -57.40 ps
       (TNS -3.19 ns)
   * - global routing
     - 1,022 s, overflow 0, 1,601,449 um; -9.85 ps (TNS -0.06 ns), hold
       -12.41 ps (flow)
     - 1,461 s, overflow 0, 1,698,075 um; -37.68 ps (TNS -0.77 ns), hold
       -11.10 ps (flow)
   * - ``scripts/check_floorplan.tcl`` at global routing
     - utilization 47.3% (13,672 um2), band density 57.1%, densest window
       68.6% at x 180 um, y 86 um
     - utilization 49.4% (14,264 um2), band density 59.0%, densest window
       70.2% at x 288 um, y 158 um
   * - detailed routing
     - 4,075 s with extraction, 7 passes to 0 violations (29,687, 4,130,
       2,919, 69, 4, 4, 0), 1,391,373 um, 1,120,735 vias, peak 30.9 GB
     - 4,099 s with extraction, 7 passes to 0 violations, 1,473,795 um,
       1,193,083 vias, peak 32.8 GB (below)

The revision's clock tree stage took longer than the base's mainly because
the base's detailed route, the bench and model checks ran beside it.

On the routed base tile, before its ECO, setup read -119.88 ps (TNS -8.47 ns)
and hold -9.47 ps (TNS -0.23 ns) in the ECO's two-corner reading, against
-9.85 ps at global routing. A report with ideal clocks on the same database
(a path check outside the flow) put the worst path from a select register of
the read multiplexer (``u_data_bank.u_read_mux.g_row[0].g_channel[1].u_stage.second_select``)
through a BUFx24 with 220 loads to ``u_net_interface.scrub_held[17]``, the
path class that limited the revision in ``runs/mend_3.rst``.

.. image:: pictures/mend_4_base_route.png
   :width: 600

The base's ECO
--------------

The first round (``make gds``, as its stage runs it) started from -119.88 ps
of setup and -9.47 ps of hold on the route's extracted wires. It stepped up
24 clock gate copies with a clock pin over 74 ps at SS, added 10 skew
buffers, repaired slew and setup and then hold (74 hold buffers), 511 new or
resized cells in all, and read -27.17 ps of setup and -0.28 ps of hold after
legalization with the new wires estimated. Legalization of the new cells
alone failed on five of them (a clock gate copy, the west link's
``link_open`` register and three BUFx10 that slew repair had put on output
port nets), and with 9,771 unchanged cells free to move it placed every cell
but moved 75 new or resized cells over 5 um, BUFx10 wire buffers by up to
43.1 um. The incremental global route reported congestion, and the detailed
route of the whole tile took 2,995 s to 0 violations. On its own extracted
wires the round read::

   eco: 0 markers after the ECO, 0 of them on its own nets, 0 after the route stage
   eco: setup -405.05 ps, hold -37.12 ps in the two modes

A path report on ``12_eco_1.odb`` with its SPEF (propagated clocks, SS) puts
the worst paths on the west link's entry flits: ``west_in_flit[5]`` drives a
BUFx16f and then ``hold27651``, an HB4xp67 that legalization had moved by
34.3 um, to (113.6 um, 217.1 um) in a channel of the north macro row, from
where it drives three entry flit registers 70 um away at x 183.5 um with
45.7 fF and a slew of 1,076 ps::

   3   45.66 1076.13  514.18 1513.44 ^ hold27651/Y (HB4xp67_ASAP7_75t_R)
                                   -405.05   slack (VIOLATED)

The other misses are the west link's route registers (-110 ps to -50 ps),
the network interface's response segments and the data macros' write data,
several of them on nets whose new wire buffers were moved 20 um to 40 um.
The estimate after legalization saw none of this, because the nets of the
moved cells were estimated from placement, and their routes took the
congested channels.

The make was stopped after round 1, since a second round and the base's
sign-off did not both fit the session. Round 2 was then run by hand with the
command and environment that the stage gives it (``ECO_ROUND=2``, the
Makefile's ``ECO_*`` values, ``openroad -threads 12 flow/eco.tcl``), from
``12_eco_1.odb``. Its legalization failed three times (on wire buffers, a
scan input buffer and two output port buffers in the same channels) before
it placed every cell without a displacement limit, with 20 new or resized
cells moved over 5 um, and it read -40.54 ps of setup and +4.00 ps of hold
after legalization. The round was stopped while it waited for the route lock: its cells fell into the same channels, and a change of the ECO's legalization will start again from the route stage, so the round's route would not have served the tile.

Both rounds show the same cause: the ECO's new cells near the north edge's
ports and the router's west input have no free sites near their places. The
clock tree clean-up pads the cells of the densest band windows by three
sites a side, and the ECO's legalization keeps the global padding of one
site. Cell area does not explain it alone: by cell centers, three windows of
the north row's channels (x 105 to 132 um and x 175 to 200 um from y 186 um
up, and x 105 to 200 um at y 190 to 230 um) hold 52.4% to 57.2% of their
row area at detailed placement, 54.2% to 59.0% after the clock tree stage
and 54.8% to 59.7% after the first round. Whether the padding, the
fragments that the channels leave, or the congestion of their routes (the
ECO's incremental global route reported congestion) took the room was not
measured. The
next step is to measure the free sites of those channels on the routed
database and to give the ECO a legalization that keeps new cells near their
nets, before another round is routed.

The revision
------------

The revision's make was stopped once its global routing had ended, and its
detailed route (``make cos-detail-route THREADS=4 ROUTE_THREADS=12``) ran
after the base's first ECO round had given up the route lock. It took 4,099 s with its extraction and
reached 0 violations in 7 passes (31,770, 4,472, 3,022, 99, 3, 3 and 0),
1,473,795 um of wire and 1,193,083 vias, with a peak of 32.8 GB.
``scripts/check_floorplan.tcl`` with the routed items and
``CHECK_REVISION=cos-`` passes every item::

   PASS utilization: 49.4% (14264 of 28876 um2), bar 40 to 50%
   PASS band_density: 59.0% (12601 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
   PASS band_window: 70.2% in the densest 20 um window of the band, at x 288 y 158, budget 73.5%
   PASS m7_tracks: 2286 of 5014 tracks over the core free (45.6%), 92291 routed nets, 0 nets unrouted

A path report on the routed database with its SPEF (propagated clocks, SS,
outside the flow) reads -93.57 ps of setup (TNS -11.88 ns), the worst at the
miss queue's state registers (``u_tag_pipeline.u_miss_queue.state[4]``).
Its ECO has not been run, since the base's ECO must first keep its new cells
near their nets.

.. image:: pictures/mend_4_cos_route.png
   :width: 600

Checks of the RTL, bench and models
-----------------------------------

At 5c78d53 ``signoff run signoff/llc_tile.toml --only
bench,coverage,mutants -j 4`` passed (16 of 16 bench items, coverage 3 of 3,
mutants 30 of 30 and 20 of 20 caught), and the revision's bench passed its
runs after ``make cos-bench-design``. The three new bench tests fail on the
RTL of 7cfcbba, the last commit before the settle read: ``lost_refill_one_node``
with read 265 of 320 never answered after 248 misses and 16 hits,
``late_refill_node_change`` with id 08 sent while node A still owed it and the
data from before the writeback returned, and ``settle_read_resend`` with no
settle read at all. ``make model-messages`` passes its five runs at d54cd67
(375,482 to 7,359,906 states).

The poisoned response of a read miss whose memory holds its read was timed
on the RTL of 5c78d53 by a bench test in a scratch copy, not in the
repository: its head is on the link 12, 12, 12, 12, 13 and 19 cycles after
the request head for a ``MISS_TIMEOUT`` of 0, 1, 2, 3, 4 and 10, from
requesters on the north and the west link, as the ``MISS_TIMEOUT`` row now
gives. The same test counted 21, 21, 14, 11, 9 and 4 settle reads in the 40
cycles after the response, which the README lists as a weakness.

Not run
-------

Neither tile of d08518b has been through ``make signoff-base`` or ``make
signoff-cos``, ``scan-shift``, ``four-state`` on a routed netlist,
``clock-report`` or the hand-off views. The base's ECO is not finished, and
its stage has no stamp for either round.
