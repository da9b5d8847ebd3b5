Both revisions after the settlement of owed reads
==================================================

The mend of 14e8eba (an owed memory read is settled by the refill of a later
read to its controller, and a miss in ``WAIT`` retires only after its read
has left) changes the netlist of both revisions, so both were built again
from synthesis in one run of the flow: the base with ``make gds THREADS=4
ROUTE_THREADS=12 ECO_ROUNDS=1``, with its ECO, and the revision with
``make cos-gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1 ECO_REPAIR=0``, once
the base's global placement had ended. Stages 1 to 11 ran the scripts of
14e8eba, and the ECO stage ran ``flow/eco.tcl`` of 156e9c6, whose only
change is a comment.

The ECO's incremental global route
----------------------------------

``runs/mend_1.rst`` stopped both ECOs in the incremental global route of
their changed nets, after ten minutes on the base (hold margin 20 ps) and
eight on the revision (margin 5 ps). Copies of ``flow/eco.tcl`` that print
the time around that step and exit after it were run on the routed tiles of
``runs/mend_1.rst`` with the 5 ps margin:

.. list-table::
   :header-rows: 1

   * - tile, threads
     - layer assignment
     - nets routed again
     - time of the step
     - overflow
     - wirelength
   * - base, 4
     - resistance-aware
     - 1,233
     - 110 s
     - 0
     - 49,694 um
   * - base, 4
     - by congestion
     - 1,233
     - 22 s
     - 0
     - 71,188 um
   * - revision, 12
     - resistance-aware
     - 1,218
     - 628 s
     - 9 GCells (M3 3, M4 1, M5 5)
     - 112,045 um
   * - revision, 4
     - by congestion
     - 1,218
     - 728 s
     - 10 GCells
     - 110,501 um

The step ends on both tiles. On the revision's, the changed nets alone
overflow a few GCells, and the maze routing spends ten minutes before it
gives up with the overflow that ``-allow_congestion`` lets through. The base
has no such GCell. ``runs/mend_1.rst`` stopped the revision's ECO after eight
minutes, two minutes short of the end, and the base's, with 4,363 hold
buffers and 6,732 changed cells, after ten. The ECO of this run keeps the
route of 156e9c6 unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - class of service
   * - synthesis
     - 75 s, 65,359 cells
     - 84 s, 67,689 cells
   * - global placement
     - 604 s
     - 662 s
   * - repair and detailed placement
     - 648 s
     - 2,052 s
   * - clock tree
     - 1,974 s
     - 4,348 s
   * - global routing
     - 1,571 s, overflow 0, 1,573,528 um; -9.90 ps (TNS -0.24 ns), hold
       -12.82 ps (flow)
     - 1,943 s, overflow 0, 1,619,413 um; -86.37 ps (TNS -3.23 ns), hold
       -14.23 ps (flow)
   * - detailed routing
     - 3,326 s, 8 passes to 0 violations (28,589, 3,878, 2,557, 50, 6, 2,
       2, 0), 1,364,426 um, 1,112,593 vias, peak 31.2 GB
     - not run (below)
   * - routed tile, extracted (flow)
     - -55.01 ps (TNS -3.83 ns), hold -20.13 ps (TNS -0.71 ns)
     - not routed
   * - ECO, one round
     - 4,775 s; -32.35 ps (TNS -0.97 ns), hold -10.00 ps (TNS -51 ps)
       in both modes, extracted (flow)
     - not run

The stages ran beside the bench, model and mutation checks of the mend, a
CI run, and the probes above, so the revision's repair and clock tree took
longer than the base's. The base's route took 31.2 GB at its peak.

.. image:: pictures/mend_2_base_eco.png
   :width: 600

The base's ECO
--------------

The ECO stepped up 16 clock drivers in three passes (13, 2 and 1 drivers
with a clock pin over 74 ps at SS), resized 14 cells and inserted 208 slew
buffers in 182 nets, sized for setup, added 23 skew buffers and 127 hold
buffers, so 531 cells were new or resized. They legalized within 10 um once
9,796 unchanged cells nearby were free to move, and 85 moved over 5 um. With
the new wires estimated it read -19.14 ps of setup and +5.18 ps of hold in
both modes. The incremental global route gave 1,298 changed nets new guides
and printed no congestion warning, and the detailed route of the
whole tile took 3,814 s over 7 passes (29,899, 4,149, 2,575, 80, 3, 3 and 0
violations)::

   eco: 0 markers after the ECO, 0 of them on its own nets, 0 after the route stage
   eco: setup -32.35 ps, hold -10.00 ps in the two modes

The estimate after legalization again read about 13 ps better than the
routed result, as in ``runs/eco_5.rst``, where sizing was judged on
placement estimates of the resized cells' nets.

The revision
------------

