# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Tile at global routing](runs/pictures/frozen_global_route.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is frozen at commit fec4a75 (chained bank read mux, miss-queue search in stage 0), with the outline derived from its placed cell area: 320.922 by 267.84 um, 44.0% for 12,700 um2 of cells. The tile is not signed off, and it is not routed in detail yet. The frozen RTL goes through global routing with no overflow (1,464,128 um after 9 congestion iterations), with setup at -107 ps (TNS -9.69 ns) and hold at -38.9 ps at FF before the ECO round, on global-route parasitics (`runs/frozen_route.rst`, `make signoff` at d19f9cd). Detailed routing of that database at twelve threads left 45,873 violations after its first pass (77 minutes) and 10,575 after its second (105 minutes), and was stopped in its third (`runs/detail_route_1.rst`). The GDS, the ECO round, the hand-off views and the full sign-off run have not been made yet. A preview of sign-off's checks on the global-route database found unlisted lockup latches and crossings, now listed, and an RTL comparison that failed because synthesis renamed flops, now fixed in the synthesis script (4135d6a) and passing on a floorplanned database of the new netlist; that netlist has been through the landing check but not yet through the rest of the flow. Bench, coverage and mutant figures come from a sign-off run of the frozen RTL, and the placement and routing figures from the runs named in the table, which `runs/index.rst` lists with their commits.

| target | specification | measured | run |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | bench `+test=workload` |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | bench `+test=latency` |
| pass-through latency | at most 4 cycles | 3 | bench `+test=latency` |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | bench `+test=link_rate` |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -23.1 ps, TNS -0.27 ns at detailed placement (ideal clock); -74.7 ps, TNS -11.8 ns after the clock tree and two repair passes; -107 ps, TNS -9.69 ns at global routing after two more; estimates with placement or global-route parasitics | `make signoff` at d19f9cd |
| hold at FF | met | +6.2 ps after the clock tree's hold repair with a 10 ps margin (placement parasitics); -38.9 ps, TNS -1.15 ns at global routing (global-route parasitics), left to the ECO round; estimates | `make signoff` at d19f9cd |
| SLVT share | at most 25% of cells | 0.6% at detailed placement | `make signoff` at d19f9cd |
| cells | about 50,000 | 77,043 placed with taps and repair buffers (64,348 without buffers) | `make signoff` at d19f9cd |
| utilization | outline from 44% at RTL freeze | 44.0% at global placement in the frozen 320.922 by 267.84 um core (12,704 of 28,876 um2) | landing check of a1d4216 |
| macro orientation | buildable in ASAP7 | every macro R0, R180, MX or MY | floorplan check |
| static IR drop | at most 3% per rail | 1.24% VDD, 1.17% VSS (estimate at TT, activity 0.2, RTL before freeze) | upright floorplan, `flow/ir.tcl` |
| routing on M1 to M7, a third of M7 kept | no overflow, 33.3% of M7 tracks | no overflow at global routing (9 congestion iterations); detailed routing not finished, 10,575 violations after its second pass; 1,700 of 5,082 M7 tracks kept by obstructions | `make signoff` at d19f9cd (`runs/detail_route_1.rst`); landing check of 4135d6a |
| scan | 16 chains, every flop | 16 chains of 960 or 961 flops, 0 flops off a chain, each scan output gated by `scan_en`; shift simulation passes on the stitched netlist | `make signoff` at d19f9cd, `make scan-shift` |
| control outputs after reset | known | no unknown in 1,148 checked cycles after each reset, on the RTL and on the stitched netlist | `make four-state` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 20 of 20 caught | signoff mutants on the frozen RTL |
| coverage | 90% of lines and branches | 100% of 1,572 lines and 661 branches | signoff coverage on the frozen RTL |

Open items are listed in `signoff/pending`, and each stands in the table above. The main ones:

- Detailed routing has not finished. Each of its passes took 77 to 105 minutes at twelve threads (45,873 violations after the first, 10,575 after the second, most on M2 and M3), so routing, the ECO round and the sign-off run do not fit one working session, and the router leaves no database or violation map when it is stopped. Where the violations lie, and what in the placement or the global router's layer reserve makes each pass so slow, is not known yet. The GDS, the ECO round, the hand-off views, the full sign-off run in both modes and the end of `make signoff` have not run.
- The synthesis script of 4135d6a keeps state encodings and memory words as the RTL writes them, so that sign-off's RTL comparison can pair every flop. Its netlist has passed the landing check, and at detailed placement reads -57.7 ps (TNS -1.71 ns) against -23.1 ps for the frozen netlist, with the worst paths in the miss queue's entry state, which was one-hot before. Whether state recoding can stay with only the memory words kept is not tested yet.
- Setup misses by about 107 ps at global routing. The clock tree costs most of it: macro clock pins hung on upper tree nets make about 400 tag-pipeline registers late, and each clock gate copy is clocked about 80 ps before its registers (review row 42). A reworked tree (gate copies driving at most 16 registers directly, each macro through buffers of its own) gave -62.3 ps after the clock tree's repair on this floorplan (against -74.7 ps) and 413 hold buffers (against 2,480), but -136.5 ps at global routing (against -107.1 ps), so it is not in the flow.
- Hold repair at global routing runs on placement parasitics, because with global-route parasitics it routed the nets of every new buffer again and did not finish. The ECO round repairs the rest on extracted parasitics and has not run.
- The placement, clock-tree and global-routing figures are estimates: placement or global-route parasitics, and the macros' typical-only timing views.
- The tile has about 64,000 cells without repair buffers against the specification's 50,000. The locked limits plan 100,000 cells, which is looser than the specification, and this stands in the pending list as `lock_cells`.
- The landing checks take about 30 minutes against the 20-minute aim (31.4 minutes for 4135d6a on a loaded machine), with sign-off's source checks beside the flow. Global placement takes 19 to 22 minutes of it.
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

## Using the repository

You need the tools of the `chip` machine image on your PATH: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which is required. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make four-state` | the four-state Icarus reset check of the RTL (or of a netlist named by `FOUR_STATE_NETLIST`, with the kit's cell models renamed for every threshold voltage) |
| `make scan cts global-route detail-route finish gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing, detailed routing with the ECO round in the router's session (`ROUTE_END_ITER`, `ECO_END_ITER` and `ECO_REPAIR=0` bound or skip them), fill with the final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, Liberty and SPEF for SS, TT and FF, and the SDC of both modes |
| `make scan-shift` | shifts patterns through every scan chain of a stitched netlist (`SCAN_NETLIST`, `SCAN_CHAINS`) |
| `make clock-report` | clock insertion delay and skew per clock and corner on the routed database |
| `make signoff` | the tile to GDS, then `signoff run signoff/llc_tile.toml` and the project's own checks of the routed tile (`THREADS` for every stage, `ROUTE_THREADS` for detailed routing and the ECO round; a run repeats exactly only at the same counts) |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` | sign-off's source checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` in `build/signoff/sources`, and beside it the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and `make check-floorplan`.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
