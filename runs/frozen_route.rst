Routing the frozen tile
=======================

This run takes the frozen RTL (fec4a75) through the flow in the frozen
outline by ``make signoff`` in a clean checkout, with six threads and
``ROUTE_THREADS`` 10. Where a stage failed, the fix was committed and
``make signoff`` started again in the same checkout, which redid only the
stages whose inputs had changed. The checkout was made at 4581765, and
placement and the clock tree ran there, with the same reports as a second
checkout of the same scripts at the same thread count. Global and detailed
routing ran at d19f9cd, with the make rules of 1309920. The first version of the routing thread count (fixed in 1309920)
passed it into every stamp and rewrote the synthesis stamp once; that stamp
was set back to its former content, so synthesis was not redone.

Global routing
--------------

The first routing probe of the frozen RTL (``runs/first_pass_route.rst``)
left 2,310 overflow after two congestion iterations, 1,411 of it over the
tag macros and 533 at the north row's central pin channel. Over a macro only
M6 runs horizontally, and the tag macros fill 84 of the band's 99.84 um.

The cells west of the tag group were the cause over the tag macros. The
group started two pin channels east of the west check strip, and global
placement filled that gap with tag-pipeline and west-link logic, whose wires
then crossed all four tag macros on M6. At the central channel, the north
link's port buffers sat among the read-chain join and the macro pin escapes,
because the link's pins reached the channel's x range.

Three floorplans were placed and probed at detailed placement, each with two
congestion iterations at an adjustment of 0.25 on every layer:

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - over the tag macros
     - north central channel
     - WNS at placement
   * - tag group one channel from the strip, west link over data macro 0
     - 1,892
     - 163
     - 858
     - -35.2 ps
   * - as above, with a second channel between the tag pairs
     - 3,899
     - 1,841
     - 746
     - -7.2 ps
   * - first row, with the north and south links over a macro seam (kept)
     - 1,515
     - 256
     - 352
     - -23.1 ps

A wider gap between the tag pairs drew more logic between them and made the
tag area worse, although the tag pipeline timed better. The kept floorplan
is commit a1d4216.

.. image:: pictures/frozen_probe_congestion.png
   :width: 600

The remaining overflow (picture, kept floorplan, macros grey, overflowing
cells red) was one gcell row at a time along the M6 straps and at the
central channels, and a probe of the router's full 50 iterations had not
cleared it after 15. Over the macros only M5 to M7 are free, and no pin is
reached from them, so they now keep a tenth of their tracks for the router
instead of a quarter (M4 a fifth, M2 and M3 a quarter). With that, two
iterations left 27 at placement and 21 on the clock-tree database, and the
flow's global routing (commit 4581765) cleared all overflow in 9 iterations:

::

   Total          7459161       2215240           29.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1464128 um
   [INFO GRT-0303] Global routing runtime = 00:08:13

Hold repair at global route
---------------------------

Setup repair at global route (two passes) took WNS from -160 to -107 ps,
mostly by 826 threshold-voltage swaps. Hold repair then found 1,672
endpoints below the 10 ps margin at FF (worst -49.1 ps) and had not finished
after 40 minutes: a stack sample showed the resizer routing the nets of each
new buffer again in FastRoute (``RepairHold::makeHoldDelay`` through
``GlobalRouter::updateDirtyRoutes``). The run was stopped, and from commit
979c0dc the hold pass at global route runs on placement parasitics, while
the ECO round repairs the misses that only routed wires show, on extracted
parasitics.

Placement and clock tree
------------------------

.. image:: pictures/frozen_global_route.png
   :width: 600

The picture shows the tile after global routing (cells, macro M4 pins and
the M5 and M7 straps), with the tag group one channel from the west strip.


.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - parasitics
   * - detailed placement (ideal clock)
     - -23.1 ps
     - -0.27 ns
     - not timed
     - placement
   * - clock tree, after two setup passes and hold repair
     - -74.7 ps
     - -11.8 ns
     - +6.2 ps
     - placement
   * - global routing, after two setup passes
     - -107.1 ps
     - -9.69 ns
     - -38.9 ps (TNS -1.15 ns)
     - global route

The placed tile has 77,043 cells with taps and repair buffers (64,348
without buffers), 12,677 um2, and 0.6% SLVT cells. Scan stitching put the
15,362 flops on 16 chains of 960 or 961 with two lockup latches, and each
scan output now passes an AND with ``scan_en``. The scan shift simulation
passed on the stitched netlist (279 s), and so did the four-state check
(1,148 cycles, no unknown control output).

The worst setup path at global routing ends in the miss queue's state
(``u_tag_pipeline.u_miss_queue.state[1]``). The hold pass on placement
parasitics found 621 endpoints and added 177 buffers; the hold figure above
is read afterwards on global-route parasitics, which the ECO round is left
to repair.

Detailed routing
----------------

Detailed routing ran at ten threads. Its first pass took 84 minutes and
29.4 GB at peak, and left 45,873 violations, most of them on M2:

::

   [INFO DRT-0199]   Number of violations = 45873.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    643      0    525      0    100      0     18      0
   EOL                  0      0   2704      0    697      0    363      0     49      0      8      0      0
   Metal Spacing      143      0   1095      0   3523      0   1044      0    360      0     52      0     14
   Recheck             13      0   4576      0   3187      0   1107      0    275      0     52      0      7
   Short                0      1   3526    158   1477     33    976     70    434     17    161      5     18
   eolKeepOut           0      0  14286      0   2191      0   1681      0    251      0     33      0      0
   Total wire length = 1284925 um.

The second pass had started when this record was written, so whether the
router converges, and where the violations lie, is not known yet. The M2
end-of-line keep-outs point at pin access in the densest rows, which the
violation map of the next run must confirm.

A reworked clock tree
---------------------

A second tree was tried on the same stitched database (scripts outside the
repository, four threads): gate copies of at most 16 registers (LVT ICGx5)
that drive their registers without buffers, a tree built on the two root
nets only, and each macro on a tree net of its own through a BUFx8 at its
pin and a BUFx12 at the tap, with taps chosen in rounds by predicted
arrival. On the trial outline it had taken setup after the tree's repair
from -122 to -44 ps. On this floorplan:

.. list-table::
   :header-rows: 1

   * - tree
     - registers of clk, before the macros are hung
     - after the tree's repair
     - hold buffers
     - global routing, after two setup passes
   * - flow (kept)
     - 350.4 to 488.8 ps, mean 443.7 ps
     - -74.7 ps, TNS -11.8 ns
     - 2,480
     - -107.1 ps, TNS -9.69 ns, hold -38.9 ps
   * - reworked
     - 381.5 to 521.6 ps, mean 417.0 ps
     - -62.3 ps, TNS -8.72 ns
     - 413
     - -136.5 ps, TNS -11.1 ns, hold -17.3 ps

The reworked tree needs far fewer hold buffers and gains on placement
parasitics, but loses 29 ps of setup at global routing, where the worst path
again ends in the miss queue. It is not in the flow. Why the unbuffered gate
nets and the macro drivers lose more on routed wires than the flow's tree
has not been found yet.

Not run
-------

Fill, the ECO round, the GDS, the hand-off views, the sign-off run and the
project's checks of the routed tile (``make signoff`` after the GDS) have
not run in this run. The figures above rest on placement or global-route
parasitics and on the macros' typical-only timing views, so they are
estimates.
