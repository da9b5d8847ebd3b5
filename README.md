# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Routed tile, zero routing violations, make signoff of 758272e](runs/pictures/closure_3_route.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`. For chip integration, `doc/integration.rst` gives the pins, the M7 tracks kept for the top, the supply, the port timing of the hand-off views, and the reset and scan protocols. A second revision, `llc_tile_cos`, adds class-of-service way partitioning in the same outline (`doc/cos.rst`); it is built from the frozen design by the patches and scripts in `eco/`.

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

`make signoff` of 758272e (`runs/closure_3.rst`) routed the tile to zero violations in 39 minutes at twelve threads (first pass 4,018 violations, against 32,771 in the first sign-off), with setup at -8.87 ps and no overflow at global routing, and -59.52 ps (TNS -3.48 ns) and hold -29.70 ps at FF on the extracted route. Its ECO stage then stopped (`RSZ-0074`, a net whose guides no longer reach every pin), so that run wrote no GDS and `signoff run` did not start. At its global routing the clock report passes at every corner (port registers within 27.2 ps of their mean at SS, clock-pin slew 52.6 ps at TT), and the floorplan check passes except the band window (73.2% against 70%).

The work before that run has not been through `make signoff` either. Its figures come from runs of the flow to global routing (`runs/closure_1.rst` with the scripts of fe33e60, `runs/closure_2.rst` with those of a460113 and 361e56f) and from routing probes of one window of the band (`runs/route_probe_1.rst`):

- The clock tree is designed in `flow/cts.tcl`: a root beside the clock pin, a trunk to a tap among the leaf drivers, branches built by the tree builder from the tap, every clock gate split into copies that drive their register groups directly, a leaf buffer for each group of ungated registers, and a driver beside each macro's clock pin, rehooked by its measured arrival. At global routing of closure 1 the register skew is 88.6 ps at SS (180 ps with the old tree), the port registers lie within 28.6 ps of the mean (limit 50 ps), and the clock-pin slew is 57.0 ps at TT (limit 60 ps). The macros still lie up to 52 ps from the register mean at SS. The probe of a band window with this tree takes a quarter of the old tree's processor time with 22% fewer markers.
- Each link's control and output registers are placed next to its pins before timing-driven placement (`flow/link_place.tcl`, Link registers in `doc/plan.rst`). Setup after detailed placement went from -32.8 ps to +1.9 ps at an ideal clock, and the west input paths, which crossed the tag group, no longer fail. Detailed placement now keeps 40 ps for the tree, the tree stage repairs every failing endpoint (-16.4 ps after it, was -89.5 ps), hold repair leaves the input port nets alone, and global routing assigns layers by resistance (on the same database, -86.2 ps before repair against -489.4 ps).
- The best run at global routing (F2 of `runs/closure_2.rst`) has setup at -133.0 ps with TNS -5.42 ns (closure 1: -193.4 ps, -22.01 ns), hold at -8.8 ps, and no overflow. Its failing paths are the allocator loop to the west link's registers, which that run placed 200 um from the allocator; the flow now places them beside the tag group.
- Every cell is padded by one site at each legalization, and the M5 straps stand 9.18 um apart between the macros, with a pair in every narrow run of rows and 4.32 um over the macros.
- The timing ECO is a stage of its own (`make eco`) on the saved routed database, with an incremental route of the nets it touches. It has run on the platform's small `gcd` design only.
- `make views` now reads each corner's extracted wires back before it writes the timing model, and writes it without derates; `make check-views` compares the views with the routed tile and `make floorplan-identity` the two revisions' floorplans, each with a target that must see a damaged copy fail (`scripts/views.mk`). On the 596ce63 tile the abstract matches every pin shape, and the models agree with the tile within 7.2 ps (clock to output) and 0.001 ps (setup and hold).

The open items, each with its row in `signoff/pending`:

- Setup is -59.52 ps (TNS -3.48 ns) and hold -29.70 ps on the extracted route of `runs/closure_3.rst`, for the ECO stage to repair once it runs on the routed tile. Earlier, setup at global routing was -133.0 ps at best (F2). The allocator loop, which closes in one cycle, runs from every link's queue heads to the allocator and back, so the link boxes trade pin paths against that loop (review rows 50 to 52 of `doc/design_review.rst`). The run with the west box beside the tag group reached -30.3 ps after the tree before repair; its global routing had not finished when these figures were taken.
- The tree stage's full setup repair takes 25 to 45 minutes at both corners, and the slew repair with a 100 um wire limit at global routing took most of F2's 93-minute global-route stage. Both must shrink for `make signoff` to fit six hours.
- The densest 20 um window of the band is 76.2% at global routing of F2 (budget 70%), at the south box; the boxes now seed at a density of 0.35 (67.0% at global placement).
- The ECO stage stops on the routed tile of `runs/closure_3.rst` at its first repair (`RSZ-0074`), so the tile has no GDS from the current flow. DRC, LVS, M7 crossings, parasitics, power and IR drop in `signoff/pending` still come from the first sign-off (make signoff of 596ce63), whose route was bounded to its first pass.
- The review of the revised floorplan and clock plan (`doc/design_review.rst`, rows 43 to 49) leaves open the tag macros' arrival, the enable timing of gate copies clocked one leaf delay before their registers (the worst endpoint after the tree in every run of closure 2), OCV in the skew budgets, light gate copies and the sizing trim's ladder. The review of the link boxes (rows 50 to 57) leaves open the east box's distance from the allocator, the order of the west pins and the west entry flit registers.
- The timing models are written without derates, so a top that applies only its cell-delay derate reads the tile's input setup up to 47 ps too optimistically at SS, and the models hold no early clock to output (the tile's is up to 26.6 ps below its late one at SS).
- CI aims at 20 minutes. A clean run of 758272e, which also runs the class-of-service revision's source checks and flow through global placement, passed in 11.4 minutes (686 s) on this machine with a `make signoff` beside it; the same commit's parent d35c9b8 had taken 25.7 minutes on an earlier machine.
- The hand-off views leave the kept M7 tracks open in the abstract, write each mode's SDC resolved by `write_sdc`, and include timing models of the shift mode (`doc/integration.rst`, Hand-off views). On the detail-routed tile of `make signoff` at e0f03c9, before its ECO stage, the abstract leaves all 1,700 kept tracks free (the former abstract left none), and every part of `make check-views` passes except the clock to output at FF, where both modes' models lie 8.21 ps below the tile at `north_out_flit[14]` against the 8 ps margin. No view has been written from a final database, because that run's ECO stage did not finish.
- The shift mode checks hold on the two lockup-latch hops between `clk` and `cfg_clk` (5,121.12 ps and 5,090.74 ps at SS, since each latch launches at the falling edge) and exempts exactly the 76 D pins of the functional crossings (`make check-shift-crossings`). The 70.45 ps and 101.40 ps that were quoted for the hops are the hold checks at the latches' own D pins, which are on one clock and were always timed (28.05 ps and 41.11 ps at FF).
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

### Class-of-service revision

`doc/cos.rst` and the class-of-service section of `doc/interface.rst` specify the revision: 16 classes whose mask and occupancy registers load through the register port, the class in head-flit bits 23:20, victim choice restricted to the class's mask, a zero-mask write ignored, and occupancy through fills, evictions and poisoned writebacks. The reference model and the Murphi pipeline model follow it as patches (`eco/cos_model.patch`), and `make model-cos` passes both of its runs (1,841,496 and 940,255 states). The RTL is `eco/cos_rtl.patch` (370 flops more, 67,019 cells at synthesis), and the bench is `eco/cos_tb.patch`, written from the specification: `make cos-bench` passes all twelve runs, the base's runs among them, with 5.0 cycles per hit. Placed on the first sign-off run's floorplan it reaches 47.1% utilization at detailed placement and routes globally without overflow (`runs/cos_place_1.rst`); on the revised floorplan it is at 47.1% after detailed placement and 49.7% at global routing, without overflow, with setup at -160.5 ps there. The occupancy counter's update misses setup by 61 ps after the tree, and `signoff/llc_tile_cos.toml` is a draft that has not run beyond the design and bench checks. Built from the start database of the base's final pins (`make cos-start`) on the floorplan of `runs/closure_3.rst`, it reaches 49.7% utilization and -31.68 ps at global routing without overflow, and its densest band window is 73.0% there against the 70% budget, a miss whose cause has not been traced (`runs/cos_place_2.rst`). Sign-off's frozen check passes on its scan-stitched database and fails on a start with one macro moved; CI does not run that check.

## Using the repository

