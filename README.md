# Quelimane-VDB

Quelimane-VDB is the vector data buffer between the four element lanes of one vector core and the HBM memory network. It holds 64 KB as four ways of 256 lines of 64 bytes, merges element requests into lines whose fill is pending, and talks to memory over a credit-based port. This repository takes it from SystemVerilog to GDS in ASAP7 at 1.0 GHz as three hardened levels: the miss tracker `vdb_miss_tracker`, the line bank `vdb_line_bank` placed four times, and the top `vdb_top`. Two RTL revisions build from one checkout: `base`, and `prefetch` with vector-length prefetch.

![vdb_top placed](runs/pictures/vdb_top_base_reshaped_placed.png)

The base top as placed at the reshaped outline (`runs/top-reshaped.rst`): the four line banks and the tracker in one row, and the top's own cells in the strip above them.

**The design is not signed off.** The CI trial of commit 1fb0a7a on a clean clone with an empty HOME passed all 14 jobs in 19 min 10 s. Every level of the base revision has a GDS at the reshaped outline. The line bank's figures below come from its layout built by the flow of commit 1434759 (`runs/line-bank-closure.rst`), and the tracker's and the top's from the layouts built by the flow of commit 9775089 (`runs/tracker-routability.rst`, `runs/top-reshaped.rst`), each with `signoff run --record` on it, all on this machine's build folders. Later commits changed the tracker's and the top's clock trees and repair (`runs/tracker-closure.rst`, `runs/top-tree-hold.rst`), judged so far at the tree stage and global route only, and the shared flow scripts, so a clean `make` rebuilds every level from the start. The prefetch revision has not been routed.

