A second ECO round of the base, and the revision's own clock tree steps
========================================================================

The base's tile of ``runs/mend_2.rst`` (RTL of 14e8eba) had missed three of
the figures stated before the mends after one ECO round: 167 setup endpoints
against 90, 22 slew pins against 20, and a densest band window of 74.3%. The
revision's tile of the same RTL had failed utilization, band density and the
band window at global routing. This run gives the base its second ECO round
and the revision a clock tree stage of its own (``eco/cos_cts.tcl``), and
signs off both.

The base's second round
-----------------------

``flow/eco_rounds.sh`` runs a round only while the one before leaves setup
or hold unmet, and round 1 of ``runs/mend_2.rst`` had ended with status
``again``. Round 2 was run by hand with the command and environment that
``make gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2`` gives it
(``ECO_ROUND=2 openroad -threads 12 flow/eco.tcl`` with the Makefile's
``ECO_*`` values), from ``12_eco_1.odb`` and ``12_eco_1.spef`` of
``runs/mend_2.rst``; round 1 was not run again, since the project's runs
repeat at a fixed thread count. Its database became
``12_eco.odb`` as ``flow/eco_rounds.sh`` copies it, and the stage's stamp
was written by its make rule with ``ECO_ROUNDS=2``, so that ``make
signoff-base ... ECO_ROUNDS=2`` went on from the finish stage. The scripts
are those of 156e9c6.

