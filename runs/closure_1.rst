Padded placement, regional grid and designed clock tree to global routing
=========================================================================

This run brings together the first changes for closure: one site of padding
on each side of every cell at every legalization with a second setup repair
after detailed placement, the M5 strap pitch set by region (9.18 um between
the macros, a pair in each narrow run of rows, 4.32 um over the macros), and
the clock tree of ``flow/cts.tcl`` designed from a root, a trunk and a tap,
with gate copies and leaf buffers driving their register groups directly, a
driver for each macro, long branch nets split, leaf drivers only sized up
and macro drivers rehooked by their arrival. The netlist is the frozen RTL's
(64,228 cells). The flow scripts are those of fe33e60, built with ``make
global-route`` at eight threads. Synthesis and the floorplan are unchanged
from the first sign-off run (``runs/signoff_1.rst``, called rel4 below).

.. image:: pictures/closure_1_global_route.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - rel4 (596ce63)
   * - cells and area after detailed placement
     - 77,753, 12,809.1 um2
     - 77,748, 12,807.5 um2
   * - setup after detailed placement (SS, ideal clock)
     - -32.8 ps, TNS -0.38 ns
     - -75.7 ps, TNS -1.59 ns
   * - setup and hold after the clock tree (placement parasitics)
     - -89.5 ps, TNS -7.84 ns; hold +8.2 ps, 994 hold cells
     - -73.3 ps, TNS -10.87 ns; hold +5.6 ps, 1,106 hold cells
   * - clock tree cells
     - 786 buffers and 852 gate copies, 378.8 um2
     - 2,304 buffers, 746 dummy loads and 504 gate copies
   * - nets with a non-default rule
     - 7 (the trunks)
     - 1,030
   * - global-route overflow
     - 0 after 14 extra iterations, 1,566,159 um
     - 0 after 13, 1,565,502 um
   * - setup at global routing (SS)
     - -193.4 ps, TNS -22.01 ns
     - -172.8 ps, TNS -24.95 ns
   * - hold at global routing (FF)
     - -22.4 ps, TNS -1.75 ns
     - -57.2 ps, TNS -2.27 ns
   * - hold cells at global routing
     - 2,202 (223.9 um2)
     - 3,475 on the routed tile (352.7 um2)
   * - routing probe of the band window (``make route-probe``, clock tree database)
     - 3,249 markers, 22 min 24 s of processor time at six threads
     - 4,171 markers, 93 min 46 s at four threads (global-route database)
   * - floorplan check at global routing (``scripts/check_floorplan.tcl``)
     - utilization 48.0%, band 57.6%, densest 20 um window 68.7%
     - 49.5%, 59.6% and 74.0% on the routed tile
   * - stage times
     - global placement 821 s, clock tree 888 s, global routing 1,459 s
     - 789 s, 1,027 s, 1,430 s

The clock report at global routing (``make clock-report`` with
``CLOCK_ODB`` on the global-route database, wires estimated from the global
route) gives these figures for ``clk``, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - register skew
     - port registers, farthest from the mean
     - clock-pin slew
     - macros, farthest from the register mean
   * - SS
     - 88.6
     - 28.6
     - 79.6
     - 52.3
   * - TT
     - 68.3
     - 22.3
     - 57.0
     - 43.7
   * - FF
     - 59.1
     - 18.8
     - 48.6
     - 39.1

At the same stage the old tree gave 180 ps of register skew at SS and 94 ps
at the port registers (rerun of 422b2ac). The port registers are now within
the 50 ps limit at every corner and the clock-pin slew is within 60 ps at TT.
The macros still lie up to 52 ps from the register mean at SS against the
plan's 10 ps.

Cause of the setup miss
-----------------------

Setup falls from -32.8 ps at detailed placement to -89.5 ps after the tree
and -193.4 ps at global routing. About 500 endpoints fail at global routing:
the router's link input units (76 from the ports), the PLRU rows, the victim
address and the miss queue of the tag pipeline, and the error log. The worst
path is an input of the west link, ``west_in_flit[70]``, to the route
register of link 3's input unit::

     2   66.29   18.57   30.34  964.00 v wire11691/Y (BUFx16f_ASAP7_75t_SL)
     2    6.02   59.46  324.76 1288.76 v _060788_/Y (MAJx2_ASAP7_75t_SL)
   ...
                                 -193.38   slack (VIOLATED)

The port buffer drives 66 fF, and 325 ps go into the wire from the west edge
to the route logic beside the router at the center of the band, across the
tag group. The capture register is also clocked 61 ps before the register
mean that the input budget counts from. The link's input logic therefore
has to stand nearer its pins, or the wire across the tag group has to be
repeated. That is the next placement change.

The routing probe of the same 60 um window of the band took a quarter of
the old tree's processor time and left 22% fewer markers, which confirms
that the designed tree removes most of the router's slowdown
(``runs/route_probe_1.rst``).

Not run: detailed routing (setup at global routing is far from the -30 ps at
which a whole-tile route is worth starting), the clock report after the tree
(the tree stage's own log gives registers from 408.0 to 483.6 ps at SS),
sign-off, and the IR drop of this grid with this tree. During this run a
class-of-service build and a clock report invoked at four threads renewed
the stamps of stages 1 to 5 and rebuilt them, which the two fixes 9bf6ac8
and 28be928 prevent. The databases of stages 6 to 10 come from the
eight-thread build.
