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

The routed full-size layout of release 1.9's RTL (run 39), with the spare modules in black. The ingest strip and the CTU memory lie on the west and the activation banks on either side of the window channel. The MAC array lies between the weight memories W0 and W1, and the head unit in its strip and the rows north and south of W1.

## Targets and results

The columns come from the record sign-off runs of run 39, `make signoff LEVEL=... SIGNOFF_FLAGS=--record` on a fresh clone with an empty build folder: the full-size layout (`cpc`, `cpc_1g25`) on commit `3489023`, `cpc_compact` on `ae9b1e1` and `cpc_w256` on `baef686`. Each layout is built from RTL that repairs COST_SHIFT's edge at beat 0 and the STATUS read behind a FRAME_ERROR clear, also when a core reset starts at the clear's edge, and its netlist, placement and routed DEF are the ones whose checksums the checkout holds. `make target-figures` read those runs' logs, joined in level order, and their sign-off reports against every cell of this table: all 92 agree at the table's precision. Power and IR drop rest on the SRAMs' typical-only models and are estimates.

| Target | Specification | `cpc` | `cpc_1g25` | `cpc_compact` | `cpc_w256` |
|---|---|---|---|---|---|
| Power at TT, workload | at most 40.0 mW (44.5 mW at 1.25 GHz) | 38.88 mW | 43.12 mW | 39.42 mW | 38.32 mW |
| Setup at SS, `func` and `shift` | slack >= 0 | +31.5 ps, +2.123 ns | +2.5 ps, +2.123 ns | +8.5 ps, +2.113 ns | +7.5 ps, +2.106 ns |
| Hold at SS and FF | >= 0, >= 6 ps at FF | +25.3, +10.4 ps | the same | +28.9, +10.7 ps | +28.3, +11.2 ps |
| Input hold, no driving cell | >= 0 | +12.8 ps | the same | +6.3 ps | +16.6 ps |
| Port budgets, `split_out_ready` in the views | CTU 360 / 400 ps, split output 520 / 580 ps, AXI 800 / 890 ps | met, +38.6 ps through the model, +38.7 ps through the netlist | met, +9.6 ps through the model, +9.7 ps through the netlist | met, +13.9 ps through the model, +14.3 ps through the netlist | met, +19.8 ps through the model, +19.1 ps through the netlist |
| Clock skew | <= 30.2 ps | 24.2 ps | the same | 28.2 ps | 25.0 ps |
| Port registers' skew | <= 12.6 ps | 9.8 ps | the same | 9.6 ps | 9.6 ps |
| `clk` insertion at SS, FF | views within 5 ps of the published figures | 219.5 to 261.0, 136.1 to 161.0 ps | the same | 243.2 to 289.2, 149.1 to 175.7 ps | 253.6 to 297.4, 161.5 to 188.5 ps |
| `cfg_clk` insertion at SS | the same | 217.3 to 250.0 ps | the same | 208.8 to 241.3 ps | 216.3 to 248.9 ps |
| Cycles a CTU | <= 36,760 | 13,273 | the same | the same | the same |
| Starting utilization | <= 55% | 51.48% | the same | 53.96% | 54.15% |
| Units in their bands, lowest | >= 80% | 95.2% | the same | 89.5% | 90.2% |
| Placed cells | about 50,000 | 50,062 | the same | 49,047 | 50,375 |
| Spare modules, cell share, farthest register | 2% to 4% | 124, 3.07%, 13.7 um | the same | 116, 2.90%, 12.2 um | 124, 3.07%, 10.9 um |
| SLVT share | <= 25% | 1.44% | the same | 1.20% | 1.13% |
| Static IR drop | <= 3% | 0.84% | 0.93% | 0.81% | 0.53% |
| Slice registers off their slot | within a row and 1 um | 1,440, 0.000 um | the same | the same | the same |
| Accumulator, read stages | 1 cycle, <= 4 | 1, 4 | the same | the same | the same |
| Signal layers | M1 to M7 | M2 to M7 | the same | the same | the same |
| Scan chains, flip-flops | all on a chain | 21, 10,736 | the same | 21, 10,728 | 21, 10,704 |
| Line, branch coverage | 90% each | 99.9%, 99.8% | the same | the same | the same |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | the same | the same | the same |
| DRC judged markers, LVS | no error class beyond a stock block's | 0 in the default draw, pass | the same | the same | the same |

The DRC row counts the judged markers of each sign-off run's default draw, which every release run makes. The seeded draws, 17 on the full-size and compact layouts (run 24) and 5 on `cpc_w256` (run 32), were made on earlier layouts and found no judged marker either; scan capture and its planted faults ran on each layout in its record run. The [release history](doc/release_history.rst) gives every release's column and the check behind each row.


## Sign-off state

A level is signed off only with SIGNOFF PASS from the sign-off command and with the project's own checks passing.

