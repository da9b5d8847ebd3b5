Class-of-service revision from the frozen start database
========================================================

The revision's ``[frozen]`` start was the base's ``3_pdn.odb``, whose pins
stand where the floorplan first put them. The base places its pins again in
global placement, so 1,204 of its 1,368 pin boxes differ from those of
``5_global_place.odb``, and the revision's pin check would have failed on a
correct layout. ``eco/cos_start.tcl`` (``make cos-start``) now writes
``build/llc_tile/frozen_start.odb`` from the base's ``COS_PIN_ODB``
(``5_pins.odb`` or ``5_global_place.odb``, whose pins are identical): every
standard cell is dropped, taps and port buffers too, because the revision's
own stages insert them again, and the outline, rows, macros, pins and grid
stay. ``eco/cos_floorplan.tcl`` builds the revision from that database
alone, so every database of the revision descends from the start that its
sign-off compares against.

::

  cos_start: 87619 standard cells dropped, 22 macros kept
  cos_start: 1338 pins kept
  cos_start: VDD grid of 53413 shapes kept

The flow then ran at three threads with the release build's
``5_global_place.odb`` as ``COS_PIN_ODB``, to global routing.

.. image:: pictures/cos_place_2_global_route.png
   :width: 600

Frozen check
------------

``signoff run signoff/llc_tile_cos.toml --only frozen`` on the revision's
scan-stitched database (linked as ``final.odb`` for the run only) passed:
outline, pins, pin_order and placement with 0 changes, 82,437 cells added.
With a start in which the first data macro stands one site to the east
(``tests/faults/move_macro.tcl``), placement failed with 1 change. With the
old start, the base's ``3_pdn.odb``, pins failed with 1,204 changes,
pin_order with 1,163 and placement with 64,206 (the base's unplaced cells,
reported as removed). The damaged databases are not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - class of service
     - base, release build
   * - cells at synthesis
     - 67,019
     - 64,228
   * - cells at detailed placement (taps included)
     - 82,353
     - 78,230
   * - utilization at detailed placement
     - 47.2% (13,618 of 28,876 um2)
     - 45.4%
   * - band and densest 20 um window at detailed placement
     - 56.5% and 70.5%
     - 55.0% and 68.9%
   * - utilization, band and densest window at global routing
     - 49.7%, 59.5% and 73.0%
     - not measured
   * - setup at detailed placement (SS, ideal clock)
     - +25.3 ps
     - +31.9 ps
   * - setup at global routing (SS)
     - -31.68 ps, TNS -0.13 ns
     - -8.87 ps, TNS -0.04 ns
   * - hold at global routing
     - -13.72 ps, TNS -0.47 ns
     - -24.01 ps, TNS -0.93 ns
   * - global-route overflow
     - 0, 1,619,537 um of wire
     - 0, 1,580,700 um
   * - stage times (s)
     - global placement 549, resize 142, detailed placement 163, scan 40,
       clock tree 1,901, global routing 1,803
     - 433, 160, 181, 30, 1,047, 1,240

The densest window fails the floorplan check's 70% already at detailed
placement (x 288 um, y 118 um) and reaches 73.0% at global routing
(x 280 um, y 156 um), in the east half of the band. The cause was not traced.

Not checked
-----------

Detailed routing, the revision's whole sign-off, CI's use of the new start
(its rule is the same, with ``5_pins.odb``), and the worst paths at global
routing, which were not read. CI never runs the frozen check, because the
revision has no routed database there.
