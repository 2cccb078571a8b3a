# Montserrat-CPC

Montserrat-CPC is the CTU partition classifier of a 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps on a 128-bit stream, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities (quadtree, binary and ternary in both directions) for each of the CTU's 85 quadtree nodes. It is hardened flat in ASAP7 at 1.125 GHz (889 ps) as the block `cpc`, 206.172 x 137.430 um, with seven single-port SRAM macros, three MAC columns and 53,189 placed cells. Release 1.0 is commit `0d7d0a3`.

<img src="runs/layout.png" alt="Routed layout of cpc" width="480"> <img src="runs/placement.png" alt="Placement of cpc by unit" width="480">

The routed layout (left) and the placement by unit (right) of release 1.0 (run 12): the ingest strip and the CTU memory on the west, the activation banks A0 to A3 on either side of the window channel, the MAC array between W0 and W1, and the head unit in its strip and the rows north and south of W1.

The integrator's reference is `doc/integration.rst`: views, pins, grid, clocks, port budgets, resets, scan and what was not run at block level.

## Targets and results

Figures come from run 12 (`runs/12-release-1.0.rst`), release 1.0: `make release` on a fresh clone of commit `0d7d0a3` with an empty build folder, that is the whole flow, the views and their read-back, the project's own checks and `signoff run --release`. Figures that rest on the SRAMs' typical-only models are marked as estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +11.5 ps (func), +2.109 ns (shift); paths through the SRAMs are estimates | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0, and >= 6 ps at FF for flat timing | +33.4 ps at SS, +11.0 ps at FF | sign-off `slack` |
| Port budgets (CTU 400 ps, split output 580 ps, AXI 890 ps) | as the specification | met; port-register skew 8.1 ps | sign-off `sdc`, `clocks`, `slack` |
| Throughput | <= 36,760 cycles a CTU and <= 108,000 / N | 13,273 cycles at N = 3 (39,819 column-cycles) | bench `workload`, sign-off `goals` |
| Outline | 28,330 to 28,340 um2, 3:2 | 206.172 x 137.430 um (28,334 um2, 1.5002:1), fixed | sign-off `goals`, `make layout-check` |
| Starting utilization | 54% | 54.02% | `make utilization-check` |
| Units in their bands | at least 80% of each unit's cell area | 85.4% to 100%, head unit 100% in its region | `make unit-check` |
| Placed cells | about 50,000 | 53,189 (45,033 synthesized) | sign-off `placement`, `size` |
| SLVT share | <= 25% of cells | 0.43% (231 of 53,189) | `make slvt-check` |
| Static IR drop | <= 3% per rail | 0.51% (estimate) | sign-off `ir` |
| Power on the workload | reported | 48.06 mW (estimate) | sign-off `power` |
| Slice placement | each slotted register within one row and 1 um | 1,440 registers, 0.000 um after detailed placement and in the routed database | `make slice-check routed-check` |
| Fixed latencies | accumulator in one cycle, SRAM address register to operand register in at most 4 | 1 cycle, 4 register stages | `make latency-check` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Scan | every flip-flop on a chain, chains per clock domain | 21 chains, 10,607 flip-flops, shifted through in simulation | `make scan-sim`, `make check` |
| Coverage | 90% of lines and branches | 99.9% and 99.8% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers; LVS passes | sign-off `drc`, `lvs` |

## Status

Signed off: release 1.0 (run 12) gave SIGNOFF PASS under the release bars, with 30 checks passed (frozen, antenna, rebuilt and levels not applicable), all 21 planted faults caught and the figures within 2% of `runs/signoff.csv`, and the project's own checks passed in the same build. `signoff/pending` is empty.

The command's own notes on that run still apply: 1,026 of 32,637 compare points of its RTL check rest on 20,000 random cycles rather than a proof, its DRC deck checked 59 of the die's 294 windows (run 08 drew two more sets on run 10's layout, 119 windows in all), and power, IR drop and paths through the SRAMs rest on the macros' typical-only views and are estimates.

Closed:
- Specification, interface manual and design review (`doc/`), the bit-exact model (`model/`) and its cases (`tests/cases/`).
- Full RTL with all seven macros at `MAC_COLUMNS` = 3, chosen from the first synthesis (`runs/01-column-count.rst`). The testbench passes at 3, 4 and 5 columns in the project's own runs.
- The fixed outline, and a floorplan sized from the units' measured area with a placement region for the head unit (`runs/07-floorplan-revision.rst`).
- The flow from synthesis to GDS, the ECO stage, and the hand-off views with their read-back (`make views views-check`, `runs/09-views.rst`).
- The project's own checks: four-state reset check, scan shift simulation, slice displacement, fixed latencies, SLVT share, starting utilization and the fixed outline, units in their bands, the floorplan and scan check, and the views read-back. Each but the views read-back is planted with a fault that it must catch, as are the serious design-review cases (`signoff/cpc.toml`, `tests/faults/`); the views read-back was seen to fail on bad views by hand (`runs/09-views.rst`, `runs/13-input-hold.rst`).
- The worst setup and hold path of each kind, and what limits it (`runs/12-release-1.0.rst`). The block's worst setup path is the split output's ready input, +11.5 ps at SS.

Open:
- Four mutants survive across three draws (92, 98, 8 and 91). None changes an output port or an SRAM access order that the specification fixes; 92 moves a read that the specification leaves free, and the other three are redundant by a reading of the RTL that was not proved (`runs/08-further-draws.rst`).
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07), and the squarer region that was tried did not shorten them.
- The scan simulation checks shift only, at zero delay; capture is not simulated.
- With ideal port drivers, hold at `scan_in[0]` in `func` reads -9.5 ps at SS through the netlist; sign-off with its port driver passes it, and the integration notes ask the top to time the scan inputs flat.
- Flat timing across a hierarchy does not apply: the block is one level. Flat timing in the SoC was not run.

RTL freeze: the RTL was frozen at commit `542fd37`. It changed once since, in `693aa70`, for the placement-stage path that run 04's report showed. Later RTL changes need a reason from a report, a review or a failing test. The outline is fixed at 206.172 x 137.430 um (core 201.852 x 133.110 um).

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
| `make release` | from a clean checkout: the whole flow, the views and their read-back, the own checks, and sign-off under the release bars |
| `python3 tb/run_bench.py` | every bench run at 3, 4 and 5 columns in Verilator |
| `python3 tb/compare_ports.py` | every output port of a mutant netlist against the clean one, cycle by cycle |
| `python3 model/gen_cases.py` | the test cases again |

The project needs the sign-off command `signoff` as installed on the machine; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout and Python with NumPy and pytest do the rest.

## Release 1.0

Releases are named by their commit, and the repository holds no tags. Release 1.0 is commit `0d7d0a3`, and it is rebuilt exactly from a checkout of that commit:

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
