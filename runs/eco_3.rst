ECO of the routed tile, third round: the whole tile routed again
================================================================

This round ran ``make signoff THREADS=4 ROUTE_THREADS=12`` at b9fe55f on the
routed tile of e0f03c9, with the repairs of ``runs/eco_2.rst`` unchanged.
After the edits, the ECO took the wires off every signal net, kept every
guide, and routed the whole tile again (``ECO_ROUTE=full``). The route was
clean, and the tile was far slower than the repairs had estimated. The stage
was stopped in its second round.

.. image:: pictures/eco_3_route.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - step
     - second round (b4e6ad6)
     - this round (b9fe55f)
   * - edits
     - 10 clock drivers, 229 slew buffers, 261 resized, 13 skew buffers, 136 hold cells
     - the same, to the cell
   * - after legalization, new wires estimated
     - setup -11.69 ps, hold +5.03 ps
     - the same
   * - route
     - changed nets from their old wires, ``DRT-1231``, then 483 markers
     - every net from its guides, 0 markers
   * - route passes
     - 17,192, 483, stop; 17,685, 969, 712, 491, 483 held
     - 30,590, 4,148, 2,805, 85, 4, 3, 3, 0
   * - route time and peak memory
     - 3,572 s, 35.9 GB
     - 2,477 s, 34.5 GB
   * - after the route, extracted
     - setup -389.45 ps (TNS -40.28 ns), hold -9.98 ps
     - setup -359.24 ps (TNS -32.79 ns), hold -9.64 ps

The markers of the earlier rounds are therefore not what slowed those tiles.

Cause
-----

The worst path ends at ``wd_in[77]`` of data macro 0 and passes
``wire26478``, a ``BUFx10`` that slew repair added and legalization moved
25.2 um. Its new net runs 145 um west over the north data row::

   wire26478/Y (BUFx10_ASAP7_75t_L)    91.6 fF   slew  24.5   delay  42.8
   place13793/A (BUFx24_ASAP7_75t_L)             slew 985.6   wire  329.6
   slack (VIOLATED)                                            -349.5

The guides of that net come from the incremental global route of the ECO,
which assigns layers without weighing resistance and ran without the route
stage's layer adjustments. They hold 345 guide boxes on M1 to M7 for a net
whose old part had 108. Timed on global-route parasitics, the edited database
(``12_eco_1_edits.odb``) gave:

.. list-table::
   :header-rows: 1

   * - guides
     - setup at SS
     - TNS
     - hold, functional mode
   * - the ECO's incremental guides
     - -422.03 ps
     - -36.67 ns
     - -14.42 ps
   * - global route again, resistance-aware, with the route stage's layer adjustments (922 s at 4 threads)
     - -6.74 ps
     - -15.37 ps
     - -14.83 ps

The setup that the incremental guides predict is close to what the route gave,
and routing globally again removes it.

Fix
---

In 7a1121d the ECO routes the tile globally again before its full detailed
route, with the layer adjustments and the resistance-aware assignment of
``flow/global_route.tcl``, and reports timing on the new guides. In 8c80838
it takes the route lock only around its detailed route, so that one
revision's repairs and global route run beside the other's route. Both
changed again after ``runs/eco_4.rst``: the global route of the whole tile
cost setup of its own, and the lock must be held until the session ends.

Not done
--------

This round's tile was not finished or signed off. Its hold of -9.64 ps was
not traced.
