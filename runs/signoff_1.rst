First full sign-off of the routed tile
======================================

This run rebuilt the tile from a clean checkout of 596ce63 to a GDS and ran
the whole sign-off in both modes, with extracted parasitics at SS, TT and
FF. The command was::

   make signoff THREADS=8 ROUTE_THREADS=12 ROUTE_END_ITER=0 ECO_REPAIR=0 SIGNOFF_ARGS=--record

Detailed routing was bounded to its first pass and the ECO round was left
out, as in ``runs/detail_route_2.rst``, so that the GDS and the sign-off run
fit the time of one build. The first attempt, at 0ceafeb, stopped in scan
stitching (``wrong # args`` in the walk past a port buffer): placing at 0.55
gave ``scan_en`` a single buffer load for the first time, and that branch of
``flow/scan_stitch.tcl`` had a bracket missing. 596ce63 fixes it, and the run
went on from stage 8 with the earlier stages' stamps unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold at FF
     - other
   * - synthesis
     - 104 s
     -
     -
     - 66,256.8 um2 (Liberty, macros included)
   * - global placement
     - 789 s
     -
     -
     -
   * - repair and detailed placement
     - 339 s
     - -75.7 ps, TNS -1.59 ns (ideal clock)
     -
     - 77,748 cells, 64,323 without buffers, SLVT 0.7%
   * - scan stitching
     - 54 s
     -
     -
     - 15,238 ``clk`` and 87 ``cfg_clk`` flops on 16 chains
   * - clock tree
     - 1,027 s
     - -73.3 ps, TNS -10.87 ns
     - +5.55 ps
     - 1,106 hold cells inserted
   * - global routing
     - 1,430 s
     - -172.75 ps, TNS -24.95 ns
     - -57.21 ps, TNS -2.27 ns
     - overflow 0 after 13 extra iterations, 1,565,502 um
   * - detailed routing, first pass
     - 5,498 s
     -
     -
     - 32,771 violations, 1,353,474 um, peak 30.2 GB
   * - finish (extracted)
     - 351 s
     - -197.33 ps, TNS -32.29 ns
     - -48.63 ps, TNS -1.46 ns
     - design area 71,384 um2 with macros
   * - GDS
     - 27 s
     -
     -
     -

Against the run of ``runs/detail_route_2.rst`` (placement at 0.60, hold
repair with ``BUFx2``), the clock tree inserted 1,106 hold cells where that
run had 5,895 buffers, global routing took 1,430 s instead of 3,223 s, and
setup at global routing read -172.75 ps instead of -214.7 ps. The first
routing pass left as many violations as before (32,771 against 32,813), in
82 minutes at twelve threads, so the lower placement density changed the
first pass little.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 32771.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    512      0    650      0    186      0     28      0
   EOL                  0   1340      0    192      0    316      0     51      0      6      0      3
   Metal Spacing      122    478      0   1731      0   1016      0    456      0    121      0     10
   Recheck              5   4501      0   3464      0   1464      0    537      0    146      0     27
   Short                0   1005     28    486     28    801     65    562     28    332      9     22
   eolKeepOut           0   9606      0    667      0   1461      0    263      0     36      0      9

.. image:: pictures/signoff_1_markers.png

The markers (``make route-markers``, 30,585 in ``route_drc.rpt``) lie over
the logic band east of the tag macros and in the data rows' pin channels,
as before, densest at x = 190 um, y = 130 um with 345 in one 10 um square.
In the band they stand in columns. Taken modulo the 4.32 um pitch of the M5
strap pairs, the band's 20,000 or so markers are spread evenly except for a
peak of about 2,300 extra markers at the straps' position, so the M2 to M5
via stacks under the straps hold about a tenth of them.

.. image:: pictures/signoff_1_route.png

Sign-off
--------

``signoff run signoff/llc_tile.toml --record`` (signoff 1.6d) ran every
check in both modes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, bench, design, grid, crossings, coverage, equiv, mutants, gatesim, corners, macros, rtl
     - pass
   * - frozen, rebuilt, antenna
     - not applicable (nothing frozen, no rebuilt view, no antenna rules in the kit)
   * - slack
     - fail: setup at SS -197.3 ps (674 of 35,950 endpoints, TNS -32.13 ns); output budget at SS -124.1 ps (19 of 641 outputs, ``west_out_flit``); hold in both modes -38.1 ps at FF (147 endpoints), -32.9 ps at TT (20), -41.7 ps at SS (5, from ``scan_in`` ports)
   * - electrical
     - fail: slew over 0.32 ns at 331 pins at SS, worst 0.92 ns at clock gate SE pins
   * - parasitics
     - fail: 32 nets of the scan input buffers without parasitics
   * - power, ir
     - error: the parasitics did not match the instance ``scan_in\[0\]_buffer``
   * - routing
     - open: 40 of 44 rule items fail, the first routing pass
   * - drc
     - fail: 17 of 20 items, among them M4 bends (442) and M4 spacing (352, 410), in the band
   * - lvs
     - fail: 1,294 shorts, VDD to VSS among them

The worst setup path is a skew problem more than a logic one. It runs from
the PLRU rows to the miss queue's state in 994 ps of cells and wire, but its
launch register is clocked at 556 ps and its capture register at 394 ps:

::

     5   53.5788    0.0731    0.1196    0.4457 ^ clkbuf_4_7_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    15   23.9283    0.0380    0.0651    0.5108 ^ clkbuf_6_28_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    12    8.2151    0.0221    0.0444    0.5553 ^ clkbuf_leaf_242_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    0.0222    0.0007    0.5560 ^ u_tag_pipeline.u_plru.row[139]$_SDFF_PN0_/CLK
   ...
    13    6.8861    0.0193    0.0323    1.3930 ^ clkbuf_leaf_35_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    0.0194    0.0006    1.3936 ^ u_tag_pipeline.u_miss_queue.state[0]$_SDFFE_PN0P_/CLK
                                       -0.1973   slack (VIOLATED)

One level-4 buffer of the register tree drives 53.6 fF of routed wire in
120 ps, and its branch arrives about 160 ps after the capture branch. The
tree report of the clock-tree stage already gave 248.6 ps of setup skew.

The worst hold paths end at tag macro 0. Its clock pin hangs on a level-4
net of the ``clk`` tree, over a wire of 252 ps and with a slew of 0.57 ns at
FF, so the macro is clocked at 403 ps, about 170 ps after the registers
that feed it, and its 50 ps hold time is missed at ``addr_in``. The step of
``flow/cts.tcl`` that moves each macro to the tree net whose arrival is
nearest to the register mean picks such nets without regard to the wire and
slew they add.

The slew misses at the clock gate SE pins and the scan buffer names are
faults of the flow, fixed in 422b2ac and not yet run through routing: the
gate copies hang on ``scan_en``, which the repairs after placement skipped
while case analysis held it at 0, and the stitched port buffers were named
with the port's brackets. A rerun of stages 8 to 10 of 422b2ac is
recorded below. The routing, DRC and LVS faults follow from the unfinished routing.

The run wrote its figures to ``runs/signoff.csv`` (``--record``), which is
committed as the command wrote it.

The project's checks of the routed tile
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` on ``final.v``
     - pass: 16 chains of 957 or 958 flops, 2 lockup latches, 23,277,431 bits checked in 1,996 cycles, 213 s of simulation
   * - ``make four-state`` on ``final.v``
     - pass: no unknown control output in 1,148 cycles after each reset
   * - ``make check-floorplan CHECK_ROUTED=1``
     - 12 of 14 items pass; the densest 20 um window of the band holds 74.0% against 70%, and 18 signal wires of the first routing pass cross the kept M7 tracks
   * - ``make clock-report``
     - ran at all three corners (below)

``make signoff`` ended with ``signoff: failed: signoff check-floorplan``,
since the two floorplan misses were not yet in the pending list. They are
now, and the check of the same database then gives 0 failed and 2 pending.

The clock report (``make clock-report``) counts each clock's register pins
only for skew, with the macros on their own line:

::

   corner  clock    sinks    count      min      max     mean     skew     slew  (ps)
   SS      clk      flops    15238    354.0    526.2    444.9    172.2    149.5
   SS      clk      macros      22    347.1    485.4    415.7    138.3    587.3
   SS      cfg_clk  flops       87    142.8    172.5    161.8     29.7    114.8
   TT      clk      flops    15238    266.6    403.9    333.2    137.3    141.4
   TT      clk      macros      22    280.7    417.2    326.0    136.5    575.2
   FF      clk      flops    15238    218.1    335.4    271.5    117.4    139.8
   FF      clk      macros      22    243.6    382.5    276.5    138.9    568.7

Utilization as the plan defines it is 49.5% on the routed tile (14,304 of
28,876 um2), and the SLVT share 2.4% of 85,202 cells. The floorplan check's
pending rows are now keyed ``check_floorplan_routed.ITEM`` for the routed
tile, since the same items pass on the placed design in CI.

Rerun of the scan and repair fixes
----------------------------------

Stages 8 to 10 of 422b2ac were run again from this run's detailed placement
(eight threads). The stitched port buffers are now named
``scan_in_0_buffer`` and so on. With ``scan_en`` freed for every repair, 40
SE pins stayed above 0.32 ns after the clock tree (worst 0.359 ns), against
78 (worst 0.462 ns) in this run, both with placement parasitics and
``scan_en`` free. Global routing then read setup at -132.8 ps (TNS
-20.06 ns) against -172.75 ps, but hold at -186.6 ps (TNS -39.45 ns) at the
inputs of data macro 2, against -57.2 ps. Hold repair there runs on
placement parasitics and found only 15 endpoints, so the global-route
parasitics of that macro's clock wire add about 180 ps that the placement
estimate did not show. The macro's clock pin moves between tree nets with
every change upstream of the clock tree, which makes its hold a matter of
chance until the macros get a clock hookup of their own. This rerun was not
routed or signed off.

Clock tree study
----------------

Because the tree adds about 1,280 um2 of cells, most of it in the band, a
study on this run's stitched database (three threads, one stage at a time,
figures from each run's own tree report) tried to cut it:

.. list-table::
   :header-rows: 1

   * - variant
     - clock buffers
     - dummy loads
     - hold cells
     - setup skew at SS
     - setup WNS / TNS at SS
     - hold at FF
     - squares above 60/70/80%
   * - flow (12 sinks, 20 um)
     - 2,304 (499 um2)
     - 746
     - 3,461
     - 248.6 ps
     - -73.3 ps / -10.87 ns
     - +5.55 ps
     - 148 / 40 / 8
   * - 24 sinks, 50 um
     - 2,002 (445 um2)
     - 604
     - 3,528
     - 256.6 ps
     - -150.8 ps / -27.60 ns
     - -43.8 ps
     - 136 / 42 / 10
   * - each gate copy drives its group, groups up to 24 registers and 40 um, no dummy loads
     - 876 (162 um2)
     - 0
     - 2,622
     - 184.2 ps
     - -129.7 ps / -18.07 ns
     - +8.05 ps
     - 130 / 11 / 0

Of the flow's 2,304 clock buffers, 1,488 sit below the 504 clock gates, a
root and two leaves on every gated net. Larger leaf clusters thin only the
ungated tree and lose setup and hold. Letting each gate copy drive its group
directly removes most of the tree's area and every square above 80%, but the
tree builder then put its delay buffers in front of the gates, and the west
link's port registers were clocked about 90 ps earlier, so setup lost 56 ps.
No variant is in the flow.

Not run
-------

The router's later passes, the ECO round, the hand-off views and a sign-off
run of 422b2ac. The ``make signoff`` checks that follow the sign-off run are
recorded below.