| Target | Specification | Measured (base) | Run |
|---|---|---|---|
| Core clock, slow corner, sign-off | 1.0 ns, setup and hold met | line bank setup -50.5 ps, hold met at slow and typical, -11.9 ps fast; tracker setup -168.3 ps, hold -37.1 ps slow | `signoff run`, `runs/line-bank-closure.rst`, `runs/tracker-routability.rst` |
| Core clock, top, sign-off | 1.0 ns, setup and hold met | setup -238.7 ps (1,876 endpoints), hold -123.3 ps slow and -115.8 ps fast (1,786 endpoints); output setup met at every corner | `signoff run`, `runs/top-reshaped.rst` |
| Top outline | about 2:1 | 620.78 x 318.87 um, 1.95:1, 197,950 um2 (at most 205,000) | target script, `runs/top-reshaped.rst` |
| Line bank outline | 19,200 to 19,500 um2, 53% at freeze | 104.98 x 183.87 um, 19,302 um2, 52.9% | `signoff run`, `make targets-vdb_line_bank` |
| Tracker outline | 15,550 to 15,700 um2, 49% base, at most 53% prefetch | 124.96 x 125.01 um, 15,621 um2, 49.5% base; 52.1% prefetch (placed at 453b7a0) | `signoff run`, target script |
| Routing | no router marker | line bank 5 after sixteen iterations; tracker 24 after eight; top 35,996 after two (35,412 in sign-off's list) | route summaries, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | line bank DRC passes, 3 LVS shorts; tracker DRC passes, 7 LVS shorts; top 5,736 DRC markers, 1,302 LVS shorts | `signoff run` |
| Static IR drop | partitions 1.5% alone, top 3% in all | line bank 0.76%, tracker 0.26%; top 2.21% on VDD (15.5 mV, inside `u_line_bank_0`) and 2.08% on VSS | `signoff run` |
| Miss throughput, unit-stride loads that all miss | at least 2.8 elements a cycle | 2.900 (both revisions) | `test=workload` |
| Hit throughput / hit latency | 0.99 groups a cycle / at most 8 cycles | 1.000 / 7 | `test=workload` |
| Testbench | every run passes, 12 runs under 40 s | 12 of 12 at both revisions, about 11 s | `make bench`, CI |
| Coverage | 90% of lines and branches | top 100% and 99.0% | `signoff run --only coverage`, CI |
| Mutants | 26 of 30 and 14 of 20 caught | line bank 29/30 and 20/20; tracker 27/30 and 19/20; top 29/30 and 18/20 | `signoff run --only mutants` |
| SLVT share | at most 25% | line bank 12.3%, tracker 10.2% | target scripts |
| Scan chains | at most 500 flops a chain | shift simulation passes through all chains of the line bank (4,665 flops) and tracker (8,025) | `make scan-sim-LEVEL` |

## Status

The RTL is frozen at commit 453b7a0; a later change to `rtl/` needs a reason from a report, a review or a failing test.

Closed in this round:
- Line bank: the tag SRAMs are clocked before the registers' mean and the data SRAMs about 30 ps after it, and hold repair keeps a setup margin, so that the SRAMs' input windows can be met. Sign-off now ends SIGNOFF OPEN with 24 passed (was FAIL): setup -50.5 ps (was -72.7 ps), hold met at the slow and typical corners and -11.9 ps fast (was -23.7, -40.3 and -51.0 ps), 5 router markers after sixteen iterations (`runs/line-bank-closure.rst`).
- Top's tree: leaves below clock gates are cut like the register tree's, every group of registers is brought up to the latest group, and the root delay buffers stand at the net's driver. After the tree stage the top's registers span 626 to 696 ps, against 613 to 758 ps, and the 374.6 ps clock slew leaf is cut (`runs/top-tree-hold.rst`).
- Hold repair that splits drivers: a hold miss whose driver also feeds setup-critical paths gets a buffer of its own, and the top repairs hold at global route again. On the new top the tree stage ends at setup -7.4 ps and hold -9.0 and +2.7 ps (was -48.3, -67.7 and -56.6 ps), and a trial of the global route stage ended at hold +6.0 and +4.4 ps after 25 minutes of hold repair. The top's SDC sets Liberty's slew limit on the design, which the partitions' views leave off their pins.
- Top routing: the band without rows along the partitions' pins is 10.8 um, and the route runs eight iterations. On the new placement global route demand fell by 9%, and its eight detailed iterations fell from 52,650 to 385 markers (the old top's two had left 71,492 and 35,996). That run did not yet repair hold at global route, and its final stage and sign-off were not run.
- Tracker: its entry gates drive their leaf buffers and are delayed to their registers, with useful skew per leaf inside the port skew limit. At global route setup is -46.7 ps against -140.6 ps and hold -17.1 ps against -44.7 ps (`runs/tracker-closure.rst`).
- `make signoff` runs the whole sign-off of both revisions from an empty build folder, and `doc/integration.rst` is the integration team's reference.

Open (each also in `signoff/pending`):
- Line bank: setup -50.5 ps, through hold cells on `element_write[1]`'s input net that both repairs inserted with too small a margin for the routed delay; output setup -29.6 ps on the `lookup_hit` outputs; hold -11.9 ps fast at `tags[0]`; 64 slew pins behind the small hold cells; 5 markers and 3 LVS shorts at the power grid's via stacks under the pins.
- Tracker: not routed with the new tree. The bank lookup inputs' setup and hold windows add up to less than zero at the slow corner (-28 to -46 ps on 261 paths), so no delay on those paths meets both within the present split of the boundary budget between the tracker and the top; prefetch at global route -113.4 ps on the tag gates' enables. Its sign-off figures are still those of `runs/tracker-routability.rst`.
- Top: not routed with the new tree. Its sign-off figures are still those of `runs/top-reshaped.rst` (SIGNOFF FAIL, 21 passed). At global route the writeback places' subtrees come about 80 ps later than the tree's estimate, and setup is led by `u_line_bank_3/lookup_line[7]` and the core reset into `u_line_bank_3` (-94.6 ps). Its route ended eight iterations at 385 markers, still falling; its DRC, LVS and flat timing are not known.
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
