# Quelimane-VDB

Quelimane-VDB is the vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog to GDS in ASAP7 at 1.0 GHz as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_top placed](runs/pictures/vdb_top_base_mended_placed.png)

The base top of the mended RTL as placed on the partitions' tree views (`runs/rtl-mends-handshake-counters.rst`): the four line banks and the tracker in one row, and the top's own cells in the strip above them.

**The design is not signed off.** Commit 8f36c1c mends four RTL defects (the register handshake across a reset of either side, MERGE_COUNT and the prefetch reach, `runs/rtl-mends-handshake-counters.rst`), which touch the tracker and the top but not the line bank. The build folder was empty at the start of this round, and every level was rebuilt by make from the committed files. The line bank's layout of this round repeated that of commit 1434759 iteration by iteration, and its `signoff run --record` gives the same figures (`runs/line-bank-closure.rst`, `runs/rtl-mends-handshake-counters.rst`). Both revisions of the tracker have since been routed on the mended RTL, to 10 (base) and 13 (prefetch) router markers, and taken through the final stage, their timing views and a whole `signoff run --record` (`runs/trackers-mended-routed.rst`, the tracker figures below). The top was not routed on the mended RTL, so its sign-off figures below still come from the layout of commit 9775089 (`runs/top-reshaped.rst`), built from the RTL before the mends. The prefetch top was built to global route on the partitions' tree views (`runs/mended-rtl-routing.rst`). The CI trial of commit af8d007 on a clean clone with an empty HOME passed all 15 jobs, the register crossing bench among them, in 27 min 3 s (the trial of 1fb0a7a took 19 min 10 s for 14 jobs).

| Target | Specification | Measured (base) | Run |
|---|---|---|---|
| Core clock, slow corner, sign-off | 1.0 ns, setup and hold met | line bank setup -50.5 ps, hold met at slow and typical, -11.9 ps fast; tracker base setup -70.8 ps, hold -13.8 ps slow and -17.7 ps fast; tracker prefetch setup -84.4 ps, output setup -17.4 ps, hold -12.1 ps slow and -14.5 ps fast | `signoff run`, `runs/line-bank-closure.rst`, `runs/trackers-mended-routed.rst` |
| Core clock, top, sign-off | 1.0 ns, setup and hold met | setup -238.7 ps (1,876 endpoints), hold -123.3 ps slow and -115.8 ps fast (1,786 endpoints); output setup met at every corner | `signoff run`, `runs/top-reshaped.rst` |
| Top outline | about 2:1 | 620.78 x 318.87 um, 1.95:1, 197,950 um2 (at most 205,000) | target script, `runs/top-reshaped.rst` |
| Line bank outline | 19,200 to 19,500 um2, 53% at freeze | 104.98 x 183.87 um, 19,302 um2, 52.9% | `signoff run`, `make targets-vdb_line_bank` |
| Tracker outline | 15,550 to 15,700 um2, 49% base, at most 53% prefetch | 124.96 x 125.01 um, 15,621 um2, 49.5% base; 52.1% prefetch (placed at 453b7a0) | `signoff run`, target script |
| Routing | no router marker | line bank 5 after sixteen iterations; tracker 10 (base) and 13 (prefetch) after eight (9 and 13 in sign-off's list); top 35,996 after two (35,412 in sign-off's list) | route summaries, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | line bank DRC passes, 3 LVS shorts; tracker DRC passes, 1 LVS short (base) and 6 (prefetch); top 5,736 DRC markers, 1,302 LVS shorts | `signoff run` |
| Static IR drop | partitions 1.5% alone, top 3% in all | line bank 0.76%, tracker 0.39% (base) and 0.30% (prefetch); top 2.21% on VDD (15.5 mV, inside `u_line_bank_0`) and 2.08% on VSS | `signoff run` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput / hit latency | 0.99 groups a cycle / at most 8 cycles | 1.000 / 7 | `test=workload` |
| Testbench | every run passes, 12 runs under 40 s | 12 of 12 at both revisions, 16 to 20 s on this machine while layouts ran; the register crossing bench passes | `make bench`, `make -C tests/top handshake`, CI |
| Coverage | 90% of lines and branches | top 100% and 99.0%; tracker 100% and 98.2% (base), 100% and 99.6% (prefetch) (RTL of 8f36c1c) | `signoff run --only coverage`, CI |
| Mutants | 26 of 30 and 14 of 20 caught | line bank 29/30 and 20/20; tracker 27/30 and 19/20 (base), 26/30 and 18/20 (prefetch); top 29/30 and 18/20 (tracker and top on the RTL of 8f36c1c) | `signoff run --only mutants` |
| SLVT share | at most 25% | line bank 12.3%, tracker 10.2% | target scripts |
| Scan chains | at most 500 flops a chain | shift simulation passes through all chains of the line bank (4,665 flops) and tracker (8,025) | `make scan-sim-LEVEL` |

