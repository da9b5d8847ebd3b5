=====================
LLC tile integration
=====================

``llc_tile`` is a flat ASAP7 block that the chip places 64 times in its
mesh. Its die is 325.242 by 272.16 um, with a core of 320.922 by 267.84 um
inside a margin of 2.16 um on every side. It holds 22 SRAM macros in two data
rows along the north and south edges, a check-byte strip at each end and four
tag macros in the logic band between the rows. The tile routes on M1 to M7 and
takes its supply from M7 straps. Each of its four links leaves by its own
edge, and the register port, the clocks, the resets, the position straps and
the scan ports share the south edge with the south link.

Two revisions are delivered in one outline, with the same pins, macro
placement and power grid: the base revision ``llc_tile`` and the
class-of-service revision ``llc_tile_cos`` (Class-of-service specification).
What the tile does at its ports is given in the LLC tile interface, and its
design in the LLC tile specification.

The tile is not signed off. Figures that come from the routed tile of ``make
signoff`` of 596ce63 (run record *First full sign-off of the routed tile*) stand
in tables whose title begins with "596ce63". The outline, the macro
placement, the pins and the M7 straps of that tile are those of the current
flow, because ``flow/floorplan.tcl``, ``flow/pins.tcl`` and the M7 part of
``flow/pdn.tcl`` have not changed since. Its placement, clock tree and M5
straps have changed, so its timing figures show the method and their order
of size, and they will be replaced after the next ``make signoff``.

Hand-off views
==============

``make views`` writes the views of a routed tile into ``build/llc_tile/views``
from ``final.odb``, and ``make cos-views`` those of the class-of-service
revision into ``build/cos/llc_tile/views`` with the same scripts. The
abstract is written by ``flow/views_abstract.tcl``, each timing model in an
OpenROAD session of its own for its corner and mode (``flow/views.tcl``),
and the constraints of each mode by ``flow/views_sdc.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``llc_tile.gds``
     - The routed tile with fill.
   * - ``llc_tile.lef``
     - The abstract: size, signal pins, the VDD and VSS straps, obstructions
       over M1 to M6, and M7 obstructions that leave the kept tracks open
       (`M7 tracks kept for the top`_).
   * - ``llc_tile.v``
     - The routed netlist, scan chains included.
   * - ``llc_tile_func_ss.lib``, ``llc_tile_func_tt.lib``,
       ``llc_tile_func_ff.lib``
     - Timing models of cell ``llc_tile`` in ps and fF in the ``func`` mode,
       one per corner.
   * - ``llc_tile_shift_ss.lib``, ``llc_tile_shift_tt.lib``,
       ``llc_tile_shift_ff.lib``
     - Timing models of the same cell in the ``shift`` mode.
   * - ``llc_tile_SS.spef``, ``llc_tile_TT.spef``, ``llc_tile_FF.spef``
     - Extracted parasitics of each corner, which the timing models and the
       SDC are written on.
   * - ``llc_tile_func.sdc``, ``llc_tile_shift.sdc``
     - The tile's constraints of each mode as signed off, written back by
       ``write_sdc`` on the routed tile.

The SDC files are resolved, so they read in any SDC reader. Every port budget
names the register that it counts from (``-reference_pin``), the one nearest
the mean clock arrival at SS, TT and FF together, and every exception names
its pins. They keep the port drivers and loads of the tile's own sign-off.
The timing models hold no port driver, because the top drives the tile's
inputs from its own cells and ``write_timing_model`` would count a driver
into every arc. The ``shift`` models hold ``scan_en`` high, so ``scan_en``
has no arc in them, and ``scan_in`` and ``scan_out`` carry the shift timing.
Because OpenSTA passes no clock edge through a clock gate whose ``SE`` is
held at 1, the ``shift`` sessions hold the scan flops' own ``SE`` pins high
instead and leave the clock gates open (``flow/shift_gates.tcl``). Without
this, the registers behind the clock gates were unclocked, and the ``shift``
model of the routed tile had no check at 9 of the 16 scan inputs.
Time your shift mode with the ``shift`` models and your functional mode with
the ``func`` models.

Two checks hold the views to the routed database:

