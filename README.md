# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Routed base tile of the mended RTL, zero routing violations, without ECO edits (runs/mend_1.rst)](runs/pictures/mend_1_base_route.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`. For chip integration, `doc/integration.rst` gives the pins, the M7 tracks kept for the top, the supply, the port timing of the hand-off views, and the reset and scan protocols. A second revision, `llc_tile_cos`, adds class-of-service way partitioning in the same outline (`doc/cos.rst`); it is built from the frozen design by the patches and scripts in `eco/`.

## Status

Neither revision is signed off. The outline was derived from the placed cell area of the RTL frozen at fec4a75: 320.922 by 267.84 um, 44.0% for 12,700 um2 of cells. The RTL has since taken the mends of f49ac55, which keep a timed-out memory read's id out of use while its refill can still arrive and cancel a scrub whose reread cannot be corrected (`doc/design_review.rst`, rows 71 and 72), and the mend of 14e8eba, which settles an owed read once a later read to its memory controller is refilled, so that a lost refill no longer takes its miss entry out of use (row 73; bench test `lost_refill_heads`).

The base column comes from the run of `runs/mend_2.rst`: the RTL of 14e8eba built from synthesis with the scripts of 14e8eba, one ECO round (`flow/eco.tcl` of 156e9c6, which changes only a comment), and `make signoff-base` (`-j 4 --record`). Its route is clean and its verdict is SIGNOFF FAIL, with 26 checks passed, slack and slew open, and the clock checks failed only on their two pending rows, which passed and are removed since. The class-of-service column is still the tile of `runs/mend_1.rst`, built from the RTL of f49ac55 without ECO edits. The revision's run of this RTL was stopped after global routing, where `scripts/check_floorplan.tcl` read 50.6% utilization, 60.7% band density and a densest band window of 77.3%, all over their bars, so no tile of the revision's current RTL is routed or signed off.

