First pass past placement
=========================

This pass took the placed tile of the landed RTL (commit 9f232ad, placed with
the scripts of 82fc619, WNS -45.5 ps at placement) through scan stitching,
the clock tree and global routing. It stopped at global routing, because the
read buses of the data macros overflow the routing over the central macro
pairs. Detailed routing, fill, the ECO round, the GDS and the full sign-off
run were not started. Every stage ran with eight threads on a machine shared
with other runs.

.. image:: pictures/first_pass_congestion.png
   :width: 600

The picture shows the macros in grey and each global-routing cell that
overflows in red, darker with more overflow.

Scan stitching
--------------

``flow/scan_stitch.tcl`` put all 15,298 flops on 16 chains of 956 or 957
flops, ordered along a Hilbert curve over the die and cut into equal pieces.
The 89 ``cfg_clk`` flops form one block inside chain 0 between two lockup
latches, and each synchronizer's first stage is followed directly by its
second stage. The chains took 84 s, with 1,401 to 2,768 um of scan wire each.
``scripts/scan_shift.sh`` shifted a walking one and a random pattern through
every chain of the stitched netlist and passed (271 s of simulation). On a
copy with two scan inputs swapped, one tied and one flop bypassed, it failed
and named the three chains and positions.

Clock tree
----------

The first tree, built by the tree builder with the macros taken off and hung
on the nearest leaf afterwards, was well balanced at the registers, but a
trimming step then moved clock gates between nets and spread the arrivals.
Four tree variants were tried, read at SS with placement parasitics before
repair.

.. list-table::
   :header-rows: 1

   * - tree
     - register arrivals
     - macros from the register mean
     - WNS before repair
   * - tree builder, gates and macros moved in rounds
     - mean 486 ps, setup skew 251 ps
     - up to +165 ps
     - -211 ps
   * - gates driving their registers unbuffered, gates moved in rounds
     - mean 483 ps (ungated) and 416 ps (gated)
     - up to +157 ps
     - -189 ps
   * - as above, ungated registers delayed by one buffer
     - 374 to 512 ps
     - up to +116 ps
     - -248 ps
   * - tree builder, macros alone moved in rounds (kept)
     - 428 to 555 ps, mean 481 ps
     - -35 to +93 ps
     - -166 ps

Moving a clock gate onto another net of the tree slows every register on
that net, so the mean that the rounds aimed at moved with each round and the
rounds did not settle. The kept tree leaves the gates where the tree builder
puts them. Its gates are clocked up to 175 ps before their registers, which
costs the router's entry enables that much. The check-byte strip at the west
end stays 93 ps late.

Repair at the clock tree was limited to two passes of setup repair, which
took WNS from -166 to -129 ps (TNS -23.7 ns), and hold repair with a 10 ps
margin at both corners with ``scan_en`` free, which added 3,805 hold buffers
and left the worst hold slack at +8 ps. The worst setup paths run from the
tag pipeline's stage-1 address through the miss-queue compares into
``u_miss_queue.generation``. An earlier run of setup repair with no pass
limit made no progress for 17 minutes after its 142nd iteration and was
stopped.

Global routing
--------------

With a layer adjustment of 0.25 on M2 to M7, global routing was still in its
extra iterations after 20 minutes, which run on one thread, and was stopped.
A probe with two congestion iterations and an adjustment of 0.10 ended with
45,835 overflow, nearly all of it horizontal.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              923888        346941           37.55%             4 /  0 / 1116
   M4              925519        395223           42.70%             6 /  0 / 14384
   M6             1857927        875376           47.12%             7 /  0 / 30014
   Total          7839841       2677872           34.16%            17 /  7 / 45835

The overflow lies over the two central macro pairs of each data row, and the
nets in the report are the macros' ``read_data`` bits. The bank read mux was
synthesized as one AND-OR tree per bit, and placement put its cells in the
pin channels of the central pairs, level with the pins. Every macro of a row
then sends its 256-bit bus across the macros between it and the center, on
M6, the one horizontal layer over a macro. Near the center that is up to
1,024 wires a row, against about 1,000 M6 tracks over an 84 um macro.

Fix and the frozen RTL
----------------------

The frozen RTL (commit fec4a75) chains the bank read mux along each row: the
cells of each pin channel take the two ways that face it and the bus from
the channel outside it, so one 256-bit bus crosses each macro. The cells are
instantiated so that synthesis keeps the chain. It also moves the miss
queue's search compare to stage 0. Placed in the trial core with four
threads, it gave WNS -19.3 ps and TNS -0.32 ns at SS (ideal clock), against
-45.5 ps and -1.92 ns before, and 12,700 um2 of cells at global placement.

The same scan, clock-tree and global-routing scripts then ran on it. Setup
was -166 ps before repair and -122 ps (TNS -24.6 ns) after the two limited
passes, and hold repair added 3,703 buffers and left +5.3 ps. The register
arrivals spread from 409 to 590 ps, wider than in the first tree, and the
clock tree is now the largest timing loss. A global-routing probe with two
congestion iterations at the flow's adjustment of 0.25 ended with 2,310
overflow, against 45,835 before at the easier adjustment of 0.10, and 1.53
against 1.75 m of wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              821521        361937           44.06%             3 /  0 / 617
   M6             1434005        647661           45.16%             3 /  0 / 1472
   Total          6446417       2302917           35.72%            11 /  8 / 2310

.. image:: pictures/frozen_congestion.png
   :width: 600

What is left lies over the four tag macros in the west of the band, where
their read and write data cross the macros, and in the gap between the
central macro pairs, where the two chains of each row meet and the line goes
into the band. The flow's own global routing of this database, with its full
overflow iterations, was still running when this record was written.

Not run
-------

Detailed routing, antenna repair, fill, the ECO round, the GDS, the hand-off
views and the full sign-off run were not run in this pass.
