# Quelimane-VDB

Quelimane-VDB is the vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog to GDS in ASAP7 at 1.0 GHz as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_top placed](runs/pictures/vdb_top_base_mended_placed.png)

The base top of the mended RTL as placed on the partitions' tree views (`runs/rtl-mends-handshake-counters.rst`): the four line banks and the tracker in one row, and the top's own cells in the strip above them.

**The design is not signed off.** Commit 8f36c1c mends four RTL defects (the register handshake across a reset of either side, MERGE_COUNT and the prefetch reach, `runs/rtl-mends-handshake-counters.rst`), which touch the tracker and the top but not the line bank. Every level was rebuilt by make on the mended RTL from an empty build folder. The line bank's layout repeated that of commit 1434759 and signs off OPEN with the same figures (`runs/line-bank-closure.rst`). Both revisions of the tracker are routed, to 10 (base) and 13 (prefetch) router markers, and their whole `signoff run --record` ends SIGNOFF OPEN with 24 checks passed and routing, LVS and slack open (`runs/trackers-mended-routed.rst`, `runs/tops-final-views.rst`). Both tops were placed, clocked and taken to global route on the partitions' final views in this round. Their detailed routes did not end within it: the prefetch top's was stopped in its second iteration so that the base top could route alone, and the base top's reached 22,990 markers after two iterations and was stopped in its third (`runs/tops-final-views.rst`). The top's sign-off figures below therefore still come from the layout of commit 9775089 (`runs/top-reshaped.rst`), built from the RTL before the mends. The CI trial of commit 3e1c898 on a clean clone with an empty HOME passed all 15 jobs, the register crossing bench and the top's draw of mutants among them, in 35 min 22 s beside two detailed routes.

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
| Mutants | 26 of 30 and 14 of 20 caught | line bank 29/30 and 20/20; tracker 27/30 and 19/20 in both revisions (bench of e5515e7); top 29/30 and 18/20 (tracker and top on the RTL of 8f36c1c) | `signoff run --only mutants` |
| SLVT share | at most 25% | line bank 12.3%, tracker 10.2% | target scripts |
| Scan chains | at most 500 flops a chain | shift simulation passes through all chains of the line bank (4,665 flops) and tracker (8,025) | `make scan-sim-LEVEL` |

## Status

The RTL was frozen at commit 453b7a0. The mends of commit 8f36c1c are its only change since, each for a test that failed on the frozen RTL.

Closed in this round:
- Both trackers' whole `signoff run --record` on the configuration and pending list of the last round end SIGNOFF OPEN, 24 passed, with routing, LVS and slack open and every other check passing; the figures written to `runs/signoff.csv` came out unchanged (`runs/tops-final-views.rst`).
- The prefetch draw's surviving mutants 4 and 92 (bits 26 and 33 of `reach` stuck at 0 in the prefetch engine's distance) are caught by two new `test=prefetch` cases, a short negative stride and a span of 2^32 bytes. Mutant 102 (a prefetch in slot 0 that never takes a dirty victim), caught by chance in the earlier draw, survived the next and is now caught by a case that makes every prefetched set hold stored lines of a released stream. `signoff run --only lock,design,bench,mutants` on the bench of commit e5515e7: prefetch tracker 27 of 30 and 19 of 20 (survivors 2, 19, 26 and 91).
- Base top placement: its global placement had gone on to overflow 0.094 and doubled its wirelength, which spread its cells over the whole strip (-175.6 ps after placement). The top's global placement now stops at overflow 0.19 (`flow/place_vdb_top.tcl`), and the base top places at +20.4 ps, -31.3 ps after the tree and -129.8 ps at global route with hold met after repair (`runs/tops-final-views.rst`).

Closed in the last round (`runs/trackers-mended-routed.rst`, `runs/rtl-mends-handshake-counters.rst`): the four RTL mends, each with a test that failed before it (the register crossing bench, `test=core_reset`, `test=registers`, `test=prefetch`), the documents brought in line with them, the testbench's network held silent until the 21st `core_clk` edge after a core reset, the line bank rebuilt from an empty build folder, and both trackers routed and taken through their final stage and views.

