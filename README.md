# Montserrat-CPC

Montserrat-CPC is the CTU partition classifier of a 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps on a 128-bit stream, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities (quadtree, binary and ternary in both directions) for each of the CTU's 85 quadtree nodes. It is hardened flat in ASAP7 at 1.125 GHz (889 ps) as the block `cpc`, with seven single-port SRAM macros, three MAC columns and 52,237 placed cells.

![Routed layout of cpc](runs/layout.png)

The picture shows the routed layout of run 06: the CTU memory and the activation banks A0 and A1 on the west, A2, A3 and W0 in the middle, the MAC array between W0 and W1, and the head unit on the east.

## Targets and results

Figures come from run 06 (`runs/06-signoff-after-head-change.rst`): the whole flow from an empty build folder and the sign-off command on a fresh clone of commit `693aa70`. Figures that rest on the SRAMs' typical-only models are marked as estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +20.0 ps (func), +2.126 ns (shift); paths through the SRAMs are estimates | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +24.8 ps at SS, +9.6 ps at FF | sign-off `slack` |
| Port budgets (CTU 400 ps, split output 580 ps, AXI 890 ps) | as the specification | met; port-register skew 7.7 ps | sign-off `sdc`, `clocks`, `slack` |
| Throughput | <= 36,760 cycles a CTU and <= 108,000 / N | 13,273 cycles at N = 3 (39,819 column-cycles) | bench `workload`, sign-off `goals` |
| Placed cells | about 50,000 | 52,237 (45,033 synthesized) | sign-off `placement`, `size` |
| SLVT share | <= 25% of cells | 0.39% (206 of 52,237) | `make slvt-check` |
| Static IR drop | <= 3% per rail | 0.63% (estimate) | sign-off `ir` |
| Outline and starting utilization | 3:2, 54% | 206.172 x 137.430 um die (1.5002:1), 54.02% | `make utilization-check` |
| Slice placement | each slotted register within one row and 1 um | 1,440 registers, largest displacement 0.000 um after detailed placement and in the routed database | `make slice-check routed-check` |
| Fixed latencies | accumulator in one cycle, SRAM address register to operand register in at most 4 | 1 cycle on all 576 accumulator bits, 4 register stages on all 432 operand bits | `make latency-check` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Scan | every flip-flop on a chain, chains per clock domain | 21 chains, 10,607 flip-flops, shifted through in simulation | `make scan-sim`, `make check` |
| Coverage | 90% of lines and branches | 99.9% and 99.8% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |

## Status

Signed off: run 06 gave SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable, record because that run wrote `runs/signoff.csv`), and the project's own checks passed in the same build. `signoff/pending` is empty.

The command's own notes on that run still apply: 1,018 of 32,565 compare points of its RTL check rest on 20,000 random cycles rather than a proof, its DRC deck checked 59 of the die's 294 windows, and power, IR drop and paths through the SRAMs rest on the macros' typical-only views and are estimates.

Closed:
- Specification, interface manual and design review (`doc/`), the bit-exact model (`model/`) and its cases (`tests/cases/`).
- Full RTL with all seven macros at `MAC_COLUMNS` = 3, chosen from the first synthesis (`runs/01-column-count.rst`). The testbench passes at 3, 4 and 5 columns in the project's own runs.
- The flow from synthesis to GDS, the ECO stage, and the hand-off views (`make views`).
- The project's own checks: four-state reset check, scan shift simulation, slice displacement, fixed latencies, SLVT share and starting utilization.

Open:
- In run 02 the head unit's flip-flops did not fit its 18 um strip and spilled around W1. The floorplan has not been revised for it.
- The mutant survivor in `cpc_sequencer` changes no output in any bench run (`runs/04-first-signoff.rst`).
- The scan simulation checks shift only, at zero delay; capture is not simulated.
- Flat timing across a hierarchy does not apply: the block is one level.

RTL freeze: the RTL was frozen at commit `542fd37`. It changed once since, in `693aa70`, for the placement-stage path that run 04's report showed. Later RTL changes need a reason from a report, a review or a failing test. The outline is 206.172 x 137.430 um (core 201.852 x 133.110 um), derived from the measured area of the scan-inserted netlist at 54% starting utilization and 3:2.

## Use

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It runs the model tests, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, the four-state reset check, the flow through detailed placement with its floorplan, scan, slice and utilization checks, early sign-off on the placed design, and the equivalence proof of the placed netlist against the RTL.

| Command | Result |
|---|---|
| `make synth`, `make place`, `make route` | synthesis, placement, routing and GDS in `build/cpc` |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC, scan chain map and slice plan in `build/cpc/views` |
| `make own-checks` | the checks that the sign-off command leaves to the project |
| `make signoff` | the whole flow from a clean checkout, the project's own checks and the sign-off command |
| `python3 tb/run_bench.py` | every bench run at 3, 4 and 5 columns in Verilator |
| `python3 model/gen_cases.py` | the test cases again |

The project needs the sign-off command `signoff` as installed on the machine; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout and Python with NumPy and pytest do the rest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review |
| `rtl/` | one module per file; SRAMs and clock gates behind wrappers |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbench, macro models, scan bench, model tests and cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage, the slice placement, the checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | runs table, run records, figures and the layout picture |
