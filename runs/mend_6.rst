The settle read's mend for lost and slow refills, laid out again
===============================================================

The settle read of d08518b left one stop: once an entry had sent 31 settle
reads, it waited for the refill of the last one alone, and a lost refill kept
it in ``SETTLE`` until the main reset. 4eb499f lets the refill of any read of
the entry free the ids sent before it and repeats a given-up settle read with
its own id once no id is free. On the issue's inputs at ``MISS_TIMEOUT`` =
40 that rule livelocked: eight settling entries sent a settle read every 41
cycles, asking for about 39 refills per 200 cycles where the tile takes in
about 28, so every refill came after its read's timeout and no entry was
freed. caa0043 restarts the wait of every settling entry one cycle after
each late refill, since the refills of earlier reads are still arriving
(``doc/operations.rst``, Miss timeout). The layout of both revisions was run
again from synthesis with the RTL of caa0043, since the cache of the earlier
runs was not available.

Checks of the RTL, bench and models
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - 7c387aa (before the mend)
     - 4eb499f
     - caa0043
   * - ``settle_refill_fault`` (input A)
     - fails: every entry sends nothing after its 31st settle read, and
       neither read of step 3 is answered within 2,000 cycles
     - fails: 340 checks, the hit not answered within 2,000 cycles
     - passes; every entry free 1,005 cycles after the fault ends
   * - ``settle_slow_node`` (input B)
     - fails the same way
     - fails: 633 refills still queued 5,336 cycles after the release
     - passes
   * - ``settle_refill_fault_one_entry``
     - fails: 7 memory reads in 7 entries for 8 misses
     - not run
     - passes
   * - ``settle_late_owed_refill``
     - fails: 32 reads of each line, expected 34
     - not run
     - passes
   * - message model, any refill lost
     - deadlock in ``messages_settle`` and ``messages_loss``; with deadlock
       detection off, "every settling entry can be freed" violated
     - passes its five runs
     - not run; the model gives settle reads up at any time

The bench runs were made on scratch worktrees of 7c387aa and 4eb499f with
the new bench. At 8f17fb8, ``signoff run signoff/llc_tile.toml --only
bench,mutants,coverage -j 4`` passed with 16 of 16 bench items, every line
and branch covered and 30 of 30 and 20 of 20 mutants caught, and the
revision's run the same after ``make cos-bench-design``. ``make
model-messages`` passed its five runs (``doc/operations.rst``, Model
checking). A CI dry run of 8f17fb8 on a clean clone passed in 881 s beside
the base's ECO.

Synthesis and the scan stitch
-----------------------------

Synthesis of the RTL of caa0043 gives 65,896 cells (66,497 um2 with the
macros) for the base and 67,838 cells (66,775 um2) for the revision. In the
base's first run with the RTL of 4eb499f, repair had left a single BUFx16f
on the ``scan_en`` port's net. The scan stitch followed it, as it does for a
scan input, and gave the port no buffer, so the clock tree clean-up stopped
with ``cts_tidy: scan_en has no port buffer``. 9d8f151 gives ``scan_en`` its
port buffer on the port's net in every case, which leaves the earlier
results unchanged where the net had several loads.

Stages
------

Commands: ``make gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2`` for the base
from a clean build, and ``make cos-global-route THREADS=4`` for the revision
once the base's global placement had ended. Both ran with the RTL of caa0043
and the scripts of 9d8f151. The revision's detailed route was not started,
since only one detailed route fits the machine's memory and the base's ECO
held the route lock until 02:28.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - class of service
   * - synthesis
     - 56 s, 65,896 cells
     - 56 s, 67,838 cells
   * - global placement
     - 571 s
     - 534 s
   * - repair and detailed placement
     - 622 s
     - 567 s
   * - clock tree with the clean-up
     - 1,693 s; 144 of 844 gates and copies merged, 204 hold buffers,
       setup -120.73 ps (TNS -2.73 ns) on placement estimates
     - 1,636 s; setup -196.60 ps (TNS -5.78 ns) on placement estimates
   * - global routing
     - 1,064 s, overflow 0, 1,647,927 um; setup -11.54 ps (TNS -0.07 ns),
       hold -15.38 ps (flow)
     - 1,623 s, overflow 0, 1,710,392 um; setup -61.93 ps (TNS -2.47 ns),
       hold -11.50 ps (flow), worst at ``u_miss_queue.state[19]``
   * - ``scripts/check_floorplan.tcl`` at global routing
     - utilization 48.1%, band density 57.8%, band window 69.2%
     - utilization 49.4%, band density 59.0%, band window 69.8% at x 190 um,
       y 86 um; every item passes
   * - detailed routing
     - 2,443 s, 7 passes to 0 violations (30,044, 4,372, 3,052, 68, 8, 8,
       0), 1,437,233 um, 1,151,620 vias, peak 31.3 GB
     - not run
   * - ECO, two rounds
     - 7,175 s (below), peak 35.6 GB
     - not run
   * - finish and GDS
     - 193 s and 16 s
     - not run

