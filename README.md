# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Routed tile, first detailed-routing pass, make signoff of 596ce63](runs/pictures/signoff_1_route.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The tile is not signed off. The RTL is frozen at commit fec4a75 (chained bank read mux, miss-queue search in stage 0), with the outline derived from its placed cell area: 320.922 by 267.84 um, 44.0% for 12,700 um2 of cells. `make signoff` of 596ce63 rebuilt the tile from a clean checkout to a GDS, with detailed routing bounded to its first pass and without the ECO round, and ran the whole sign-off in both modes at SS, TT and FF on extracted parasitics (`runs/signoff_1.rst`). Its verdict is SIGNOFF FAIL: 20 checks pass (among them bench, coverage, mutants, equivalence, the RTL comparison, gate-level simulation, crossings, structure, placement, grid and macros), routing is open, and power, IR drop, DRC, LVS, parasitics, slack, clocks and electrical fail. Every miss stands in `signoff/pending`. The project's own checks of the routed tile passed for scan shift and four-state reset, and the floorplan check of the routed tile lists two misses. The figures below come from that run unless the table names another, and `runs/index.rst` lists every run with its commit.

| target | specification | measured | run |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | bench `+test=workload`, sign-off of 596ce63 |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | bench `+test=latency` |
| pass-through latency | at most 4 cycles | 3 | bench `+test=latency` |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | bench `+test=link_rate` |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -197.3 ps, TNS -32.13 ns, 674 endpoints (extracted, first-pass routing); -75.7 ps at detailed placement (ideal clock), -73.3 ps after the clock tree, -172.8 ps at global routing | `make signoff` at 596ce63 |
| output budgets at SS | met | -124.1 ps at `west_out_flit`, 19 of 641 outputs | `make signoff` at 596ce63 |
| hold | met at every corner | -38.1 ps at FF (147 endpoints, tag macro 0), -32.9 ps at TT, -41.7 ps at SS, before the ECO round | `make signoff` at 596ce63 |
| clock skew at port registers | at most 50 ps | 90.9 ps at SS, 90 of 3,226 port registers over | `make signoff` at 596ce63 |
| clock pin slew | at most 60 ps | 141.4 ps at TT, 77 of 15,327 pins over | `make signoff` at 596ce63 |
| signal slew | at most 0.32 ns | 331 pins over at SS, worst 0.92 ns at clock gate SE pins (repair fixed in 422b2ac, not yet signed off) | `make signoff` at 596ce63 |
| SLVT share | at most 25% of cells | 2.4% of 85,202 cells on the routed tile | `make check-floorplan CHECK_ROUTED=1` at 596ce63 |
| cells | about 64,000 planned (`doc/plan.rst`, Buffer depth), ceiling 100,000 | 64,206 at synthesis; 77,748 placed with taps and repair buffers (64,323 without buffers) | `make signoff` at 596ce63 |
| utilization | outline from 44% at RTL freeze | 49.5% on the routed tile (14,304 of 28,876 um2); 44.0% at global placement of the frozen RTL | `make check-floorplan CHECK_ROUTED=1` at 596ce63; CI run of a1d4216 |
| macro orientation | buildable in ASAP7 | every macro R0, R180, MX or MY | floorplan check |
| static IR drop | at most 3% per rail | not measured by sign-off (its run stopped on a scan buffer name, fixed in 422b2ac); 1.24% VDD, 1.17% VSS at placement before freeze (estimate at TT, activity 0.2) | upright floorplan, `flow/ir.tcl` |
| routing on M1 to M7, a third of M7 kept | no overflow, clean, 33.3% of M7 tracks | no overflow at global routing (13 extra iterations); 32,771 violations after the first detailed pass; 1,700 of 5,082 M7 tracks kept, crossed by 18 signal wires | `make signoff` at 596ce63 |
| DRC and LVS | clean | 17 of 20 deck rules fail, 1,294 shorts, on the first-pass routing | `make signoff` at 596ce63 |
| scan | 16 chains, every flop | 16 chains of 957 or 958 flops and 2 lockup latches, 0 flops off a chain; shift simulation passes on the routed netlist (23,277,431 bits in 1,996 cycles) | `make signoff` at 596ce63 (`make scan-shift`) |
| control outputs after reset | known | no unknown in 1,148 checked cycles after each reset, on the routed netlist | `make signoff` at 596ce63 (`make four-state`) |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 20 of 20 caught | sign-off of 596ce63 |
| coverage | 90% of lines and branches | 100% of 1,572 lines and 661 branches | sign-off of 596ce63 |