On the extracted wires of round 1 the round started from -32.35 ps of setup
(TNS -1.26 ns in the flow's two-corner reading) and +0.24 ps of hold. It
stepped up 3 clock gate copies with a clock pin over 74 ps at SS, inserted
24 slew buffers in 35 nets and resized 6 cells (20% slew margin), resized
195 cells for setup (52 larger, 143 to a faster threshold), added 8 skew
buffers and 20 hold buffers: 244 new or resized cells. They legalized with
4,939 unchanged cells nearby free to move, and 10 moved over 5 um. With the
new wires estimated it read -25.06 ps of setup and +5.00 ps of hold in both
modes. The incremental global route gave 649 changed nets new guides, and
the detailed route of the whole tile took 3,120 s over 5 passes (30,538,
3,961, 2,461, 48 and 0 violations; 1,361,340 um of wire, 1,119,917 vias),
with a peak of 35.3 GB for the session::

   eco: 0 markers after the ECO, 0 of them on its own nets, 0 after the route stage
   eco: setup -29.74 ps, hold 3.47 ps in the two modes

The round took 3,867 s.

.. image:: pictures/mend_3_base_eco.png
   :width: 600

Sign-off of the base
--------------------

The pending rows for hold and slew were removed before the run, since the
round read positive hold and had repaired the 35 slew misses that it found
on extracted wires, and the setup row was kept.

``make signoff-base THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2
SIGNOFF_ARGS="-j 4 --record"`` (signoff 1.6d) rebuilt the finish and GDS
stages and ran ``signoff run`` in 4,668 s::

   OPEN  slack        35 of 36 items passed, 940 s
         fail setup/func/SS: -0.020913 ns (at least 0), u_tag_pipeline.refill_codeword[6]$_DFF_P_/QN to u_tag_pipeline.u_miss_queue.state[10]$_SDFFE_PN0P_/D; 56 of 36804 endpoints miss, by 0.3308 ns in all
   SIGNOFF OPEN llc_tile (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passes: electrical with no pin over the slew limit at any
corner, hold at every corner (worst +2.46 ps), clocks (port registers at
most 36.8 ps from their mean at SS, 28.9 ps at TT and 26.4 ps at FF; clock
pins at most 55.5 ps at TT), routing, DRC, LVS, IR drop (0.86%), power
(241.5 mW at TT on the workload, on typical-only SRAM views), the bench,
coverage, the mutants, gate simulation and the goals. ``runs/signoff.csv``
holds this run's figures (``--record``). The project's checks that the same
target ran afterwards: ``scan-shift`` PASS (16 chains of 974 or 975 flops and
2 lockup latches), ``four-state`` PASS (1,148 cycles), ``clock-report`` with
no failure at SS, TT and FF, and ``check-floorplan`` with the routed items,
which passes every item but the band window, still pending (utilization
49.3%, 14,221 of 28,876 um2; SLVT 4.01%; band density 59.4%)::

   FAIL band_window: 74.3% in the densest 20 um window of the band, at x 288 y 114, budget 73.5%

Of the 56 setup endpoints, 25 are the miss queue's owed-controller and state
registers, 13 the route registers of the router's input units, 6 the
network interface's response segments and 7 the enables of its receive
unit's clock gate copies (``timing/func/SS/sta.tsv`` of the run).

The revision's clock tree stage
-------------------------------

``runs/mend_2.rst`` found the revision's cell area growing from 13,614 um2
after detailed placement to 14,289 um2 after the clock tree, and its tile
over the utilization bar (50.6%), the band density budget (60.7%) and the
band window budget (77.3% at x 288 um, y 114 um) at global routing. Its
clock tree and global-routed databases showed where the area sat:

* The scan enable, which sign-off holds constant in both modes, had been
  buffered by slew repair as a string of 661 BUFx16f and 2 BUFx2, 35 levels
  deep, 212 um2 for 16,835 loads.
* 1,935 hold cells (197.5 um2) at global routing, 1,094 of them on shift
  paths from one flop's output to the next one's scan input. Of the 14,766
  shift paths without a delay cell, 9,229 crossed from one leaf clock driver
  to another, and so did all 1,131 with delay cells: hold repair met the
  skew between the two drivers there.
* 882 clock gates and gate copies (273.6 um2), 250 of them with fewer than 8
  registers, left where halving a gate's registers by place splits them.
* The densest window lies beside the east check-byte strip, and in a trial
  of the first steps below its 20 by 20 um square held 397 flops (145 um2)
  in its 269 um2 of rows.

On the same database ``repair_timing -recover_power 100`` saved only
18 um2 and took the setup TNS on placement estimates from -2.5 ns to
-12.0 ns, so area recovery by sizing was not pursued. Trials of the steps
below on the clock tree database of ``runs/mend_2.rst`` padded the cells of
windows above 70% by two sites on each side, which left the densest window
at 75.1%, by five, which left 71.9%, and by three, which left 70.9%; the
stage uses three.

``eco/cos_cts.tcl`` runs the base's ``flow/cts.tcl`` and then, in the same
session, four steps of its own, and ``eco/cos.mk`` makes it the revision's
clock tree script. Scan stitching now keeps a copy of its chain table
(``scan_chains_stitch.tsv``), which the stage reads, checks on every path
against the database, and writes back in the new order. The revision's
clock tree stage ran from the scan-stitched database of ``runs/mend_2.rst``
(``make cos-gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1``), since scan
stitching and the stages before it did not change; the table's copy was
made by hand from that stage's table, as the new recipe line makes it::

   cos_cts: cell area 14596.0 um2 after the base's tree
   cos_cts: 148 of 882 clock gates and copies merged into a neighbouring copy
   cos_cts: scan enable: 663 buffers removed (212.2 um2), 16687 loads
   cos_cts: scan enable: 696 buffers added (90.6 um2) in 4 levels
   cos_cts: chains in clock order: 10314 shift paths crossed leaf drivers, 1923 now; 1188 delay cells and buffers on the old paths removed
   cos_cts: densest band window 74.9%, 2568 cells in windows above 70%
   cos_cts: densest band window 69.9% after 2401 padded cells were legalized
   cos_cts: cell area 14337.0 um2

Slew repair then added 60 buffers in 28 nets, and hold repair found 211
endpoints and inserted 215 hold buffers; the hold repair in the base's steps
of the same stage had found 2,649. The estimated wirelength grew from
1,244,322 um to 1,275,576 um (2.5%): the chains in clock order 23,300 um,
the padding 7,600 um. Setup on placement estimates read -85.16 ps (TNS
-5.85 ns) at the end of the stage against -56.08 ps (TNS -2.35 ns) after the
base's steps. The stage took 4,065 s.

Global routing took 1,822 s with no overflow, and its repair brought setup
to -56.70 ps (TNS -2.42 ns, flow) with hold at -21.06 ps (TNS -0.32 ns), where
the revision of ``runs/mend_2.rst`` read -86.37 ps and -14.23 ps.
``scripts/check_floorplan.tcl`` on its database::

   PASS utilization: 49.8% (14368 of 28876 um2), bar 40 to 50%
   PASS band_density: 59.5% (12718 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
   PASS band_window: 69.9% in the densest 20 um window of the band, at x 288 y 114, budget 73.5%

The detailed route of the revision took 3,749 s with its extraction and
reached 0 violations in 7 of its 16 passes (31,406, 4,420, 2,912, 72, 10,
10 and 0), 1,447,616 um of wire (6.3% more than the base's) and 1,192,193
vias, with a peak of 31.7 GB. Global routing had read 1,673,436 um, 3.3%
more than the revision of ``runs/mend_2.rst``.

The revision's ECO stage ran without edits (``make cos-gds THREADS=4
ROUTE_THREADS=12 ECO_ROUNDS=1 ECO_REPAIR=0``). The tile had 70 um2 left
under the utilization bar after global routing. The base's first ECO round
had added 52 um2 on a tile with far less to repair (-9.90 ps of setup and
-12.82 ps of hold at global routing, against -56.70 ps and -21.06 ps here),
and a repair with its route of the whole tile and a second sign-off did not
fit the session. Whether the revision's repair fits under the bar was not
measured. The make run that had started with the ECO's repair was stopped
once the route stage had ended, before the ECO edited anything, and started
again with ``ECO_REPAIR=0``.

``scripts/check_floorplan.tcl`` with the routed items on the finished tile
passes every item::

   PASS utilization: 49.8% (14368 of 28876 um2), bar 40 to 50%
   PASS band_density: 59.5% (12718 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
   PASS band_window: 69.9% in the densest 20 um window of the band, at x 288 y 114, budget 73.5%
   PASS m7_tracks: 2245 of 5014 tracks over the core free (44.8%), 92733 routed nets, 0 nets unrouted

The check read the base's pending row of the band window for the revision
too, since both tiles are named ``llc_tile``, and failed on it ("passes but
stands in the pending list"). ``CHECK_REVISION`` now gives each revision's
rows a prefix of their own (``cos-`` for the revision, from the Makefile);
with it the check passes on this tile, and fails with a row
``cos-check_floorplan_routed.band_window`` added.

``scripts/clock_report.tcl`` on the finished tile, before its sign-off, read
port registers at most 44.1 ps from their mean at SS, 31.3 ps at TT and
28.4 ps at FF, and clock pins at most 69.5 ps at TT, over the limit of
60 ps, where the ECO's clock driver steps were not run. The pending rows of
the revision were brought to this tile before its sign-off: the rows for
routing, LVS shorts, port skew and utilization were removed, and those for
setup, hold, signal slew and clock slew kept.

.. image:: pictures/mend_3_cos.png
   :width: 600

``make floorplan-identity`` passes on the two finished tiles (outline,
22 macros and 1,338 pins alike).

Sign-off of the revision
------------------------

``make signoff-cos THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1 ECO_REPAIR=0
SIGNOFF_ARGS="-j 6 --record"`` ran ``signoff run`` in 2,779 s::

   FAIL  electrical   1 of 13 items passed, 522 s
         fail capacitance/func/SS: 1 pins over; worst _064269_/Y 23.06 fF (at most 23.04)
         fail slew/func/SS: 302 pins over; worst u_data_bank.u_read_mux.g_row[0].g_channel[1].u_stage.g_bit[1].g_inner.u_cell/A2 0.4497 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 524 s
         fail setup/func/SS: -0.13032 ns (at least 0), u_data_bank.u_read_mux.g_row[0].g_channel[1].u_stage.first_select$_DFF_P_/QN to u_net_interface.g_response[0].g_segment[0].stored[99]$_DFF_P_/D; 1060 of 37442 endpoints miss, by 44.18 ns in all
         fail hold/func/SS: -0.018248 ns (at least 0), north_in_flit[2] to u_router.g_link[0].u_input.entry_flit[434]$_DFF_P_/D; 20 of 37437 endpoints miss, by 0.1946 ns in all
   OPEN  clocks       14 of 16 items passed, 2448 s
         fail slew/func/TT: 69.535 ps (at most 60), u_net_interface.g_response[0].g_segment[1].stored[66]$_DFF_P_/CLK; 13 of 15958 pins over
   SIGNOFF FAIL llc_tile_cos (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

The load limit is missed at every corner and in both modes by one pin
(23.06 fF at SS, 23.15 fF at FF), for which no pending row stood, so
electrical failed; the row is added since, and ``signoff run
signoff/llc_tile_cos.toml --only electrical`` on the same tile then read the
group OPEN with every miss under a row. Slew is over at 302 pins at SS,
171 at TT and 185 at FF, the worst on the read multiplexer's select nets,
and hold is missed by 20, 19 and 30 input port paths at SS, TT and FF
(-18.25, -11.63 and -11.77 ps). Routing, DRC, LVS, the frozen floorplan,
port-register skew (44.1 ps at SS, 31.3 ps at TT), IR drop (0.80% on VDD,
0.77% on VSS), power (242.6 mW at TT on the workload, an estimate on
typical-only SRAM views), the bench, coverage, the mutants (30 of 30 and 20
of 20 caught), gate simulation and the goals (utilization 49.76%) pass. The
project's checks that the target ran afterwards: ``scan-shift`` PASS on the
chains in clock order (16 chains of 997 or 998 flops and 2 lockup latches,
25,197,631 bits in 2,076 cycles), ``four-state`` PASS (1,148 cycles),
``check-floorplan`` with the routed items and ``CHECK_REVISION=cos-`` with
no failure, and ``clock-report``.

Against the tile of ``runs/mend_1.rst``, which also had no ECO edits,
setup is worse (-130.32 ps over 1,060 endpoints against -96.85 ps over
443), hold better (-18.25 ps against -21.86 ps), and slew worse (302 pins
at SS against 210). Global routing had read -56.70 ps, so the route cost 74 ps,
against 45 ps on the base between global routing and its route. The worst
path and the worst slew both lie on the read multiplexer's select nets,
which feed the network interface's response segments; the loss was not
broken down further.

Comparison
----------

Against the figures stated before the mends (``runs/eco_5.rst``, the
README before f49ac55):

.. list-table::
   :header-rows: 1

   * - figure
     - stated before the mends
     - ``runs/mend_2.rst``
     - this run
   * - base, setup at SS
     - -46.65 ps, 90 endpoints
     - -32.35 ps, 167 endpoints
     - -20.91 ps, 56 endpoints, TNS -0.33 ns
   * - base, hold, worst corner
     - -10.15 ps
     - -1.94 ps at FF
     - met at every corner (+2.46 ps)
   * - base, slew over 0.32 ns at SS
     - 20 pins
     - 22 pins
     - none
   * - base, port registers from their mean at SS
     - 34.9 ps
     - 36.6 ps
     - 36.8 ps
   * - base, clock-pin slew at TT
     - 58.3 ps
     - 58.4 ps
     - 55.5 ps
   * - revision, route
     - clean
     - not routed
     - 0 violations after 7 passes
   * - revision, LVS
     - no short
     - not routed
     - passes, no short
   * - revision, utilization
     - 49.7% at global routing
     - 50.6% at global routing
     - 49.8% at global routing and on the finished tile
   * - revision, densest band window
     - 73.0% at global routing
     - 77.3% at global routing
     - 69.9% at global routing and on the finished tile

Every figure that the issue names is at least as good as the one stated
before, except the base's port-register skew: 36.8 ps against 34.9 ps, within
the limit of 50 ps. The worst port register,
``u_router.g_link[1].u_input.entry_flit[247]``, sits 36.8 ps after the mean
at SS behind a copy of its entry's clock gate (an ICGx5 with 18 registers);
what moved it from the 34.9 ps of ``runs/eco_5.rst`` was not traced. The revision's timing on its tile without ECO edits is worse
than on the tile of ``runs/mend_1.rst``, which had none either: setup
-130.32 ps against -96.85 ps.

Not done
--------

* The revision's ECO repair and its sign-off after it. Without it the
  revision's tile misses setup, hold, signal slew, one load limit and the
  clock-pin slew (above), and whether the repair's cells fit the 70 um2 left
  under the utilization bar is not known.
* The base's remaining setup endpoints, and its port-register skew, 1.9 ps
  over the figure stated before the mends.
* The base's band window (74.3%). The revision's padding of its densest
  windows has not been given to the base, whose stages it would change.
* Hand-off views of the revision's new tile. The base's were written from
  this run's tile (``make views``, 986 s) and ``make check-views`` passed
  every part (1,543 s); the clock to output at FF, which had missed its
  margin on the tile of e0f03c9, now differs by at most 7.49 ps
  (``cfg_ack``) against the margin of 8 ps, so its pending row is removed.