The clock tree stage of the base read -120.73 ps after the clean-up, against
-37.37 ps for the RTL of d08518b in ``runs/mend_4.rst``, but global routing
read -11.54 ps, close to the -9.85 ps of that run. The paths behind the
clean-up's figure were not read.

The base's ECO
--------------

On the route's extracted wires the base read -63.29 ps of setup (TNS
-7.47 ns) and -15.74 ps of hold before its first round, against -119.88 ps
and -9.47 ps for d08518b. Both rounds ran with the scripts of 71f42db and
e6aea98 as committed, so ``make`` from a clean build gives this tile.

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - after legalization (estimate)
     - routed and extracted
   * - 1
     - clock steps in three passes (26, 6 and 2 drivers over 74 ps), 326
       slew buffers in 286 nets (106 off the rows, legalized at once), 29
       cells resized by slew repair, 10 skew buffers, 107 hold buffers; 799
       new or resized cells, 4 moved over 5 um
     - setup -1.40 ps, hold +5.00 ps
     - 7 passes to 0 violations, 1,433,552 um; setup
       -28.21 ps (TNS -0.97 ns), hold -3.54 ps
   * - 2
     - clock steps in three passes (23, 5, 0 drivers over 74 ps), 23 slew
       buffers in 26 nets, 6 skew buffers, 83 hold buffers; 194 new or
       resized cells, 1 moved over 5 um (``eject_flit[99]``, 10.2 um)
     - setup -8.00 ps (TNS -0.05 ns)
     - 5 passes to 0 violations, 1,429,487 um, 1,128,986 vias; setup
       -40.67 ps (TNS -1.41 ns), hold -5.99 ps

``flow/eco_rounds.sh`` keeps the last round, so the tile is that of round 2,
although round 1 read better setup and hold. Each round's full route takes
every signal wire off and routes the tile again, and round 2's routed loads
differ from the wires on which it judged its edits. Keeping the better round,
or routing only the changed nets, is open.

A path report outside the flow on ``final.odb`` with its SPEF (propagated
clocks, both corners loaded as in the ECO) counts 114 setup endpoints and 9
hold endpoints that fail. The worst setup paths start at ``eject_flit[114]`` and end at the
enable of ``u_net_interface.u_receive.g_segment[3].u_writeback_gate.u_cell_copy_2``
(-40.67 ps), at ``scrub_drop_count[6]`` and at the scrub queue's entries;
the worst hold endpoints are write data pins of data macro 11 (-3.06 ps).

The project's checks on ``final.odb``:

- ``scripts/check_floorplan.tcl`` with the routed items passes every item::

     PASS utilization: 48.4% (13988 of 28876 um2), bar 40 to 50%
     PASS band_density: 58.1% (12415 of 21357 um2 of rows from y 86.2 to 186.0), budget 60%
     PASS band_window: 69.2% in the densest 20 um window of the band, at x 280 y 156, budget 73.5%
     PASS m7_tracks: 2343 of 5014 tracks over the core free (46.7%), 89995 routed nets, 0 nets unrouted

- ``scripts/clock_report.tcl`` passes at SS, TT and FF. At SS the port
  registers' clocks reach from 371.1 ps to 458.1 ps, at most 48.9 ps from
  the flops' mean of 420.0 ps, where sign-off allows 50 ps::

     clk      ports     3225    371.1    458.1    423.4     87.0     63.6     48.9

- A count of register clock pins over 60 ps at TT on the same wires (a
  script outside the repository) finds 52, up to 76.8 ps, under six gate
  copies of the network interface: the copies of response 0 segments 0, 1
  and 3 and of the receive path's refill gates of segments 0 and 3 and
  writeback gate of segment 0. Three of them are ICGx8DC, the strongest
  cell that the ECO's clock step takes. The clock report's slew column
  reads 76.8 ps at TT for the flops.
- A count of pins over 0.32 ns at either corner finds none.

``signoff run signoff/llc_tile.toml --only slack,clocks,electrical -j 4``
on the finished tile, with a separate ``--out``, read the same setup
(-40.673 ps, 114 of 36,438 endpoints, 1.414 ns in all) and hold at FF of
-3.06 ps on 6 endpoints in each mode, at the write data of data macro 11.
Its electrical group passed every item but the stale pending row of
d08518b's slew pin, which it asks to remove, and its clocks group (1,529 s)
found the same 52 clock pins over 60 ps at TT (76.789 ps at worst) and
passed the port-register skew, asking to remove the port skew row of
d08518b. Both rows are gone. This is not the full sign-off.

.. image:: pictures/mend_6_base_eco2.png
   :width: 600

Not run
-------

The base's sign-off, the revision's detailed route, ECO and sign-off, the
views of either tile, ``make floorplan-identity`` and the scan-shift and
four-state checks of the routed netlists. The base's first ECO round is kept
in the build folder as ``12_eco_1.odb``.