* ``make check-views`` compares every pin shape of the abstract with the
  database to one database unit, and its size with the die. It checks the
  kept M7 tracks of the abstract: each kept track that no shape of the tile
  comes within the minimum spacing of must be free of every M7 rectangle of
  the abstract, with that spacing on both sides, and every M7 shape of the
  tile must lie under one. For each mode and corner it compares the model's
  clock to output, setup, hold and clock insertion with the tile's own
  nominal timing on the same SPEF (``scripts/check_views.tcl``). The margins
  are 1 ps for setup, hold and insertion and 8 ps for clock to output, whose
  table is anchored up to 5 fF above the load that a top presents.
  ``make cos-check-views`` runs the same checks on the class-of-service
  revision.
* ``make check-views-fault`` must see three damaged copies fail: an abstract
  with the ``clk`` pin moved 0.1 um, an abstract with an M7 obstruction one
  wire wide and 1 um tall over the middle of a kept range, and a ``func`` SS
  model with the ``cfg_ack`` clock to output scaled by 1.05.

``make floorplan-identity`` compares the outline, the macros and the pins of
the two revisions, and ``make floorplan-identity-fault`` must see a moved
macro fail (``scripts/views.mk``).

The views of the current scripts have been written and checked on the
detail-routed tile of a ``make signoff`` run of e0f03c9 (``11_route.odb``,
before its ECO stage), with a netlist and a GDS that were not part of that
database, so those two files were not produced.

.. list-table:: e0f03c9 before the ECO, view checks
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - abstract
     - Size equal to the die. 1,338 pins, 1,368 shapes compared, largest
       offset 0 dbu.
   * - kept M7 tracks
     - 1,700 of 5,082 tracks kept, all 1,700 free in the abstract and none
       taken by a tile shape. The 33,536 M7 shapes of the tile lie under the
       50 M7 rectangles of the abstract (18 obstructions and the 32 straps).
       ``write_abstract_lef -bloat_occupied_layers`` on the same database
       left none free.
   * - ``func`` models
     - Clock to output within 5.82 ps at SS and 7.24 ps at TT, and 8.21 ps
       at FF (``north_out_flit[14]``), which fails the 8 ps margin. Setup
       and hold within 0.002 ps (1,352 arcs each), insertion within
       0.001 ps.
   * - ``shift`` models
     - 1,314 clock to output arcs (``scan_out`` included) with the same
       differences as the ``func`` models, FF failing at the same port.
       Setup and hold within 0.002 ps, insertion within 0.001 ps.
   * - SDC
     - With the resolved ``func`` SDC the tile reads -59.52 ps of setup
       and -18.00 ps of hold at SS, against -59.52 ps and -18.09 ps with
       ``constraints/llc_tile_func.sdc`` in the same session. In ``shift``
       the hold is 16.23 ps against 17.58 ps. The differences come from the
       reference pin, which the resolved file takes from all three corners.
   * - damaged copies
     - The small M7 obstruction failed the track check (2 tracks), the
       shifted ``clk`` pin failed the abstract check, and the scaled
       ``cfg_ack`` arc failed by 19.96 ps.

.. list-table:: 596ce63, view checks (``make views`` and ``make check-views`` with the scripts of e07e2b9)
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - abstract
     - Size equal to the die. 1,338 pins (1,336 signal pins, VDD and VSS),
       1,368 shapes compared, largest offset 0 dbu.
   * - SS model
     - Clock to output within 5.45 ps (1,282 arcs), setup and hold within
       0.001 ps (1,352 arcs each), insertion within 0.001 ps (8 arcs).
   * - TT model
     - Clock to output within 6.41 ps, setup and hold within 0.001 ps.
   * - FF model
     - Clock to output within 7.21 ps (``south_out_flit[82]``), setup and
       hold within 0.001 ps.
   * - damaged copies
     - The shifted ``clk`` pin failed the abstract check, and the scaled
       ``cfg_ack`` arc failed by 11.18 ps against the 8 ps margin.

The class-of-service revision has not been routed, so it has no views yet.
On its global-routing database the abstract and its checks pass (1,700 kept
tracks free).

Pins
====