| Level | Configuration | State |
|---|---|---|
| `cpc` | `signoff/cpc.toml` | signed off: SIGNOFF PASS in run 39, `make signoff LEVEL=cpc` with `--record` on a fresh clone of `3489023`; every own check passed but the checksum checks and `make paths`, which compared the new layout with run 35's checksums and port offsets, and both passed on the same build once commit `00703fc` held run 39's |
| `cpc_1g25` | `signoff/cpc_1g25.toml` | signed off, in the same run on the same routed DEF |
| `cpc_compact` | `signoff/cpc_compact.toml` | signed off: SIGNOFF PASS in run 39 on `ae9b1e1`, whose ECO balances the early leaves, with every own check passing but the views read-back, insertion check and `make paths`, which compared it with release 1.4's clock figures and passed on the same build against run 39's on `00703fc`; power 39.42 mW against the goal of 40.0 mW |
| `cpc_w256` | `signoff/cpc_w256.toml` | signed off: SIGNOFF PASS in run 39 on `baef686`, whose ECO pulls late leaves from 10 ps after the mean arrival, with every own check passing but the views read-back, insertion check and `make paths`, which compared it with run 35's clock figures and passed on the same build against run 39's on `00703fc`: clock skew 25.0 ps and port registers' skew 9.6 ps, within the bars |

`signoff/pending` is empty. Each level's configuration holds hold slack at FF in `func` and `shift` to the specification's 6 ps. Run 39's sign-off runs were record runs, so the release bars (the record check against `runs/signoff.csv` and the planted faults) were not applied to these layouts in run 39. Run on the same builds under the release bars on `00703fc`, `cpc_compact` gave SIGNOFF PASS with 13 of 13 planted faults caught and the record check 18 of 18, `cpc_w256` with 27 of 27 and 18 of 18, and `cpc` with 24 of 24 and 18 of 18; `cpc_1g25` was not run under the release bars, and its SIGNOFF PASS is that of its record run on the same routed DEF (run 39). Release 1.9 has not been made: no single `make release` has run on one commit since the mend. The layouts of runs 35 to 38, whose RTL read FRAME_ERROR 1 behind a clear when a core reset started at the clear's edge, are superseded, and so are their sign-offs. The last release is 1.8 (`a51175d`), whose layouts carry the port faults below. CI on a fresh clone of `00703fc` with an empty HOME passed in 821 s, beside a sign-off run. Later commits add records and documents.

Closed since release 1.8:

- A beat 0 takes the COST_SHIFT held one `clk` edge before it, as it takes ENABLE, so a write or a configuration reset at the edge before beat 0 no longer reaches that CTU. A STATUS read accepted after a write that clears FRAME_ERROR shows the flag as the clear left it, also when a core reset first sampled at the clear's `cfg_clk` edge clears the flag there. The bench's runs `enable`, `cfg_reset` and `framing` check each at the stated edges, and failed on the RTL before each repair (runs 35 and 39).
- The sign-off configurations hold the specification's 6 ps of hold slack at FF, in both modes, at every level.
- The interface manual and the specification state thirteen rules that read falsely or had to be guessed (configuration reset during a window write, the core reset's end for an access, the grant's edge, IDLE and the flag's edges, CTU_COUNT, the sigmoid's rounding, the head sums' width, the window-access path and what each reset clears).
- The compact derivative's power: 39.42 mW against its goal of 40.0 mW, with leaves of up to 32 register clock pins (runs 37 and 39).
- Every layout places its pins from release 1.3's table, so the pins stay where the integration notes give them. The full-size layout's and the compact derivative's ECOs balance their trees' early leaves (clock skew 24.2 ps and 28.2 ps; 33.4 ps on the compact derivative without), and `cpc_w256`'s ECO sizes the drivers of its late leaves from 10 ps after the mean arrival (port registers' skew 9.6 ps, 13.2 ps with run 35's bound of 12 ps) (runs 35 and 39).
- Every layout publishes release 1.9's insertion delays and port-register offsets from its record run (run 39), the compact derivative too, whose `clk` now reaches its reference register up to 14.3 ps later than release 1.4's figures; a top balanced to an earlier release's figures must balance again (integration notes, Release 1.9).
- `eco/` keeps release 1.2's metal-only change, which no layout needs since release 1.3. It runs at commit `408dc9d`, where its files stand in their original places, and neither the build nor CI runs it.

## Open

- Release 1.9, one `make release` from empty folders on one commit, has not been made, and the release bars were not applied to run 39's layouts (Sign-off state). Each level's default DRC draw reads 59 of 294 windows; the seeded draws of runs 24 and 32, which left 90, 85 and 139 windows unread, were on earlier layouts.
- Mutant 92 (the case match in `footprint_valid`) survives the bench at every level. Proofs at three columns show it within the specification's read bounds (run 25).
- Scan capture is simulated at zero delay only. Flat timing in the SoC was not run.
- Sign-off's RTL check leaves about 1,020 of some 10,700 registers' next states to 64 random runs of 20,000 cycles instead of a proof (1,038 of 10,721 on the full-size layout, 1,009 of 10,720 on the compact derivative, 1,020 of 10,681 on `cpc_w256`, run 39).
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07).
- Release 1.3's pins moved along their edges from release 1.2's places (run 21). Every layout keeps release 1.3's places.
- `cpc_w256`'s power rests on an assumed 7.0 mW for its new macro (run 29).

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
| `eco/` | release 1.2's metal-only change, kept outside the build and CI; it runs at commit `408dc9d` |
| `tools/` | everything that names the team's tools |
