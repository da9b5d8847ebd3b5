# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Routed tile after one ECO round, zero routing violations, make signoff at ce288a5](runs/pictures/eco_5_route.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`. For chip integration, `doc/integration.rst` gives the pins, the M7 tracks kept for the top, the supply, the port timing of the hand-off views, and the reset and scan protocols. A second revision, `llc_tile_cos`, adds class-of-service way partitioning in the same outline (`doc/cos.rst`); it is built from the frozen design by the patches and scripts in `eco/`.

## Status

Neither revision is signed off. The RTL is frozen at commit fec4a75, with the outline derived from its placed cell area: 320.922 by 267.84 um, 44.0% for 12,700 um2 of cells. The base's figures come from the sign-off of its tile after one ECO round (`runs/eco_5.rst`): `make signoff THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=1` at ce288a5, in a build whose stages up to detailed routing had run from a clean checkout of e0f03c9 and were kept, because their inputs have not changed since. The routed tile was clean in seven passes, and the ECO routed it again to zero violations. The verdict is SIGNOFF FAIL. Routing, DRC, LVS, power, IR drop, parasitics, clock skew and clock-pin slew pass, and the project's checks of the tile pass. Setup misses by 46.65 ps and hold by 10.15 ps, 20 pins are over the slew limit at SS, and the record check fails because `runs/signoff.csv` still holds the exception counts of the constraints before the shift mode's exceptions changed. The class-of-service revision was routed to two shorts at the east edge of tag macro 3 in 16 passes (`runs/cos_route_2.rst`) and has no finished tile or sign-off run yet. `runs/index.rst` lists every run with its commit.

| target | specification | base, `llc_tile` | class of service, `llc_tile_cos` |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | 5.0 (CI run of eb7949f) |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | 10 (CI run of eb7949f) |
| pass-through latency | at most 4 cycles | 3 | 3 (CI run of eb7949f) |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | 0.60 flit per cycle (CI run of eb7949f) |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -46.65 ps, 90 of 36,319 endpoints, TNS -0.80 ns; +104.5 ps at TT, +174.2 ps at FF | -31.68 ps at global routing |
| output budgets | met | met at every corner | not timed after the tree |
| hold | met at every corner | -9.80 ps at SS, -8.33 ps at TT, -10.15 ps at FF, input port paths | -13.72 ps at global routing (flow, `scan_en` free) |
| clock skew at port registers | at most 50 ps from the mean | 34.9 ps at SS | not measured |
| clock pin slew | at most 60 ps at TT | 58.3 ps | not measured |
| signal slew | at most 0.32 ns | 20 pins over at SS (worst 0.365 ns), 3 at TT, 6 at FF | not measured |
| static IR drop | at most 3% per rail | 0.79% (5.56 mV) at the workload's power | not measured |
| power | reported | 241.12 mW at TT on the workload, 216.11 mW in the macros (estimate, typical-only SRAM views) | not measured |
| routing on M2 to M7, a third of M7 kept | no overflow, clean, 33.3% of M7 tracks | 0 violations, 1,365,667 um; 1,700 of 5,082 M7 tracks kept, no signal wire in them | no overflow at global routing; 2 shorts at tag macro 3 after 16 passes (`runs/cos_route_2.rst`) |
| DRC and LVS | clean | 0 violations beyond the 16 rule classes that stock blocks break; every pin on its net | not run |
| densest 20 um window of the band | at most 73.5% (`doc/plan.rst`, Density) | 73.5% | 73.0% at global routing |
| utilization, the plan's definition | 44% at RTL freeze; near 48% for the revision | 48.0% on the routed tile (13,855 of 28,876 um2) | 49.7% at global routing (14,348 of 28,876 um2), bar 46 to 50% |
| cells | base about 64,000 planned, ceiling 100,000; revision ceiling 108,000 | 64,206 at synthesis, 82,641 placed | 67,019 at synthesis, 82,353 after detailed placement |
| SLVT share | at most 25% of cells | 2.85% | not measured |
| scan | 16 chains, every flop | 16 chains of 957 or 958 flops and 2 lockup latches; shift passes on the routed netlist (23,277,445 bits in 1,996 cycles) | not run on a routed netlist |
| control outputs after reset | known | no unknown in 1,148 checked cycles after each reset, on the routed netlist | not run on a routed netlist |
| mutants and coverage | 85% of 30 and 70% of 20; 90% of lines and branches | 100%, 100%; 100% of lines and branches | pass (CI run of eb7949f) |

