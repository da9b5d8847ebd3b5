Runs
====

Each row is one run of the flow. WNS and TNS are setup slack in the ``func`` mode at the SS corner, with ideal clocks and placement parasitics until a clock tree exists. Area is the standard-cell area with taps, macros left out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first full synthesis
     - before 2a2d9c0
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 9,416 um2 (Liberty)
     - :doc:`trial_synthesis`
   * - first trial placement
     - ba701b5 with the 8d9f461 miss queue
     - detailed placement
     - -162 ps
     - -10.6 ns
     - not timed
     - not routed
     - not routed
     - not measured
     - :doc:`trial_place_1`
   * - CI run
     - fa7b7f5
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12,439 um2
     - :doc:`ci_run_1`
   * - second CI run, split data rows
     - 1cfcc9c
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12,179 um2
     - :doc:`ci_run_1`
   * - upright floorplan, final
     - scripts of 82fc619, RTL of 9f232ad without its hard-error connection
     - detailed placement
     - -21.2 ps
     - -0.30 ns
     - not timed
     - not routed
     - not routed
     - 12,704 um2
     - :doc:`place_upright`
   * - CI run, upright floorplan
     - 82fc619
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12,681 um2
     - :doc:`place_upright`
   * - upright floorplan, landed RTL
     - 9f232ad RTL, scripts of 82fc619, four threads
     - detailed placement
     - -45.5 ps
     - -1.92 ns
     - not timed
     - not routed
     - not routed
     - 12,646 um2
     - :doc:`place_upright`
   * - first pass past placement
     - 9f232ad RTL placed by the scripts of 82fc619, later stages of 1c4361e
     - global routing (stopped)
     - -129 ps after the clock tree
     - -23.7 ns
     - +8 ps at FF (estimate, 10 ps margin)
     - 45,835 (probe, adjustment 0.10)
     - not routed
     - not measured
     - :doc:`first_pass_route`
   * - frozen RTL, trial core
     - fec4a75 RTL, scripts of 1c4361e, four threads
     - detailed placement
     - -19.3 ps
     - -0.32 ns
     - not timed
     - not routed
     - not routed
     - 12,663 um2 (12,965 with taps)
     - :doc:`first_pass_route`
   * - floorplan probe, tag group one channel from the strip, west link raised
     - a240e83 with that floorplan, six threads
     - detailed placement, global-route probe
     - -35.2 ps
     - -0.86 ns
     - not timed
     - 1,892 (probe, two iterations, adjustment 0.25)
     - not routed
     - 12,678 um2
     - :doc:`frozen_route`
   * - floorplan probe, as above with a wider gap between the tag pairs
     - a240e83 with that floorplan, six threads
     - detailed placement, global-route probe
     - -7.2 ps
     - -0.05 ns
     - not timed
     - 3,899 (probe, two iterations, adjustment 0.25)
     - not routed
     - 12,696 um2
     - :doc:`frozen_route`
   * - frozen RTL, ``make signoff`` in a clean checkout
     - checkout of 4581765, global routing at d19f9cd, six threads
     - detailed routing, first pass (not converged)
     - -107.1 ps at global routing (-23.1 ps at placement, -74.7 ps after the clock tree)
     - -9.69 ns
     - -38.9 ps at FF at global routing, before the ECO (estimate)
     - 0 (global routing, 9 iterations)
     - 45,873 router violations after the first pass
     - 12,677 um2 at placement
     - :doc:`frozen_route`
   * - frozen RTL, detailed routing continued
     - the same checkout and database, ``ROUTE_THREADS`` 12
     - detailed routing, third pass (stopped)
     - -107.1 ps at global routing
     - -9.69 ns
     - -38.9 ps at FF at global routing (estimate)
     - 0 (global routing)
     - 45,873 after the first pass, 10,575 after the second, 8,891 at 70% of the third
     - 12,677 um2 at placement
     - :doc:`detail_route_1`
   * - netlist of 4135d6a, first routed database and GDS
     - checkout of e0cc6e8 with the fill fix of 2eeabb0, clock tree of the 91b898f run, six threads, ``ROUTE_THREADS`` 12
     - GDS (detailed routing bounded to its first pass, no ECO round); sign-off run cut off
     - -219.4 ps extracted (-214.7 ps at global routing)
     - -42.07 ns
     - -78.97 ps at FF, TNS -17.83 ns (extracted)
     - 0 (global routing, 16 iterations)
     - 32,813 router violations after the first pass
     - not measured
     - :doc:`detail_route_2`
   * - netlist of 4135d6a, first full sign-off, both modes
     - ``make signoff`` in a clean checkout of 596ce63, eight threads, ``ROUTE_THREADS`` 12
     - GDS (detailed routing bounded to its first pass, no ECO round), sign-off FAIL
     - -197.3 ps (sign-off, extracted); -172.8 ps at global routing
     - -32.13 ns
     - -38.1 ps at FF, 147 endpoints (sign-off)
     - 0 (global routing, 13 iterations)
     - 32,771 router violations after the first pass; 17 of 20 deck rules fail
     - 14,002 um2 (sign-off), 14,304 um2 with taps
     - :doc:`signoff_1`
   * - routing probes of one 60 um window of the band (eight probes)
     - databases of rel4, fix1 and the floorplan and clock branches, ``scripts/route_probe.tcl`` of 5f5cd01, four threads
     - first detailed-routing pass on the window
     - not timed
     - not timed
     - not timed
     - not measured
     - 4,171 markers with the old tree's non-default rules, 3,562 with the designed tree, 2,912 on the padded placement
     - not measured
     - :doc:`route_probe_1`
   * - class-of-service revision on the base's floorplan
     - ``eco/cos_rtl.patch`` of 920a894 on the databases of the 596ce63 sign-off, four threads
     - global routing
     - -147.1 ps at global routing (-29.2 ps at detailed placement)
     - -24.55 ns
     - -43.7 ps at FF at global routing
     - 0 (13 iterations)
     - not routed
     - 13,600 um2 at detailed placement (47.1%)
     - :doc:`cos_place_1`
   * - padded placement, regional grid, designed clock tree
     - flow scripts of fe33e60, eight threads
     - global routing
     - -193.4 ps at global routing (-32.8 ps at detailed placement, -89.5 ps after the tree)
     - -22.01 ns
     - -22.4 ps at FF at global routing
     - 0 (14 iterations)
     - not routed; probe of the band window 3,249 markers
     - 12,809 um2 at detailed placement
     - :doc:`closure_1`
   * - class-of-service revision on the revised floorplan
     - ``eco/cos_rtl.patch`` of 920a894, flow scripts of fe33e60, four threads
     - global routing
     - -160.5 ps at global routing (-0.1 ps at detailed placement)
     - -36.30 ns
     - -34.0 ps at FF at global routing
     - 0 (16 iterations)
     - not routed
     - 49.7% utilization at global routing
     - :doc:`cos_place_1`
   * - link registers by their pins, full repair after the tree, resistance-aware global routing (run F2)
     - flow scripts of a460113 with the link boxes of c018bfa, four threads
     - global routing
     - -133.0 ps at global routing (+41.5 ps at detailed placement with a 40 ps margin, -16.4 ps after the tree)
     - -5.42 ns
     - -8.8 ps at FF at global routing
     - 0
     - not routed
     - 49.7% utilization at global routing
     - :doc:`closure_2`
   * - exclusive fences around the link registers, runs F1 and F3 to F7, experiments E1 and E2
     - c018bfa to b471e4f, four threads
     - global placement to global routing
     - F1 -159.7 ps at global routing; F3 -30.3 ps after the tree before repair
     - F1 -22.66 ns
     - F1 -16.0 ps at FF
     - 0 (F1)
     - not routed
     - see the record
     - :doc:`closure_2`
   * - no wire limit in the slew repairs, whole-tile detailed route
     - ``make signoff`` in a clean checkout of 758272e, four threads, ``ROUTE_THREADS`` 12
     - detailed routing (the ECO stage stopped)
     - -59.52 ps on the extracted route (-8.87 ps at global routing)
     - -3.48 ns
     - -29.70 ps at FF on the extracted route
     - 0 (17 iterations)
     - 0 violations in 2,365 s
     - 47.8% utilization at global routing
     - :doc:`closure_3`
   * - class-of-service revision from the frozen start database
     - this record's commit, release build's pins, three threads
     - global routing
     - -31.68 ps at global routing (+25.3 ps at detailed placement)
     - -0.13 ns
     - -13.72 ps at global routing
     - 0
     - not routed
     - 49.7% utilization at global routing
     - :doc:`cos_place_2`
   * - class-of-service revision, first detailed route
     - e0f03c9, beside the base in ``make signoff``
     - detailed routing, stopped after 54 passes
     - -31.68 ps at global routing
     - -0.13 ns
     - -13.72 ps at global routing
     - 0
     - 1 to 3 markers from pass 8 on, M6 beside tag macro 3
     - 49.7% utilization at global routing
     - :doc:`cos_route_1`
   * - second full sign-off, the routed tile without its ECO
     - e0f03c9, ``make signoff`` then ``make signoff-base ECO_REPAIR=0``
     - sign-off
     - -59.52 ps (sign-off, SS)
     - -3.43 ns
     - -18.09 ps at SS, -13.05 ps at FF (sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 13,492 um2 (sign-off)
     - :doc:`signoff_2`
   * - class-of-service revision, second detailed route
     - 414bf5d on the global route of e0f03c9
     - detailed routing, 16 passes
     - -75.83 ps (ECO's reading of the routed tile)
     - -8.05 ns
     - -18.71 ps (ECO's reading)
     - 0
     - 2 shorts at the east edge of tag macro 3
     - 49.7% utilization at global routing
     - :doc:`cos_route_2`
   * - first complete ECO round of the base
     - bcc3d2a on the route of e0f03c9
     - ECO, failed on its marker check
     - -427.97 ps (flow, extracted)
     - -37.83 ns
     - -4.81 ps (flow, both modes)
     - 0
     - 329 router markers, 311 on rerouted nets
     - not measured
     - :doc:`eco_1`
   * - second complete ECO round of the base
     - b4e6ad6 on the route of e0f03c9
     - ECO, failed on its marker check
     - -389.45 ps (flow, extracted); -11.69 ps estimated after legalization
     - -40.28 ns
     - -9.98 ps (flow, both modes)
     - 0
     - 483 router markers, 465 on rerouted nets
     - not measured
     - :doc:`eco_2`
   * - third ECO round of the base, whole tile routed again
     - b9fe55f on the route of e0f03c9
     - ECO, stopped in its second round
     - -359.24 ps (flow, extracted); -6.74 ps on new resistance-aware guides
     - -32.79 ns
     - -9.64 ps (flow, both modes)
     - 0
     - 0 router markers
     - not measured
     - :doc:`eco_3`
   * - fourth ECO round of the base, whole tile routed globally again
     - 8c80838 on the route of e0f03c9
     - ECO, stopped out of memory after its report
     - -114.43 ps (flow, extracted)
     - -4.84 ns
     - -20.27 ps (flow, both modes)
     - 0
     - 0 router markers
     - not measured
     - :doc:`eco_4`
   * - fifth ECO round of the base, resistance-aware guides for the changed nets, and its sign-off
     - ce288a5 on the route of e0f03c9
     - sign-off (SIGNOFF FAIL)
     - -46.65 ps (sign-off)
     - -0.80 ns
     - -10.15 ps at FF (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - 48.0% utilization (13,855 um2)
     - :doc:`eco_5`
   * - base of the mended RTL, new run of the flow without ECO edits, and its sign-off
     - f49ac55, finished at 06f7c82 with ``ECO_REPAIR=0``
     - sign-off (SIGNOFF FAIL)
     - -85.54 ps (sign-off)
     - -4.55 ns
     - -15.63 ps at SS (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - cell area 13,678 um2 (sign-off)
     - :doc:`mend_1`
   * - class-of-service revision of the mended RTL, route bounded to five passes, without ECO edits, and its sign-off
     - f49ac55, finished at 06f7c82 with ``ECO_REPAIR=0``
     - sign-off (SIGNOFF FAIL)
     - -96.85 ps (sign-off)
     - -10.59 ns
     - -21.86 ps at SS (sign-off)
     - 0
     - 11 router violations; LVS 2 shorts
     - cell area 14,150 um2 (sign-off)
     - :doc:`mend_1`
   * - base of 14e8eba (owed reads settled), new run of the flow with one ECO round, and its sign-off
     - 14e8eba, ECO at 156e9c6
     - sign-off (SIGNOFF FAIL on two stale pending rows)
     - -32.35 ps (sign-off)
     - -1.09 ns
     - -1.94 ps at FF (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - cell area 13,909 um2 (sign-off), 49.2% utilization
     - :doc:`mend_2`
   * - class-of-service revision of 14e8eba, stopped after global routing
     - 14e8eba
     - global routing
     - -86.37 ps (flow)
     - -3.23 ns
     - -14.23 ps (flow)
     - 0
     - not routed
     - 50.6% utilization (14,620 um2), over its bar
     - :doc:`mend_2`
   * - base of 14e8eba, second ECO round, and its sign-off
     - 14e8eba, ECO at 156e9c6 with ``ECO_ROUNDS=2``
     - sign-off (SIGNOFF OPEN)
     - -20.91 ps (sign-off)
     - -0.33 ns
     - +2.46 ps (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - cell area 13,919 um2 (sign-off), 49.3% utilization
     - :doc:`mend_3`
   * - class-of-service revision of 14e8eba with its own clock tree stage, ECO without edits, and its sign-off
     - 14e8eba, clock tree stage of 0b899ea, ``ECO_REPAIR=0``
     - sign-off (SIGNOFF FAIL)
     - -130.32 ps (sign-off)
     - -44.18 ns
     - -18.25 ps at SS (sign-off)
     - 0
     - 0 router violations; LVS clean
     - 49.8% utilization (14,368 um2), band window 69.9%
     - :doc:`mend_3`
   * - base of d08518b with the clock tree clean-up, routed, first ECO round
     - d08518b, scripts of 1cdc971
     - ECO round 1; round 2 stopped before its route
     - -405.05 ps after ECO round 1, -119.88 ps before it (flow, extracted)
     - -9.48 ns after ECO round 1, -8.47 ns before it
     - -37.12 ps after ECO round 1, -9.47 ps before it
     - 0
     - 0 router violations after the route and after ECO round 1
     - 47.3% utilization (13,672 um2), band window 68.6%
     - :doc:`mend_4`
   * - class-of-service revision of d08518b with the clock tree clean-up
     - d08518b, scripts of 1cdc971
     - detailed routing
     - -93.57 ps routed (path report), -37.68 ps at global routing (flow)
     - -11.88 ns routed, -0.77 ns at global routing
     - -11.10 ps at global routing (flow)
     - 0
     - 0 router violations
     - 49.4% utilization (14,264 um2), band window 70.2%
     - :doc:`mend_4`
   * - base of d08518b, ECO with legalization near the macros, first round
     - d08518b, scripts of 71f42db
     - ECO round 1
     - -109.76 ps after ECO round 1 (flow, extracted), -22.37 ps after its
       legalization
     - -2.91 ns after ECO round 1
     - -38.51 ps after ECO round 1, -0.28 ps after its legalization
     - 0
     - 0 router violations after ECO round 1
     - 47.5% utilization (13,725 um2), band window 68.6%
     - :doc:`mend_5`
   * - class-of-service revision of d08518b, first ECO round
     - d08518b, scripts of 71f42db
     - ECO round 1, finish and GDS
     - -64.93 ps after ECO round 1 (flow, extracted), -59.05 ps after its
       legalization
     - -3.31 ns after ECO round 1
     - -5.54 ps after ECO round 1 (flow, extracted)
     - 0
     - 0 router violations after ECO round 1
     - 49.7% utilization (14,341 um2), band window 70.2%
     - :doc:`mend_5`
   * - base of d08518b, second ECO round with clock wires kept
     - d08518b, scripts of 71f42db (round 1) and e6aea98 (round 2)
     - ECO round 2, finish and GDS
     - -75.02 ps after ECO round 2 (flow, extracted), -37.37 ps after its
       legalization
     - -0.63 ns after ECO round 2
     - -3.30 ps after ECO round 2, +4.63 ps after its legalization
     - 0
     - 0 router violations after ECO round 2
     - 47.6% utilization (13,736 um2), band window 68.7%
     - :doc:`mend_5`
   * - class-of-service revision of caa0043, to global routing
     - caa0043, scripts of 9d8f151
     - global routing
     - -61.93 ps at global routing (flow estimate)
     - -2.47 ns at global routing
     - -11.50 ps at global routing (flow estimate)
     - 0
     - not routed
     - 49.4% utilization (14,252 um2), band window 69.8%
     - :doc:`mend_6`
   * - base of caa0043 from a clean build, two ECO rounds
     - caa0043, scripts of 9d8f151
     - ECO round 2, finish and GDS
     - -40.67 ps after ECO round 2 (flow, extracted), -28.21 ps after
       round 1, -8.00 ps after round 2's legalization
     - -1.41 ns after ECO round 2
     - -5.99 ps after ECO round 2, -3.54 ps after round 1
     - 0
     - 0 router violations after ECO round 2
     - 48.4% utilization (13,988 um2), band window 69.2%
     - :doc:`mend_6`
