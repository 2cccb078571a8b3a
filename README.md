# Montserrat-CPC

Montserrat-CPC is the CTU partition classifier of a 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps on a 128-bit stream, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities (quadtree, binary and ternary in both directions) for each of the CTU's 85 quadtree nodes. It is hardened flat in ASAP7 at 1.125 GHz (889 ps) as the block `cpc`, 206.172 x 137.430 um, with seven single-port SRAM macros, three MAC columns, 124 spare-cell modules and 48,539 placed cells. Release 1.2 is commit `408dc9d`: release 1.1 with spare cells, changed by a metal-only ECO that adds CTRL.HALT_ON_ERROR and revision 0x02. Release 1.1 is commit `d6f613b` and release 1.0 is commit `0d7d0a3`.

<img src="runs/layout.png" alt="Routed layout of cpc" width="480"> <img src="runs/placement.png" alt="Placement of cpc by unit" width="480">

The routed layout of release 1.2 (left, run 17) and the placement by unit of its base (right, run 16), with the spare modules in black: the ingest strip and the CTU memory on the west, the activation banks A0 to A3 on either side of the window channel, the MAC array between W0 and W1 with the sequencer in the rows north of W0, and the head unit in its strip and the rows north and south of W1.

The integrator's reference is `doc/integration.rst`: views, pins, grid, clocks, port budgets, resets, scan and what was not run at block level.

## Targets and results

Release 1.2's figures come from runs 16 and 17 (`runs/16-base-spares.rst`, `runs/17-release-1.2.rst`): the base built from an empty build folder and `signoff run --record` on it, then the change on that base and `signoff run --record` on the change. `make release` on a fresh clone of commit `408dc9d` rebuilt both layouts byte for byte. Release 1.1's come from run 15 and release 1.0's from run 12. Figures that rest on the SRAMs' typical-only models are marked as estimates.

| Target | Specification | Release 1.2 (run 17) | Release 1.1 (run 15) | Release 1.0 (run 12) | Source |
|---|---|---|---|---|---|
| Power on the workload | at most 40.0 mW | 39.01 mW (estimate) | 38.35 mW | 48.06 mW | sign-off `power`, `goals` |
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +13.1 ps (func), +2.095 ns (shift) | +21.0 ps, +2.119 ns | +11.5 ps, +2.109 ns | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0, and >= 6 ps at FF | +29.1 ps at SS, +10.8 ps at FF | +30.2 ps, +10.5 ps | +33.4 ps, +11.0 ps | sign-off `slack` |
| Input hold with no driving cell, both modes | slack >= 0 at SS, TT, FF | +7.0 ps worst (FF) | +11.2 ps | -9.5 ps | `make views-check` |
| Port budgets (CTU 400 ps, split output 580 ps, AXI 890 ps) | as the specification | met; port-register skew 12.6 ps | met; 10.2 ps | met; 8.1 ps | sign-off `sdc`, `clocks`, `slack` |
| Insertion delay at the reference register | within 5 ps of release 1.0's at SS, TT, FF | **missed**: `clk` 221.8 to 263.1 ps at SS (1.0: 202.4 to 238.9); `cfg_clk` 6.4 ps late at SS | **missed**: `clk` 221.3 to 261.7 ps | 202.4 to 238.9 ps | `make views-check` |
| Insertion delay against release 1.1's | within 5 ps at SS, TT, FF | **missed** at FF: `clk` 6.6 and 7.0 ps early; SS and TT and `cfg_clk` within 5 ps | | | `make insertion-check` |
| Clock figures of the change | the base's within 1 ps | within 0.1 ps | | | `make eco-checks` |
| Clock skew | at most release 1.1's, and 1.0's | **missed**: 30.2 ps | 29.9 ps | 20.8 ps | sign-off `clocks`, `make paths` |
| Port registers' offset from the reference register | release 1.1's, and 1.0's, or better | **missed**: east -4.5, west -5.7, scan +12.6, resets -5.9 ps against -1.2, -3.6, +9.1, -3.6; AXI -3.8 against -3.9 (1.0: -0.9) | AXI -3.9 | | `make paths` |
| Spare cells | 2% to 4% of the cell area, every unit's band | 124 modules, 3.10%; farthest register 14.0 um | none | none | `make spare-check` |
| Metal-only change | no cell added, removed, moved or resized; M5 to M9 and V4 to V9 unchanged; rerouted nets equal the change's list | 0, 0, 0, 0; unchanged; 26 nets | | | sign-off `frozen`, `goals`; `make change-nets-check` |
| Throughput | <= 36,760 cycles a CTU and <= 108,000 / N | 13,273 cycles at N = 3 | the same | the same | bench `workload`, sign-off `goals` |
| Outline | 28,330 to 28,340 um2, 3:2 | 206.172 x 137.430 um (28,334 um2, 1.5002:1), fixed | the same | the same | sign-off `goals`, `make layout-check` |
| Starting utilization | the frozen outline, at most 55% | 51.21%, spare cells counted | 50.32% | 54.02% | `make utilization-check` |
| Units in their bands | at least 80% of each unit's cell area | 95.3% to 100% | 91.0% to 100% | 85.4% to 100% | `make unit-check` |
| Placed cells | about 50,000 | 48,539 (1,984 spare; 34,707 synthesized) | 45,840 (34,249) | 53,189 (45,033) | sign-off `placement`, `size` |
| SLVT share | <= 25% of cells | 1.39% | 1.41% | 0.43% | `make slvt-check` |
| Static IR drop | <= 3% per rail | 0.61% (estimate) | 0.69% | 0.51% | sign-off `ir` |
| Slice placement | each slotted register within one row and 1 um | 1,440 registers, 0.000 um | the same | the same | `make slice-check routed-check` |
| Fixed latencies | accumulator in one cycle, SRAM address register to operand register in at most 4 | 1 cycle, 4 register stages | the same | the same | `make latency-check` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 | the same | the same | sign-off `routing` |
| Scan | every flip-flop on a chain, every clock gate's test enable on `scan_en` | 21 chains, 10,731 flip-flops with the 124 spare ones shifted through in simulation; 718 gates on `scan_en` | 10,607; 615 gates | 10,607; 17 gates | `make scan-sim`, `make layout-check` |
| Coverage | 90% of lines and branches | 99.9% and 99.8% | the same | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | the same | the same | sign-off `mutants` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the default draw; LVS passes | 0 in four draws | 0 in the default draw | sign-off `drc`, `lvs` |