You need these tools on your PATH, at these versions or later: Yosys 0.69 with `read_slang` built in, OpenROAD 26Q2 (with its `sta`), Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, GNU Make 4.4, Tcl 8.6 with tcllib (its `json` package), and ImageMagick's `convert` for the congestion map. The ASAP7 platform of OpenROAD-flow-scripts must lie in `$FLOW_HOME/platforms/asap7` (the cells, the fakeram macros and their views). The project's sign-off is the `signoff` command, version 1.6d, which is required and which `make signoff` and the CI checks call. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI checks of both revisions, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets (`CHECK_ROUTED=1` adds the routed items; its pending rows are `check_floorplan.ITEM` and `check_floorplan_routed.ITEM`) |
| `make four-state` | the four-state Icarus reset check of the RTL (or of a netlist named by `FOUR_STATE_NETLIST`, with the kit's cell models renamed for every threshold voltage) |
| `make scan cts global-route detail-route eco finish gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing, detailed routing (`ROUTE_END_ITER` bounds its passes), the timing ECO on the saved routed database with an incremental route of the nets it touches (`ECO_END_ITER`, `ECO_HOLD_MARGIN`, and `ECO_REPAIR=0` to skip it), fill with the final database, netlist and SPEF, and the GDS. A build that is cut off resumes from its last finished stage |
| `make views` | the hand-off views: GDS, abstract LEF with the kept M7 tracks open, netlist, Liberty of both modes and SPEF for SS, TT and FF, and the resolved SDC of both modes (`make cos-views` for the class-of-service revision) |
| `make check-views` | the abstract's pins and kept M7 tracks against the routed database, and each mode's and corner's timing model against the tile's own timing (`make check-views-fault` must see damaged copies fail; `make cos-check-views` for the class-of-service revision) |
| `make check-shift-crossings` | the shift-mode hold checks between `clk` and `cfg_clk` at SS and FF: both lockup-latch hops checked, exactly the functional crossings' D pins exempt (`make check-shift-crossings-fault` must see clock-wide false paths fail) |
| `make floorplan-identity` | outline, macros and pins of the base and the class-of-service revision compared (`IDENTITY_A`, `IDENTITY_B`; `make floorplan-identity-fault` must see a moved macro fail) |
| `make scan-shift` | shifts patterns through every scan chain of a stitched netlist (`SCAN_NETLIST`, `SCAN_CHAINS`) |
| `make clock-report` | clock arrival, register and port-register skew, clock-pin slew and macro arrival per corner, after the tree, at global routing or on the routed database (`CLOCK_ODB`) |
| `make route-probe` | the detailed router's first pass on a window (`PROBE_ODB`, `PROBE_WINDOW`), the routability figure of a placement |
| `make signoff` | the tile to GDS, then `signoff run signoff/llc_tile.toml` and the project's own checks of the routed tile (`THREADS` for every stage, `ROUTE_THREADS` for detailed routing and the ECO stage; a run repeats exactly only at the same counts) |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `make cos-bench` | the class-of-service revision's bench: the patches of `eco/` applied to copies of the RTL, models and bench, and its twelve runs |
| `make model-cos` | the Murphi pipeline model of the class-of-service revision |
| `make cos-global-route` | the class-of-service revision from the patched RTL to global routing, on the base's outline, pins, macros and grid, taken from the start database that `make cos-start` writes from the base's `COS_PIN_ODB` (build the base first) |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` | sign-off's source checks |
| `make cos-bench-design`, then `signoff run signoff/llc_tile_cos.toml --only lock,design,bench,mutants,coverage` | the class-of-service revision's source checks, on the patched copies of the RTL, bench and model that `make cos-bench-design` lists |

The test command is `bash .ci/run`. For the base it runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` in `build/signoff/sources`, the four-state reset check, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database and `make check-floorplan`. For the class-of-service revision it runs `signoff run signoff/llc_tile_cos.toml --only lock,design,bench,mutants,coverage` in `build/signoff/cos_sources`, its flow through global placement in `build/cos/llc_tile`, and the same checks of its placed database. Each source check runs at two jobs (`-j 2`) beside the flows. The base's global placement writes its placed pins to `5_pins.odb` before its timing-driven pass, and the revision's floorplan takes them from there, so the two placements run side by side. A clean run of d35c9b8 passed in 25.7 minutes (1,543 s) with two four-thread flow runs beside it on the machine. The base's pins were placed after 4.2 minutes, its global placement took 988 s and the revision's 1,083 s, and the revision's early sign-off then took 170 s, while both source checks had ended after 12.5 minutes. Most of the time is global placement's timing repair, which runs on one thread. Runs of the base alone took 19.2 minutes (1,152 s) at 3cd2561, 25.5 minutes at c7bc0ee on a more loaded machine, and 20.3 minutes at 4752820 beside two flow runs. CI aims at 20 minutes.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
