# Quelimane-VDB

Quelimane-VDB is the strided-merge vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog towards GDS in ASAP7 at 1.0 GHz, as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_top placed with the current partitions](runs/pictures/vdb_top_base_placed.png)

The top placed with the current partitions (`runs/top-base-second-placed.rst`): the four line banks and the miss tracker in one row under the north strip, which holds the top's own cells.

The simulation and sign-off figures below come from the CI run of commit 1c3cf92 (RTL of 453b7a0), and each layout figure from the run record named beside it, which gives the commit of its run. The design is not signed off: every level is placed, the line bank has a clock tree and an unfinished detailed route, and no level has a GDS yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 1.0 ns, WNS within about 50 ps | line bank -20.1 ps; miss tracker -36.9 ps base and -38.3 ps prefetch; top -48.0 ps base, +1.0 ps prefetch | `runs/line-bank-second-placed.rst`, `runs/tracker-base-third-placed.rst`, `runs/tracker-prefetch-third-placed.rst`, `runs/top-base-second-placed.rst`, `runs/top-base-placed.rst` |
| Core clock after the clock tree | 1.0 ns, setup and hold met | line bank setup -3.1 ps, hold -51 ps (slow) and -50 ps (fast) | `runs/line-bank-routing.rst` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput, unit-stride groups that all hit | at least 0.99 groups a cycle | 1.000 | `test=workload` |
| Hit latency without contention | at most 8 cycles | 7 (8 for a group's second pair of lines) | `test=workload`, `test=hits_merges` |
| Testbench | every run passes, at most 12 runs under 40 s | 12 of 12 on both revisions, about 17 s | `signoff run --only lock,design,bench`, every level |
| Coverage | 90% of lines and of branches | line bank 100/100; tracker 100/98.2 base, 100/99.6 prefetch; top 100/99.0 base, 100/99.8 prefetch | `signoff run --only coverage`, every level, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 at the top | `signoff run --only mutants` at `vdb_top`, in CI |
| Clock-domain crossings | every crossing listed and of its scheme's structure | all listed crossings of the top pass on its placed database | `runs/top-base-second-placed.rst` |
| Line bank utilization at freeze | 53% | 52.8% (55.3% placed, with repair buffers) | target script, `runs/line-bank-second-placed.rst` |
| Miss tracker utilization at freeze | 49% base, at most 53% prefetch | 48.9% base and 52.1% prefetch on the 122.8 um square that the restructured RTL needed (53.2% and 56.3% on the old 118.0 um square) | target script; base in CI |
| Channels between partitions | at most 12 um | 8.64 um | target script, `runs/top-base-second-placed.rst` |
| SLVT share | at most 25% of cells | line bank 6.7%, miss tracker 7.9% base, top 1.7% (placed) | placed reports |
| Scan chains | at most 500 flops | line bank 12 of 388 or 389, miss tracker 24 of up to 327, top 100 of up to 403 | scan stitch reports, `make scan-sim-LEVEL` |
| Cells (estimate) | 19,000 bank, 22,000 tracker, 12,000 top own | 26,471, 60,721 (base), about 27,000 at synthesis | synthesis reports |
| Routing layers | partitions M6, top M7, power M8 and M9 | line bank globally routed on M2 to M6 with no overflow | `runs/line-bank-routing.rst` |
| Static IR drop | 1.5% for each level | not judged by sign-off yet | |

## Status

Closed:
- The specification, the interface, the constraints and the design review table, with every finding of the plan's review and of the second review covered by a named run or flow result.
- The RTL of all three levels in both revisions, at full size with 40 miss entries, and the self-checking testbench, which passes all twelve runs on both revisions at every level. Coverage is over 90% of lines and branches at every level, and the mutant check passes at the top; both run in CI.
- Two Murphi models (`make model`) and a reference model; both counterexamples the models found are fixed and have testbench cases.
- The flow through placement at every level, with designed floorplans, pin orders, power grids and scan chains, and the stages after it (clock tree, routing, fill, GDS and abstracts from the final layout) as scripts.
- The project's own checks (`mk/checks.mk`): a scan shift simulation through every chain, a four-state reset simulation of every level (in CI), flat timing of the whole hierarchy, and target scripts. The scan simulation passes on the placed line bank and tracker and on the stitched top with its partitions.
- The top's clock-domain crossings are listed in its sign-off configuration and pass on its placed database.

Open:
- The retimed tracker (commit 453b7a0) is placed at -36.9 ps in base and -38.3 ps in prefetch on its new 122.8 um square, so placed timing is within 50 ps at every level; the clock tree, routing and hold are the open timing work. The restructuring added about 5,700 cells, which is why the outline grew. The top's outline follows it, and the top was last placed with the tracker of 41646d9 on the old square.
- After the clock tree the line bank meets setup within 4 ps but misses hold by about 50 ps on its input ports into the SRAMs and on the store column registers, where hold repair found no room without breaking setup.
- The line bank's detailed routing did not converge in this session: 34,435 router violations after the first pass and about 26,000 in the second, mostly end-of-line and short markers on M2 and M3 near the SRAM pin edges. No level has a GDS, so no whole `signoff run` exists, and every check that waits on a final layout is listed in `signoff/pending`.
- The top's clock tree waits for the partitions' final abstracts: with placed abstracts, each partition's clock pin carries all its flops' capacitance, and the tree builder inserted thousands of delay buffers.
- The cell counts are far over the plan's estimates; `MISS_ENTRIES` stays at 40 for the throughput goal.
- Mutants at the partition levels have not been run.

## Building

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench REVISION=base` | Builds the testbench with Verilator and runs its twelve runs |
| `make model` | Runs the two Murphi models (outside CI) |
| `make model-reference` | Runs the reference model's own test |
| `make place-vdb_line_bank` | Synthesis, floorplan, scan, power grid and placement of a level (also `vdb_miss_tracker`, `vdb_top`, with `REVISION=prefetch`) |
| `make cts-vdb_line_bank`, `route-…`, `final-…` | Clock tree, routing, and fill with the final database, netlist and GDS of a level |
| `make scan-sim-vdb_line_bank`, `xprop-…`, `targets-…`, `flat-timing` | The project's own checks on a level's final layout or RTL (`mk/checks.mk`) |
| `make flow-ci` | The miss tracker through global placement, with the checks that CI needs |
| `.ci/run` | The CI run |

Build output goes to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vdb_config_base.sv` and `vdb_config_prefetch.sv` select the revision |
| `tb/` | The self-checking testbench of `vdb_top` |
| `model/` | Murphi models of the port messages and the lookup pipeline, and the reference model |
| `constraints/` | One SDC per level, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan checks |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | The design files that sign-off reads, and their generator |
| `doc/` | Specification, interface, constraints, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
