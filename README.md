# Quelimane-VDB

Quelimane-VDB is the strided-merge vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog towards GDS in ASAP7 at 1.0 GHz, as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_line_bank placed](runs/pictures/vdb_line_bank_base_drivers_placed.png)

The line bank as placed for its latest GDS (`runs/line-bank-driver-buffers.rst`): eight data SRAMs in two columns, the two tag SRAMs at the north end of the channel, and the logic spread over the channel between them.

The machine that held the earlier builds was replaced, so every level of the base revision was rebuilt by make from the committed files on an empty build folder (`runs/rebuild-base.rst`). The partitions were built by the flow of commit 32f8d7c, and the top by the flow of af0bca6, which adds clock gate copies and leaf cuts by span at the top. The partitions' sign-off figures come from whole `signoff run`s at af0bca6 on those layouts: the line bank ends SIGNOFF OPEN with 24 checks passed, the tracker SIGNOFF OPEN with 21. The rebuilt top has a GDS. Its figures come from the flow's own extraction, because no sign-off run of it has been started yet. The simulation figures come from the CI trial of commit 362a372 on a clean clone, which passed every job. The design is not signed off. Open at the line bank: routing and LVS (one short), and slack. Open at the tracker: slack, routing, DRC, LVS and electrical. At the top, the whole sign-off run, the target script, the scan shift simulation and flat timing are still to run on the new layout. Sign-off's LVS of the top needs swap: it ran on the second top with a 64 GB swap file beside the 47 GB of memory, and without swap it was stopped by the kernel (`runs/top-base-third.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 1.0 ns, WNS within about 50 ps | line bank -4.9 ps, with driver buffers at weak gates and repair to 150 ps; miss tracker -23.7 ps base; tracker -38.3 ps prefetch (earlier run); top +20.4 ps base on the partitions' final views | `runs/line-bank-driver-buffers.rst`, `runs/partitions-port-buffers.rst`, `runs/top-base-final-views.rst`, `runs/tracker-prefetch-third-placed.rst` |
| Core clock after the clock tree | 1.0 ns, setup and hold met | line bank setup -31.2 ps, hold -35.2 ps; tracker setup -118.1 ps (clock gate enables), hold -32.9 ps; top setup -77.5 ps, hold -58.5 ps (flow estimate) | `runs/line-bank-driver-buffers.rst`, `runs/partitions-port-buffers.rst`, `runs/top-base-final-views.rst` |
| Core clock, final layout, sign-off | 1.0 ns, setup and hold met | line bank setup -69.2 ps (370 endpoints), hold -36.1 ps fast (24 endpoints); tracker setup -151.9 ps, hold -28.2 ps; top not yet run at sign-off (flow extraction: setup -150.2 ps, hold -98.1 ps fast; the second top read -466.0 ps and -358.4 ps at sign-off) | `signoff run` at af0bca6, `runs/rebuild-base.rst`, `runs/top-base-third.rst` |
| Flat timing of the hierarchy, slow corner | setup and hold met | setup -519.9 ps, hold -241.1 ps (fast corner: -147.3 and -250.2 ps); the partitions' flops clocked 26.8 to 115.1 ps before the top's mean | `make flat-timing`, `runs/top-base-final-views.rst` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput, unit-stride groups that all hit | at least 0.99 groups a cycle | 1.000 | `test=workload` |
| Hit latency without contention | at most 8 cycles | 7 (8 for a group's second pair of lines) | `test=workload`, `test=hits_merges` |
| Testbench | every run passes, at most 12 runs under 40 s | 12 of 12 on both revisions, about 20 s on base | `signoff run --only lock,design,bench`, every level |
| Coverage | 90% of lines and of branches | lines 100% everywhere; branches: line bank 100%, tracker 98.2% base and 99.6% prefetch, top 99.0% base and 99.8% prefetch | `signoff run --only coverage`, every level, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | line bank 27 of 30 and 20 of 20; tracker 26 of 30 and 18 of 20; top 28 of 30 and 17 of 20 | `signoff run --only mutants` at each level; the top's in CI |
| Gate-level simulation | every run passes on the synthesised and final netlists, from random starts and from all ones | pass on the final line bank, base tracker and base top | `signoff run` on each level's final layout |
| Clock-domain crossings | every crossing listed and of its scheme's structure | pass on the final line bank, tracker and top | `signoff run` |
| Line bank utilization at freeze | 53% | 52.6% (58.0% on the final layout, with port, driver, repair and hold buffers) | target script on the final layout |
| Miss tracker utilization at freeze | 49% base, at most 53% prefetch | 49.5% base (56.8% on the final layout); 52.1% prefetch (placed) | target script on the final layout; `runs/tracker-prefetch-third-placed.rst` |
| Channels between partitions | at most 12 um | 8.64 um | target script on the top's final database |
| Top outline | about 2:1 | 590.5 x 330.2 um (1.79:1), with a 124.2 um strip that holds every top cell | `runs/top-base-strip.rst`, `runs/top-base-first-gds.rst` |
| SLVT share | at most 25% of cells | line bank 12.9% (final), miss tracker 10.7% base (final), top 3.5% (final) | target script |
| Scan chains | at most 500 flops | line bank 12 of 388 or 389, miss tracker 24 of 334 or 335, top 100 of up to 403; shift simulation passes through every chain of the final line bank (4,665 flops), tracker (8,025) and top (37,657) | scan stitch reports, `make scan-sim-LEVEL` |
| Cells (estimate) | 19,000 bank, 22,000 tracker, 12,000 top own | 26,471, 61,340 (base, memories mapped first), 30,094 at synthesis | synthesis reports |
| Routing layers | partitions M6, top M7, power M8 and M9 | line bank and tracker routed on M2 to M6, with 1 and 40,955 router markers after eight and one detailed iterations; the top on M2 to M7, with no global overflow and 46,605 router markers after one iteration | `runs/rebuild-base.rst` |
| Static IR drop | 1.5% for each level | line bank passes, miss tracker 0.32% (2.2 mV), with ideal supplies at each partition's M6 pins; top 2.78% (19.5 mV, inside `u_line_bank_1`) on the second top, fed at its M9 pin shapes; not yet measured on the rebuilt top with denser M8 and M9 | `signoff run` at af0bca6, `runs/top-base-third.rst` |

## Status

The RTL of both revisions is frozen at commit 453b7a0. A later change to `rtl/` needs a reason from a report, a review or a failing test, stated in its commit. The one change since, a reset guard on three assertions after gate-level runs from random starts, changes no logic (Revisions and parameters in `doc/specification.rst`).

Closed:
- The specification, the interface, the constraints and the design review table, with every finding of the plan's review and of the second review covered by a named run or flow result.
- The RTL of all three levels in both revisions, at full size with 40 miss entries, and the self-checking testbench, which passes all twelve runs on both revisions at every level. Coverage is over 90% of lines and branches at every level, in CI. The mutant check passes at every level, the top's in CI.
- Two Murphi models (`make model`) and a reference model; both counterexamples the models found are fixed and have testbench cases.
- The flow from RTL to GDS at every level, by make: synthesis, floorplan, scan, power grid, placement, clock tree with the SRAMs on the register tree and the partitions on branches of their own, repair at both corners with the SDC read again after the tree, global and detailed routing, fill, GDS, and timing views of each partition for each corner in a session of its own.
- Every level has a GDS, rebuilt from the committed files (`runs/rebuild-base.rst`). The line bank and the tracker have a whole `signoff run` on these layouts, SIGNOFF OPEN at both, and their target scripts and scan shift simulations pass. The rebuilt top has no sign-off run yet. An earlier top, now gone with the old machine, had every check but DRC and LVS, flat timing, its target script and a scan shift simulation through all 100 chains (`runs/top-base-final-views.rst`). Every open item is listed in `signoff/pending`.
- The line bank's sign-off passes DRC (on the windows the deck drew), parasitics, power, IR, gate-level simulation and clocks, and its slew items; the tracker's passes parasitics, power and clocks; the top's passes parasitics, power and gate-level simulation. The parasitics item had failed on every level because OpenSTA read the extracted internal nodes of nets named after output ports as pins; the final stage renames those nets (`runs/partitions-port-buffers.rst`).
- Placement buffers every port, and the scan stitch now buffers the `scan_in` and `scan_out` ports, which placement had left alone (commits 5c89fc2 and a67a8c9; on the tracker's placement every one of its 48 scan ports then has a buffer). The layouts of this README were stitched before.
- The partitions' clocks at the top come from branches of their own, balanced against the top's registers: on placement parasitics each partition's flops are within 49 ps of the top's mean (`runs/top-base-final-views.rst`).
- The tracker's RTL proof passes on its layout rebuilt with memories mapped first (`runs/tracker-base-rebuilt.rst`), and the top's structure check passes, with each of its 36 unread input bits traced to the interface and listed.
- Gate-level simulation of the line bank, the base tracker and the base top passes every run on their latest layouts. The testbench no longer judges the ports before the first reset has acted, and three assertions wait for that reset.
- The project's own checks (`mk/checks.mk`): a scan shift simulation through every chain, a four-state reset simulation of every level (in CI), flat timing of the whole hierarchy, and target scripts.

Open:
- Timing. On the rebuilt layouts the line bank ends at -69.2 ps of setup at sign-off (370 endpoints, the element inputs' paths to the far SRAM column's write data) and at -36.1 ps of hold at the fast corner (24 endpoints, the tag SRAMs' enable and address from the lookup inputs). The tracker ends at -151.9 ps, on the enables of its tag clock gates, and at -28.2 ps of hold on its lookup inputs (`runs/rebuild-base.rst`). Copies of those gates beside their registers made the tracker worse (`runs/tracker-gate-copies-trial.rst`). The tag registers' outputs have 591 ps to spare, so the next step is a later clock for those gates, once the 13 chains that end on tag registers end elsewhere.
- Routing. The line bank's eight detailed iterations leave one router marker, a short between VDD and a signal on M3, which is also its one LVS short. The tracker's single iteration leaves 40,955 markers (49,376 in sign-off's list) and 2,475 LVS shorts, so its DRC and LVS items stay open. The ECO stage (`make eco-LEVEL`) made the line bank's setup worse once its changed nets were routed again, so it stays out of the default flow (`runs/line-bank-eco-trial.rst`).
- The top (`runs/rebuild-base.rst`, `runs/top-base-third.rst`). The global route now ends with no overflow: M8 and M9 straps every 10.8 um, and 5% of M4 to M7 held back. At the tree, each clock gate whose registers spread over 150 um gets copies, which took hold at global route from -185/-210 ps to -73.5/-117.4 ps. The rebuilt top's single detailed iteration leaves 46,605 router markers. The final stage's extraction reads setup -150.2 ps and hold -67.5 ps slow and -98.1 ps fast; there is no hold repair after global route at the top. Its whole sign-off run, with DRC and with LVS (which needs swap), target script, scan shift simulation and flat timing are still to run on this layout. On the second top, sign-off read setup -466.0 ps, hold -358.4 ps, IR 2.78%, and LVS 2,201 shorts.
- The prefetch revision is placed at the top on the strip floorplan, 81.6 ps short on the prefetch loop into the far line bank; its tracker has a clock tree and neither is routed (`runs/top-prefetch-strip.rst`).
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
