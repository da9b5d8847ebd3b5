# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Base tile of caa0043 after two ECO rounds, zero routing violations (runs/mend_6.rst)](runs/pictures/mend_6_base_eco2.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`. For chip integration, `doc/integration.rst` gives the pins, the M7 tracks kept for the top, the supply, the port timing of the hand-off views, and the reset and scan protocols. A second revision, `llc_tile_cos`, adds class-of-service way partitioning in the same outline (`doc/cos.rst`); it is built from the frozen design by the patches and scripts in `eco/`.

## Status

Neither revision is signed off. The outline was derived from the placed cell area of the RTL frozen at fec4a75: 320.922 by 267.84 um, 44.0% for 12,700 um2 of cells. The RTL has since taken the mends of f49ac55, which keep a timed-out memory read's id out of use while its refill can still arrive and cancel a scrub whose reread cannot be corrected (`doc/design_review.rst`, rows 71 and 72), and the settle read of d08518b with its mend of 4eb499f and caa0043 (row 73): the entry of a miss that timed out sends settle reads of its line to the node that its memory read went to, and is free once no read that it sent can still be answered. The refill of any of its reads frees the ids sent before it, a settle read that is not answered within `MISS_TIMEOUT` is sent again, with its own id once no id is free, and the wait restarts after every late refill, so that a lost refill, a settle read's included, costs its entry a bounded time once its node answers again, whatever nodes the later reads go to and after a change of the node registers too (`doc/operations.rst`, Miss timeout; bench tests `lost_refill_heads`, `lost_refill_one_node`, `late_refill_node_change`, `settle_read_resend`, `settle_refill_fault`, `settle_slow_node`, `settle_refill_fault_one_entry`, `settle_late_owed_refill`; message model runs `messages_loss`, `messages_move`, `messages_settle`).

The RTL of caa0043 is laid out in `runs/mend_6.rst` by `make gds THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2` from a clean build, with the scripts of 9d8f151 (the clock tree clean-up of 1cdc971, the ECO of 71f42db and e6aea98, and a port buffer of its own for `scan_en` in the scan stitch). Neither tile of caa0043 is signed off:

- The base after its two ECO rounds: routed clean, setup -40.67 ps over 114 endpoints (TNS -1.41 ns) and hold -5.99 ps over 9 endpoints on its routed and extracted wires (flow), where its first round had read -28.21 ps and -3.54 ps. Sign-off's slack group, run alone on the finished tile, reads the same setup and -3.06 ps of hold at FF on 6 endpoints, and its electrical group finds no pin over a limit. The routed tile passes every floorplan item (48.4% utilization, 58.1% band density, band window 69.2%). In the project's own checks, no pin is over the slew limit at SS or FF, the port registers' clocks stay within 48.9 ps of the flops' mean at SS, and 52 clock pins under six network-interface clock gate copies are over 60 ps at TT (76.8 ps at worst), three of those gates already the strongest ICG. Its sign-off has not been run.
- The class-of-service revision is synthesized, placed and globally routed (overflow 0, 49.4% utilization, 59.0% band density, band window 69.8%, setup -61.93 ps at the miss queue's state registers in the flow's estimate). Its detailed route, ECO and sign-off have not been run.

The table below gives the last signed-off tiles. Its base column is the base of 14e8eba (`runs/mend_3.rst`): the RTL of 14e8eba built with the scripts of 14e8eba, two ECO rounds (`flow/eco.tcl` of 156e9c6), and `make signoff-base THREADS=4 ROUTE_THREADS=12 ECO_ROUNDS=2` (`-j 4 --record`): SIGNOFF OPEN with 28 checks passed and setup open. Its class-of-service column is the revision of d08518b after one ECO round with the script of 71f42db (`runs/mend_5.rst`), signed off with the commands of `make signoff-cos` run by hand (`-j 6 --record`): SIGNOFF OPEN with 26 checks passed and slack, clocks and electrical open, and every project check passed. `signoff/pending` holds the rows of both tiles of d08518b, the base's from the project's own checks, since its sign-off has not been run.

