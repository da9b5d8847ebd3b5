# PERILLA-LLC tile

`llc_tile` is one of the 64 last-level cache slices of the PERILLA server mesh: 128 KB of data in 8 ways by 256 sets of 64-byte lines, a tag pipeline with an 8-entry miss queue, a segment checker that logs and scrubs SEC-DED errors, a register port on its own clock, and a five-port router (four 152-bit links and the local port) that carries mesh traffic past the slice. It holds 22 SRAM macros (sixteen `fakeram7_256x256`, two `fakeram7_2048x39`, four `fakeram_256x128`) and is built flat in ASAP7 for 1.0 GHz at the SS corner.

![Placed tile](runs/pictures/trial_place.png)

The data macros stand in two rows along the north and south edges, the check-byte strips lie along the logic band between them, and the tag macros sit at the band's ends. The specification is `doc/plan.rst` (with the operations chapter `doc/operations.rst`), the port and register reference is `doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The RTL is complete at full size and has been placed on the trial floorplan. It is not signed off: clock tree, routing, GDS and the full sign-off run are the next work. The bench, mutant and coverage figures below come from signoff runs on commit a0cf7ec (coverage on 32a795a with the malformed run left out), and the placement figures from the runs named in the table, which `runs/index.rst` lists with their commits.

| target | specification | measured | run |
|---|---|---|---|
| sustained read hits | at most 5.0 cycles per hit | 5.0 | bench `+test=workload` |
| read hit latency, head in to first data flit out | at most 11 cycles | 10 | bench `+test=latency` |
| pass-through latency | at most 4 cycles | 3 | bench `+test=latency` |
| one VC on one link | stated rate (BUFFER_DEPTH-1)/5 | 0.60 flit per cycle | bench `+test=link_rate` |
| main clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | -162 ps, 223 endpoints | first trial placement (ideal clock, placement parasitics) |
| hold at FF | met | not measured yet | |
| SLVT share | at most 25% of cells | 0% (79.4% LVT, 20.6% RVT) | landing check, global placement |
| cells | about 50,000 | 61,120 with the macros | synthesis of fa7b7f5 |
| utilization | outline from 44% at RTL freeze | 62.9% on the trial 300 by 255 um core | second landing check, global placement |
| static IR drop | at most 3% per rail | not measured yet | |
| mutants | 26 of 30, 14 of 20 in control logic | passed | signoff mutants |
| coverage | 90% of lines and branches | 99.0% and 98.97% (with the malformed run left out) | signoff coverage |

Open items are listed in `signoff/pending`, and each stands in the table above. The main ones:

- Placed setup timing is 162 ps short of the 1.0 GHz period, against the 50 ps that the trial allows, in the tag pipeline's miss queue and pseudo-LRU and in the network interface's memory-node lookup. The error log's share of it is fixed.
- The placed standard cells need 12,179 um2 against the plan's estimate of about 8,500 um2, so the trial outline runs at 63% utilization and the logic band at 79%. The outline is set for 44% at RTL freeze.
- Clock tree, routing, GDS, sign-off in both modes, hold at FF and static IR drop are not done.
- The tile has about 61,000 cells against the specification's 50,000. The locked limits plan 100,000 cells, which is looser than the specification.

## Using the repository

You need the tools of the `chip` machine image on your PATH: Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which is required. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, and the project's test command |
| `make place` | synthesis, floorplan, power grid, taps, global placement, repair and detailed placement into `build/llc_tile/` |
| `make ci-flow` | the flow through global placement with its constraint and supply checks |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make model` | the Murphi models of the message protocol and the tag pipeline |
| `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants` | sign-off's source checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/llc_tile.toml --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database and `make check-floorplan`.

Unit benches of the router, data bank, segment checker, register port, network interface and tag pipeline are in `tb/unit/`. Run records are in `runs/`.
