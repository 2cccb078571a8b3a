# Montserrat-CPC

Montserrat-CPC is the CTU partition classifier of a 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps on a 128-bit stream, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities (quadtree, binary and ternary in both directions) for each of the CTU's 85 quadtree nodes. It is hardened flat in ASAP7 at 1.125 GHz (889 ps) as the block `cpc`, 206.172 x 137.430 um, with seven single-port SRAM macros, three MAC columns and 45,840 placed cells. Release 1.1 is commit `d6f613b`; it gates the clocks of the enable flip-flops by bank in release 1.0's outline and pins. Release 1.0 is commit `0d7d0a3`.

<img src="runs/layout.png" alt="Routed layout of cpc" width="480"> <img src="runs/placement.png" alt="Placement of cpc by unit" width="480">

The routed layout (left) and the placement by unit (right) of release 1.1 (run 15): the ingest strip and the CTU memory on the west, the activation banks A0 to A3 on either side of the window channel, the MAC array between W0 and W1 with the sequencer in the rows north of W0, and the head unit in its strip and the rows north and south of W1.

The integrator's reference is `doc/integration.rst`: views, pins, grid, clocks, port budgets, resets, scan and what was not run at block level.

## Targets and results

Release 1.1's figures come from run 15 (`runs/15-release-1.1.rst`): commit `d6f613b` built from an empty build folder, its views read back, its own checks, and `signoff run --record` on that build, whose layout `make release` on a fresh clone rebuilt byte for byte. Release 1.0's come from run 12 (`runs/12-release-1.0.rst`), `make release` on a fresh clone of `0d7d0a3`. Figures that rest on the SRAMs' typical-only models are marked as estimates.

| Target | Specification | Release 1.1 (run 15) | Release 1.0 (run 12) | Source |
|---|---|---|---|---|
| Power on the workload | at most 40.0 mW | 38.35 mW (estimate) | 48.06 mW (estimate) | sign-off `power`, `goals` |
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +21.0 ps (func), +2.119 ns (shift) | +11.5 ps, +2.109 ns | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0, and >= 6 ps at FF | +30.2 ps at SS, +10.5 ps at FF | +33.4 ps, +11.0 ps | sign-off `slack` |
| Input hold with no driving cell, both modes | slack >= 0 at SS, TT, FF | +11.2 ps worst (FF) | -9.5 ps (`scan_in[0]`, SS) | `make views-check` |
| Port budgets (CTU 400 ps, split output 580 ps, AXI 890 ps) | as the specification | met; port-register skew 10.2 ps | met; 8.1 ps | sign-off `sdc`, `clocks`, `slack` |
| Insertion delay at the reference register | within 5 ps of release 1.0's at SS, TT, FF | **missed**: `clk` 18 to 23 ps later; `cfg_clk` 5.9 and 9.5 ps later at SS | 202.4 to 238.9 ps (`clk`, SS) | `make views-check` |
| Clock skew | at most release 1.0's | **missed**: 29.9 ps | 20.8 ps | sign-off `clocks` |
| Port registers' offset from the reference register | release 1.0's or better | **missed** on AXI: 3.9 ps against 0.9 ps; east, west, scan, resets met | | `make paths` |
| Throughput | <= 36,760 cycles a CTU and <= 108,000 / N | 13,273 cycles at N = 3 | the same | bench `workload`, sign-off `goals` |
| Outline | 28,330 to 28,340 um2, 3:2 | 206.172 x 137.430 um (28,334 um2, 1.5002:1), fixed | the same | sign-off `goals`, `make layout-check` |
| Starting utilization | the frozen outline, at most 55% | 50.32% | 54.02% | `make utilization-check` |
| Units in their bands | at least 80% of each unit's cell area | 91.0% to 100% | 85.4% to 100% | `make unit-check` |
| Placed cells | about 50,000 | 45,840 (34,249 synthesized) | 53,189 (45,033) | sign-off `placement`, `size` |
| SLVT share | <= 25% of cells | 1.41% | 0.43% | `make slvt-check` |
| Static IR drop | <= 3% per rail | 0.69% (estimate) | 0.51% (estimate) | sign-off `ir` |
| Slice placement | each slotted register within one row and 1 um | 1,440 registers, 0.000 um | the same | `make slice-check routed-check` |
| Fixed latencies | accumulator in one cycle, SRAM address register to operand register in at most 4 | 1 cycle, 4 register stages | the same | `make latency-check` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 | the same | sign-off `routing` |
| Scan | every flip-flop on a chain, every clock gate's test enable on `scan_en` | 21 chains, 10,607 flip-flops shifted through in simulation; 615 gates on `scan_en` | 21 chains, 17 gates | `make scan-sim`, `make layout-check` |
| Coverage | 90% of lines and branches | 99.9% and 99.8% | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | the same | sign-off `mutants` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the default draw and three seeded draws; LVS passes | 0 in the default draw | sign-off `drc`, `lvs` |

## Status

Release 1.1 is commit `d6f613b`. `make release` on a fresh clone of it with an empty build folder (run 15, 39 minutes) gave SIGNOFF PASS under the release bars: 30 checks passed, all 22 planted faults caught, the power goal met and every figure within 2% of `runs/signoff.csv`. The project's own checks in the same run passed but for the views read-back, which fails on the insertion delays, so the release run ended with exit 1. Three targets of the release are missed and stand in `signoff/pending`, so release 1.1 is not closed: the insertion delay of `clk` (and of `cfg_clk` at SS), the clock skew, and the AXI port registers' offset.