The open items, each with its row in `signoff/pending`:

- Detailed routing does not finish within the time of one build. Its first pass takes 82 minutes at twelve threads and leaves 32,771 violations, mostly on M2 and M3 over the logic band, and a later pass of the frozen RTL took 105 minutes. The router cannot continue from a saved database (DRT-0415), so routing to the end, the ECO round and sign-off must run in one session. The DRC, LVS, routing and M7 crossing misses follow from the unfinished routing.
- Setup misses by 197 ps, and the cause is the register tree more than the logic: the worst path has 994 ps of cells and wire, but its launch register is clocked 160 ps after its capture register, and the tree reports 249 ps of setup skew. The same tree gives 91 ps of skew at port registers and 141 ps of slew at some clock pins.
- Hold misses by 38 ps at tag macro 0, whose clock pin the flow hangs on a tree net over a 252 ps wire, so the macro is clocked about 170 ps after the registers that feed it. The macro's tree net changes with every change ahead of the clock tree: the rerun of 422b2ac put data macro 2 at -186.6 ps of hold at global routing. The ECO round, which repairs hold on the routed wires, has not run on the tile.
- The clock gate SE pins missed the slew limit, and sign-off's parasitics, power and IR drop checks stopped on the stitched scan input buffers' names. Both are fixed in 422b2ac, which has been run through the clock tree and global routing only.
- The routed tile fills the densest 20 um window of the logic band to 74% against a 70% budget. The clock tree adds about 1,280 um2 of cells there, most of it clock buffers below the clock gates.
- The flow's own finish report read its SPEF back with 236 warnings, all on the same scan input buffer names, so its extracted figures left those nets out until 422b2ac.
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

## Using the repository

You need these tools on your PATH, at these versions or later: Yosys 0.69 with `read_slang` built in, OpenROAD 26Q2 (with its `sta`), Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, GNU Make 4.4, Tcl 8.6 with tcllib (its `json` package), and ImageMagick's `convert` for the congestion map. The ASAP7 platform of OpenROAD-flow-scripts must lie in `$FLOW_HOME/platforms/asap7` (the cells, the fakeram macros and their views). The project's sign-off is the `signoff` command, version 1.6d, which is required and which `make signoff` and the CI checks call. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI checks, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets (`CHECK_ROUTED=1` adds the routed items; its pending rows are `check_floorplan.ITEM` and `check_floorplan_routed.ITEM`) |
| `make four-state` | the four-state Icarus reset check of the RTL (or of a netlist named by `FOUR_STATE_NETLIST`, with the kit's cell models renamed for every threshold voltage) |
| `make scan cts global-route detail-route eco finish gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing, detailed routing (`ROUTE_END_ITER` bounds its passes), the timing ECO on the saved routed database with an incremental route of the nets it touches (`ECO_END_ITER`, `ECO_HOLD_MARGIN`, and `ECO_REPAIR=0` to skip it), fill with the final database, netlist and SPEF, and the GDS. A build that is cut off resumes from its last finished stage |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, Liberty and SPEF for SS, TT and FF, and the SDC of both modes |
| `make scan-shift` | shifts patterns through every scan chain of a stitched netlist (`SCAN_NETLIST`, `SCAN_CHAINS`) |
| `make clock-report` | clock arrival, register and port-register skew, clock-pin slew and macro arrival per corner, after the tree, at global routing or on the routed database (`CLOCK_ODB`) |
| `make route-probe` | the detailed router's first pass on a window (`PROBE_ODB`, `PROBE_WINDOW`), the routability figure of a placement |
| `make signoff` | the tile to GDS, then `signoff run signoff/llc_tile.toml` and the project's own checks of the routed tile (`THREADS` for every stage, `ROUTE_THREADS` for detailed routing and the ECO stage; a run repeats exactly only at the same counts) |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `make cos-bench` | the class-of-service revision's bench: the patches of `eco/` applied to copies of the RTL, models and bench, and its twelve runs |
| `make model-cos` | the Murphi pipeline model of the class-of-service revision |
| `make cos-global-route` | the class-of-service revision from the patched RTL to global routing, on the base's outline, pins, macros and grid (`COS_BASE_ODB`, `COS_PIN_ODB`; build the base first) |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` | sign-off's source checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` in `build/signoff/sources`, and beside it the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and `make check-floorplan`. A clean run took 25.5 minutes on this machine at c7bc0ee (1,533 s), most of it in global placement's timing repair, which runs on one thread for about 13 minutes. CI aims at 20 minutes.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