The pins stand on the die edge, on M5 at the north and south edges and on M6
at the east and west edges. The east and west edges are covered by a data row
and a check-byte strip, which block M1 to M4 there. ``flow/pins.tcl`` places
each group in a region found from the macro placement: the north and south
links over the seam of two data macros that stand back to back near the
middle of their row, the east link at the middle of its edge over the east
strip, and the west link over the north row's first macro, above the tag
macros. Positions below are along the edge from the die's lower left corner.

.. list-table:: 596ce63, pins by edge and layer (current flow)
   :header-rows: 1
   :widths: 11 30 8 8 23 20

   * - edge
     - ports
     - pins
     - layer
     - span (um)
     - spacing
   * - north
     - ``north_in_*``, ``north_out_*``
     - 304
     - M5
     - x 141.756 to 170.844
     - every 0.096 um M5 track
   * - south
     - ``south_in_*``, ``south_out_*``
     - 304
     - M5
     - x 169.212 to 198.300
     - every M5 track
   * - south
     - ``cfg_*``
     - 77
     - M5
     - x 119.292 to 126.588
     - every M5 track
   * - south
     - ``clk``, ``rst_n``, ``node_x``, ``node_y``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 43
     - M5
     - x 198.684 to 242.556
     - at least one M5 track
   * - east
     - ``east_in_*``, ``east_out_*``
     - 304
     - M6
     - y 104.144 to 168.016
     - 0.128 um M6 tracks, 0.21 um on average
   * - west
     - ``west_in_*``, ``west_out_*``
     - 304
     - M6
     - y 190.032 to 228.816
     - every M6 track

An M5 pin is 0.024 by 0.084 um and an M6 pin 0.069 by 0.032 um. The clock
and reset pins lie at these positions on the south edge:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pin
     - x (um)
     - with
   * - ``cfg_clk``
     - 121.884
     - the register port
   * - ``cfg_rst_n``
     - 123.612
     - the register port
   * - ``clk``
     - 198.684
     - ``scan_en`` at 198.780 and ``scan_in`` from 198.876 to 200.316
   * - ``rst_n``
     - 239.484
     - ``node_x``, ``node_y`` and ``scan_out`` up to 242.556

The links of two neighbouring tiles do not line up. With two tiles stacked
at the same x, the centers of the north pins of the lower tile and of the
south pins of the upper one are about 27 um apart along the edge. With two
tiles side by side at the same y, the centers of the east pins of one and of
the west pins of the other are about 73 um apart. The top's link wires must
cover that offset within the time given in `Link paths between two tiles`_.

M7 tracks kept for the top
==========================

A third of the M7 tracks across the tile are kept for chip wires that cross
it. ``flow/floorplan.tcl`` places 17 full-height M7 obstructions, each 100
tracks (6.4 um) wide, spread evenly at a pitch of 298 tracks (19.072 um), and
the tile's own wires and straps use the tracks between them. Obstruction k
(k = 0 to 16) covers x = 6.832 + 19.072 k to 13.232 + 19.072 k um over the
whole die height.

.. list-table:: 596ce63, M7 tracks (current flow)
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - M7 tracks across the die
     - 5,082 at a pitch of 0.064 um
   * - kept for the top
     - 1,700 (33.5%) under 17 obstructions
   * - tile signal wires on kept tracks
     - 18, from the first detailed-routing pass (``make check-floorplan
       CHECK_ROUTED=1``)

The 18 wires are a miss of the first routing pass, pending as
``check_floorplan_routed.m7_share``. The abstract of such a tile shows each
of them as an M7 obstruction, so the top does not route over them.

The abstract leaves the kept tracks open. The obstructions that keep the
tile's router off them are part of the routed database, but they are not
written into the abstract. ``flow/views_abstract.tcl`` takes the kept tracks
to be those whose whole wire width lies under one of them, and replaces the
M7 obstruction of ``write_abstract_lef`` with these:

* one rectangle over each run of the tile's own tracks, over the whole die
  height, from the die edge or the outer edge of the run's first wire to the
  outer edge of its last, so that a top wire on the outermost kept track
  keeps exactly the minimum spacing (0.032 um) to it;
* each M7 shape of the tile (signal wire, via enclosure, strap, pin or cell)
  that reaches beyond those runs, as it stands.