## Status

Release 1.2 is commit `408dc9d`. `make release THREADS=4 SIGNOFF_CORES=8` on a fresh clone of it with an empty build folder (run 17, 80 minutes) rebuilt the base's and the change's routed DEFs byte for byte and gave SIGNOFF PASS under the release bars for both: the base (`signoff/cpc.toml`) with 30 checks passed, all 23 planted faults caught and every figure within 2% of `runs/signoff.csv`, and the change (`signoff/cpc_eco.toml`) with 31 checks passed, `frozen` among them, both of its planted faults caught and every figure within 2%. The project's own checks in the same run passed but for the views read-back of both layouts against release 1.0's insertion delays and `make insertion-check` at FF, which are listed, so the run ended with exit 1. Commits after `408dc9d` add records and documents, and drop a synthesis line that matched nothing, which leaves the netlist byte for byte as it was. The targets missed against release 1.0 and release 1.1 stand in `signoff/pending`, so release 1.2 is not closed: the insertion delay of `clk` against release 1.0 (as in release 1.1) and against release 1.1 at FF, the clock skew, and the port-register offsets.

Closed:
- Release 1.1's design, documents and checks, unchanged in function on the base (`doc/`, `model/`, `tb/`, `tests/`). The base's bench is the locked one.
- Spare cells (`runs/16-base-spares.rst`): 124 modules of NAND2, NOR2, INV, BUF, AOI22, OAI22, XOR2, AND5, OR5, a scan flip-flop and two tie cells on a 12.96 x 10.8 um grid over the standard-cell rows, placed after global placement. Gates and ties are kept, and the flip-flops sit on the ungated trees and the chains of their domain. The spare check fails on a broken module (planted fault `spare_input_open`).
- The revision byte from one kept tie cell a bit, checked by the spare check.
- CTRL.HALT_ON_ERROR and revision 0x02 by a metal-only change (`runs/17-release-1.2.rst`): nine spare gates and one `cfg_clk` spare flip-flop, 26 nets routed on M2 and M3 in a scratch session with every other net held, M5 to M9 and V4 to V9 unchanged, equivalence with the patched RTL, and HALT_ON_ERROR's bench runs written from the interface manual (planted faults `halt_ignored` and `change_net_outside_list`). Hold on the new path from `cfg_clk` into the ready register, +48.3 ps at FF, needed no buffer.
- The plan's review findings of release 1.2 and the review of release 1.1 in `doc/design_review.rst`.

Open:
- Insertion delay against release 1.0's published figures: `clk` reaches its registers 19 to 24 ps later at SS, 14 to 18 ps at TT and 11 to 15 ps at FF, and `cfg_clk` 6.4 ps late at SS. The gates sit at the leaves of the tree, and the top was told to rebalance to release 1.1's figures, to which the roots are now aimed.
- Insertion delay against release 1.1's: `clk` is 6.6 and 7.0 ps early at FF. This tree keeps 0.59 of its SS delay at FF against release 1.1's 0.62, and root padding cannot hold SS and FF together (run 16).
- Clock skew 30.2 ps against release 1.1's 29.9 ps and release 1.0's 20.8 ps. A tighter bound on the tree builder lengthened the tree by about 19 ps (run 16).
- Port-register offsets: the east, west, scan and reset registers lie 0.9 to 3.5 ps further from their reference register than in release 1.1, and the AXI registers 3.8 ps early against release 1.0's 0.9 ps. Sign-off's port budgets pass.
- Four mutants survive across three draws (92, 98, 8 and 91). None changes an output port or an SRAM access order that the specification fixes; 92 moves a read that the specification leaves free, and the other three are redundant by a reading of the RTL that was not proved (`runs/08-further-draws.rst`).
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07).
- The scan simulation checks shift only, at zero delay; capture is not simulated.
- Flat timing across a hierarchy does not apply: the block is one level. Flat timing in the SoC was not run.
- Sign-off's own notes: 1,017 of 32,743 compare points of its RTL check rest on 20,000 random cycles rather than a proof, and power, IR drop and paths through the SRAMs rest on the macros' typical-only views.

