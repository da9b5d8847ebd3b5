Routing probes of the logic band
================================

The first detailed-routing pass of the tile takes 82 minutes at twelve
threads and 14.6 hours of processor time (``make signoff`` of 596ce63), where
a flat ASAP7 block of this size routes completely in under an hour. To find
out why without a whole-tile pass, ``scripts/route_probe.tcl`` (``make
route-probe``) cuts a database to a window, keeps the cells inside it and the
nets between them, routes them globally with the flow's layer adjustments and
runs the router's first pass. Every probe below used the same window of the
band east of the tag group, x 150 to 210 um and y 90 to 150 um, at four
threads. The machine's load varied between the probes, so processor time is
the figure to compare, not the wall time.

Probes
------

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - nets with a non-default rule
     - markers after the first pass
     - processor time
     - wall time
   * - rel4 detailed placement (before scan and clock tree)
     - 12,774
     - 0
     - 3,248
     - 12 min 30 s
     - 3 min 17 s
   * - rel4 global route (scan, clock tree, hold cells)
     - 14,068
     - 153
     - 4,171
     - 93 min 46 s
     - 25 min 33 s
   * - the same, clock wires allowed on M2 and M3
     - 14,068
     - 153
     - 4,163
     - 97 min 55 s
     - 29 min 50 s
   * - the same, non-default rules removed
     - 14,068
     - 0
     - 3,589
     - 32 min 56 s
     - 8 min 59 s
   * - the same, rules removed and clock wires on M2 and M3
     - 14,068
     - 0
     - 3,555
     - 34 min 24 s
     - 11 min 1 s
   * - designed clock tree (cts branch) at global route, placement of fix1
     - 13,428
     - 0
     - 3,562
     - 36 min 19 s
     - 11 min 30 s
   * - rel4 global placement and resize, detailed placement with one site of padding and the 9.18 um M5 pitch
     - 12,770
     - 0
     - 2,912
     - 15 min 30 s
     - 4 min 5 s
   * - placement at a density target of 0.51 with padding and the new grid (fp r2)
     - 11,537
     - 0
     - 2,992
     - 11 min 39 s
     - 3 min 4 s

Cause and fix
-------------

The clock tree's non-default rules made the router's pass 2.8 times slower.
The old tree builder ran once for each of the 504 clock gate copies and gave
each copy's root and first level a rule of double spacing, 1,030 nets in the
whole tile and 153 in the window. Removing the rules cut the pass from 94 to
33 minutes of processor time with the same cells, and the markers fell by
14%. Letting clock wires use M2 and M3 changed nothing. The designed tree of
``flow/cts.tcl`` builds the tree once from a tap, and only 6 nets keep a rule,
so it gives the same gain (36 minutes).

The scan chains, the clock tree and the hold cells still make the pass about
2.8 times as long as on the detailed placement alone (33 against 12.5
minutes). Every flop gains a scan-in net and a clock net there.

Padding each cell by one site on each side and the wider M5 pitch together
took the markers of the placed window from 3,248 to 2,912 (10% fewer, most of
them M3 spacing, 147 to 36), for 24% more processor time. The two were not
separated. The end-of-line keep-outs on M2 between signal wires remain the
largest class in every probe (1,236 to 1,485 markers, three report lines each
in the marker file), and they lie between signal nets, not at the straps:
about 10% more markers fall within 0.4 um of a strap pair than elsewhere.

Not run: a probe of another window, a probe of the pin channels, and any
later pass than the first. The figures compare one window and do not predict
the whole tile's time.