M1 to M6 are obstructed over the whole die, because the top routes over the
tile on M7 alone. The M7 rectangles of the abstract therefore lie outside
the 17 kept ranges, apart from tile shapes that reach into them, and a top
router sees every kept track free except where a tile wire lies on it.

Power
=====

The supply pins are the M7 straps, one VSS and one VDD strap near the middle
of each gap between two kept obstructions. Join them from the top's grid
above.

.. list-table:: 596ce63, supply pins (current flow)
   :header-rows: 1
   :widths: 12 10 10 12 36 20

   * - net
     - layer
     - straps
     - width (um)
     - x of strap k (k = 0 to 15), left edge (um)
     - y (um)
   * - VSS
     - M7
     - 16
     - 0.544
     - 18.432 + 19.072 k
     - 2.151 to 270.009
   * - VDD
     - M7
     - 16
     - 0.544
     - 19.616 + 19.072 k
     - 2.151 to 270.009

Below the straps the grid has M1 and M2 rails along the rows, vertical M5
strap pairs (9.18 um apart between the macros, 4.32 um over them), and
horizontal M6 straps every 5.4 um (LLC tile specification, section Power
grid).

The tile's share of the static IR-drop budget is 3% of the supply on each
rail, 21 mV at TT (0.70 V), measured from its own M7 pins. This is the
specification's limit, locked as ``ir_drop_pct`` in
``signoff/llc_tile.limits.toml``. The drops of the levels add, so the top's
drop to the tile's M7 straps comes on top of the tile's own. The tile has
taken the whole 3%, because the project holds no other level, and your budget
for the chip must leave that 3% to every tile.

.. list-table:: Tile IR drop, estimates (``flow/ir.tcl`` at TT, cell toggle rate 0.2)
   :header-rows: 1
   :widths: 60 20 20

   * - database
     - VDD
     - VSS
   * - placed, before the clock tree
     - 3.04%
     - 2.78%
   * - clock tree of the 596ce63 run, with the current grid
     - 1.15%
     - 1.11%

Before the clock tree each clock gate drives its whole gated net alone, so the
second row is the one that stands for a routed tile.

The analysis draws 154 mW (220 mA) from the macros, each read in every cycle
at the specification's figures (8 mW for a 256x256, 5 mW for a 2048x39 and
4 mW for a 256x128). The sign-off of the routed tile of e0f03c9, without its
timing ECO (run record *Sign-off of the whole routed tile, without its ECO*),
reads a static drop of 5.5 mV (0.79%) at the workload's power, with both
rails fed over their 16 M7 pin shapes as ideal supplies, and 240.96 mW at TT
on the workload, 216.11 mW of it in the macros. Both figures are estimates,
since the SRAM views are typical only. Budget the tile at 0.79% of drop
within the chip's budget, on top of the drop of the top's own grid to the
tile's pins.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
     - relation
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 8 ps
     -
   * - ``cfg_clk``
     - 100 MHz
     - 100 MHz
     - 30 ps, 8 ps
     - asynchronous to ``clk`` in ``func``, from the same source in
       ``shift``

The tile builds its own tree from each clock pin (LLC tile specification,
section Clock tree). The models give the earliest and latest insertion from
the clock pin to a register or macro clock pin, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, without derates.

