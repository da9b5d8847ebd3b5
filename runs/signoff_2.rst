Sign-off of the whole routed tile, without its ECO
==================================================

This is the second full sign-off of the base, and the first on a tile that
the router finished. It was built in a clean checkout of e0f03c9 with::

   make signoff THREADS=4 ROUTE_THREADS=12 SIGNOFF_ARGS=--record

which also builds the class-of-service revision beside the base
(``runs/cos_route_1.rst``). Two things stopped that run short of its plan.
The revision's detailed route held the route lock without converging, and it
was stopped by hand. The base's ECO stage then ran and stopped in its
detailed route with ``DRT-1231``. The base was finished with::

   make signoff-base THREADS=4 ROUTE_THREADS=12 ECO_REPAIR=0 SIGNOFF_ARGS=--record

which passes the routed tile on to fill, GDS, ``signoff run`` and the
project's own checks without edits. Every stage before the ECO ran once from
the clean checkout at these thread counts. Synthesis to global routing
repeats ``runs/closure_3.rst`` exactly.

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
     - 77 s
     -
     -
     -
   * - global placement
     - 457 s
     -
     -
     -
   * - repair and detailed placement
     - 403 s
     - +31.9 ps (40 ps margin, ideal clock)
     -
     -
   * - scan stitching
     - 32 s
     -
     -
     -
   * - clock tree
     - 1,259 s
     -
     -
     - peak 2.6 GB
   * - global routing
     - 1,409 s
     - -8.87 ps
     - -24.01 ps
     - overflow 0, 1,580,700 um
   * - detailed routing
     - 2,440 s
     - -59.52 ps, TNS -3.48 ns (extracted)
     - -29.70 ps (extracted, ``scan_en`` free)
     - 0 violations, 1,371,205 um, 1,106,231 vias, peak 31.0 GB
   * - ECO, first attempt
     - stopped after about 30 minutes
     - -25.13 ps after sizing (estimate)
     -
     - ``DRT-1231`` in the third pass of its route
   * - ECO, ``ECO_REPAIR=0``
     - 32 s
     -
     -
     -
   * - finish and GDS
     - 202 s
     - -59.52 ps
     - -29.70 ps (``scan_en`` free)
     -
   * - ``signoff run``
     - about 31 minutes
     - -59.52 ps
     - -13.05 ps (-18.09 ps at SS)
     - SIGNOFF FAIL

The stages from global placement to global routing ran with the revision's
flow beside them at four threads, and the base's detailed route beside
nothing else. The detailed router's passes::

   [INFO DRT-0199]   Number of violations = 29743.
   [INFO DRT-0199]   Number of violations = 4018.
   [INFO DRT-0199]   Number of violations = 2726.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The first pass left 29,743 violations, against 32,771 in the first sign-off,
and the route then converged in six more passes. ``runs/closure_3.rst``
listed the same route from its second pass on.

.. image:: pictures/signoff_2_route.png
   :width: 600

The global route's congestion map is empty
(``pictures/signoff_2_congestion.png``).

The ECO that stopped
--------------------

The ECO stage's first round repaired on the route stage's extracted wires.
Its slew repair buffered 54 nets with 43 buffers. Sizing alone took setup
from -59.52 ps (176 endpoints) to -25.13 ps (18 endpoints) by its own
estimate, and hold repair inserted 105 delay cells, which took the hold TNS
from -553 ps to -176 ps and left the worst endpoint, a scan enable pin of the
south entry flit registers, at -29.70 ps. Its incremental route of 415 nets
left 4,738 violations after its first pass and 213 after its second, and
then stopped::

   [ERROR DRT-1231] Pin u_router.g_link\[3\].u_input.entry_flit\[181\]$_DFF_P_/SI does not have access point

That net was not among those the ECO touched. ``signoff help closing``
describes the same stop on another block, cured by taking the wires off that
net too. eb7949f does this and routes again, three times at most. A round of
the ECO of eb7949f on a copy of this tile's routed database, at ten threads,
repeated the same repairs, met the same stop, and went on::

   eco: u_router.g_link\[3\].u_input.entry_flit\[181\]$_DFF_P_/SI has no access point, its net _014044_ is routed again

Its second route had not finished when this record was written, so whether it
converges is not known. The stop of the ECO of ``runs/closure_3.rst``
(``RSZ-0074``) did not recur: the changed nets are now estimated from
placement, and ``repair_design`` ran through.

The worst hold endpoint that the flow reports is a scan enable pin. The flow
times hold with ``scan_en`` free, so that shift paths get hold repair, but
sign-off holds ``scan_en`` at 0 or 1 in its two modes and never times those
pins. The ECO's decision to run another round reads the flow's figure, so
with that pin it always asks for one.

Sign-off
--------

``signoff run signoff/llc_tile.toml --record`` (signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, placement, grid, bench, crossings, design, coverage, equiv, corners, gatesim, macros, mutants, rtl, exceptions, constrained, sdc, goals, faults
     - pass
   * - routing, drc, lvs, power, ir, parasitics
     - every item passes; each check fails only on its stale pending row, which this record's commit removes
   * - slack
     - setup at SS -59.52 ps, 194 of 36,319 endpoints, TNS -3.43 ns; hold -18.09 ps at SS, -13.54 ps at TT, -13.05 ps at FF (91 to 125 endpoints, the same in both modes); the output budgets pass
   * - clocks
     - clock-pin slew 63.2 ps at TT against 60 ps, 7 of 15,327 pins; port registers within 34.8 ps of their mean (limit 50 ps)
   * - electrical
     - slew over 0.32 ns at 333 pins at SS (247 at TT, 337 at FF), worst 0.395 ns at the read mux A2 pins of data row 1
   * - lock
     - not applicable in this checkout, which had no ``../shared`` beside it; CI compares the lock on every run
   * - frozen, antenna, rebuilt, levels, record
     - not applicable (22 figures written to ``runs/signoff.csv``)

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC
     - 0 violations on 185 of 924 windows; 101,641 markers in 15 rules that stock blocks break too, not judged
   * - LVS
     - every pin and port on its net (metal traced to the cells' pins; the kit has no LVS deck)
   * - routing
     - 0 router violations, 1,371,205 um, 1,106,231 vias
   * - static IR drop
     - 5.5 mV, 0.79% (limit 3%)
   * - power at TT on the workload
     - 240.96 mW, 216.11 mW of it in the macros (estimate: typical-only SRAM views)
   * - clock arrival at SS
     - 411.6 ps for ``clk``, 347.4 ps for ``cfg_clk``; register skew 104.5 ps
   * - cells
     - 64,206 at synthesis, 82,263 placed
   * - die
     - 325.242 by 272.16 um, 88,517.9 um2

The worst setup path runs from ``bank_read_set[2]`` to
``u_tag_pipeline.s2_victim_address[17]``. The hold misses are input port
paths such as ``north_in_flit[38]`` to the north entry flit registers, which
the flow's hold repair leaves alone. The ECO's first round, before it
stopped, found 54 nets over the slew limit on the same tile.