| target | specification | base, `llc_tile` (14e8eba, `runs/mend_2.rst`) | class of service, `llc_tile_cos` (f49ac55, `runs/mend_1.rst`) |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | 5.0 |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | 10 |
| pass-through latency | at most 4 cycles | 3 | 3 |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | 0.60 flit per cycle |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -32.35 ps, 167 of 36,804 endpoints, TNS -1.09 ns | -96.85 ps, 443 of 37,248 endpoints, TNS -10.59 ns |
| hold | met at every corner | met at SS and TT; -1.94 ps at FF, 3 endpoints on input port paths (`north_in_flit[68]`) | -21.86 ps at SS, -16.40 ps at TT, -15.15 ps at FF, input port paths |
| clock skew at port registers | at most 50 ps from the mean | 36.6 ps at SS, none of 3,225 port registers over | 51.8 ps at SS, 1 of 3,227 port registers over |
| clock pin slew | at most 60 ps at TT | 58.4 ps, none of 15,588 pins over | 61.1 ps, 8 of 15,786 pins over |
| signal slew | at most 0.32 ns | 22 pins over at SS (worst 0.370 ns, link 3's entry flit registers), none at TT and FF | 210 pins over at SS (worst 0.424 ns), 84 at TT, 90 at FF |
| static IR drop | at most 3% per rail | 0.86% (6.02 mV) at the workload's power | 0.78% (5.49 mV) at the workload's power |
| power | reported | 241.5 mW at TT on the workload (estimate, typical-only SRAM views) | 242.15 mW at TT on the workload (estimate, typical-only SRAM views) |
| routing on M2 to M7, a third of M7 kept | no overflow, clean, 33.3% of M7 tracks | 0 violations after the ECO's 7 passes, 1,361,500 um | 11 violations after the 5 passes of its bound, 1,418,160 um |
| DRC and LVS | clean | 0 violations beyond the 16 rule classes that stock blocks break; every pin on its net | DRC: 0 violations beyond the 16 rule classes that stock blocks break; LVS: 2 shorts |
| densest 20 um window of the band | at most 73.5% (`doc/plan.rst`, Density) | 74.3% at x 288 um, y 114 um, over its budget | 74.1%, over its budget |
| utilization, the plan's definition | 44% at RTL freeze; near 48% for the revision | 49.2% on the routed tile (14,211 of 28,876 um2) | 50.0% on the routed tile (14,452 of 28,876 um2), over the bar of 50% |
| cells | base about 64,000 planned, ceiling 100,000; revision ceiling 108,000 | 65,359 at synthesis | 66,872 at synthesis |
| SLVT share | at most 25% of cells | 3.85% | 3.68% |
| scan | 16 chains, every flop | 16 chains of 974 or 975 flops and 2 lockup latches; shift passes on the routed netlist (24,075,387 bits in 2,030 cycles) | 16 chains of 986 or 987 flops; shift passes on the routed netlist (24,663,581 bits in 2,054 cycles) |
| control outputs after reset | known | no unknown in 1,148 checked cycles after each reset, on the routed netlist | no unknown in 1,148 checked cycles after each reset, on the routed netlist |
| mutants and coverage | 85% of 30 and 70% of 20; 90% of lines and branches | pass, no survivor | pass |

The base column comes from `make signoff-base` of `runs/mend_2.rst` and the project's checks of the same finished tile (`scan-shift`, `four-state`, `check-floorplan` with the routed items and `clock-report`, run with the same commands as `make signoff-base` while its sign-off ran), and the class-of-service column from `make signoff-cos` of `runs/mend_1.rst`. The bench figures come from the same sign-offs.

The open items, each with its row in `signoff/pending` where sign-off or a project check reports it:

- Timing closure of the base. After one ECO round the base of 14e8eba reads -32.35 ps of setup at SS over 167 endpoints (TNS -1.09 ns), hold -1.94 ps at FF on 3 input port paths, and 22 pins over the slew limit at SS, all from link 3's entry flit registers (`runs/mend_2.rst`). The figures stated before the mends, for the base of e0f03c9 after one ECO round, were -46.65 ps over 90 endpoints, hold -10.15 ps and 20 slew pins (`runs/eco_5.rst`): the worst setup and hold are better now, while the setup endpoints (167 against 90) and the slew pins (22 against 20) are not. The worst setup path runs from the data bank's read mux to a response segment register of the network interface.
- The base's densest 20 um window of the band reads 74.3% at x 288 um, y 114 um on the finished tile, over the plan's budget of 73.5% (`check_floorplan_routed.band_window`); the ECO's cells land there, and the tile before its ECO was not measured.
- The class-of-service revision of 14e8eba is not routed. At global routing its tile read 50.6% utilization (14,620 of 28,876 um2) against the bar of 50%, 60.7% band density against 60%, and a densest band window of 77.3% against 73.5%, and -86.37 ps of setup. Between detailed placement and global routing its cell area grew by 698 um2: clock gate copies 258 um2, clock and repair buffers 206 um2 and hold cells 198 um2 (`runs/mend_2.rst`). The mend added 137 um2 at synthesis. Its tile of f49ac55 (`runs/mend_1.rst`, the column above) also failed utilization (50.05%) and the band window (74.1%), and its route, bounded to five passes, left 11 violations and 2 LVS shorts. Meeting the revision's figures needs less area in the band than this flow leaves, and this is the second run that misses them.
- The ECO's incremental global route of its changed nets ends: 110 s on the base's tile of f49ac55 and 628 s on the revision's, where the changed nets alone overflow nine GCells (probes in `runs/mend_2.rst`). `runs/mend_1.rst` had stopped both before their end.
- A refill lost to an uncorrectable head is settled by the refill of a later read to the same memory controller (`doc/operations.rst`, Miss timeout; review row 73; bench test `lost_refill_heads`). Its entry is held back, at most once in 32 of its reads, while that controller answers none of the slice's later reads. If all eight entries are held back that way at once, no read can leave to settle them and the slice stops until the main reset; that needs a lost refill in every entry and then 31 further reads of each entry with none to those controllers answered. The testbench does not run the scrub case in which an uncorrectable refill lands in a victim way whose scrub is queued; the mend covers it by construction.
- `make signoff` of both revisions does not fit six hours: in `runs/mend_2.rst` the base's route took 3,326 s, its ECO round 4,775 s with a route of the whole tile, and its sign-off 4,311 s at four jobs, and only one detailed route fits the machine's memory at a time. Sign-off beside a detailed route runs the machine out of memory.
- The hand-off views leave the kept M7 tracks open in the abstract, write each mode's SDC resolved by `write_sdc`, and include timing models of the shift mode (`doc/integration.rst`, Hand-off views). On the detail-routed tile of e0f03c9 every part of `make check-views` passed except the clock to output at FF, where both modes' models lie 8.21 ps below the tile at `north_out_flit[14]` against the 8 ps margin. No view has been written from a tile of the mended RTL. `make floorplan-identity` passes on the two finished tiles of `runs/mend_1.rst`.
- The shift mode checks hold on the two lockup-latch hops between `clk` and `cfg_clk` (5,121.12 ps and 5,090.74 ps at SS, since each latch launches at the falling edge) and exempts exactly the 76 D pins of the functional crossings (`make check-shift-crossings`).
- The review of the revised floorplan and clock plan (`doc/design_review.rst`, rows 43 to 49) leaves open the tag macros' arrival, the enable timing of gate copies clocked one leaf delay before their registers, OCV in the skew budgets, light gate copies and the sizing trim's ladder. The review of the link boxes (rows 50 to 57) leaves open the east box's distance from the allocator, the order of the west pins and the west entry flit registers. The review of the timing ECO (rows 58 to 70) leaves open, among others, the paths out of registers that take useful skew and their scan hops, the port registers' drift from the mean, the margin of the clock-slew threshold and the ECO's area in the band.
- The timing models are written without derates, so a top that applies only its cell-delay derate reads the tile's input setup up to 47 ps too optimistically at SS, and the models hold no early clock to output.
- CI aims at 20 minutes. A clean run of 156e9c6 passed in 20.6 minutes (1,238 s) on this machine beside the base's global routing and the revision's repair of `runs/mend_2.rst`.
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

Earlier runs to global routing and routing probes (`runs/closure_1.rst`, `runs/closure_2.rst`, `runs/route_probe_1.rst`) decided the designed clock tree in `flow/cts.tcl`, the link register boxes of `flow/link_place.tcl`, the cell padding and the strap pitch; `doc/plan.rst` derives each of them. The ECO rounds of `runs/eco_2.rst` to `runs/eco_5.rst` decided its route: every signal wire taken off, unchanged nets' guides kept, and resistance-aware guides for the changed nets.

### Class-of-service revision

`doc/cos.rst` and the class-of-service section of `doc/interface.rst` specify the revision: 16 classes whose mask and occupancy registers load through the register port, the class in head-flit bits 23:20, victim choice restricted to the class's mask, a zero-mask write ignored, and occupancy through fills, evictions and poisoned writebacks. The reference model and the Murphi pipeline model follow it as patches (`eco/cos_model.patch`), and `make model-cos` passes both of its runs (1,841,496 and 940,255 states). The RTL is `eco/cos_rtl.patch` (370 flops more, 67,689 cells at synthesis with the mend of 14e8eba), and the bench is `eco/cos_tb.patch`, written from the specification: `make cos-bench` passes all twelve runs, the base's runs among them, with 5.0 cycles per hit. The revision is built from the start database of the base's final pins (`make cos-start`) by the base's stage rules (`eco/cos.mk`), and `make signoff` builds it beside the base. Sign-off's frozen check passes on its finished tile of `runs/mend_1.rst` and fails on a start with one macro moved; CI does not run that check.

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