RTL freeze: the RTL was frozen at commit `542fd37` and changed in `693aa70` and, for release 1.2's base, in `2999817`, which puts the revision byte behind `cpc_revision`. Release 1.2's function change is the patch in `eco/`, applied to a copy. The outline is fixed at 206.172 x 137.430 um (core 201.852 x 133.110 um).

## Use

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It runs the model tests, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, the four-state reset check, the flow through detailed placement with its floorplan, scan, slice, utilization, unit and spare checks, early sign-off on the placed design, the equivalence proof of the placed netlist against the RTL, and the change's model tests and bench on the patched copy of the sources.

| Command | Result |
|---|---|
| `make synth`, `make place`, `make route` | synthesis, placement, routing and GDS in `build/cpc` |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, one SPEF, SDC for `func` and `shift`, scan chain map, slice plan and the slice-placement scripts in `build/cpc/views` |
| `make views-check` | every view read back in OpenROAD and KLayout against the specification |
| `make slices` | the floorplan through slice placement again, on the synthesized netlist or `LAYOUT_NETLIST=FILE` |
| `make own-checks` | the checks that the sign-off command leaves to the project |
| `make spare-check` | the spare modules' contents, ties, chains, share and reach, and the revision tie cells |
| `make insertion-check` | the base's insertion delays against release 1.1's published figures, from the views read-back |
| `make eco`, `make eco-checks` | the metal-only change on the base layout, its views in `build/change/views`, and its own checks: the rerouted nets against the change's list (`change-nets-check`), the changed nets' paths at SS and FF (`change-timing`), the views read-back with the clock figures against the base's, scan, slice, SLVT and latency checks |
| `make eco-synth`, `make eco-bench`, `make eco-model-test` | the change's patched RTL synthesised afresh, its bench and its model tests |
| `make signoff` | the flow, the change, the project's own checks and the sign-off command for the base and for the change |
| `make paths` | the last sign-off's worst setup and hold path of each kind, with the clock gate enables as a kind of their own, and the port registers' clock offsets from the reference register and the clock skew, checked against release 1.1's and then release 1.0's (`PATHS_TIMING=build/signoff/cpc_eco/timing/func` for the change) |
| `make power-report` | the last sign-off's power by group, by unit and by clock gate, with the share of flip-flops gated |
| `make release` | from a clean checkout: the whole flow, the views and their read-back, the own checks and sign-off under the release bars for the base, then the same for the change; every check runs even when one fails |
| `python3 tb/run_bench.py` | every bench run at 3, 4 and 5 columns in Verilator |
| `python3 tb/compare_ports.py` | every output port of a mutant netlist against the clean one, cycle by cycle |
| `python3 model/gen_cases.py` | the test cases again |

The project needs the sign-off command `signoff` as installed on the machine; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout and Python with NumPy and pytest do the rest.

## Releases

Releases are named by their commit, and the repository holds no tags. Each is rebuilt from a checkout of its commit with an empty build folder:

```
git checkout COMMIT
make release THREADS=N SIGNOFF_CORES=8
```

with N = 4 for release 1.2 and N = 8 for releases 1.1 and 1.0, the thread count of each release's record builds.

`make release` stops on a checkout with any change or untracked file, and empties `build/` itself. Sign-off then compares the release's figures with `runs/signoff.csv` as committed in that commit, which sign-off runs with `--record` wrote on the same layouts beforehand.

| Release | Commit | What `make release` builds and signs off |
|---|---|---|
| 1.2 | `408dc9d` | the base with spare cells (`signoff/cpc.toml`), then the metal-only change on it (`signoff/cpc_eco.toml`), runs 16 and 17 |
| 1.1 | `d6f613b` | the clock-gated layout, run 15 |
| 1.0 | `0d7d0a3` | the first release, run 12; its `runs/signoff.csv` was recorded on the layout of commit `11d833d`, which the release rebuilt byte for byte |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, integration notes, design review |
| `rtl/` | one module per file; SRAMs, clock gates and the revision byte's tie cells behind wrappers |
| `eco/` | release 1.2's metal-only change: the patches to the RTL, model and bench, and the script that rewires spare cells on the base layout |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbench, macro models, scan bench, mutant port comparison, model tests and cases, planted faults |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage, the slice placement, the unit report and pictures, the checks, the views and their read-back |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of the base and of the change, locked limits, pending list |
| `runs/` | runs table, run records, figures and the layout pictures |
