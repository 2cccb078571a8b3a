# Montserrat-CPC

Montserrat-CPC is the CTU partition classifier of a 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps on a 128-bit stream, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities (quadtree, binary and ternary in both directions) for each of the CTU's 85 quadtree nodes. It is hardened flat in ASAP7 with three MAC columns and single-port SRAM macros, in three layouts and four levels:

| Level | Layout | Outline (um) | Macros | `clk` |
|---|---|---|---|---|
| `cpc` | full-size | 206.172 x 137.430 | 7 | 1.125 GHz (889 ps) |
| `cpc_1g25` | full-size, the same routed layout | 206.172 x 137.430 | 7 | 1.25 GHz (800 ps) |
| `cpc_compact` | compact derivative of the same RTL | 200.880 x 133.920 | 7 | 1.125 GHz (889 ps) |
| `cpc_w256` | derivative with one 256 x 256 weight memory and its own RTL for the weight path | the compact outline and pin places | 6 | 1.125 GHz (889 ps) |

`cfg_clk` is `clk` divided by two at the top (1,778 ps, or 1,600 ps for `cpc_1g25`), so the two clocks are synchronous. The design is given in the [specification](doc/specification.rst), the ports and registers in the [interface manual](doc/interface.rst), and the views, pins, clocks and budgets for the top in the [integration notes](doc/integration.rst). The [design review](doc/design_review.rst), the [runs](runs/runs.rst) and the [release history](doc/release_history.rst) hold the rest.

<img src="runs/layout.png" alt="Routed layout of cpc" width="480">

The routed full-size layout built from the repaired RTL (run 36), with the spare modules in black. The ingest strip and the CTU memory lie on the west and the activation banks on either side of the window channel. The MAC array lies between the weight memories W0 and W1, and the head unit in its strip and the rows north and south of W1.

## Targets and results

