# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Placed tile](runs/pictures/place_upright.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is frozen at commit fec4a75 (chained bank read mux, miss-queue search in stage 0), with the outline derived from its placed cell area: 320.922 by 267.84 um, 44.0% for 12,700 um2 of cells. The tile is not signed off. The first pass past placement (`runs/first_pass_route.rst`) stitched the scan chains, built the clock tree and stopped at global routing with 45,835 overflow over the central macro pairs. The chained read mux of the frozen RTL brought that to 2,310 in a probe, over the tag macros and between the central pairs. Detailed routing, the GDS and the full sign-off run have not been made. Bench, coverage and mutant figures come from a sign-off run of the frozen RTL, and the placement figures from the runs named in the table, which `runs/index.rst` lists with their commits.

| target | specification | measured | run |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | bench `+test=workload` |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | bench `+test=latency` |
| pass-through latency | at most 4 cycles | 3 | bench `+test=latency` |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | bench `+test=link_rate` |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -19.3 ps, TNS -0.32 ns at detailed placement of the frozen RTL (trial core, ideal clock); -122 ps, TNS -24.6 ns after its clock tree and two limited repair passes; both estimates with placement parasitics | frozen RTL placement and clock tree |
| hold at FF | met | +5.3 ps after hold repair at the clock tree of the frozen RTL, with a 10 ps margin (placement parasitics, estimate); not routed | frozen RTL clock tree |
| SLVT share | at most 25% of cells | 0.7% at detailed placement | frozen RTL placement |
| cells | about 50,000 | 77,353 placed with taps and repair buffers (64,349 without buffers) | frozen RTL placement |
| utilization | outline from 44% at RTL freeze | 44.3% at global placement in the frozen 320.922 by 267.84 um core (12,781 um2, derived from 12,700 um2 for 44.0%) | landing check of fec4a75 |
| macro orientation | buildable in ASAP7 | every macro R0, R180, MX or MY | floorplan check |
| static IR drop | at most 3% per rail | 1.24% VDD, 1.17% VSS (estimate at TT, activity 0.2, RTL before freeze) | upright floorplan, `flow/ir.tcl` |
| routing on M1 to M7, a third of M7 kept | no overflow, 33.3% of M7 tracks | 2,310 overflow after two congestion iterations of global routing on the frozen RTL (45,835 before the chained read mux); 1,700 of 5,082 M7 tracks kept by obstructions | first pass; landing check of fec4a75 |
| scan | 16 chains, every flop | 16 chains of 956 or 957 flops, 0 flops off a chain; shift simulation passes | first pass, `make scan-shift` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 20 of 20 caught | signoff mutants on the frozen RTL |
| coverage | 90% of lines and branches | 100% of 1,572 lines and 661 branches | signoff coverage on the frozen RTL |

Open items are listed in `signoff/pending`, and each stands in the table above. The main ones:

- Detailed routing, antenna repair, fill, the GDS, the ECO round, the hand-off views and the full sign-off run in both modes have not run. `make signoff` is written but has not been run.
- The clock tree spreads the registers over 180 ps (409 to 590 ps on the frozen RTL), and the clock gate copies are clocked up to 175 ps before their registers, so enables from the link pins miss setup before repair (review row 42). This is the largest timing loss.
- Global routing of the frozen RTL still overflows (2,310 in a probe) over the tag macros and between the central macro pairs.
- The placement and clock-tree figures are estimates: placement parasitics and the macros' typical-only timing views.
- The tile has about 64,000 cells without repair buffers against the specification's 50,000. The locked limits plan 100,000 cells, which is looser than the specification, and this stands in the pending list as `lock_cells`.
- The landing checks take about 37 minutes against the 20-minute aim (36.6 minutes for fec4a75). Global placement takes 21 minutes of it and the mutants 5.
- The tag-repair hold that ends the livelock on a stuck tag bit adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

## Using the repository

You need the tools of the `chip` machine image on your PATH: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which is required. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make four-state` | the four-state Icarus reset check of the RTL (or of a netlist named by `FOUR_STATE_NETLIST`) |
| `make scan cts global-route detail-route finish eco gds` | the stages after placement, each from the one before: scan stitching, clock tree, global and detailed routing, fill, the ECO round and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, Liberty and SPEF for SS, TT and FF, and the SDC of both modes |
| `make scan-shift` | shifts patterns through every scan chain of a stitched netlist (`SCAN_NETLIST`, `SCAN_CHAINS`) |
| `make clock-report` | clock insertion delay and skew per clock and corner on the routed database |
| `make signoff` | the tile to GDS, then `signoff run signoff/llc_tile.toml` and the project's own checks of the routed tile |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage` | sign-off's source checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and `make check-floorplan`.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