Closed:
- Release 1.0's design, documents and checks, unchanged in function (`doc/`, `model/`, `tb/`, `tests/`).
- Register clock gating (`runs/14-clock-gating.rst`): synthesis gates the enable flip-flops by bank with ICGx4 gates, 8 to 32 flip-flops each, and keeps the registers of release 1.0's near-limit paths ungated. Layout connects every gate's test enable to `scan_en`, and the floorplan and scan check fails on a gate whose test enable is elsewhere (planted fault `gate_test_enable_off`). Gates go beside their banks, with copies for banks that spread. Power fell from 48.06 to 38.35 mW, and the flip-flops' own share from 12.97 to 4.65 mW.
- The sequencer has a placement region over the rows north of W0, since it left its band once the column registers lost their multiplexers.
- Hold at every input with no driving cell, in both modes and at every corner, shown in the views read-back (`runs/13-input-hold.rst`).
- DRC of the release layout on the default draw and three seeded draws (run 15).
- The power report by group, unit and gate (`make power-report`), and the worst path of each kind with the clock gate enables as a kind of their own and the port registers' offsets (`make paths`).

Open:
- Insertion delay: `clk` reaches its registers 18 to 23 ps later than release 1.0's published figures at SS, TT and FF, because the gates sit at the leaves of the tree and add a cell delay that none of run 14's trees recovered; a root can only be padded. `cfg_clk` is padded to its figure and lies 5.9 and 9.5 ps late at SS by the views. The views read-back fails on both. The integration notes publish release 1.1's figures beside release 1.0's.
- Clock skew 29.9 ps against 20.8 ps. Tighter skew bounds on the tree builder lengthened the tree by 11 to 50 ps (run 14).
- The AXI port registers lie up to 3.9 ps before their reference register, against at most 0.9 ps in release 1.0; the cfg_clk tree is now built apart and padded at its root.
- Four mutants survive across three draws (92, 98, 8 and 91). None changes an output port or an SRAM access order that the specification fixes; 92 moves a read that the specification leaves free, and the other three are redundant by a reading of the RTL that was not proved (`runs/08-further-draws.rst`).
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07).
- The scan simulation checks shift only, at zero delay; capture is not simulated.
- Flat timing across a hierarchy does not apply: the block is one level. Flat timing in the SoC was not run.
- Sign-off's own notes: 1,012 of 32,637 compare points of its RTL check rest on 20,000 random cycles rather than a proof, and power, IR drop and paths through the SRAMs rest on the macros' typical-only views.

RTL freeze: the RTL was frozen at commit `542fd37` and changed once since, in `693aa70`. Release 1.1 changes no RTL: the gates come from synthesis. The outline is fixed at 206.172 x 137.430 um (core 201.852 x 133.110 um).

## Use

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It runs the model tests, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, the four-state reset check, the flow through detailed placement with its floorplan, scan, slice, utilization and unit checks, early sign-off on the placed design, and the equivalence proof of the placed netlist against the RTL.

| Command | Result |
|---|---|
| `make synth`, `make place`, `make route` | synthesis, placement, routing and GDS in `build/cpc` |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, one SPEF, SDC for `func` and `shift`, scan chain map, slice plan and the slice-placement scripts in `build/cpc/views` |
| `make views-check` | every view read back in OpenROAD and KLayout against the specification |
| `make slices` | the floorplan through slice placement again, on the synthesized netlist or `LAYOUT_NETLIST=FILE` |
| `make own-checks` | the checks that the sign-off command leaves to the project |
| `make signoff` | the flow, the project's own checks and the sign-off command |
| `make paths` | the last sign-off's worst setup and hold path of each kind, with the clock gate enables as a kind of their own, and the port registers' clock offsets from the reference register, checked against release 1.0's |
| `make power-report` | the last sign-off's power by group, by unit and by clock gate, with the share of flip-flops gated |
| `make release` | from a clean checkout: the whole flow, the views and their read-back, the own checks, and sign-off under the release bars; every check runs even when one fails |
| `python3 tb/run_bench.py` | every bench run at 3, 4 and 5 columns in Verilator |
| `python3 tb/compare_ports.py` | every output port of a mutant netlist against the clean one, cycle by cycle |
| `python3 model/gen_cases.py` | the test cases again |

The project needs the sign-off command `signoff` as installed on the machine; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout and Python with NumPy and pytest do the rest.

## Releases

Releases are named by their commit, and the repository holds no tags. Release 1.1 is commit `d6f613b` and is rebuilt with `git checkout d6f613b` and `make release THREADS=8 SIGNOFF_CORES=8`; its `runs/signoff.csv` was recorded on the same layout beforehand (run 15).

Release 1.0 is commit `0d7d0a3`, and it is rebuilt exactly from a checkout of that commit:

```
git checkout 0d7d0a3
make release THREADS=8 SIGNOFF_CORES=8
```

`make release` stops on a checkout with any change or untracked file, and empties `build/` itself. Sign-off then compares the release's figures with `runs/signoff.csv` as committed in `0d7d0a3`. That file was recorded by `signoff run signoff/cpc.toml --record` on the layout of commit `11d833d`, whose routed DEF the release rebuilt byte for byte, so no record run comes first. A record run would rewrite the file, and `make release` would then refuse the checkout. Run 12 took 40 minutes this way and gave SIGNOFF PASS (runs record, run 12).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, integration notes, design review |
| `rtl/` | one module per file; SRAMs and clock gates behind wrappers |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbench, macro models, scan bench, mutant port comparison, model tests and cases, planted faults |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage, the slice placement, the unit report and pictures, the checks, the views and their read-back |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | runs table, run records, figures and the layout pictures |