The columns come from run 36: `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit `69c1ee6` with an empty build folder. It built the three layouts from RTL that repairs COST_SHIFT's edge at beat 0 and the STATUS read behind a FRAME_ERROR clear, each byte for byte the record build's (run 35), and signed off the four levels. `make target-figures` read run 36's log and sign-off reports against every cell of this table: all 92 agree at the table's precision. Power and IR drop rest on the SRAMs' typical-only models and are estimates.

| Target | Specification | `cpc` | `cpc_1g25` | `cpc_compact` | `cpc_w256` |
|---|---|---|---|---|---|
| Power at TT, workload | at most 40.0 mW (44.5 mW at 1.25 GHz) | 38.92 mW | 43.17 mW | 39.69 mW | 37.58 mW |
| Setup at SS, `func` and `shift` | slack >= 0 | +40.6 ps, +2.117 ns | +11.6 ps, +2.117 ns | +25.7 ps, +2.138 ns | +9.6 ps, +2.135 ns |
| Hold at SS and FF | >= 0, >= 6 ps at FF | +30.0, +9.9 ps | +30.0, +9.9 ps | +31.3, +10.4 ps | +27.1, +9.9 ps |
| Input hold, no driving cell | >= 0 | +11.1 ps | +11.1 ps | +9.5 ps | +9.1 ps |
| Port budgets, `split_out_ready` in the views | CTU 360 / 400 ps, split output 520 / 580 ps, AXI 800 / 890 ps | met, +47.7 ps | met, +18.7 ps | met, +38.5 ps | met, +22.4 ps through the model, +20.9 ps through the netlist |
| Clock skew | <= 30.2 ps | 30.1 ps | 30.1 ps | 23.0 ps | 25.7 ps |
| Port registers' skew | <= 12.6 ps | 11.0 ps | 11.0 ps | 9.6 ps | 11.6 ps |
| `clk` insertion at SS, FF | views within 5 ps of the published figures | 219.2 to 256.1, 136.1 to 158.2 ps | the same | 236.2 to 274.9, 148.8 to 172.0 ps | 244.4 to 288.1, 147.3 to 171.8 ps |
| `cfg_clk` insertion at SS | the same | 211.8 to 244.2 ps | the same | 211.5 to 241.6 ps | 212.7 to 243.2 ps |
| Cycles a CTU | <= 36,760 | 13,273 | 13,273 | 13,273 | 13,273 |
| Starting utilization | <= 55% | 51.46% | 51.46% | 53.98% | 54.19% |
| Units in their bands, lowest | >= 80% | 94.2% | 94.2% | 87.9% | 90.1% |
| Placed cells | about 50,000 | 50,037 | 50,037 | 49,653 | 50,144 |
| Spare modules, cell share, farthest register | 2% to 4% | 124, 3.07%, 12.8 um | the same | 116, 2.90%, 12.2 um | 124, 3.06%, 10.9 um |
| SLVT share | <= 25% | 1.20% | 1.20% | 0.93% | 0.85% |
| Static IR drop | <= 3% | 0.86% | 0.95% | 0.76% | 0.71% |
| Slice registers off their slot | within a row and 1 um | 1,440, 0.000 um | the same | 1,440, 0.000 um | 1,440, 0.000 um |
| Accumulator, read stages | 1 cycle, <= 4 | 1, 4 | 1, 4 | 1, 4 | 1, 4 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Scan chains, flip-flops | all on a chain | 21, 10,732 | 21, 10,732 | 21, 10,724 | 21, 10,700 |
| Line, branch coverage | 90% each | 99.9%, 99.8% | the same | 99.9%, 99.8% | 99.9%, 99.8% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | the same | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| DRC judged markers, LVS | no error class beyond a stock block's | 0 in the default draw, pass | the same | 0 in the default draw, pass | 0 in the default draw, pass |

The DRC row counts the judged markers of each sign-off run's default draw, which every release run makes. The seeded draws, 17 on the full-size and compact layouts (run 24) and 5 on `cpc_w256` (run 32), found no judged marker either; scan capture of the released layouts is run 26. The [release history](doc/release_history.rst) gives every release's column and the check behind each row.

## Sign-off state

A level is signed off only with SIGNOFF PASS from the sign-off command and with the project's own checks passing.

| Level | Configuration | State |
|---|---|---|
| `cpc` | `signoff/cpc.toml` | signed off: SIGNOFF PASS in run 36, the `make signoff` run of `69c1ee6` from a clean checkout, with every own check, the checksum checks and `make paths` passing |
| `cpc_1g25` | `signoff/cpc_1g25.toml` | signed off, in the same run on the same routed DEF |
| `cpc_compact` | `signoff/cpc_compact.toml` | signed off, in the same run |
| `cpc_w256` | `signoff/cpc_w256.toml` | signed off, in the same run: clock skew @W256SKEW@ ps and port registers' skew @W256PORT@ ps, within the bars |

`signoff/pending` is empty. Each level's configuration holds hold slack at FF in `func` and `shift` to the specification's 6 ps. Run 36 ran with `--record`, so its record check wrote the figures to `runs/signoff.csv` and compared nothing, and it ran without the release bars. Release 1.9, a `make release` that rebuilds these layouts and compares its figures with those records, has not been made; the last release is 1.8 (`a51175d`), whose layouts carry the two port faults below. Run 36 took @RUNMIN@ minutes and rebuilt each layout byte for byte the record build's (run 35). CI on a fresh clone with an empty HOME passed on `69c1ee6` in 686 s, beside run 36. Later commits add records and documents only.

Closed since release 1.8:

- A beat 0 takes the COST_SHIFT held one `clk` edge before it, as it takes ENABLE, so a write or a configuration reset at the edge before beat 0 no longer reaches that CTU. A STATUS read accepted after a write that clears FRAME_ERROR shows the flag as the clear left it. The bench's runs `enable`, `cfg_reset` and `framing` check both at the stated edges, and failed on the RTL before the repair (run 35).
- The sign-off configurations hold the specification's 6 ps of hold slack at FF, in both modes, at every level.
- The interface manual and the specification state thirteen rules that read falsely or had to be guessed (configuration reset during a window write, the core reset's end for an access, the grant's edge, IDLE and the flag's edges, CTU_COUNT, the sigmoid's rounding, the head sums' width, the window-access path and what each reset clears).
- Every layout places its pins from release 1.3's table, so the pins stay where the integration notes give them. The full-size layout's ECO balances its tree's early leaves (clock skew 28.1 ps, 33.3 ps without), and `cpc_w256`'s ECO sizes the drivers of its late leaves (port registers' skew @W256PORT@ ps, 13.0 ps without) (run 35).
- The full-size layout and `cpc_w256` publish their own insertion delays and port-register offsets, and a top balanced to release 1.3's or 1.7's figures must balance again (integration notes, Release 1.9). The compact derivative keeps release 1.4's.
- `eco/` keeps release 1.2's metal-only change, which no layout needs since release 1.3. It runs at commit `408dc9d`, where its files stand in their original places, and neither the build nor CI runs it.

## Open

- The DRC draws never read 90 of the full-size layout's 294 windows and 85 of the compact derivative's in 17 draws (run 24), and 139 of `cpc_w256`'s in 5 draws (run 32), most of them over macros, in bands or at the die edge.
- Mutants 92, 98, 8 and 91 survive the bench. Proofs at three columns from reset show 91 and 98 redundant, 8 equal to the RTL wherever its register is used, and 92 within the specification's read bounds (run 25).
- On `cpc_w256` the tied-data capture fault is caught with 5 differences only (run 28).
- Scan capture is simulated at zero delay only (run 26). Flat timing in the SoC was not run.
- Sign-off's RTL check leaves about 1,000 of some 32,700 compare points to 20,000 random cycles instead of a proof (1,022 of 32,635 on `cpc_w256`, run 32).
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07).
- Release 1.3's pins moved along their edges from release 1.2's places (run 21). The integration notes give release 1.3's places.
- The compact derivative's power is 0.31 mW under its goal (run 23). `cpc_w256`'s rests on an assumed 7.0 mW for its new macro (run 29).

## Build and test

The test command is `.ci/run`. It installs the packages that the tests need and calls `make ci`. That runs the model tests, the sign-off command's bench, mutant and coverage checks on each RTL, and for each layout the flow through detailed placement with its checks, scan capture, early sign-off and equivalence proof. The released layouts' netlists and placements are compared with their releases' checksums, and `make formal` runs beside them.

Every build target takes `LEVEL=cpc` (the default), `LEVEL=cpc_compact` or `LEVEL=cpc_w256`.

| Command | Result |
|---|---|
| `make synth`, `make place`, `make route` | synthesis, placement, routing and GDS in `build/LEVEL` (the full-size layout with the 1.25 GHz constraints) |
| `make views`, `make views-check` | GDS, LEF, Liberty, netlist, SPEF and SDC, and their read-back |
| `make check`, `make own-checks` | floorplan, pin, slice, unit, spare and utilization checks, and the checks that sign-off leaves to the project |
| `make signoff` | with no `LEVEL`, each layout in turn to GDS, ECOs included, then each of the level's checks one by one, its sign-off configurations and `make paths`; it fails at its end on any miss and lists each level with the checks and configurations that it missed. A `LEVEL` narrows it to one layout (`cpc` at both grades). `SIGNOFF_FLAGS` passes flags to every sign-off run |
| `make paths` | worst paths by kind, port-register offsets, and both skews against their bars |
| `make formal` | the proofs, on the RTL and on broken copies |
| `make scan-capture`, `make power-report` | capture simulation of the final netlist against the RTL, and power by group, unit and clock gate |
| `make eco CHANGE_SCRIPT=FILE`, `make eco-checks` | a metal-only change on the routed layout with its views and checks |
| `make release` | `make signoff` with no `LEVEL` under the release bars (`SIGNOFF_FLAGS=--release`), from a clean checkout and an empty build folder, so that its run is also the `make signoff` run; then each layout's DRC windows and `make formal`. The checksum checks are among each level's checks |
| `make target-figures TARGETS_LOG=FILE` | the targets table above, row by row and level by level, against the log of one `make signoff` or `make release` run and its sign-off reports; it fails on any figure that differs at the table's precision or that it cannot find |

The [release history](doc/release_history.rst) tells how to rebuild an earlier release.

The project needs the sign-off command `signoff` as installed on the machine, and only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). Verilator, OpenROAD, KLayout, SymbiYosys with Yosys, z3 and yices (the proofs), and Python with NumPy and pytest do the rest.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, integration notes, design review, release history |
| `rtl/` | one module per file, and in `rtl/w256/` the files that `cpc_w256` uses in place of shared ones |
| `model/`, `tb/`, `tests/` | reference model, testbench, scan bench, model tests, cases and planted faults |
| `constraints/`, `flow/` | `func.sdc` by speed grade and `shift.sdc`, and one script per stage with the checks and views |
| `signoff/`, `runs/` | sign-off configurations, limits and pending list, and the runs table, run records, pictures and published clock and pin tables |
| `tools/` | everything that names the team's tools |