Closed: the settle read's mend (`doc/operations.rst`, Miss timeout) with the issue's inputs in the bench, and every bench, coverage and mutation check of both revisions at 8f17fb8, with the message model's runs; on the base of 14e8eba, hold at every corner, signal slew, clock-pin slew, port-register skew, routing, DRC, LVS, IR drop and hand-off views; on the revision of d08518b, its clean route, LVS with no short and no open, DRC, utilization (49.7%), band density (59.3%) and band window (70.2%); on the base of caa0043, setup (-40.67 ps) and hold (-5.99 ps) within the figures stated before the mends (-46.65 ps and -10.15 ps), no slew pin, port-register skew (48.9 ps at SS) and the band window (69.2%), in the flow and the project's own checks. Open: the base's clock-pin slew at TT and both revisions' sign-off, and the revision's route and ECO.

| target | specification | base, `llc_tile` (14e8eba, `runs/mend_3.rst`) | class of service, `llc_tile_cos` (d08518b, ECO of 71f42db, `runs/mend_5.rst`) |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | 5.0 |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | 10 |
| pass-through latency | at most 4 cycles | 3 | 3 |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | 0.60 flit per cycle |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -20.91 ps, 56 of 36,804 endpoints, TNS -0.33 ns | -64.93 ps, 232 of 37,174 endpoints, TNS -3.30 ns |
| hold | met at every corner | met at every corner (worst +2.46 ps) | -5.54 ps at FF on 10 endpoints; met at TT |
| clock skew at port registers | at most 50 ps from the mean | 36.8 ps at SS, none of 3,225 port registers over | 62.0 ps at SS, 18 of 3,226 port registers over; within at TT and FF |
| clock pin slew | at most 60 ps at TT | 55.5 ps, none of 15,588 pins over | 86.5 ps, 124 of 15,826 pins over |
| signal slew | at most 0.32 ns | none over at SS, TT and FF | 1 pin over at SS (0.348 ns at `output1223/A`), none at TT and FF |
| load | Liberty's limits | none over | none over |
| static IR drop | at most 3% per rail | 0.86% (6.03 mV) at the workload's power | 1.03% (7.2 mV) at the workload's power |
| power | reported | 241.5 mW at TT on the workload (estimate, typical-only SRAM views) | 242.7 mW at TT on the workload (estimate, typical-only SRAM views) |
| routing on M2 to M7, a third of M7 kept | no overflow, clean, 33.3% of M7 tracks | 0 violations after the second ECO's 5 passes, 1,361,340 um | 0 violations after the ECO's 6 passes, 1,468,999 um |
| DRC and LVS | clean | 0 violations beyond the 16 rule classes that stock blocks break; every pin on its net | DRC: passes, 258 rules; LVS: no short, none of 92,947 nets open |
| densest 20 um window of the band | at most 73.5% (`doc/plan.rst`, Density) | 74.3% at x 288 um, y 114 um, over its budget | 70.2% at x 288 um, y 158 um |
| utilization, the plan's definition | 44% at RTL freeze; near 48% for the revision | 49.3% on the routed tile (14,221 of 28,876 um2) | 49.7% on the routed tile (14,341 of 28,876 um2) |
| cells | base about 64,000 planned, ceiling 100,000; revision ceiling 108,000 | 65,359 at synthesis | 67,934 at synthesis (sign-off's count) |
| SLVT share | at most 25% of cells | 4.01% | 4.35% (check_floorplan) |
| scan | 16 chains, every flop | 16 chains of 974 or 975 flops and 2 lockup latches; shift passes on the routed netlist (24,075,387 bits in 2,030 cycles) | 16 chains of 989 flops and 2 lockup latches, in clock order; shift passes on the routed netlist (24,769,569 bits in 2,058 cycles) |
| control outputs after reset | known | no unknown in 1,148 checked cycles after each reset, on the routed netlist | no unknown in 1,148 checked cycles after each reset, on the routed netlist |
| mutants and coverage | 85% of 30 and 70% of 20; 90% of lines and branches | pass, no survivor | pass, no survivor |

The base column comes from `runs/mend_3.rst` and the class-of-service column from `runs/mend_5.rst`: sign-off and the project's checks that `make signoff-base` and `make signoff-cos` run on the same finished tiles (`scan-shift`, `four-state`, `check-floorplan` with the routed items and `clock-report`). The bench figures come from the same sign-offs.

The open items, each with its row in `signoff/pending` where sign-off or a project check reports it:

- Timing closure of the base. The base of caa0043 after two ECO rounds (`runs/mend_6.rst`) reads setup -40.67 ps (TNS -1.41 ns, worst from `eject_flit[114]` to the enable of a writeback clock gate copy and to the scrub queue) and hold -5.99 ps (flow), within the figures stated before the mends; its second round left setup worse than its first (-28.21 ps), since its full route changed the routed loads after a legalized estimate of -8.00 ps, and `flow/eco_rounds.sh` keeps the last round. 52 clock pins are over 60 ps at TT under six gate copies of the network interface's response and receive segments, where the ECO's clock step has no stronger ICG left for three of them and the full route moved their wires after the step. Its sign-off has not been run.
- Timing closure of the class-of-service revision. Its tile of d08518b after one ECO round is signed off OPEN (`runs/mend_5.rst`): setup -64.93 ps, hold -5.54 ps at FF, clock pins up to 86.5 ps at TT and port registers 62.0 ps from their mean at SS, and one pin over the slew limit at SS. The RTL of caa0043 has been laid out to global routing only (`runs/mend_6.rst`, setup -61.93 ps at the miss queue's state registers in the flow's estimate); its detailed route, ECO and sign-off have not been run.
- The ECO's incremental global route of its changed nets ends: 110 s on the base's tile of f49ac55 and 628 s on the revision's, where the changed nets alone overflow nine GCells (probes in `runs/mend_2.rst`). `runs/mend_1.rst` had stopped both before their end.
- The testbench does not run the scrub case in which an uncorrectable refill lands in a victim way whose scrub is queued (review row 72); the mend covers it by construction.
- The settle read has these weaknesses, which its tests and model show. A settle read whose refill has not come within `MISS_TIMEOUT` of its take or of the last late refill is sent again, so a `MISS_TIMEOUT` shorter than the node's round trip sends many settle reads per timed-out read: a measurement on the RTL of 5c78d53 (a bench test in a scratch copy, not in the repository) counted 21 settle reads in the 40 cycles after the poisoned response at a `MISS_TIMEOUT` of 0. The wait restarts after a late refill of any entry, from any node, so a slow node's refills also hold back the settle reads of entries that wait on another node. A data miss sent behind a queue of late refills can still time out and owe its read, as in `late_refill_wrap`, and in `settle_refill_fault` every entry was free again 1,005 cycles after the fault ended. An entry whose settle refill is lost while `timeout_enable` is clear waits in `SETTLE` until the main reset. The message model changes the node registers only with no memory writeback on its way, and the integration notes do not yet require it. The bench's resend checks rest on the tile's send and local-port timing, measured with no cycle of margin. The message model lets any refill be lost, but to stay within minutes its two-entry runs give a settle read up only after a loss (`SETTLE_LIMIT=1`), `messages_loss` keeps both lines at one node with one read outstanding, and a slow node with several settle reads in flight is checked with one entry only (`messages_settle`); it never gives a settle read up and moves `owed_generation` in one step, as the RTL can, and it found no case that needs the refills of earlier reads to move `owed_generation` (the bench's `settle_late_owed_refill` drives that step).
- `make signoff` of both revisions does not fit six hours: in `runs/mend_6.rst` the base's stages took 13,889 s from synthesis to GDS (detailed route 2,443 s, two ECO rounds 7,175 s), and its sign-off took 4,668 s at four jobs in `runs/mend_3.rst`. Only one detailed route fits the machine's memory at a time (31.3 GB at the base's route and 35.6 GB in its ECO stage in `runs/mend_6.rst`), and sign-off beside a detailed route runs the machine out of memory.
- The hand-off views leave the kept M7 tracks open in the abstract, write each mode's SDC resolved by `write_sdc`, and include timing models of the shift mode (`doc/integration.rst`, Hand-off views). They were written from the base's tile of `runs/mend_3.rst` (`make views`, 986 s), and every part of `make check-views` passed (1,543 s); the clock to output at FF now differs from the tile by at most 7.49 ps (`cfg_ack`) against the margin of 8 ps, where the tile of e0f03c9 had missed it by 0.21 ps. No view has been written from the revision's new tile. `make floorplan-identity` passes on the two finished tiles of `runs/mend_3.rst` (outline, 22 macros and 1,338 pins alike).
- The shift mode checks hold on the two lockup-latch hops between `clk` and `cfg_clk` (5,121.12 ps and 5,090.74 ps at SS, since each latch launches at the falling edge) and exempts exactly the 76 D pins of the functional crossings (`make check-shift-crossings`).
- The review of the revised floorplan and clock plan (`doc/design_review.rst`, rows 43 to 49) leaves open the tag macros' arrival, the enable timing of gate copies clocked one leaf delay before their registers, OCV in the skew budgets, light gate copies and the sizing trim's ladder. The review of the link boxes (rows 50 to 57) leaves open the east box's distance from the allocator, the order of the west pins and the west entry flit registers. The review of the timing ECO (rows 58 to 70) leaves open, among others, the paths out of registers that take useful skew and their scan hops, the port registers' drift from the mean, the margin of the clock-slew threshold and the ECO's area in the band.
- The timing models are written without derates, so a top that applies only its cell-delay derate reads the tile's input setup up to 47 ps too optimistically at SS, and the models hold no early clock to output.
- CI aims at 20 minutes: a clean run of bfb84e6 passed in 18.2 minutes (1,092 s) beside the revision's sign-off, one of 1e257cc in 21.1 minutes (1,268 s) with nothing else running, one of 5fec371 in 21.4 minutes (1,286 s) beside the revision's detailed route at twelve threads, and one of 0b899ea in 15.5 minutes (930 s) beside the revision's sign-off. What added the time has not been measured; the bench that CI runs has three more tests since 0b899ea.
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

Earlier runs to global routing and routing probes (`runs/closure_1.rst`, `runs/closure_2.rst`, `runs/route_probe_1.rst`) decided the designed clock tree in `flow/cts.tcl`, the link register boxes of `flow/link_place.tcl`, the cell padding and the strap pitch; `doc/plan.rst` derives each of them. The ECO rounds of `runs/eco_2.rst` to `runs/eco_5.rst` decided its route: every signal wire taken off, unchanged nets' guides kept, and resistance-aware guides for the changed nets.

### Class-of-service revision

`doc/cos.rst` and the class-of-service section of `doc/interface.rst` specify the revision: 16 classes whose mask and occupancy registers load through the register port, the class in head-flit bits 23:20, victim choice restricted to the class's mask, a zero-mask write ignored, and occupancy through fills, evictions and poisoned writebacks. The reference model and the Murphi pipeline model follow it as patches (`eco/cos_model.patch`), and `make model-cos` passes both of its runs (1,841,496 and 940,255 states). The RTL is `eco/cos_rtl.patch` (67,956 cells at synthesis with the settle read of d08518b, against the base's 64,168), and the bench is `eco/cos_tb.patch`, written from the specification: `make cos-bench` passes all twelve runs, the base's runs among them, with 5.0 cycles per hit. The revision is built from the start database of the base's final pins (`make cos-start`) by the base's stage rules (`eco/cos.mk`), the clock tree clean-up of `flow/cts_tidy.tcl` among them, and `make signoff` builds it beside the base. Sign-off's frozen check passes on its finished tile of `runs/mend_1.rst` and fails on a start with one macro moved; CI does not run that check.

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
