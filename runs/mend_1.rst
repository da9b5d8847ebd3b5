Both revisions after the late-refill and scrub mends
====================================================

The mends of f49ac55 (owed read ids in the miss queue, and the scrub cancel
on an uncorrectable reread) change the netlist of both revisions, so both
were built again from synthesis in one new run of the flow, in a build
folder that started empty: the base with ``make detail-route`` and then
``make gds``, the revision with ``make cos-gds``, at ``THREADS=4
ROUTE_THREADS=12 ECO_ROUNDS=1``, with the revision's first route bounded by
``COS_ROUTE_END_ITER=4``. Stages 1 to 11 ran the scripts of f49ac55. Neither
tile's ECO finished (below), so both were finished with ``ECO_REPAIR=0`` at
06f7c82 and signed off with ``make signoff-base`` and ``make signoff-cos``
(``SIGNOFF_ARGS="-j 3 --record"`` and ``"-j 4 --record"``).

.. image:: pictures/mend_1_base_route.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - class of service
   * - synthesis
     - 90 s, 64,670 cells
     - 90 s, 66,872 cells
   * - global placement
     - 668 s
     - 768 s
   * - repair and detailed placement
     - 578 s
     - 977 s
   * - clock tree
     - 1,769 s
     - 2,036 s
   * - global routing
     - 1,751 s, overflow 0, 1,591,530 um; -38.44 ps (TNS -0.54 ns), hold
       -31.46 ps (flow)
     - 2,269 s, overflow 0, 1,641,244 um; -42.17 ps (TNS -0.76 ns), hold
       -14.66 ps (flow)
   * - detailed routing
     - 3,832 s with the lock's wait, 8 passes to 0 violations, 1,376,546 um,
       1,118,160 vias
     - 3,793 s with the lock's wait, 5 passes (the bound) to 11 violations,
       1,418,160 um, 1,166,532 vias, peak 32.0 GB
   * - routed tile, extracted (flow)
     - -85.54 ps (TNS -4.38 ns), hold -22.42 ps (TNS -2.15 ns)
     - -96.85 ps (TNS -10.67 ns), hold -18.74 ps (TNS -0.22 ns)

The stages ran side by side with the CI runs and the bench and mutation
checks of the mends, so their times are longer than those of
``runs/signoff_2.rst``. The base's route passes gave 28,823, 3,996, 2,647,
109, 8, 1, 1 and 0 violations, and the revision's 30,406, 4,127, 2,597, 89
and 11.

Both route stages were interrupted as make processes while their routers
ran on. The routers finished and wrote their databases and SPEF, and the
stage lines of ``logs/times.txt`` were written from the routers' start and
end, so that the stage was kept. A change of ``design.json`` (the bench's
runs) renewed the synthesis stamps on the way; synthesis ran again and gave
a netlist identical to the first (``cmp``), so no later stage changed.

The ECO
-------

The base's ECO ran first with a 20 ps hold margin (47bc685). It inserted
237 slew buffers, stepped 23 and then 3 clock drivers, added 14 skew buffers and 4,363
hold buffers (6,133 endpoints below the margin, -22.42 ps at worst), so
5,965 cells were new or resized. Legalization within 10 um failed three
times (DPL-0036) and passed only with every cell free, 695 new or resized
cells moving over 5 um and 6,732 cells changed or moved. After legalization
it estimated -24.69 ps of setup and -7.50 ps of hold. The incremental global
route of the changed nets then ran for ten minutes on one thread in
FastRoute's maze routing (``mazeRouteMSMD`` under
``GlobalRouter::endIncremental``, from a stack sample) and was stopped.

06f7c82 returned the margin to 5 ps and bounded the incremental route to
ten congestion iterations with ``-allow_congestion``. The revision's ECO
ran with it: 313 slew buffers, 32 skew buffers and 64 hold buffers, 658 new
or resized cells, 110 moved over 5 um, 823 cells changed or moved, -57.76 ps
and +5.05 ps estimated after legalization. Its incremental global route
then sat in the same maze routing for eight minutes, so the bound does not
reach that loop, and it was stopped too. The cause of the slow incremental
route is not found; the ECO of ``runs/eco_5.rst`` took seconds in the same
step with 1,861 changed nets.

To sign off both revisions in the working time, the base was finished from
its clean route and the revision from its bounded one, each without edits.

Sign-off of the base
--------------------