The base column comes from the sign-off of `runs/eco_5.rst` and the project's checks of the same finished tile. The class-of-service column comes from `runs/cos_route_1.rst`, `runs/cos_route_2.rst` and `runs/cos_place_2.rst`, and its bench figures from the revision's sign-off of `lock,design,bench,mutants,coverage` in a CI run of eb7949f.

The open items, each with its row in `signoff/pending` where sign-off or a project check reports it:

- Setup at SS is -46.65 ps after one ECO round, on the worst path of the tile before it (`bank_read_set[2]` to `u_tag_pipeline.s2_victim_address[17]`, whose launch is clocked 96 ps after its capture). The ECO estimated -11.69 ps after legalization, but it judges sizing on placement estimates of the resized cells' nets, which read a large net as faster than its routed wire, so most of that gain did not survive the route (`runs/eco_5.rst`). A second round on the round's extracted wires was not run.
- Hold misses by up to 10.15 ps on input port paths such as `north_in_flit[55]`, where the ECO's repair read +5.03 ps on estimated wires.
- 20 signal pins are over 0.32 ns at SS (333 before the ECO), the worst on link 3's entry flit registers, and 3 at TT and 6 at FF on clock gate SE pins. The ECO's slew margin of 20% was set when the flow was thought to read the read-mux selects 19% below sign-off; a later reading with the flow's corners gave 0.419 ns there against sign-off's 0.395 ns, so the margin has no measured basis (`doc/design_review.rst`, row 64).
- Sign-off's record check fails until `signoff run --record` renews `runs/signoff.csv`: its exception figures (10 exceptions, 312 endpoints) come from the constraints of e0f03c9, and the shift mode's exceptions have changed since (8 and 232).
- The ECO's route took four attempts to work (`runs/eco_2.rst` to `runs/eco_5.rst`). Routed from their old wires, the changed nets held hundreds of markers. With every wire taken off, the route is clean in about 36 to 40 minutes, but only on guides that keep the unchanged nets' layers and give the changed nets resistance-aware ones: the incremental router's plain guides cost -359.24 ps and a global route of the whole tile -114.43 ps.
- `make signoff` of both revisions does not fit six hours. The ECO stage took 2,938 s for one round of the base. Sign-off's checks beside the revision's ECO route ran the machine out of memory, and the kernel stopped that route (`runs/eco_5.rst`, Memory).
- The class-of-service revision's detailed route, bounded to 16 passes, leaves two shorts at the east edge of tag macro 3, where the band's rows start 1.1 um from the macro (`runs/cos_route_2.rst`). Its ECO estimated -32.01 ps after legalization and was stopped three times: by hand, out of memory beside the base's sign-off, and, in its third start, by the end of the working time after it had spent 35 minutes in the incremental global route of its changed nets with no output. Its sign-off, floorplan identity on routed databases and views are not yet run.
- The hand-off views leave the kept M7 tracks open in the abstract, write each mode's SDC resolved by `write_sdc`, and include timing models of the shift mode (`doc/integration.rst`, Hand-off views). On the detail-routed tile of e0f03c9 the abstract leaves all 1,700 kept tracks free, and every part of `make check-views` passes except the clock to output at FF, where both modes' models lie 8.21 ps below the tile at `north_out_flit[14]` against the 8 ps margin. No view has been written from a tile after its ECO.
- The shift mode checks hold on the two lockup-latch hops between `clk` and `cfg_clk` (5,121.12 ps and 5,090.74 ps at SS, since each latch launches at the falling edge) and exempts exactly the 76 D pins of the functional crossings (`make check-shift-crossings`).
- The review of the revised floorplan and clock plan (`doc/design_review.rst`, rows 43 to 49) leaves open the tag macros' arrival, the enable timing of gate copies clocked one leaf delay before their registers, OCV in the skew budgets, light gate copies and the sizing trim's ladder. The review of the link boxes (rows 50 to 57) leaves open the east box's distance from the allocator, the order of the west pins and the west entry flit registers. The review of the timing ECO (rows 58 to 70) leaves open, among others, the paths out of registers that take useful skew and their scan hops, the port registers' drift from the mean, the margin of the clock-slew threshold and the ECO's area in the band.
- The timing models are written without derates, so a top that applies only its cell-delay derate reads the tile's input setup up to 47 ps too optimistically at SS, and the models hold no early clock to output.
- CI aims at 20 minutes. A clean run of eb7949f passed in 15.7 minutes (943 s) on this machine with the sign-off of `runs/signoff_2.rst` beside it.
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

