# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Placed tile](runs/pictures/place_upright.png)

The data macros stand in two rows along the north and south edges, each check-byte strip stands upright at one end of the core across its own data row and most of the logic band, and the four tag macros stand together in the west half of the band, beside the router at its center. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is complete at full size and placed on the upright floorplan within the trial's timing bar. It is not signed off: scan stitching, clock tree, routing, GDS and the full sign-off run are the next work, and RTL freeze has not been declared. The bench and mutant figures come from the landing check of commit 82fc619, whose RTL and bench are those of 9f232ad, coverage from commit 32a795a, and the placement figures from the runs named in the table, which `runs/index.rst` lists with their commits.

| target | specification | measured | run |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | bench `+test=workload` |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | bench `+test=latency` |
| pass-through latency | at most 4 cycles | 3 | bench `+test=latency` |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | bench `+test=link_rate` |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -45.5 ps, TNS -1.92 ns on the RTL of 9f232ad (-21.2 ps just before its hard-error connection); placement estimate, ideal clock | upright floorplan, landed RTL |
| hold at FF | met | not measured yet | |
| SLVT share | at most 25% of cells | 1.5% (76.0% LVT, 22.5% RVT) | upright floorplan, landed RTL |
| cells | about 50,000 | 63,450 with the macros | synthesis of 9f232ad |
| utilization | outline from 44% at RTL freeze | 44.4% on the trial 320.7 by 267.3 um core (45.4% after detailed placement) | upright floorplan, final placement |
| macro orientation | buildable in ASAP7 | every macro R0, R180, MX or MY | floorplan check |
| static IR drop | at most 3% per rail | 1.24% VDD, 1.17% VSS (estimate at TT, activity 0.2) | upright floorplan, final placement, `flow/ir.tcl` |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 20 of 20 caught | signoff mutants |
| coverage | 90% of lines and branches | 99.0% and 98.97% (with the malformed run left out) | signoff coverage on 32a795a |

Open items are listed in `signoff/pending`, and each stands in the table above. The main ones:

- Scan stitching, clock tree, routing, GDS, sign-off in both modes, hold at FF and the freeze of the RTL and outline are not done.
- The placement figures are estimates: ideal clocks, placement parasitics and the macros' typical-only timing views. The stage-1 compare of the tag pipeline into the miss queue leaves 4.5 ps of the 50 ps that the trial allows.
- The tile has about 63,000 cells against the specification's 50,000. The locked limits plan 100,000 cells, which is looser than the specification, and this stands in the pending list as `lock_cells`.
- The tag-repair hold that ends the livelock on a stuck tag bit (commit 9f232ad) adds about 440 flops, and the Murphi pipeline model does not cover the repair path.

## Using the repository

You need the tools of the `chip` machine image on your PATH: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which is required. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make four-state` | the four-state Icarus reset check of the RTL (or of a netlist named by `FOUR_STATE_NETLIST`) |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants` | sign-off's source checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement, `signoff run --early` on the placed database and `make check-floorplan`.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