``make signoff-base`` (signoff 1.6d, ``-j 3 --record``) took 5,498 s for
``signoff run`` and then ran the project's checks::

   OPEN  electrical   7 of 13 items passed, 1260 s
         fail slew/func/SS: 215 pins over; worst output983/A 0.4154 ns (at most 0.32), north_out_flit[3]$_DFF_P_/D 0.394 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1263 s
         fail setup/func/SS: -0.085537 ns (at least 0), u_tag_pipeline.s2_victim_address[24]$_DFF_P_/QN to u_net_interface.u_inject.head_node[1]$_DFFE_PP_/D; 242 of 36456 endpoints miss, by 4.553 ns in all
         fail hold/func/SS: -0.015627 ns (at least 0), north_in_flit[16] to u_router.g_link[0].u_input.entry_flit[160]$_DFF_P_/D; 136 of 36451 endpoints miss, by 0.7644 ns in all
         fail hold/func/FF: -0.01201 ns (at least 0), north_in_flit[16] to u_router.g_link[0].u_input.entry_flit[160]$_DFF_P_/D; 203 of 36451 endpoints miss, by 0.7738 ns in all
   FAIL  clocks       13 of 16 items passed, 4842 s
         fail port_skew/func/SS/clk: 0.063217 ns (at most 0.05), position_x[2]$_DFF_P_/CLK at 0.3565, mean 0.4197; 2 of 3225 port registers over
         fail slew/func/TT: 61.187 ps (at most 60), u_net_interface.g_response[0].g_segment[3].stored[112]$_DFF_P_/CLK; 28 of 15416 pins over
   PASS  drc          3 of 3 items passed, 5498 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL llc_tile (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Routing, DRC (101,113 markers in the 16 rules that stock blocks break, not
judged), LVS, power (241.14 mW at TT on the workload), IR drop (0.91% on
VDD, 0.90% on VSS), the bench, coverage and the mutants (no survivor) pass.
The clock checks fail on what the ECO's clock passes repair (its clock
driver steps and skew buffers): 28 clock pins over 60 ps at TT and two port
registers 63.2 ps from the mean. The record holds this run's figures.

The project's checks of the base tile pass: ``scan-shift`` (16 chains of
963 or 964 flops, 23,554,737 bits in 2,008 cycles), ``four-state`` (1,148
cycles), ``check-floorplan`` with the routed items (utilization 48.4%,
SLVT 3.15%, the band's densest 20 um window 71.1% against 73.5%, 2,375 of
5,014 M7 tracks over the core free) and ``clock-report`` at every corner
(at SS, register skew 111.2 ps and port registers up to 63.2 ps from their
mean).

Sign-off of the revision
------------------------

``make signoff-cos`` (``-j 4 --record``) ran beside the end of the base's
sign-off::

   FAIL  routing      4 of 10 items passed, 3177 s
         fail shorts: 2 shorts: net21122 to u_data_bank.data_macro[9].u_sram.read_data[68] on M2 at 211.329 12.033 um, _028398_ to net14044 on M6 at 109.956 128.272 um
   FAIL  lvs          6 of 7 items passed, 407 s
         fail shorts: 2 shorts: _028398_ to net14044, net21122 to u_data_bank.data_macro[9].u_sram.read_data[68]
   FAIL  slack        29 of 36 items passed, 703 s
         fail setup/func/SS: -0.096851 ns (at least 0), u_data_bank.u_read_mux.g_row[0].g_channel[1].u_stage.second_select$_DFF_P_/QN to u_net_interface.g_response[1].g_segment[2].stored[4]$_DFF_P_/D; 443 of 37248 endpoints miss, by 10.59 ns in all
         fail hold/func/SS: -0.021859 ns (at least 0), south_in_flit[78] to u_router.g_link[1].u_input.entry_flit[222]$_DFF_P_/D; 37 of 37243 endpoints miss, by 0.3124 ns in all
   FAIL  electrical   7 of 13 items passed, 700 s
         fail slew/func/SS: 210 pins over; worst _090448_/A 0.4242 ns (at most 0.32), _089124_/B2 0.4206 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed, 2291 s
         fail port_skew/func/SS/clk: 0.051848 ns (at most 0.05), position_y[1]$_DFF_P_/CLK at 0.3587, mean 0.4105; 1 of 3227 port registers over
         fail slew/func/TT: 61.054 ps (at most 60), u_net_interface.g_response[1].g_segment[3].stored[107]$_DFF_P_/CLK; 8 of 15786 pins over
   FAIL  goals        6 of 7 items passed, 0 s
         fail plan_utilization_pct/max: 50.049 (at most 50)
   SIGNOFF FAIL llc_tile_cos (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical, goals

It is the revision's first sign-off of a finished tile. DRC (104,338
markers in the 16 rules that stock blocks break, not judged), the frozen
check against the base's start, power (242.15 mW), IR drop (0.78%), the
bench, coverage and mutants pass. The routing and LVS failures are the 11
violations of the bounded route. Its project checks, run from the same
commands as ``make signoff-cos`` while its sign-off ran and again by
``make signoff-cos`` after it (which lists ``cos-signoff`` and
``cos-check-floorplan`` as failed), give
``scan-shift`` PASS (16 chains of 986 or 987 flops, 24,663,581 bits in
2,054 cycles), ``four-state`` PASS (1,148 cycles) and ``clock-report`` with
no failure at SS, TT and FF, and ``check-floorplan`` fails on utilization
(50.0%, 14,452 of 28,876 um2, against 40 to 50%) and on the band's densest
window (74.1% at x 288 um, y 118 um, against 73.5%).

``make floorplan-identity`` on the two finished tiles passes: outline,
22 macros and 1,338 pins, none different.

The pending rows of ``signoff/pending`` were brought to both runs' figures
after they ended, so the verdicts above are those of the runs, before the
rows.

Not done
--------

* The ECO of either tile; the slow incremental global route needs its cause
  found first.
* Hand-off views and ``make check-views`` on the new tiles.
* The revision's tile with more route passes or its ECO, which would remove
  the 11 violations.
