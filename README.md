# Quelimane-VDB

Quelimane-VDB is the vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog to GDS in ASAP7 at 1.0 GHz as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_top placed](runs/pictures/vdb_top_base_reshaped_placed.png)

The base top as placed at the reshaped outline (`runs/top-reshaped.rst`): the four line banks and the tracker in one row, and the top's own cells in the strip above them.

**The design is not signed off.** The CI trial of commit 18eeb9e on a clean clone with an empty HOME passed all 14 jobs in 31 min 8 s. Every level of the base revision has a GDS at the reshaped outline. The figures below come from the layouts built by the flow of commit 9775089 on this machine's build folder (the line bank and tracker by `make final-LEVEL`, the top routed on the tracker's tree views and finished on its final views, `runs/top-reshaped.rst`) and from `signoff run --record` on them. Later commits changed only the constraints' scan cuts at a synthesized netlist and the top's `scan_in` handling in func mode, so a clean `make` rebuilds every level from the start. The prefetch revision has not been routed.

| Target | Specification | Measured (base) | Run |
|---|---|---|---|
| Core clock, slow corner, sign-off | 1.0 ns, setup and hold met | line bank setup -72.7 ps, hold -51.0 ps fast; tracker setup -168.3 ps, hold -37.1 ps slow | `signoff run`, `runs/outline-reshape.rst`, `runs/tracker-routability.rst` |
| Core clock, top, sign-off | 1.0 ns, setup and hold met | setup -238.7 ps (1,876 endpoints), hold -123.3 ps slow and -115.8 ps fast (1,786 endpoints); output setup met at every corner | `signoff run`, `runs/top-reshaped.rst` |
| Top outline | about 2:1 | 620.78 x 318.87 um, 1.95:1, 197,950 um2 (at most 205,000) | target script, `runs/top-reshaped.rst` |
| Line bank outline | 19,200 to 19,500 um2, 53% at freeze | 104.98 x 183.87 um, 19,302 um2, 52.9% | `signoff run`, `make targets-vdb_line_bank` |
| Tracker outline | 15,550 to 15,700 um2, 49% base, at most 53% prefetch | 124.96 x 125.01 um, 15,621 um2, 49.5% base; 52.1% prefetch (placed at 453b7a0) | `signoff run`, target script |
| Routing | no router marker | line bank 7 and tracker 24 after eight iterations; top 35,996 after two (35,412 in sign-off's list) | route summaries, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | line bank DRC passes, 1 LVS short; tracker DRC passes, 7 LVS shorts; top 5,736 DRC markers, 1,302 LVS shorts | `signoff run` |
| Static IR drop | partitions 1.5% alone, top 3% in all | line bank 0.55%, tracker 0.26%; top 2.21% on VDD (15.5 mV, inside `u_line_bank_0`) and 2.08% on VSS | `signoff run` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput / hit latency | 0.99 groups a cycle / at most 8 cycles | 1.000 / 7 | `test=workload` |
| Testbench | every run passes, 12 runs under 40 s | 12 of 12 at both revisions, about 11 s | `make bench`, CI |
| Coverage | 90% of lines and branches | top 100% and 99.0% | `signoff run --only coverage`, CI |
| Mutants | 26 of 30 and 14 of 20 caught | line bank 29/30 and 20/20; tracker 27/30 and 19/20; top 29/30 and 18/20 | `signoff run --only mutants` |
| SLVT share | at most 25% | line bank 12.8%, tracker 10.2% | target scripts |
| Scan chains | at most 500 flops a chain | shift simulation passes through all chains of the line bank (4,665 flops) and tracker (8,025) | `make scan-sim-LEVEL` |

## Status

The RTL is frozen at commit 453b7a0; a later change to `rtl/` needs a reason from a report, a review or a failing test.

Closed in this round:
- The outline: the line bank reshaped to a 102.82 x 181.71 um core, derived from 53% at freeze, and channels of 10.8 um, which bring the top from 1.79:1 to 1.95:1 (`runs/outline-reshape.rst`). The target script reports each die's ratio and fails a top outside 1.9:1 to 2.1:1.
- Scan ports constrained by mode: func mode cuts or holds them by the case analysis on `scan_en`, and each top scan port is timed against its own chain's clock. On the 0726d3b top this removed the -204.0 ps and -399.7 ps scan misses (`runs/top-scan-constraints.rst`).
- Tracker routing: placed at 0.60 with routability-driven placement, it routes to 24 markers in eight iterations, where one iteration left 40,955, and its DRC passes (`runs/tracker-routability.rst`).
- The top's tree balances the partitions' mean flop latency, written beside each timing view.
- Own checks added: the revision comparison (`make compare-revisions`, shown failing on a moved pin and a changed shape by `tests/compare/run.sh`), the marker map (`make marker-map-LEVEL`), and the hand-off views (`make handoff-LEVEL`).
- Six of the fourteen surviving mutants now have bench cases.

Open (each also in `signoff/pending`):
- Timing at every level. Line bank: the far column's write data through a hold buffer on an input's trunk (-72.7 ps), and hold at the tag SRAMs (-51.0 ps). Tracker: the tag clock gates' enables (-168.3 ps) and hold on the lookup inputs (-37.1 ps). Top: the far boundary paths and the reset to `u_line_bank_3` (-238.7 ps), and hold behind the writeback places, whose registers the top's own tree clocks up to 270 ps after the mean. There is still no hold repair after global route at the top: it found 3,246 endpoints and did not finish in 20 minutes.
- Routing: the line bank's 7 and tracker's 24 markers stop falling; the top's count fell from 71,492 to 35,996 in its two iterations. DRC and LVS of the top follow from its route.
- The top's sign-off with `--record` on this layout ends SIGNOFF FAIL with 21 passed: slack, clocks (port skew 124.3 ps, clock slew 374.6 ps on 79 pins), electrical (1,732 slew pins), routing (35,412 markers, 7,833 shorts), drc (5,736 markers) and lvs (1,302 shorts) open, and crossings failed on the setup cut that the top's `scan_in` ports had then, which the case analysis now in the SDC mends (the crossing check passes on the same layout). IR, power (321.2 mW), gate-level simulation, equivalence and mutants pass. The top's target script and scan shift simulation pass (`runs/top-reshaped.rst`); flat timing was not run.
- Bench: eight mutants survive (line bank 27, tracker 2, 17, 23 and 91, top 14, 102 and 105), four of them argued equivalent at the ports and the others visible only inside the design or in cycle counts that the documents do not bound (`tb/README.rst`).
- The prefetch revision through routing, and release 1.0.

## Building

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and `rumur` (Debian package, for `make model` only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make bench REVISION=base` | The testbench's twelve runs |
| `make final-vdb_line_bank`, `final-vdb_miss_tracker`, `final-vdb_top` | A level to GDS (with `REVISION=prefetch` for the tracker and top); `make abstract-LEVEL` writes a partition's views |
| `make scan-sim-LEVEL`, `xprop-LEVEL`, `targets-LEVEL`, `flat-timing`, `marker-map-LEVEL`, `compare-revisions` | The project's own checks (`mk/checks.mk`) |
| `make handoff-LEVEL` | The hand-off views of a level (`doc/integration.rst`) |
| `signoff run signoff/LEVEL.toml -D revision=base` | Sign-off of a level |
| `make signoff` | Both revisions from an empty build folder: every level to GDS with its views, `signoff run --record` of each level, the own checks and the hand-off views, one run at a time (`NUM_THREADS=8` and `signoff -j 8` unless `NUM_THREADS` or `SIGNOFF_JOBS` is set). It fails when any step fails, after running the rest, and lists the failed steps at the end. It takes about a day. |
| `.ci/run` | The CI run |

On this machine (15 cores, 47 GB and a 64 GB swap file for the top's LVS) a rebuild takes about 55 minutes for the line bank and 4 hours for the tracker, each with eight routing iterations. The top's two iterations took 3.3 hours in all (`runs/top-reshaped.rst`), and the eight that the flow now allows are expected to bring it to about 5 hours, though they have not been run. The top's sign-off takes about 70 minutes and a partition's about 50. The prefetch levels have not been routed, and are taken to need the same times as the base ones, so `make signoff` runs for about 24 hours. Build output goes to `build/`, which is never committed.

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
