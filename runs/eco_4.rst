ECO of the routed tile, fourth round: the whole tile routed globally again
==========================================================================

This round ran ``make signoff THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1`` at
8c80838 on the routed tile of e0f03c9. Its edits were those of
``runs/eco_3.rst``, to the cell. After them, the ECO took the wires off every
signal net, routed the tile globally again with the route stage's layer
adjustments and resistance-aware layer assignment, and routed the whole tile
in detail on the new guides. The class-of-service revision's ECO ran beside it.

.. image:: pictures/eco_4_route.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - step
     - third round (b9fe55f)
     - this round (8c80838)
   * - guides
     - old guides, incremental guides for 1,861 changed nets
     - every net on new guides
   * - timing on global-route parasitics, the old SPEF kept for unchanged nets
     - not reported
     - setup -83.80 ps (TNS -1.70 ns), hold -13.22 ps in both modes
   * - route passes
     - 30,590, 4,148, 2,805, 85, 4, 3, 3, 0
     - 28,482, 3,838, 2,613, 90, 10, 10, 0
   * - route time and peak memory
     - 2,477 s, 34.5 GB
     - 2,375 s, 34.5 GB
   * - after the route, extracted
     - setup -359.24 ps (TNS -32.79 ns), hold -9.64 ps
     - setup -114.43 ps (TNS -4.84 ns), hold -20.27 ps

The route was clean and the tile slower than the one that the ECO started
from (-59.52 ps and -18.09 ps). A global route of the whole tile re-rolls
every net's layers and detours, without the repairs that the route stage
makes on its own guides, so the unchanged nets lost the timing that those
repairs had bought. On global-route parasitics alone, the unedited routed tile
reads +113.92 ps of setup where its extraction reads -59.52 ps, so a
global-route estimate does not predict this tile's routed timing.

A probe on the routed tile buffered the same write-data net as the worst path
of ``runs/eco_3.rst`` and closed the incremental route with and without
``-resistance_aware``:

.. list-table::
   :header-rows: 1

   * - incremental route
     - guide length of the new net
     - slew at the far buffer
   * - plain, with or without the layer adjustments
     - 252 um, mostly M5 and M6
     - 146 ps
   * - ``-resistance_aware``
     - 169 um
     - 88 ps

Failure
-------

The stage released the route lock after its detailed route, as 8c80838 made
it. The session kept the router's memory (35.3 GB at its peak), and the
revision's route, which started then, ran the machine out of memory. The
kernel stopped the base's session after it had written ``12_eco_1.odb`` and
``12_eco_1.spef`` and reported the timing above, before it wrote its status,
so make stopped the base. The revision's route was stopped by hand.

Fix
---

ce288a5 keeps every unchanged net's guides, gives the changed nets guides
from the incremental router with ``-resistance_aware``, and routes the whole
tile in detail on them. The ECO session holds the route lock from its
detailed route until it exits.