.. list-table:: 596ce63, clock insertion of the models, rising edge (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - arc
     - SS
     - TT
     - FF
   * - ``clk``, earliest
     - 318.0
     - 248.4
     - 205.8
   * - ``clk``, latest
     - 504.8
     - 404.6
     - 374.7
   * - ``cfg_clk``, earliest
     - 109.2
     - 86.9
     - 73.8
   * - ``cfg_clk``, latest
     - 143.7
     - 118.8
     - 104.7

``make clock-report`` on the same tile, with the SDC's derates and its port
driver, read the flops of ``clk`` from 354.0 to 526.2 ps at SS (mean 444.9 ps,
skew 172.2 ps) and the macros from 347.1 to 485.4 ps. The tree has been
redesigned since. At global routing of the current tree the register skew
was 88.6 ps at SS and the port registers lay within 28.6 ps of the mean (run
record *Padded placement, regional grid and designed clock tree to global
routing*), but no routed tile of it has been measured.

Port timing
===========

The tile is signed off against a budget at each port, the external delay
that the neighbour or the top may use, in and out. Every budget counts from
the clock arrival at the register nearest the mean arrival of the tile's
registers, not from the clock pin, so the tree's insertion does not move
it. All ports have a minimum delay of
0 in both directions, and the tile's own sign-off drives every input from a
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - ``func``
     - ``shift``
   * - ``north_*``, ``south_*``
     - 350 ps
     - 4 ns
   * - ``east_*``, ``west_*``
     - 450 ps
     - 4 ns
   * - ``rst_n``, ``node_x``, ``node_y``, ``scan_in``, ``scan_out``
     - 350 ps
     - 4 ns
   * - ``scan_en``
     - held low
     - held high
   * - ``cfg_*``, against ``cfg_clk``
     - 4 ns
     - 4 ns

Each side's budget holds for that side alone. Between two tiles the sum of
the launching tile's clock to output, the top's wire and the receiving tile's
setup decides, so time every tile-to-tile path with the models of both
tiles, as in `Link paths between two tiles`_.

Model figures
-------------

For an input the model gives setup and hold against the rising edge at the
tile's clock pin, each the worst over the registers that the input reaches.
Setup is the data delay less the capture clock's insertion plus the
register's setup time, and hold is the insertion less the data delay plus the
hold time. For an output it gives the late clock to output. The table gives
the worst of each port group.

.. list-table:: 596ce63, nominal port timing of the tile (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``north_in_*``
     - 83.5
     - 370.7
     - 59.2
     - 226.1
   * - ``south_in_*``
     - 138.5
     - 373.6
     - 25.0
     - 231.7
   * - ``east_in_*``
     - 16.8
     - 367.2
     - -34.4
     - 230.1
   * - ``west_in_*``
     - 124.8
     - 371.8
     - 107.3
     - 203.3
   * - ``rst_n``, ``node_x``, ``node_y``
     - -86.6
     - 219.7
     - -135.1
     - 189.3
   * - ``scan_in``
     - -200.3
     - 412.6
     - -126.0
     - 260.6
   * - ``cfg_*`` inputs, against ``cfg_clk``
     - 441.2
     - 95.8
     - 232.3
     - 78.0

.. list-table:: 596ce63, nominal clock to output of the tile (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - late, SS
     - early, SS
     - late, FF
     - early, FF
   * - ``north_out_*``
     - 915.0
     - 537.7
     - 533.2
     - 323.7
   * - ``south_out_*``
     - 823.8
     - 510.1
     - 467.5
     - 304.5
   * - ``east_out_*``
     - 766.0
     - 527.7
     - 425.2
     - 311.0
   * - ``west_out_*``
     - 1,037.4
     - 571.9
     - 574.9
     - 352.9
   * - ``cfg_ack``, ``cfg_rdata``, from ``cfg_clk``
     - 429.9
     - 292.3
     - 240.6
     - 174.2

These are the tile's own figures, without derates and without an input
driver, on the SPEF of ``make views`` and the SDC's 4 fF loads, measured by
the method of ``scripts/check_views.tcl``. The models agree with them within
the margins of `Hand-off views`_. The late clock to output of
``west_out_flit`` at SS belongs to the path that missed its output budget in
that sign-off (-124.1 ps). No input of the tile reaches a macro, and every
output path starts at a flop.

Derates
-------

The tile is signed off with 5% on-chip variation. Its SDC derates cell and
net delays by 0.95 early and 1.05 late, and the macros' cell delays by 0.90
and 1.10, because the macros have a typical view only. The models are
written without these derates (``unset_timing_derate`` in
``flow/views.tcl``), so they carry nominal timing, and you must apply the
derates at the top:

* Apply 0.95 early and 1.05 late to the cell delays of the tile's model, as
  to any cell. The tile's derated late clock to output is 1.05 times its
  nominal one, within 0.01 ps at SS and FF, so this covers the late
  outputs.
* A setup or hold figure of the model is a check, which a cell-delay derate
  does not reach. It already contains the tile's data delay and clock
  insertion, which the derates would move in opposite directions. Add the
  margins below to the model's setup and hold figures, or to your required
  times at the tile's inputs.

A top that applies only a cell-delay derate reads the tile's input setup up
to 47.3 ps too optimistically at SS (``south_in_head``), and its input hold
up to 43.1 ps at SS (``west_in_credit_parity``) and 26.6 ps at FF.

.. list-table:: 596ce63, margins to add to the model's input checks (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``north_in_*``
     - 43.2
     - 38.9
     - 26.0
     - 22.6
   * - ``south_in_*``
     - 47.3
     - 36.4
     - 26.2
     - 22.2
   * - ``east_in_*``
     - 42.0
     - 37.5
     - 23.2
     - 21.4
   * - ``west_in_*``
     - 46.0
     - 43.1
     - 30.5
     - 26.6
   * - ``rst_n``, ``node_x``, ``node_y``
     - 43.8
     - 40.2
     - 24.8
     - 23.8
   * - ``scan_in``
     - 33.0
     - 33.4
     - 21.7
     - 21.9
   * - ``cfg_*`` inputs
     - 34.9
     - 16.7
     - 21.1
     - 9.6

Each margin is the tile's figure with the SDC's derates less its nominal
figure, the largest over the group, from two timing passes of the same
session on the 596ce63 tile. This measurement is not a target of the
Makefile, and TT was not measured.

Early clock to output
---------------------

The models give the late clock to output only, and a top's hold check on a
path from a tile output takes that late figure as the early one. The tile's
early clock to output lies up to 26.6 ps below its late one at SS
(``west_out_flit[70]``), 19.0 ps at TT and 14.3 ps at FF
(``west_out_flit[5]``), without derates (``make check-views``). With your
early derate of 0.95 on the model, the tile's derated early arrival lies up
to 25.3 ps below 0.95 times the late figure at SS and 13.6 ps at FF, measured
as the margins above. Subtract these from the model's clock to output in
every hold check on a path that starts at a tile output, or add them to that
path's hold margin.

Link paths between two tiles
----------------------------

Where two ``llc_tile`` instances meet, each link path runs from a register
of one tile through its output, the top's wire and the other tile's input to
a register there. Pair each output with the input of the same name on the
facing edge (``north_out_flit[i]`` with ``south_in_flit[i]``). The table
gives the worst pair at SS, against a cycle of 1000 ps less the 30 ps setup
uncertainty, with the clock edge at both tiles' clock pins at the same time.
What is left must hold the top's wire and the clock skew between the two
tiles' pins.

.. list-table:: 596ce63, link paths between two tiles at SS (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - path
     - clock to output and setup, nominal
     - left, nominal
     - clock to output and setup, derated
     - left, derated
   * - ``north_out`` to ``south_in``
     - 855.8
     - 114.2
     - 939.5
     - 30.5
   * - ``south_out`` to ``north_in``
     - 810.8
     - 159.2
     - 890.7
     - 79.3
   * - ``east_out`` to ``west_in``
     - 820.8
     - 149.2
     - 900.5
     - 69.5
   * - ``west_out`` to ``east_in``
     - 861.7
     - 108.3
     - 943.0
     - 27.0

At FF at least 397.8 ps are left. The hold check of the same pairs, derated,
passes by at least 101.7 ps at SS and 55.8 ps at FF before the 8 ps hold
uncertainty, without the top's wire. These pairs take the worst transition of
each side. The placement of
the current flow puts each link's registers next to its pins (LLC tile
specification, section Link registers), and no output fails at its global
routing, so these figures will change most at the next ``make signoff``.

Resets
======

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. Each passes through a two-flop synchronizer
and is applied synchronously, so its clock must run while it is held. What
each reset does at each port is given in the LLC tile interface (sections
Resets and Link protocol).

Bring the mesh out of reset in this order:

#. Start ``clk`` and ``cfg_clk`` and hold ``rst_n`` and ``cfg_rst_n`` low.
   The link outputs are defined from the third ``clk`` edge with ``rst_n``
   low, and ``cfg_ack`` from the third ``cfg_clk`` edge with ``cfg_rst_n``
   low.
#. Drive ``node_x`` and ``node_y`` with each tile's own position. They must
   be settled before the edge that begins cycle r below and must not change
   until the next main reset.
#. Hold ``rst_n`` low for at least 50 ns (five ``cfg_clk`` periods) and
   ``cfg_rst_n`` for at least one ``cfg_clk`` period.
#. Release ``rst_n`` in every tile together. Each tile must leave reset
   within one cycle of its neighbours, because the links count credits
   across tiles, so distribute ``rst_n`` as a synchronous input within its
   350 ps budget. The memory controllers and cores must drop their
   outstanding transactions with this reset.
#. Cycle r begins at the second ``clk`` edge at which ``rst_n`` is high. The
   links take flits from cycle r and stay silent in cycles r to r + 3. The
   tag sweep runs in cycles r to r + 255, and the first request issues in
   cycle r + 256 at the earliest.
#. Write ``MEMORY_SELECT``, ``MEMORY_NODE_LOW`` and ``MEMORY_NODE_HIGH``, and
   in ``llc_tile_cos`` any class masks, before the first request.

A main reset applies to the whole mesh, never to one tile alone. A reset of
the register port alone (``cfg_rst_n``) leaves traffic and register values
alone, and the port takes a new request only after it has seen the main
domain's acknowledge low for 8 ``cfg_clk`` cycles in a row.

Scan
====

The tile has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with
every flop on a chain. The tester shifts them at 100 MHz with ``scan_en``
high and drives ``clk`` and ``cfg_clk`` from one source. The scan ports are
timed against ``clk`` with 4 ns budgets in the ``shift`` mode. Hold
``scan_en`` low in functional operation.

* Every clock gate takes ``scan_en`` as its test enable, so every flop
  shifts.
* Every reset is synchronous and enters through D, so its level does not
  disturb the shift.
* Each flop passes its inverted output to the next flop's scan input, so a
  chain with an odd number of flops returns its pattern inverted. The lockup
  latches do not invert.
* The 87 ``cfg_clk`` flops stand together inside chain 0 between two lockup
  latches (``scan_lockup_into_cfg_clk`` and ``scan_lockup_into_clk``), so
  that no chain starts or ends in the ``cfg_clk`` domain.

Scan stitching writes the order of every chain, with each element's cell,
clock and polarity, to ``scan_chains.tsv`` in the run folder
(``build/llc_tile`` or ``build/cos/llc_tile``). The clock tree stage then
reorders each chain's flops between its lockup latches so that the flops
behind one clock driver follow each other, and writes the file again. Each
chain keeps its flops, its length, its polarity and its latches' positions.
Take the chain lengths and polarities from that file of the delivered
netlist.

.. list-table:: 596ce63, scan chains
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - chains 0 to 15
     - 958 flops each, except chains 2, 8 and 13 with 957 (odd, so they
       invert), 15,325 flops in all
   * - lockup latches
     - 2, in chain 0 at positions 113 and 201
   * - shift simulation of the routed netlist (``make scan-shift``)
     - passed, 23,277,431 bits checked in 1,996 cycles

The ``shift`` mode times every path between ``clk`` and ``cfg_clk`` as a
synchronous path at the tester rate, since the tester drives both clocks
from one source. This includes the two hops of chain 0 between the domains,
from each lockup latch to the first flop after it. The one exception is the
hold check at the D pins of the functional crossings (the request,
acknowledge and reset synchronizers' first stages, the access registers and
``cfg_rdata``). These pins capture nothing while ``scan_en`` is high, but
the scan flop's hold check at D does not depend on ``SE``. ``make
check-shift-crossings`` finds every crossing endpoint with the clocks alone,
and shows that after the ``shift`` constraints exactly these D pins have no
hold check and both hops keep theirs (``scripts/check_shift_crossings.tcl``,
at SS and FF). ``make check-shift-crossings-fault`` must see it fail on
constraints that take the hold checks off between the whole clocks.

.. list-table:: e0f03c9 before the ECO, shift-mode hold between the clocks (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - check
     - SS
     - FF
   * - hop from ``scan_lockup_into_cfg_clk`` to its ``cfg_clk`` flop
     - 5,121.12
     - 5,048.42
   * - hop from ``scan_lockup_into_clk`` to its ``clk`` flop
     - 5,090.74
     - 5,054.15
   * - ``scan_lockup_into_cfg_clk`` D, from its ``clk`` flop
     - 101.40
     - 41.11
   * - ``scan_lockup_into_clk`` D, from its ``cfg_clk`` flop
     - 70.45
     - 28.05
   * - crossing D pins without a hold check
     - 76
     - 76

Each latch is transparent while its clock is low, so a hop launches at the
falling edge and has about half a period of hold. The checks at the latches'
D pins are on one clock and were timed before this mode changed.

A capture cycle runs the functional logic with ``scan_en`` low. The project
times the ``func`` and ``shift`` modes only. The ``func`` mode declares the
paths between ``clk`` and ``cfg_clk`` free of hold checks, because the two
clocks are asynchronous in functional operation, so with both clocks from one
source in capture those paths have no hold check. No test patterns or fault
coverage are delivered.

Register map
============

The registers are 32 bits wide at word addresses on the register port. The
two revisions differ only at 0x40 to 0x5F. The bits, reset values and rules
of each register are given in the LLC tile interface (sections Register map
and Class of service).

.. list-table::
   :header-rows: 1
   :widths: 14 24 31 31

   * - address
     - register
     - ``llc_tile``
     - ``llc_tile_cos``
   * - 0x00
     - ``ID``
     - RO, 0x4C4C0001
     - RO, 0x4C4C0001
   * - 0x01
     - ``CONTROL``
     - RW
     - RW
   * - 0x02
     - ``MISS_TIMEOUT``
     - RW
     - RW
   * - 0x03
     - ``MEMORY_SELECT``
     - RW
     - RW
   * - 0x04, 0x05
     - ``MEMORY_NODE_LOW``, ``MEMORY_NODE_HIGH``
     - RW
     - RW
   * - 0x10 to 0x13
     - ``ERROR_COUNTS``, ``ERROR_STATUS``, ``ERROR_ADDRESS``,
       ``ERROR_SYNDROME``
     - RO
     - RO
   * - 0x14
     - ``ERROR_CLEAR``
     - WO
     - WO
   * - 0x15
     - ``SCRUB_DROPS``
     - RO
     - RO
   * - 0x18
     - ``LINK_STATUS``
     - RO
     - RO
   * - 0x40 to 0x4F
     - ``CLASS_MASK`` 0 to 15
     - reads 0, writes ignored
     - RW, bits 7:0, reset 0xFF, a write of 0 ignored
   * - 0x50 to 0x5F
     - ``CLASS_COUNT`` 0 to 15
     - reads 0
     - RO, bits 11:0, reset 0

Both revisions return the same ``ID``. Software tells them apart by
``CLASS_MASK`` 0, which reads 0 in ``llc_tile`` and never in
``llc_tile_cos``.

Estimates
=========

The kit's SRAM macros have one Liberty view, characterized at 0.7 V and
25 C, and the flow reads that same view at SS, TT and FF. Every figure that
rests on a macro's timing or power is therefore an estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - why
   * - the tile's setup and hold on paths into and out of the macros, at
       every corner (the tag read and input paths, the bank read mux, the
       macro hold misses of the 596ce63 sign-off)
     - The macro's access, setup and hold times are typical-only, which the
       SDC covers with a 10% derate on the macros.
   * - the clock arrival at the macro clock pins, and the models' clock
       insertion, which includes those pins
     - The macro's clock pin capacitance comes from the typical-only view.
   * - the tile's IR drop and power
     - The macro power is the specification's per-macro figure, not a
       characterized one, and the cells' activity is a toggle rate of 0.2.

No port path of the tile passes through a macro, so the port figures of the
models and the margins above do not rest on the macro view. The clock
insertion arcs do.

What was not run
================

The routed tile of e0f03c9 passed sign-off's routing, DRC, LVS, power, IR
drop and parasitics checks, but its timing ECO did not finish, so it misses
setup (-59.52 ps at SS), hold (-18.09 ps at SS on input port paths) and
slew, and no view of a tile after its ECO exists. The views of that tile's
final database, written without the ECO, pass the abstract, kept-track and
functional SS and TT parts of ``make check-views``, and fail the FF clock to
output by the same 8.21 ps at ``north_out_flit[14]`` as the detail-routed
tile (see Hand-off views). No top has read any model. The
class-of-service revision has no routed tile and no views.