Earlier runs to global routing and routing probes (`runs/closure_1.rst`, `runs/closure_2.rst`, `runs/route_probe_1.rst`) decided the designed clock tree in `flow/cts.tcl`, the link register boxes of `flow/link_place.tcl`, the cell padding and the strap pitch; `doc/plan.rst` derives each of them.

### Class-of-service revision

`doc/cos.rst` and the class-of-service section of `doc/interface.rst` specify the revision: 16 classes whose mask and occupancy registers load through the register port, the class in head-flit bits 23:20, victim choice restricted to the class's mask, a zero-mask write ignored, and occupancy through fills, evictions and poisoned writebacks. The reference model and the Murphi pipeline model follow it as patches (`eco/cos_model.patch`), and `make model-cos` passes both of its runs (1,841,496 and 940,255 states). The RTL is `eco/cos_rtl.patch` (370 flops more, 67,019 cells at synthesis), and the bench is `eco/cos_tb.patch`, written from the specification: `make cos-bench` passes all twelve runs, the base's runs among them, with 5.0 cycles per hit. The revision is built from the start database of the base's final pins (`make cos-start`) by the base's stage rules (`eco/cos.mk`), and `make signoff` builds it beside the base. Sign-off's frozen check passes on its scan-stitched database and fails on a start with one macro moved; CI does not run that check. Its densest band window is the east input unit's entry flit registers (73.0% at global routing).

## Using the repository