Measured at the flow's stages on the mended RTL, not signed off:
- Top, base, on the partitions' final views (`runs/tops-final-views.rst`): setup +20.4 ps after placement, -31.3 ps after the tree with hold -10.8 and -4.2 ps, and at global route, repaired, setup -129.8 ps (TNS -3.70 ns) on stage G's `pass_issue.fresh_slot_1` and `fresh_pick` registers, hold +5.7 and +0.9 ps, no overflow.
- Top, prefetch, on the same views with the flow of commit ceab077: setup +21.9 ps after placement, -105.9 ps after the tree, and at global route, repaired, -289.0 ps (TNS -32.6 ns) on the lookup lines into `u_line_bank_0` and `u_line_bank_1` (the prefetch line compare of stage G), hold +6.0 and +5.5 ps, no overflow.
- Detailed routes run three at a time needed about 60 GB and swapped, and each tracker's first iteration took two hours (`runs/mended-rtl-routing.rst`). Two at a time held about 46 GB and ran each iteration about 1.5 times slower than alone (`runs/trackers-mended-routed.rst`).

Open (each also in `signoff/pending`, with the figures of the layouts named there):
- Top: no routed layout or sign-off on the mended RTL yet. The base top's detailed route fell from 60,160 to 22,990 markers in two iterations (about 100 and 137 minutes) and was stopped in its third. The prefetch top's left 63,677 after one and was stopped in its second. Nothing of either was written, and both start again from their saved global routes (`runs/tops-final-views.rst`). The prefetch top's stamps come from the flow of commit ceab077, so the next make places it again with the top's overflow target.
- Tracker, both revisions (`runs/trackers-mended-routed.rst`): setup misses at the A-stage match registers (-70.8 and -84.4 ps), hold misses of 11 to 18 ps on the bank lookup inputs, 9 and 13 router markers with 1 and 6 LVS shorts, and in the prefetch revision output setup -17.4 ps on `bank1_tag_write_valid`. The ECO stage was not run on these routes.
- Line bank: setup -50.5 ps through hold cells on `element_write[1]`'s input net; output setup -29.6 ps on the `lookup_hit` outputs; hold -11.9 ps fast at `tags[0]`; 64 slew pins behind the small hold cells; 5 markers and 3 LVS shorts at the power grid's via stacks under the pins (`runs/line-bank-closure.rst`).
- Tracker: the bank lookup inputs' setup and hold windows add up to less than zero at the slow corner (-28 to -46 ps on 261 paths), so no delay meets both within the present split of the boundary budget between the tracker and the top (`runs/tracker-closure.rst`).
- Top: at global route on the last round's RTL, the writeback places' subtrees came about 80 ps later than the tree's estimate, and setup was led by `u_line_bank_3/lookup_line[7]` and the core reset into `u_line_bank_3` (-94.6 ps, `runs/top-tree-hold.rst`).
- Top, prefetch: setup at global route on the tree views is -217.4 ps on the prefetch line's compare and lookup path, which neither the RTL nor the tree's per-block leads yet allow for.
- Bench: eight mutants survive (line bank 27, tracker 2, 17, 23 and 91, the same four as 2, 19, 26 and 91 of the prefetch draw, top 13, 102 and 105), argued equivalent at the ports or visible only inside the design or in cycle counts that the documents do not bound (`tb/README.rst`). On the bench of e5515e7 the top's draw, run by the CI trial of 3e1c898, keeps 29 of 30 and 18 of 20 with the same survivors; the line bank's keeps 29 of 30 and 20 of 20 (`signoff run --only lock,design,bench,mutants`, survivor 27). The unit bench of stage G (`tests/top/tb_pass_issue.sv`) fails against its stale reference copy, with and without the mends, and stays out of CI.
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

On this machine (15 cores, 47 GB and a 64 GB swap file for the top's LVS) the line bank's rebuild with sixteen routing iterations took 4.5 hours beside the other levels' runs (its route stage 14,328 s on 5 threads, 7,612 s on 4 threads alone), and the tracker's takes about 4 hours alone. The top's eight iterations took 3.2 hours of detailed routing on 5 threads (`runs/top-tree-hold.rst`), about 5 hours in all. The top's sign-off takes about 70 minutes and a partition's about 50. Both trackers on the mended RTL routed side by side on 7 threads each in 5.2 hours (base) and 4.6 hours (prefetch), and each took about 45 minutes of sign-off (`runs/trackers-mended-routed.rst`). The top's detailed iterations on the mended RTL took about 100 minutes each with the two tops side by side, which filled the 47 GB and swapped, and 137 minutes for the base top's second alone (`runs/tops-final-views.rst`). The prefetch top has not been routed and is taken to need the base top's times, so `make signoff` runs for about 24 hours. Build output goes to `build/`, which is never committed.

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
