Class-of-service revision placed to global routing
==================================================

The class-of-service revision (``doc/cos.rst``) was built from
``eco/cos_rtl.patch`` of 920a894 with the rules of ``eco/cos.mk`` of bbb1cfc:
the patch applied to a copy of the frozen RTL, the base's ``flow/synth.tcl``
on the copy, and ``eco/cos_floorplan.tcl``, which takes the outline, rows,
tracks, macros, obstructions and grid from the base's power-grid database and
the pins from its global placement (``read_def -floorplan_initialize``). The
base database was that of ``make signoff`` of 596ce63 (``runs/signoff_1.rst``),
so this is the floorplan, grid and clock tree of that run, not the ones that
the closure work is changing. The base's stage scripts then ran on the new
netlist at four threads (three for the clock tree and global routing).

.. image:: pictures/cos_place_1_global_route.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - class of service
     - base (596ce63)
   * - cells at synthesis
     - 67,019
     - 64,228
   * - area at synthesis with macros
     - 66,634.4 um2
     - 66,256.8 um2
   * - flops added
     - 370 (masks 128, counters 192, steps 10, and 40 that the base's
       synthesis dropped as unused)
     -
   * - utilization at detailed placement (``scripts/check_floorplan.tcl``)
     - 47.1% (13,600 of 28,876 um2)
     - 45.4%
   * - band average and densest 20 um window
     - 56.2% and 65.1%
     - 54.6% and 64.6%
   * - setup at detailed placement (SS, ideal clock)
     - -29.2 ps, TNS -0.20 ns
     - -75.7 ps, TNS -1.59 ns
   * - setup after the clock tree
     - -107.0 ps, TNS -17.24 ns
     - -73.3 ps, TNS -10.87 ns
   * - setup at global routing
     - -147.1 ps, TNS -24.55 ns
     - -172.8 ps, TNS -24.95 ns
   * - hold at global routing (FF)
     - -43.7 ps, TNS -3.57 ns
     - -57.2 ps, TNS -2.27 ns
   * - global-route overflow
     - 0 after 13 extra iterations, 1,613,028 um of wire
     - 0 after 13, 1,565,502 um

The worst setup path at global routing is the output budget of
``west_out_flit[133]``, the base's known miss. The worst internal path starts
at ``s2_victim_address`` (-129.6 ps). The paths from the mask registers had
+143.5 ps of slack at detailed placement and +115 ps after the clock tree, so
the masked victim choice does not lengthen stage 1. The occupancy counters
are new on the critical list: after the clock tree their update path
(stage 2 select, then a 12-bit add that synthesis maps as a ripple chain)
misses by 61 ps against 136 ps of clock skew. Whether the counts may change
one cycle after stage 2, which is not visible at the ports, is an open
question of the specification.

Stage times: synthesis 138 s, global placement 1,330 s, resize 283 s,
detailed placement 128 s, scan 74 s, clock tree 1,709 s, global routing
2,655 s.

Revised floorplan
-----------------

The same patch was then built on the database of ``runs/closure_1.rst``
(padded placement, regional grid, designed clock tree), with the flow
scripts of fe33e60 at four threads. The base's pins came from a global
placement of that floorplan at four threads, so they can differ from those
of the eight-thread base build, and the run is not the final hand-off.

.. list-table::
   :header-rows: 1

   * - figure
     - class of service
     - base, same scripts
   * - utilization at detailed placement
     - 47.1% (13,602 of 28,876 um2), band 56.2%, densest window 65.2%
     - not measured at this stage
   * - setup at detailed placement
     - -0.1 ps
     - -32.8 ps
   * - setup after the clock tree
     - -56.3 ps, TNS -6.97 ns
     - -89.5 ps, TNS -7.84 ns
   * - global-route overflow
     - 0 after 16 extra iterations, 1,637,561 um
     - 0 after 14, 1,566,159 um
   * - setup at global routing (SS)
     - -160.5 ps, TNS -36.30 ns, worst at the miss queue's state
     - -193.4 ps, TNS -22.01 ns
   * - hold at global routing (FF)
     - -34.0 ps, TNS -4.20 ns
     - -22.4 ps, TNS -1.75 ns
   * - floorplan check at global routing
     - utilization 49.7%, band 59.1%, densest 20 um window 69.2%
     - 48.0%, 57.6% and 68.7%
   * - clock tree and global routing times
     - 1,123 s and 2,364 s
     - 888 s and 1,459 s (eight threads)

The revision stays inside the floorplan check's bars at global routing, but
with 0.3 points of utilization and 0.8 points of the densest window left,
before detailed routing, fill of the ECO's cells and any further repair.

Checks
------

The base bench's twelve runs pass on the patched RTL except ``registers``,
whose 32 mismatches are the class masks' reset value of 0xFF at 0x40 to
0x4F, as the specification requires. ``make cos-bench`` of 55200b8 runs the
revision's own bench (the base's runs with ``registers`` updated, and the
class tests), and all twelve runs pass.

Not run: detailed routing, sign-off (equivalence, early checks, mutants,
coverage), gate-level simulation, ``make model-cos``, and the four-state and
scan-shift checks of the revision.
