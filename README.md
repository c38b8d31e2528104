# Quelimane-VDB

Quelimane-VDB is the strided-merge vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog towards GDS in ASAP7 at 1.0 GHz, as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_line_bank placed](runs/pictures/vdb_line_bank_base_drivers_placed.png)

The line bank as placed for its latest GDS (`runs/line-bank-driver-buffers.rst`): eight data SRAMs in two columns, the two tag SRAMs at the north end of the channel, and the logic spread over the channel between them.

The machine was replaced twice, so every level of the base revision was rebuilt by make from the committed files on an empty build folder, the second time at commit 0726d3b, whose flow is that of af0bca6; every stage figure repeated to the last digit (`runs/rebuild-base.rst`, `runs/top-base-signoff.rst`). Every level now has a whole `signoff run` with `--record` at 0726d3b on these layouts, and the figures below come from those runs unless a row says otherwise: the line bank ends SIGNOFF OPEN with 24 checks passed, the tracker SIGNOFF OPEN with 21, and the top SIGNOFF OPEN with 21, its first whole run with a verdict (DRC and LVS included). The top's target script, scan shift simulation and flat timing ran on the same layouts. The simulation figures come from the CI trial of commit 4710b4a on a clean clone with an empty HOME, which passed all 14 jobs in 17 min 12 s. The design is not signed off. Open at the line bank: routing and LVS (one short), and slack. Open at the tracker: slack, routing, DRC, LVS and electrical. Open at the top: slack, routing, DRC, LVS, IR, clocks, electrical, and levels (the partitions are open). Sign-off's LVS of the top needs swap on this 47 GB machine (`runs/top-base-third.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, placed | 1.0 ns, WNS within about 50 ps | line bank -4.9 ps, with driver buffers at weak gates and repair to 150 ps; miss tracker -23.7 ps base; tracker -38.3 ps prefetch (earlier run); top +20.4 ps base on the partitions' final views | `runs/line-bank-driver-buffers.rst`, `runs/partitions-port-buffers.rst`, `runs/top-base-final-views.rst`, `runs/tracker-prefetch-third-placed.rst` |
| Core clock after the clock tree | 1.0 ns, setup and hold met | line bank setup -24.8 ps, hold -35.2 ps; tracker setup -118.1 ps (clock gate enables), hold -32.9 ps; top setup -75.4 ps, hold -71.2 ps (flow estimate) | `runs/top-base-signoff.rst` |
| Core clock, final layout, sign-off | 1.0 ns, setup and hold met | line bank setup -69.2 ps (370 endpoints), hold -36.1 ps fast (24 endpoints); tracker setup -151.9 ps, hold -28.2 ps; top setup -204.0 ps (scan inputs into `u_line_bank_3`; -150.2 ps in the flow's extraction, which leaves `scan_en` free), output setup -399.7 ps, hold -98.1 ps fast (2,398 endpoints) | `signoff run` at 0726d3b, `runs/top-base-signoff.rst` |
| Flat timing of the hierarchy, slow corner | setup and hold met | setup -224.4 ps (`u_line_bank_3`'s inputs), hold -105.8 ps (fast corner: setup +56.1 ps, hold -99.2 ps on `u_line_bank_1`'s outputs); on the routes' parasitics the partitions' flops are clocked 7.4 to 82.5 ps before the top's mean | `make flat-timing` on sign-off's extractions, `runs/top-base-signoff.rst` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput, unit-stride groups that all hit | at least 0.99 groups a cycle | 1.000 | `test=workload` |
| Hit latency without contention | at most 8 cycles | 7 (8 for a group's second pair of lines) | `test=workload`, `test=hits_merges` |
| Testbench | every run passes, at most 12 runs under 40 s | 12 of 12 on both revisions, about 20 s on base | `signoff run --only lock,design,bench`, every level |
| Coverage | 90% of lines and of branches | lines 100% everywhere; branches: line bank 100%, tracker 98.2% base and 99.6% prefetch, top 99.0% base and 99.8% prefetch | `signoff run --only coverage`, every level, in CI |
| Mutants | 26 of 30 and 14 of 20 caught | line bank 27 of 30 and 20 of 20; tracker 26 of 30 and 18 of 20; top 28 of 30 and 17 of 20 | `signoff run` at each level, the top's also in CI; fourteen survivors still need bench cases (`runs/top-base-signoff.rst`) |
| Gate-level simulation | every run passes on the synthesised and final netlists, from random starts and from all ones | pass on the final line bank, base tracker and base top | `signoff run` on each level's final layout |
| Clock-domain crossings | every crossing listed and of its scheme's structure | pass on the final line bank, tracker and top | `signoff run` |
| Line bank utilization at freeze | 53% | 52.6% (58.0% on the final layout, with port, driver, repair and hold buffers) | target script on the final layout |
| Miss tracker utilization at freeze | 49% base, at most 53% prefetch | 49.5% base (56.8% on the final layout); 52.1% prefetch (placed) | target script on the final layout; `runs/tracker-prefetch-third-placed.rst` |
| Channels between partitions | at most 12 um | 8.64 um | target script on the top's final database |
| Top outline | about 2:1 | 590.5 x 330.2 um (1.79:1), with a 124.2 um strip that holds every top cell | `runs/top-base-strip.rst`, `runs/top-base-first-gds.rst` |
| SLVT share | at most 25% of cells | line bank 12.5%, miss tracker 10.6% base, top 5.6% (final layouts) | target script, `runs/top-base-signoff.rst` |
| Scan chains | at most 500 flops | line bank 12 of 388 or 389, miss tracker 24 of 334 or 335, top 100 of up to 403; shift simulation passes through every chain of the final line bank (4,665 flops), tracker (8,025) and top (37,657) | scan stitch reports, `make scan-sim-LEVEL` |
| Cells (estimate) | 19,000 bank, 22,000 tracker, 12,000 top own | 26,471, 61,340 (base, memories mapped first), 30,094 at synthesis | synthesis reports |
| Routing layers | partitions M6, top M7, power M8 and M9 | line bank and tracker routed on M2 to M6, with 1 and 40,955 router markers after eight and one detailed iterations; the top on M2 to M7, with no global overflow and 46,605 router markers after one iteration (63,953 in sign-off's list) | `runs/top-base-signoff.rst` |
| Static IR drop | 1.5% for each level | line bank passes, miss tracker 0.32% (2.2 mV), with ideal supplies at each partition's M6 pins; top 2.06% on VDD and 1.99% on VSS (14.4 mV, inside `u_line_bank_1`), fed at its M9 pin shapes | `signoff run` at 0726d3b |

## Status

The RTL of both revisions is frozen at commit 453b7a0. A later change to `rtl/` needs a reason from a report, a review or a failing test, stated in its commit. The one change since, a reset guard on three assertions after gate-level runs from random starts, changes no logic (Revisions and parameters in `doc/specification.rst`).

Closed:
- The specification, the interface, the constraints and the design review table, with every finding of the plan's review and of the second review covered by a named run or flow result.
- The RTL of all three levels in both revisions, at full size with 40 miss entries, and the self-checking testbench, which passes all twelve runs on both revisions at every level. Coverage is over 90% of lines and branches at every level, in CI. The mutant check passes at every level, the top's in CI.
- Two Murphi models (`make model`) and a reference model; both counterexamples the models found are fixed and have testbench cases.
- The flow from RTL to GDS at every level, by make: synthesis, floorplan, scan, power grid, placement, clock tree with the SRAMs on the register tree and the partitions on branches of their own, repair at both corners with the SDC read again after the tree, global and detailed routing, fill, GDS, and timing views of each partition for each corner in a session of its own.
- Every level of the base revision has a GDS and a whole `signoff run` at 0726d3b, rebuilt from the committed files (`runs/rebuild-base.rst`, `runs/top-base-signoff.rst`): SIGNOFF OPEN at all three, with 24, 21 and 21 checks passed and every open item listed in `signoff/pending`. The top's run is its first with a verdict, DRC and LVS included. Target scripts and scan shift simulations pass at every level (the top's through all 100 chains and 37,657 flops), and flat timing of the hierarchy ran on sign-off's extractions.
- The line bank's sign-off passes DRC (on the windows the deck drew), parasitics, power, IR, gate-level simulation and clocks, and its slew items; the tracker's passes parasitics, power and clocks; the top's passes parasitics, power, gate-level simulation, structure, crossings, the RTL proof, equivalence, macros, corners and the constraint checks. The parasitics item had failed on every level because OpenSTA read the extracted internal nodes of nets named after output ports as pins; the final stage renames those nets (`runs/partitions-port-buffers.rst`).
- Placement buffers every port, and the scan stitch now buffers the `scan_in` and `scan_out` ports, which placement had left alone (commits 5c89fc2 and a67a8c9; on the tracker's placement every one of its 48 scan ports then has a buffer). The layouts of this README were stitched before.
- The partitions' clocks at the top come from branches of their own, balanced against the top's registers: on placement parasitics each partition's flops are within 38.9 ps of the top's mean (`runs/top-base-signoff.rst`). On the routes' parasitics they are 7.4 to 82.5 ps early (flat timing).
- The tracker's RTL proof passes on its layout rebuilt with memories mapped first (`runs/tracker-base-rebuilt.rst`), and the top's structure check passes, with each of its 36 unread input bits traced to the interface and listed.
- Gate-level simulation of the line bank, the base tracker and the base top passes every run on their latest layouts. The testbench no longer judges the ports before the first reset has acted, and three assertions wait for that reset.
- The project's own checks (`mk/checks.mk`): a scan shift simulation through every chain, a four-state reset simulation of every level (in CI), flat timing of the whole hierarchy, and target scripts.

Open:
- Timing. On the rebuilt layouts the line bank ends at -69.2 ps of setup at sign-off (370 endpoints, the element inputs' paths to the far SRAM column's write data) and at -36.1 ps of hold at the fast corner (24 endpoints, the tag SRAMs' enable and address from the lookup inputs). The tracker ends at -151.9 ps, on the enables of its tag clock gates, and at -28.2 ps of hold on its lookup inputs (`runs/rebuild-base.rst`). Copies of those gates beside their registers made the tracker worse (`runs/tracker-gate-copies-trial.rst`). The tag registers' outputs have 591 ps to spare, so the next step is a later clock for those gates, once the 13 chains that end on tag registers end elsewhere.
- Routing. The line bank's eight detailed iterations leave one router marker, a short between VDD and a signal on M3, which is also its one LVS short. The tracker's single iteration leaves 40,955 markers (49,376 in sign-off's list) and 2,475 LVS shorts, so its DRC and LVS items stay open. The ECO stage (`make eco-LEVEL`) made the line bank's setup worse once its changed nets were routed again, so it stays out of the default flow (`runs/line-bank-eco-trial.rst`). A trial of eight detailed iterations on the tracker was stopped in its second iteration, still at 40,777 violations, to free memory for the top's LVS (`runs/top-base-signoff.rst`).
- Bench. The mutant check passes at every level, but fourteen mutants survive (three at the line bank, six at the tracker, five at the top, listed in `runs/top-base-signoff.rst`), and each still needs a case that catches it.
- The top (`runs/top-base-signoff.rst`). The global route ends with no overflow: M8 and M9 straps every 10.8 um, and 5% of M4 to M7 held back. At the tree, each clock gate whose registers spread over 150 um gets copies, and long leaves are cut by span: against the second top, clock slew misses fell from 967 pins to 43, the worst hold from -358 ps to -98 ps and the worst setup from -466 ps to -204 ps at sign-off. Open: setup -204.0 ps on the scan inputs into `u_line_bank_3` in func mode and output setup -399.7 ps on its scan outputs; hold -98.1 ps at the fast corner on 2,398 endpoints, with no hold repair after global route at the top; the single detailed iteration leaves 46,605 router markers (63,953 in sign-off's list), 11,351 DRC markers on the windows drawn and 2,043 LVS shorts; IR 2.06%, inside the line banks; port skew 80.3 ps and clock slew 231.7 ps on 43 pins; 1,505 pins over the slew limit.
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