## Status

The RTL was frozen at commit 453b7a0. The mends of commit 8f36c1c are its only change since, each for a test that failed on the frozen RTL.

Closed in this round:
- Both trackers on the mended RTL, routed side by side on 7 threads each from their saved global routes, in 18,793 s (base) and 16,613 s (prefetch), to 10 and 13 router markers, with no antenna violation or unrouted net. Final stage, the three timing views (one corner a session) and a whole `signoff run --record` of each (`runs/trackers-mended-routed.rst`): base setup -70.8 ps slow and -15.3 ps typical, hold -13.8 / -14.5 / -17.7 ps; prefetch setup -84.4 / -20.0 / -0.9 ps, output setup -17.4 ps, hold -12.1 / -11.3 / -14.5 ps. Slew, capacitance, clock slew, port skew, IR (0.39% and 0.30%), DRC on the kit's deck, power, bench, coverage, mutants, gate-level simulation, equivalence and the RTL proof pass in both.
- Those runs ended SIGNOFF FAIL only on the configuration and the pending list: the electrical and clocks rows had nothing left to fail under and were removed, and the base revision's allowances for unread and constant prefetch ports now sit in `signoff/vdb_miss_tracker_base.toml`, included for the base revision only. `signoff run --only lock,structure,electrical,clocks` passes in both revisions after the change. No whole run was made after it, so neither tracker has a recorded SIGNOFF OPEN yet.
- Register handshake across a fabric reset: a reset of one or two fabric cycles cut a request that the core side then answered late, and that answer completed the next transfer, so reads returned the previous access's data with OKAY. The acknowledge now reads busy during a fabric reset and for eight fabric cycles after it. The register crossing bench (`tests/top/tb_handshake.sv`, new in CI) puts 0 to 150 ps on the crossing wires: on the frozen RTL 52 to 156 of 1,800 cases each gave a wrong answer, on the mended RTL none.
- Register handshake across a core reset: a write launched on the fabric side's stale copy of the core's enable was performed and then answered ERROR. The core side now acknowledges a request seen during its reset as refused and never performs it, and the fabric side answers from that acknowledge alone. `test=core_reset` sweeps the reset over 400 writes: 60 were answered ERROR with effect on the frozen RTL, none on the mended RTL.
- MERGE_COUNT now counts the element that allocates a line and the later elements on it, so HIT_COUNT plus MERGE_COUNT equals the elements served (`test=registers`: 1 and then 5 for the report's groups, where the frozen RTL gave 0 and 0).
- Prefetch reach: the pass now takes the remaining length after its own group's elements, so four elements that use up a length of four fetch their own line alone (`test=prefetch`; the frozen RTL fetched four lines more).
- Documents: the interface's prefetch start, reach, address wrap and enable, the fill credit, the network's reset limit (no fill or credit before the 21st `core_clk` edge after `core_rst_n` rises) and the unlisted bits of registers; the model notes' prefetch retry and `lane_req_ready` rules; the specification's handshake. The reference model now measures the prefetch reach from the missing line's base address, as the design does.
- Bench, coverage and mutants on the mended RTL: 12 of 12 runs at both revisions, top coverage 100% of lines and 99.0% of branches, mutants 29 of 30 and 18 of 20 at the top and 27 of 30 and 19 of 20 at the tracker, with the same survivors as before: at the top the read slot's clock gate, the subordinate's held address and the head fill's sent flag (numbers 13, 102 and 105), at the tracker 2, 17, 23 and 91 (`signoff run --only lock,design,bench,coverage,mutants` of each level).
- The testbench's network now sends no fill or credit before the 21st `core_clk` edge after `core_rst_n` rises, as the interface allows, and a port check fails it if it does (commit 363287c). `test=core_reset` places a stray fill at that edge after each reset. Both revisions pass 12 of 12 runs, and the top's `signoff run --only lock,design,bench,coverage,mutants` passes its 5 items with the same three surviving mutants.
- A clean rebuild: the line bank was built by make from an empty build folder on the committed files and came out identical to its layout of commit 1434759, with 5 markers after sixteen iterations and sign-off at SIGNOFF OPEN with 24 passed (setup -50.5 ps, output setup -29.6 ps, hold -11.9 ps fast, 64 slew pins, 3 LVS shorts).

Measured at the flow's stages on the mended RTL, not signed off:
- Top, base, on the line bank's and the tracker's tree views (`ABSTRACT_SOURCE=cts`): 30,314 cells after synthesis, setup +20.7 ps after placement, and after the tree setup -44.1 ps (TNS -0.44 ns) with hold +6.0 ps at both corners after the hold split. At global route, repaired, setup -133.1 ps (TNS -2.29 ns) and hold +6.1 and +6.0 ps, led by `u_line_bank_0/victim_valid` into the writeback places' clock gate enables across the strip (`runs/rtl-mends-handshake-counters.rst`). The tree views carry placement parasitics, so these figures are not those of a top on the final views.
- Top, prefetch, on the tree views (`runs/mended-rtl-routing.rst`): 33,125 cells after synthesis, setup -6.1 ps after placement, -139.3 ps after the tree, and at global route, repaired, -217.4 ps (TNS -45.0 ns) with hold +0.8 ps slow and -6.6 ps fast and no overflow. It is led by the tracker's `prefetch_line` through stage G's compare of the prefetch line with the pass's lines, which decides the slot-1 lookup line, and across the strip to `u_line_bank_0`.
- Detailed routes run three at a time needed about 60 GB and swapped, and each tracker's first iteration took two hours (`runs/mended-rtl-routing.rst`). Two at a time held about 46 GB and ran each iteration about 1.5 times slower than alone (`runs/trackers-mended-routed.rst`).

Open (each also in `signoff/pending`, with the figures of the layouts named there):
- Top: not routed on the mended RTL, so it has no layout or sign-off of this RTL. Both tops were started again on the partitions' final views at the end of this round. After placement the prefetch top stands at +21.9 ps, but the base top at -175.6 ps, with its cells spread over the whole strip, for a cause not yet traced (`runs/trackers-mended-routed.rst`). From the placement, the top needs about an hour to global route and 3 to 5 hours of detailed routing.
- Tracker, both revisions (`runs/trackers-mended-routed.rst`): setup misses at the A-stage match registers (-70.8 and -84.4 ps), hold misses of 11 to 18 ps on the bank lookup inputs, 9 and 13 router markers with 1 and 6 LVS shorts, and in the prefetch revision output setup -17.4 ps on `bank1_tag_write_valid`. The ECO stage was not run on these routes.
- Line bank: setup -50.5 ps through hold cells on `element_write[1]`'s input net; output setup -29.6 ps on the `lookup_hit` outputs; hold -11.9 ps fast at `tags[0]`; 64 slew pins behind the small hold cells; 5 markers and 3 LVS shorts at the power grid's via stacks under the pins (`runs/line-bank-closure.rst`).
- Tracker: the bank lookup inputs' setup and hold windows add up to less than zero at the slow corner (-28 to -46 ps on 261 paths), so no delay meets both within the present split of the boundary budget between the tracker and the top (`runs/tracker-closure.rst`).
- Top: at global route on the last round's RTL, the writeback places' subtrees came about 80 ps later than the tree's estimate, and setup was led by `u_line_bank_3/lookup_line[7]` and the core reset into `u_line_bank_3` (-94.6 ps, `runs/top-tree-hold.rst`).
- Top, prefetch: setup at global route on the tree views is -217.4 ps on the prefetch line's compare and lookup path, which neither the RTL nor the tree's per-block leads yet allow for.
- Bench: eight mutants survive (line bank 27, tracker 2, 17, 23 and 91, top 13, 102 and 105), argued equivalent at the ports or visible only inside the design or in cycle counts that the documents do not bound (`tb/README.rst`). The prefetch tracker's draw leaves two more, bits 26 and 33 of `reach` stuck at 0 in the prefetch engine's distance (its survivors 4 and 92), which are listed but not yet argued or tested. The unit bench of stage G (`tests/top/tb_pass_issue.sv`) fails against its stale reference copy, with and without the mends, and stays out of CI.
- The ECO stage (`flow/eco.tcl`, `make eco-LEVEL`) is no part of these layouts; it was last run at commit 41652b0 (`runs/line-bank-eco-trial.rst`).
- The prefetch top through routing, and release 1.0.

## Building

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench REVISION=base` | The testbench's twelve runs |
| `make -C tests/top handshake` | The register crossing bench, with delays on the crossing wires |
| `make final-vdb_line_bank`, `final-vdb_miss_tracker`, `final-vdb_top` | A level to GDS (with `REVISION=prefetch` for the tracker and top); `make abstract-LEVEL` writes a partition's views |
| `make scan-sim-LEVEL`, `xprop-LEVEL`, `targets-LEVEL`, `flat-timing`, `marker-map-LEVEL`, `compare-revisions` | The project's own checks (`mk/checks.mk`) |
| `make handoff-LEVEL` | The hand-off views of a level (`doc/integration.rst`) |
| `signoff run signoff/LEVEL.toml -D revision=base` | Sign-off of a level |
| `make signoff` | Both revisions from an empty build folder: every level to GDS with its views, `signoff run --record` of each level, the own checks and the hand-off views, one run at a time (`NUM_THREADS=8` and `signoff -j 8` unless `NUM_THREADS` or `SIGNOFF_JOBS` is set). It fails when any step fails, after running the rest, and lists the failed steps at the end. It takes about a day. |
| `.ci/run` | The CI run |

On this machine (15 cores, 47 GB and a 64 GB swap file for the top's LVS) the line bank's rebuild with sixteen routing iterations took 4.5 hours beside the other levels' runs (its route stage 14,328 s on 5 threads, 7,612 s on 4 threads alone), and the tracker's takes about 4 hours alone. The top's eight iterations took 3.2 hours of detailed routing on 5 threads (`runs/top-tree-hold.rst`), about 5 hours in all. The top's sign-off takes about 70 minutes and a partition's about 50. Both trackers on the mended RTL routed side by side on 7 threads each in 5.2 hours (base) and 4.6 hours (prefetch), and each took about 45 minutes of sign-off (`runs/trackers-mended-routed.rst`). The prefetch top has not been routed and is taken to need the base top's times, so `make signoff` runs for about 24 hours. Build output goes to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vdb_config_base.sv` and `vdb_config_prefetch.sv` select the revision |
| `tb/` | The self-checking testbench of `vdb_top` and its test plan |
| `model/` | Murphi models of the port messages and the lookup pipeline, and the reference model |
| `constraints/` | One SDC per level, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the project's checks and the hand-off scripts |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | The design files that sign-off reads, and their generator |
| `doc/` | Specification, interface, constraints, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