You need these tools on your PATH, at these versions or later: Yosys 0.69 with `read_slang` built in, OpenROAD 26Q2 (with its `sta`), Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, GNU Make 4.4, Tcl 8.6 with tcllib (its `json` package), and ImageMagick's `convert` for the congestion map. The ASAP7 platform of OpenROAD-flow-scripts must lie in `$FLOW_HOME/platforms/asap7` (the cells, the fakeram macros and their views). The project's sign-off is the `signoff` command, version 1.6d, which is required and which `make signoff` and the CI checks call. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI checks of both revisions, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets (`CHECK_ROUTED=1` adds the routed items; its pending rows are `check_floorplan.ITEM` and `check_floorplan_routed.ITEM`) |
| `make four-state` | the four-state Icarus reset check of the RTL (or of a netlist named by `FOUR_STATE_NETLIST`, with the kit's cell models renamed for every threshold voltage) |
| `make scan cts global-route detail-route eco finish gds` | the stages after placement, each from the one before: scan stitching, clock tree, global routing, detailed routing (`ROUTE_END_ITER` bounds its passes), the timing ECO on the saved routed database, with resistance-aware guides for the nets it changes and a detailed route of the whole tile (`ECO_ROUTE=changed` routes only the changed nets; `ECO_END_ITER`, `ECO_HOLD_MARGIN`, `ECO_SLEW_MARGIN`, `ECO_CLOCK_SLEW`, and `ECO_REPAIR=0` to skip it), fill with the final database, netlist and SPEF, and the GDS. A build that is cut off resumes from its last finished stage |
| `make views` | the hand-off views: GDS, abstract LEF with the kept M7 tracks open, netlist, Liberty of both modes and SPEF for SS, TT and FF, and the resolved SDC of both modes (`make cos-views` for the class-of-service revision) |
| `make check-views` | the abstract's pins and kept M7 tracks against the routed database, and each mode's and corner's timing model against the tile's own timing (`make check-views-fault` must see damaged copies fail; `make cos-check-views` for the class-of-service revision) |
| `make check-shift-crossings` | the shift-mode hold checks between `clk` and `cfg_clk` at SS and FF: both lockup-latch hops checked, exactly the functional crossings' D pins exempt (`make check-shift-crossings-fault` must see clock-wide false paths fail) |
| `make floorplan-identity` | outline, macros and pins of the base and the class-of-service revision compared (`IDENTITY_A`, `IDENTITY_B`; `make floorplan-identity-fault` must see a moved macro fail) |
| `make floorplan-picture` | both revisions' routed floorplans side by side, base on the left (`IDENTITY_A`, `IDENTITY_B`) |
| `make scan-shift` | shifts patterns through every scan chain of a stitched netlist (`SCAN_NETLIST`, `SCAN_CHAINS`) |
| `make clock-report` | clock arrival, register and port-register skew, clock-pin slew and macro arrival per corner, after the tree, at global routing or on the routed database (`CLOCK_ODB`) |
| `make route-probe` | the detailed router's first pass on a window (`PROBE_ODB`, `PROBE_WINDOW`), the routability figure of a placement |
| `make signoff` | both revisions to GDS, the class-of-service revision beside the base once the base's pins are placed, then `signoff run` and the project's own checks of each routed tile (`make signoff-base` and `make signoff-cos` for one revision), and `make floorplan-identity` (`THREADS` for every stage, `ROUTE_THREADS` for detailed routing and the ECO stage, `ECO_ROUNDS` for the ECO's rounds; a run repeats exactly only at the same counts) |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `make cos-bench` | the class-of-service revision's bench: the patches of `eco/` applied to copies of the RTL, models and bench, and its twelve runs |
| `make model-cos` | the Murphi pipeline model of the class-of-service revision |
| `make cos-global-route`, `make cos-gds` | the class-of-service revision from the patched RTL to global routing or to GDS, on the base's outline, pins, macros and grid, taken from the start database that `make cos-start` writes from the base's `COS_PIN_ODB` (build the base first); its detailed route stops after `COS_ROUTE_END_ITER` passes (16) |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` | sign-off's source checks |
| `make cos-bench-design`, then `signoff run signoff/llc_tile_cos.toml --only lock,design,bench,mutants,coverage` | the class-of-service revision's source checks, on the patched copies of the RTL, bench and model that `make cos-bench-design` lists |

The test command is `bash .ci/run`. For the base it runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` in `build/signoff/sources`, the four-state reset check, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database and `make check-floorplan`. For the class-of-service revision it runs `signoff run signoff/llc_tile_cos.toml --only lock,design,bench,mutants,coverage` in `build/signoff/cos_sources`, its flow through global placement in `build/cos/llc_tile`, and the same checks of its placed database. Each source check runs at two jobs (`-j 2`) beside the flows. The base's global placement writes its placed pins to `5_pins.odb` before its timing-driven pass, and the revision's floorplan takes them from there, so the two placements run side by side. A clean run of d35c9b8 passed in 25.7 minutes (1,543 s) with two four-thread flow runs beside it on the machine. The base's pins were placed after 4.2 minutes, its global placement took 988 s and the revision's 1,083 s, and the revision's early sign-off then took 170 s, while both source checks had ended after 12.5 minutes. Most of the time is global placement's timing repair, which runs on one thread. Runs of the base alone took 19.2 minutes (1,152 s) at 3cd2561, 25.5 minutes at c7bc0ee on a more loaded machine, and 20.3 minutes at 4752820 beside two flow runs. CI aims at 20 minutes.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