The revision's clock tree took 4,348 s, most of it in hold repair (2,649
endpoints with hold violations after the tree), and its global routing read
-86.37 ps. ``scripts/check_floorplan.tcl`` on its global-routed database
fails three items::

   FAIL utilization: 50.6% (14620 of 28876 um2), bar 40 to 50%
   FAIL band_density: 60.7% (12957 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
   FAIL band_window: 77.3% in the densest 20 um window of the band, at x 288 y 114, budget 73.5%

The placed revision read 47.1% and a densest window of 71.5% in the CI run
of 156e9c6. Between detailed placement and the clock tree the cell area grew
from 13,614 um2 to 14,289 um2, and global routing added 24 um2 more:

.. list-table::
   :header-rows: 1

   * - cells
     - after detailed placement
     - after the clock tree
     - after global routing
   * - clock gates
     - 58, 15.2 um2
     - 882, 273.6 um2
     - 882, 273.6 um2
   * - buffers
     - 16,816, 1,857.1 um2
     - 17,985, 2,047.7 um2
     - 18,052, 2,062.9 um2
   * - hold cells (``HB4xp67``)
     - none
     - 1,850, 188.8 um2
     - 1,935, 197.5 um2
   * - all standard cells without taps
     - 13,614.4 um2
     - 14,288.7 um2
     - 14,312.6 um2

The clock gate copies of the designed tree, its buffers and the hold cells
added after it take the revision over its bar. The mend itself added 137
um2 at synthesis (66,663.9 to 66,800.9 um2 with the macros, from
``runs/mend_1.rst`` to this run). The revision's route would have waited for
the base's ECO route on the lock and ended after the base's sign-off had to
start, and with these three items failing its tile could not meet the issue's
figures, so its run was stopped after global routing. Its databases through
``10_global_route.odb`` are kept in the build folder.

Sign-off of the base
--------------------

``make signoff-base THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1
SIGNOFF_ARGS="-j 4 --record"`` (signoff 1.6d) took 4,311 s for ``signoff
run``::

   OPEN  electrical   11 of 13 items passed, 1096 s
         fail slew/func/SS: 22 pins over; worst u_router.g_link[3].u_input.entry_flit[263]$_DFF_P_/D 0.3704 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 1100 s
         fail setup/func/SS: -0.032347 ns (at least 0), u_data_bank.u_read_mux.g_row[0].g_channel[1].u_stage.second_select$_DFF_P_/QN to u_net_interface.g_response[1].g_segment[2].stored[46]$_DFF_P_/D; 167 of 36804 endpoints miss, by 1.09 ns in all
         fail hold/func/FF: -0.001944 ns (at least 0), north_in_flit[68] to u_router.g_link[0].u_input.entry_flit[500]$_DFF_P_/D; 3 of 36799 endpoints miss, by 0.003003 ns in all
   FAIL  clocks       16 of 18 items passed, 3026 s
         fail pending/port_skew/*: nothing fails under the pending row llc_tile:clocks:port_skew/*: remove the row
         fail pending/slew/*: nothing fails under the pending row llc_tile:clocks:slew/*: remove the row
   SIGNOFF FAIL llc_tile (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clock checks themselves pass: port registers at most 36.6 ps from their
mean at SS (29.5 ps at TT, 26.8 ps at FF) and clock pins at most 58.4 ps at
TT. The run read the pending rows of the tile before its ECO, and the commit
of this record removes the two clock rows and brings the slack and slew rows
to these figures. Routing (0 violations, 0 shorts, 0 opens), DRC (beyond the
16 rule classes that stock blocks break, not judged), LVS, IR drop (0.86% on
VDD, 0.73% on VSS), power (241.5 mW at TT on the workload, an estimate on
typical-only SRAM views), the bench, coverage, the mutants (no survivor),
gate simulation and the goals pass. ``runs/signoff.csv`` holds this run's
figures (``--record``).

The project's checks of the finished base, run with the same commands as
``make signoff-base`` while its sign-off ran: ``scan-shift`` PASS (16 chains
of 974 or 975 flops and 2 lockup latches, 24,075,387 bits in 2,030 cycles),
``four-state`` PASS (1,148 cycles), ``clock-report`` with no failure at SS,
TT and FF, and ``check-floorplan`` with the routed items passes every item
but the band window (utilization 49.2%, 14,211 of 28,876 um2; SLVT 3.85%;
band density 59.3% against 60%)::

   FAIL band_window: 74.3% in the densest 20 um window of the band, at x 288 y 114, budget 73.5%

Against the figures stated before the mends (``runs/eco_5.rst``):

.. list-table::
   :header-rows: 1

   * - base after one ECO round
     - e0f03c9 (``runs/eco_5.rst``)
     - 14e8eba (this run)
   * - setup at SS
     - -46.65 ps, 90 endpoints
     - -32.35 ps, 167 endpoints, TNS -1.09 ns
   * - hold, worst corner
     - -10.15 ps at FF
     - -1.94 ps at FF, 3 endpoints
   * - slew over 0.32 ns at SS
     - 20 pins
     - 22 pins
   * - port registers from their mean at SS
     - 34.9 ps
     - 36.6 ps
   * - clock-pin slew at TT
     - 58.3 ps
     - 58.4 ps
   * - densest band window
     - 73.5%
     - 74.3%

Worst setup and hold are better. The setup endpoints, the slew pins and the
band window are worse, and port skew and clock-pin slew pass with a little
less room.

Not done
--------

* The revision's route, ECO and sign-off on the RTL of 14e8eba; its tile
  fails its area figures at global routing (above).
* A second ECO round of the base, or a slew repair of link 3's entry flit
  registers.
* Hand-off views and ``make check-views`` on the new tile.
