# Quelimane-VDB

Quelimane-VDB is the strided-merge vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog towards GDS in ASAP7 at 1.0 GHz, as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_line_bank placed](runs/pictures/vdb_line_bank_base_placed.png)

The line bank as placed for its first GDS (`runs/line-bank-first-gds.rst`): eight data SRAMs in two columns, the two tag SRAMs at the north end of the channel, and the logic spread over the channel between them.

The simulation figures below come from the CI run of commit 39646f6 (RTL of 74ff881, which differs from the freeze at 453b7a0 only in three assertion guards). The sign-off figures come from whole `signoff run`s of each partition at commit 4993b36, on the layouts that the flow of ce436da built from RTL 453b7a0. Each layout figure comes from the run record named beside it, which gives the commit of its run. The design is not signed off. The line bank (SIGNOFF OPEN, 19 checks passed) and the base miss tracker (SIGNOFF OPEN, 17 passed) have a GDS, and every check that fails on them is listed in `signoff/pending`. The top is placed and has a clock tree on a 124.2 um strip, and its global routing ends with 15,464 units of overflow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 1.0 ns, WNS within about 50 ps | line bank -42.1 ps (spread at 0.50); miss tracker -36.9 ps base and -38.3 ps prefetch; top +22.2 ps base on the 124.2 um strip, with port buffers | `runs/line-bank-first-gds.rst`, `runs/tracker-base-third-placed.rst`, `runs/tracker-prefetch-third-placed.rst`, `runs/top-base-strip.rst` |
| Core clock after the clock tree | 1.0 ns, setup and hold met | line bank setup -28.1 ps, hold -42 ps; tracker setup -105.3 ps, hold -72 ps; top setup -21.5 ps, hold -88.0 ps (slow corner, flow estimate, with port buffers) | the same records |
| Core clock, final layout, sign-off | 1.0 ns, setup and hold met | line bank setup -80.6 ps, hold -46.2 ps; tracker setup -130.0 ps, hold -83.6 ps | `signoff run`, `runs/line-bank-first-gds.rst`, `runs/tracker-base-first-gds.rst` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput, unit-stride groups that all hit | at least 0.99 groups a cycle | 1.000 | `test=workload` |
| Hit latency without contention | at most 8 cycles | 7 (8 for a group's second pair of lines) | `test=workload`, `test=hits_merges` |
| Testbench | every run passes, at most 12 runs under 40 s | 12 of 12 on both revisions, about 20 s on base | `signoff run --only lock,design,bench`, every level |
| Coverage | 90% of lines and of branches | lines 100% everywhere; branches: line bank 100%, tracker 98.2% base and 99.6% prefetch, top 99.0% base and 99.8% prefetch | `signoff run --only coverage`, every level, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | line bank 27 of 30 and 20 of 20; tracker 26 of 30 and 18 of 20; top 28 of 30 and 17 of 20 | `signoff run --only mutants` at each level; the top's in CI |
| Gate-level simulation | every run passes on the synthesised and final netlists, from random starts and from all ones | line bank and base tracker pass (96 runs each); top not run | `signoff run --only gatesim` on each partition's final layout |
| Clock-domain crossings | every crossing listed and of its scheme's structure | pass on the final line bank and tracker; the top's listed crossings passed on its placed database | `signoff run` |
| Line bank utilization at freeze | 53% | 52.6% (57.6% on the final layout, with repair and hold buffers) | target script on the final layout |
| Miss tracker utilization at freeze | 49% base, at most 53% prefetch | 48.9% base (57.7% on the final layout); 52.1% prefetch (placed) | target script on the final layout; `runs/tracker-prefetch-third-placed.rst` |
| Channels between partitions | at most 12 um | 8.64 um | target script on the top's placed database |
| Top outline | about 2:1 | 590.5 x 330.2 um (1.79:1), with a 124.2 um strip for routing | `runs/top-base-strip.rst` |
| SLVT share | at most 25% of cells | line bank 14.6% (final), miss tracker 11.1% base (final), top 2.6% (after the tree) | placed reports, target script |
| Scan chains | at most 500 flops | line bank 12 of 388 or 389, miss tracker 24 of up to 327, top 100 of up to 403 | scan stitch reports, `make scan-sim-LEVEL` |
| Cells (estimate) | 19,000 bank, 22,000 tracker, 12,000 top own | 26,471, 60,721 (base), 30,176 at synthesis | synthesis reports |
| Routing layers | partitions M6, top M7, power M8 and M9 | line bank and tracker routed on M2 to M6, with 7,565 and 50,257 router markers at sign-off after two and one detailed iterations | `runs/line-bank-first-gds.rst`, `runs/tracker-base-first-gds.rst` |
| Static IR drop | 1.5% for each level | not judged: sign-off's power analysis stops where the unfinished routes leave opens | `signoff run` |

## Status

The RTL of both revisions is frozen at commit 453b7a0. A later change to `rtl/` needs a reason from a report, a review or a failing test, stated in its commit. The one change since, a reset guard on three assertions after gate-level runs from random starts, changes no logic (Revisions and parameters in `doc/specification.rst`).

Closed:
- The specification, the interface, the constraints and the design review table, with every finding of the plan's review and of the second review covered by a named run or flow result.
- The RTL of all three levels in both revisions, at full size with 40 miss entries, and the self-checking testbench, which passes all twelve runs on both revisions at every level. Coverage is over 90% of lines and branches at every level, in CI. The mutant check passes at every level, the top's in CI.
- Two Murphi models (`make model`) and a reference model; both counterexamples the models found are fixed and have testbench cases.
- The flow from RTL to GDS at every level, by make: synthesis, floorplan, scan, power grid, placement, clock tree with the SRAMs on the register tree, repair at both corners with the SDC read again after the tree, global and detailed routing, fill, GDS, and timing views of each partition for each corner in a session of its own.
- The line bank and the base miss tracker have a GDS and a whole `signoff run`, whose open items are listed in `signoff/pending` with their figures.
- Gate-level simulation of the line bank and the base tracker passes every run. The testbench no longer judges the ports before the first reset has acted, and three assertions wait for that reset.
- The project's own checks (`mk/checks.mk`): a scan shift simulation through every chain, a four-state reset simulation of every level (in CI), flat timing of the whole hierarchy, and target scripts.

Open:
- Timing. The line bank ends at -80.6 ps of setup and -46.2 ps of hold at sign-off, on the write data and addresses of its SRAMs and the lookup outputs, after spreading its logic for routing. The tracker loses about 100 ps at the clock tree, because the tree clocks the gates of its entry payload about 150 ps before the registers that compute their enables; a rebuilt gate subtree did not help, and cloning each gate beside its flops is the next step (`runs/tracker-base-first-gds.rst`).
- Routing. Detailed routing was stopped after two iterations on the line bank and one on the tracker to reach a GDS in the session, so both layouts carry router markers, LVS shorts and nets with partial parasitics, and sign-off's DRC, LVS, parasitics, power and IR items are open.
- The top. Its global routing overflowed because about 3,700 nets cross the middle of the strip, against about 3,900 horizontal tracks in 81 um, and because the placement's repair buffers stood in a row along the partitions' pin edges. The strip is now 124.2 um and the top is placed routability-driven, and global routing then ends with 15,464 units of overflow after ten extra iterations, which detailed routing must clear. The top has no GDS, no whole sign-off run and no flat timing yet (`runs/top-base-strip.rst`).
- Hold at the top. The resizer inserts no hold delay on a net that an input port drives, so the flow now buffers the top's ports. After the tree, hold is then -88.0 ps slow and -83.2 ps fast, on scan inputs of the memory port registers and on group queue addresses (`runs/top-base-strip.rst`).
- The line bank's 473 input ports have no buffer, which sign-off's electrical check asks for; they stay unbuffered because a port buffer costs 20 to 60 ps of a boundary budget.
- The cell counts are far over the plan's estimates; `MISS_ENTRIES` stays at 40 for the throughput goal.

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
