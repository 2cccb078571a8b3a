# Montserrat-CPC

Montserrat-CPC is the CTU partition classifier of a 4K60 VVC encoder. For each 128 x 128 CTU it takes the luma and two lookahead cost maps on a 128-bit stream, runs a fixed four-layer convolutional network on a 4 x 4-downsampled copy, and sends mode decision five split probabilities (quadtree, binary and ternary in both directions) for each of the CTU's 85 quadtree nodes. It is hardened flat in ASAP7 with three MAC columns and single-port SRAM macros, in three layouts:

- the full-size layout, 206.172 x 137.430 um with seven macros, 124 spare-cell modules and 50,037 placed cells, signed off at two speed grades: 1.125 GHz (889 ps) as the level `cpc` and 1.25 GHz (800 ps) as the level `cpc_1g25`;
- the compact derivative of the same RTL, 200.880 x 133.920 um with seven macros, 116 spare-cell modules and 49,653 placed cells, a 1.125 GHz part signed off as the level `cpc_compact` (release 1.4, specification, Compact derivative);
- the derivative with one weight memory, the level `cpc_w256`, a 1.125 GHz part in the compact derivative's outline and pin places with both weight memories in one 256 x 256 macro, so six macros, 124 spare-cell modules and 50,052 placed cells, with its own RTL for the weight path (release 1.6, specification, Derivative with one weight memory).

Release 1.6 is commit `1e8a932`: it adds the derivative with one weight memory beside the two released layouts, which it rebuilds byte for byte; that level passes sign-off under the release bars but misses the project's clock skew bar, so it is not signed off (Status). Release 1.5 is commit `a17120e`: it changes neither layout, and adds DRC draws on both, proofs that answer the four surviving mutants and a scan capture simulation. Release 1.4 is commit `d6ec666`: it adds the compact derivative beside release 1.3's full-size layout, which it rebuilds byte for byte. Release 1.3 is commit `3ffa3e1`, which carries release 1.2's function, CTRL.HALT_ON_ERROR and revision 0x02, in its RTL. Release 1.2 is commit `408dc9d`, release 1.1 commit `d6f613b` and release 1.0 commit `0d7d0a3`.

<img src="runs/layout.png" alt="Routed layout of cpc" width="480"> <img src="runs/placement.png" alt="Placement of cpc by unit" width="480">

<img src="runs/layout-compact.png" alt="Routed layout of cpc_compact" width="468"> <img src="runs/placement-compact.png" alt="Placement of cpc_compact by unit" width="468">

<img src="runs/layout-w256.png" alt="Routed layout of cpc_w256" width="468"> <img src="runs/placement-w256.png" alt="Placement of cpc_w256 by unit" width="468">

The routed layout of the full-size layout of release 1.3 (top left) and its placement by unit (top right, run 20), and the same for the compact derivative (bottom, run 23), and the derivative with one weight memory (last row, run 28), drawn at the same scale, with the spare modules in black: the ingest strip and the CTU memory on the west, the activation banks A0 to A3 on either side of the window channel, the MAC array between W0 and W1 with the sequencer in the rows north of W0, and the head unit in its strip and the rows north and south of W1. The compact derivative keeps the macro columns and narrows the ingest strip, the window channel and the array channel. In the derivative with one weight memory the 256 x 256 macro stands where W0 stood, twice as wide, and the array channel runs on into a head strip of the whole core height.

The integrator's reference is `doc/integration.rst`: views of the three layouts and both grades, pins, grid, clocks, port budgets, resets, scan and what was not run at block level.

## Targets and results

The figures of the derivative with one weight memory come from run 29 (`runs/29-w256-record.rst`): its layout built from the sources of commit `883f97b`, its own checks, and `signoff run --record` for `signoff/cpc_w256.toml`; release 1.6's release run (run 30, commit `1e8a932`) rebuilt that layout byte for byte. The layout that the checkout builds after the release balances the clock tree's early leaves, with the figures of run 31 (Status). The compact derivative's figures come from run 23 (`runs/23-release-1.4.rst`): the derivative built from empty folders from the sources of commit `f149214`, its own checks, and `signoff run --record` for `signoff/cpc_compact.toml`. Release 1.3's figures come from run 20 (`runs/20-release-1.3.rst`): the layout built from an empty layout folder from the sources of commit `2e6ccc3`, its own checks, and `signoff run --record` for `signoff/cpc.toml` and for `signoff/cpc_1g25.toml` on the same routed database. `make release` on a fresh clone of the release commit `3ffa3e1` rebuilt that routed DEF byte for byte and reproduced the figures. Release 1.5's release run (run 27, commit `a17120e`) rebuilt both layouts byte for byte and reproduced the figures of runs 20 and 23. Release 1.2's come from run 17, release 1.1's from run 15 and release 1.0's from run 12. Figures that rest on the SRAMs' typical-only models are marked as estimates.

| Target | Specification | 1.6 one weight memory at 1.125 GHz (run 29) | 1.4 compact at 1.125 GHz (run 23) | 1.3 at 1.25 GHz (run 20) | 1.3 at 1.125 GHz (run 20) | 1.2 (run 17) | 1.1 (run 15) | 1.0 (run 12) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Power on the workload at TT | at most 44.5 mW at 1.25 GHz, 40.0 mW at 1.125 GHz | 37.58 mW (estimate) | 39.69 mW (estimate) | 43.17 mW (estimate) | 38.92 mW (estimate) | 39.01 mW | 38.35 mW | 48.06 mW | sign-off `power`, `goals` |
| Setup at SS, 25 ps uncertainty, 5% OCV | slack >= 0 at the grade's period | +16.6 ps at 889 ps (func), +2.136 ns (shift) | +25.7 ps at 889 ps (func), +2.138 ns (shift) | +11.6 ps at 800 ps (func), +2.117 ns (shift) | +40.6 ps at 889 ps, +2.117 ns | +13.1 ps, +2.095 ns | +21.0 ps, +2.119 ns | +11.5 ps, +2.109 ns | sign-off `slack` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0, and >= 6 ps at FF | +27.1 ps at SS, +9.9 ps at FF | +31.3 ps at SS, +10.4 ps at FF | +30.0 ps at SS, +9.9 ps at FF | the same | +29.1 ps, +10.8 ps | +30.2 ps, +10.5 ps | +33.4 ps, +11.0 ps | sign-off `slack` |
| Input hold with no driving cell, every mode | slack >= 0 at SS, TT, FF | +9.1 ps worst (FF) | +9.5 ps worst (FF) | +11.1 ps worst (FF) | the same | +7.0 ps | +11.2 ps | -9.5 ps | `make views-check` |
| Port budgets | CTU 360 / 400 ps, split output 520 / 580 ps, AXI 800 / 890 ps | met at 1.125 GHz; `split_out_ready` +28.3 ps through the netlist | met at 1.125 GHz; `split_out_ready` +38.5 ps through the model | met; `split_out_ready` +18.7 ps through the model | met; +47.7 ps | met | met | met | sign-off `sdc`, `clocks`, `slack`; `make views-check` |
| Clock skew | at most 30.2 ps (release 1.2's, the bar of every layout) | 33.0 ps, missed (listed) | 23.0 ps | 30.1 ps | the same | 30.2 ps | 29.9 ps | 20.8 ps | sign-off `clocks`, `make paths` |
| Port registers' skew | at most 12.6 ps (release 1.2's) | 14.4 ps, missed (listed) | 9.6 ps | 11.0 ps | the same | 12.6 ps | 10.2 ps | 8.1 ps | sign-off `clocks`, `make paths` |
| Insertion delay at the reference register | published from the release's record run; the views within 5 ps | `clk` 245.6 to 285.8 ps at SS, 155.7 to 180.1 ps at FF; `cfg_clk` 212.7 to 243.2 ps at SS | `clk` 236.2 to 274.9 ps at SS, 148.8 to 172.0 ps at FF; `cfg_clk` 211.5 to 241.6 ps at SS | `clk` 219.2 to 256.1 ps at SS, 136.1 to 158.2 ps at FF; `cfg_clk` 211.8 to 244.2 ps at SS | the same | `clk` 221.8 to 263.1 ps at SS | 221.3 to 261.7 ps | 202.4 to 238.9 ps | `make views-check`, `make insertion-check` |
| Throughput | <= 36,760 cycles a CTU and <= 108,000 / N | 13,273 cycles at N = 3 | 13,273 cycles at N = 3 | 13,273 cycles at N = 3 | the same | the same | the same | the same | bench `workload`, sign-off `goals` |
| Outline | full-size 28,330 to 28,340 um2, pins unchanged; derivative at most 27,000 um2, pins in release 1.3's order; 3:2 | the compact derivative's outline and pin places | 200.880 x 133.920 um (26,902 um2, 1.5000:1), fixed; each edge's pins in release 1.3's order | 206.172 x 137.430 um (28,334 um2, 1.5002:1), fixed; pins moved along their edges from release 1.2's (run 21) | the same | the same | the same | the same | sign-off `goals`, `make layout-check`, `make views-check` |
| Starting utilization | at most 55% with spares: the full-size layout's frozen outline, the derivative's sized at 54% | 54.19% in the compact outline (53 to 55% keeps it) | 53.98%, sized at 54% | 51.46% | the same | 51.21% | 50.32% | 54.02% | `make utilization-check` |
| Units in their bands | at least 80% of each unit's cell area | 90.1% to 100% | 87.9% to 100% | 94.2% to 100% | the same | 95.3% to 100% | 91.0% to 100% | 85.4% to 100% | `make unit-check` |
| Placed cells | about 50,000 | 50,052 (1,984 spare; 35,145 synthesized) | 49,653 (1,856 spare; 34,707 synthesized) | 50,037 (1,984 spare; 35,333 synthesized) | the same | 48,539 (34,707) | 45,840 (34,249) | 53,189 (45,033) | sign-off `placement`, `size` |
| Spare cells | 2% to 4% of the cell area, every unit's band | 124 modules, 3.06%; farthest register 10.9 um | 116 modules, 2.90%; farthest register 12.2 um | 124 modules, 3.07%; farthest register 12.8 um | the same | 124, 3.10%; 14.0 um | none | none | `make spare-check` |
| SLVT share | <= 25% of cells | 0.85% | 0.93% | 1.20% | the same | 1.39% | 1.41% | 0.43% | `make slvt-check` |
| Static IR drop | <= 3% per rail, macros at the grade's power | 0.72% (estimate, the 256 x 256 macro at 7.0 mW) | 0.76% (estimate) | 0.95% (estimate) | 0.86% (estimate) | 0.61% | 0.69% | 0.51% | sign-off `ir` |
| Slice placement | each slotted register within one row and 1 um | 1,440 registers, 0.000 um | 1,440 registers, 0.000 um | 1,440 registers, 0.000 um | the same | the same | the same | the same | `make slice-check routed-check` |
| Fixed latencies | accumulator in one cycle, SRAM address register to operand register in at most 4 | 1 cycle, 4 register stages | 1 cycle, 4 register stages | 1 cycle, 4 register stages | the same | the same | the same | the same | `make latency-check` |
| Routing layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 | signals on M2 to M7 | signals on M2 to M7 | the same | the same | the same | the same | sign-off `routing` |
| Scan | every flip-flop on a chain, every clock gate's test enable on `scan_en` | 21 chains, 10,700 flip-flops shifted through and captured with no difference (run 28); 334 gates on `scan_en` before the tree | 21 chains, 10,724 flip-flops shifted through in simulation, and captured against the RTL in three clock modes with no difference (run 26); 688 gates on `scan_en` | 21 chains, 10,732 flip-flops shifted through in simulation, and captured with no difference (run 26); 634 gates on `scan_en` | the same | 10,731; 718 gates | 10,607; 615 gates | 10,607; 17 gates | `make scan-sim`, `make scan-capture`, `make layout-check` |
| Head unit's own nets | reported against release 1.3 | 26,631 um routed, 25,152 um half-perimeter (7,859 nets) | 29,442 um routed, 27,965 um half-perimeter (8,154 nets) | 29,145 um, 27,508 um (8,500 nets) | the same | | | | `make head-wire` |
| Coverage | 90% of lines and branches | 99.9% and 99.8% (its own RTL) | 99.9% and 99.8% (the same RTL) | 99.9% and 99.8% | the same | the same | the same | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20; survivor 92 answered by the proof on its own sequencer | 30 of 30, 19 of 20 (the same RTL) | 30 of 30, 19 of 20; the survivors 92, 98, 8 and 91 answered by proofs on their units (run 25) | the same | the same | the same | the same | sign-off `mutants`, `make formal` |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the default draw and 4 seeded draws (156 of 294 windows, run 30); LVS passes | 0 judged markers in the default draw and 16 seeded draws (209 of 294 windows, run 24); LVS passes | 0 judged markers in the default draw and 16 seeded draws (204 of 294 windows, run 24); LVS passes | the same | 0 in five draws | 0 in four draws | 0 in the default draw | sign-off `drc`, `lvs` |

Release 1.2's targets against release 1.0's and 1.1's clock figures, which it missed, belong to its layout: against release 1.0, `clk`'s insertion delay (19 to 24 ps late at SS) and `cfg_clk`'s (6.4 ps late at SS); against release 1.1, `clk` 6.6 and 7.0 ps early at FF, a clock skew of 30.2 ps against 29.9 ps and the east, west, scan and reset registers 0.9 to 3.5 ps further from their reference register (runs 16 and 17). Release 1.3 is a new full-layer layout with its own clock targets, so these rows retire for it, and the integration notes tell the top of either grade to re-time with release 1.3's figures.

## Status

Release 1.6 is commit `1e8a932`. It adds the derivative with one weight memory, `cpc_w256`, beside the two released layouts, which it rebuilds byte for byte. `make release THREADS=8 SIGNOFF_CORES=8` on a fresh clone of it with an empty build folder (run 30, 185 minutes) built the three layouts once: the full-size and compact routed DEFs equal release 1.5's (SHA-256 beginning `d5ed7785550275f9` and `b30f8a42a4388457`), and `cpc_w256`'s equals its record run's (`f2f087ad8176ffef`, run 29). It gave SIGNOFF PASS under the release bars for `signoff/cpc.toml`, `signoff/cpc_1g25.toml`, `signoff/cpc_compact.toml` and `signoff/cpc_w256.toml` (30 checks, 27 of 27 planted faults, record 18 of 18). Every own check of the three layouts passed in the same run, with the scan capture and its planted faults, the views read-backs, `make insertion-check`, `make full-size-routed-check`, `make compact-check` and `make compact-routed-check`, the row map check, the window check of each sign-off's drc draw and `make formal` (48 targets), and `make paths` passed for the two released layouts. `make paths` of `cpc_w256` failed on its clock skew (33.0 ps against 30.2 ps) and port registers' skew (14.4 ps against 12.6 ps), the two misses listed for it in that commit, and the run ended with exit 2 on it. CI on a fresh clone of it with an empty HOME passed in 966 s, with the release run going on beside it, and on `20ba7c8`, alone, in 643 s. The figures in the targets table are those of runs 20, 23 and 29, which the release run reproduced.

After the release, commit `f8e9ce1` balances the early leaves of `cpc_w256`'s clock tree in its ECO (run 31). Its record run gives SIGNOFF PASS with the port registers' skew at 11.4 ps, under the bar, and the clock skew at 30.4 ps, 0.2 ps over it, which stays in `signoff/pending`. The checkout builds that layout, and its published clock tables and integration notes are its own; it has had no release run and no seeded DRC draws yet. Later commits add records only. Each level has its own sign-off state:

| Level | Layout | Configuration | State |
|---|---|---|---|
| `cpc` | full-size, 1.125 GHz | `signoff/cpc.toml` | signed off: SIGNOFF PASS under the release bars in release 1.6's release run (run 30), on release 1.3's routed DEF rebuilt byte for byte |
| `cpc_1g25` | full-size, 1.25 GHz | `signoff/cpc_1g25.toml` | signed off, in the same run |
| `cpc_compact` | compact derivative, 1.125 GHz | `signoff/cpc_compact.toml` | signed off: SIGNOFF PASS under the release bars in the same run, on release 1.4's routed DEF rebuilt byte for byte |
| `cpc_w256` | derivative with one weight memory, 1.125 GHz | `signoff/cpc_w256.toml` | not signed off: SIGNOFF PASS under the release bars in the same run, but its clock skew misses the project's bar (33.0 ps in release 1.6, 30.4 ps after run 31), listed in `signoff/pending` |

Closed in release 1.6:
- The level `cpc_w256` (runs 28 and 29): both weight memories in one fakeram7_256x256 behind a wrapper with the released access timing, the 512 image words two to a row and interleaved by byte lane, five row reads a kernel slot and the window's read-merge-write of a whole row, in its own RTL files (`rtl/w256/`, `design_w256.json`); the locked bench passes on it with the released 13,273 cycles a CTU, and `make weight-map-check` maps all 512 words (seen to fail on a mapping with a collision). In the compact outline it starts at 54.19%, with the bands of the plan, a head strip of the whole core height sized from the head unit's area, the slice offset derived from the registers at the weight memory's pin edge (14.472 um), 124 spare modules with a reach of 10.9 um, and the window broadcast at +348.0 ps. Power is 37.58 mW against the compact derivative's 39.69 mW (estimates): the weight memories' Liberty power falls from 2.76 to 1.63 mW and the stated macro power by 1.0 mW.
- The new macro's 10% derate in both modes and every stage, under a setting that only this level makes (`CPC_WEIGHT_MEMORY`), and every other new behaviour of a shared script likewise. CI and the release run hold the compact derivative's netlist, detailed-placement DEF and routed DEF to release 1.5's checksums (`make compact-check`, `make compact-routed-check`, each seen to fail once on a changed input), beside the full-size layout's.
- The level's own function faults (14, all caught), mutants (30 of 30, 19 of 20), coverage (99.9% of lines, 99.8% of branches), and proofs on its own sequencer: the read-schedule proof that answers survivor 92, and the head-unit and select rules that the answers to 99, 8 and 91 assume. Scan shift and capture on its netlists.
- DRC of `cpc_w256`: the default draw and seeds 3 to 6 found no judged marker and read 156 of the 294 windows (`runs/drc-windows-cpc_w256.tsv`, `runs/drc-map-cpc_w256.png`).
- CI runs the third level's bench, mutants, coverage, row map check and flow through placement with its checks, scan capture, early sign-off and equivalence, in 966 s in all.
- The plan's review findings of release 1.6 (W1 to W3) in `doc/design_review.rst`.

Closed in release 1.5:
- DRC windows (run 24): seeds 7 to 18 on each released layout, with no judged marker; 17 draws read 204 of the full-size layout's 294 windows and 209 of the derivative's. Each clip is now placed in the check's 21 x 14 grid by its via shapes (`flow/drc_windows.py`, seen to fail on a draw with a clip moved), runs 20 and 23's tables are redone with it, and `runs/drc-map-cpc.png` and `runs/drc-map-cpc_compact.png` map every window.
- The four surviving mutants (run 25): 91 and 98 proved redundant on the head unit, 8 on the MAC array's pass index and 92 within the two bounds of the read schedule on the sequencer and window unit, each by k-induction on the RTL and on the exact mutant, with every assumption on a unit's inputs proved on the unit that drives it, and each proof seen to fail on a broken copy. No counterexample reached a port, so the bench is unchanged. `make formal` runs them, in CI too.
- Scan capture (run 26): every chain of each routed netlist loaded, captured once with `clk`, with `cfg_clk` and with both, and unloaded, for 24 patterns, with every flip-flop equal to the RTL's next state and no unknown; two planted netlist faults that only capture can catch fail it. It is one of the own checks, and CI runs it on each placed netlist.
- The plan's review findings of release 1.5 (V1 to V5) in `doc/design_review.rst`.

Release 1.4 is commit `d6ec666`, and it is closed. `make release THREADS=8 SIGNOFF_CORES=8` on a fresh clone of it with an empty build folder (run 23, 104 minutes) built both layouts once: the full-size routed DEF equals release 1.3's byte for byte (SHA-256 beginning `d5ed7785550275f9`), and the derivative's equals its record run's. It gave SIGNOFF PASS under the release bars for all three configurations: `signoff/cpc.toml` with 30 checks passed, all 24 planted faults caught and the record 18 of 18; `signoff/cpc_1g25.toml` with 30 checks passed, its planted fault caught and the record 18 of 18; `signoff/cpc_compact.toml` with 30 checks passed, all 13 planted faults caught and the record 18 of 18. Every own check of both layouts passed in the same run, with the views read-backs, `make insertion-check`, `make full-size-routed-check` and `make paths`, and the run ended with exit 0.

Release 1.3 is commit `3ffa3e1`, and it is closed. `make release THREADS=8 SIGNOFF_CORES=8` on a fresh clone of it with an empty build folder (run 20, 61 minutes) built the layout once, byte for byte the record run's, and gave SIGNOFF PASS under the release bars for both grades: `signoff/cpc.toml` with 30 checks passed, all 24 planted faults caught and every figure within 2% of `runs/signoff.csv`, and `signoff/cpc_1g25.toml` with 30 checks passed, its planted fault caught and every figure within 2%. Every own check in the same run passed, with the views read-back, `make insertion-check` and `make paths`, and the run ended with exit 0. Nothing stood in `signoff/pending` then.

Closed in release 1.4:
- The compact derivative `cpc_compact` (runs 21 to 23): release 1.3's RTL synthesized at 1.125 GHz with its own netlist, equivalence proof, scan chains and slice plan; a 200.880 x 133.920 um outline sized at 54% of its own scan-inserted netlist with spares and macros (53.98%, at most 27,000 um2 and 3:2); the bands narrowed where release 1.3 had room, with the head unit's region kept; each edge's pins in release 1.3's order (`make pin-check`); 116 spare modules; the grid's layers; the clock targets met with a 20 ps bound on the tree builder (run 22); power 39.69 mW of its 40.0 mW goal (estimate); its views read back, and its own insertion delays and port-register offsets published (`runs/clock-insertion-1.4-compact.tsv`, `runs/port-offsets-1.4-compact.tsv`).
- Two layouts of one RTL: the derivative's settings are a file of its own, read only at `LEVEL=cpc_compact`. CI compares the full-size netlist and detailed-placement DEF with release 1.3's checksums (`make full-size-check`, seen to fail on a changed spare pitch in run 21) and runs the derivative's flow through placement, its checks, its early sign-off and its equivalence proof beside the full-size flow.
- The plan's review findings of release 1.4 (C1 to C4) in `doc/design_review.rst`.

Closed in release 1.3:
- Release 1.2's function in the RTL, model and bench: CTRL.HALT_ON_ERROR and revision 0x02 (the locked bench, with its `halt` and `halt_resets` runs). The stream-enable term is formed in the ingest unit beside the ready register (run 19, planted fault `halt_ignored` in both configurations).
- The 1.25 GHz grade: its own design file (`design_1g25.json`, written by `flow/grade_design.py`), constraints by grade in `constraints/func.sdc`, its own sign-off configuration, and the layout built with its constraints (runs 18 to 20). No class of path needed an RTL change, and no register stage was added.
- Power at both clocks on the same layout, by unit against release 1.2 (runs 18 and 20).
- Views with a `func` SDC view for each grade, read back with each grade's port budgets and hold at every input with no driver, and release 1.3's published insertion delays and port-register offsets (`runs/clock-insertion-1.3.tsv`, `runs/port-offsets-1.3.tsv`, written by `make publish-clocks` from run 20).
- The plan's review findings of release 1.3 (T1 to T7) in `doc/design_review.rst`.

Open:
- `cpc_w256`'s clock skew: 33.0 ps in release 1.6 and 30.4 ps after run 31, against 30.2 ps. Three attempts on the tree (run 29) and the ECO's leaf balancing (run 31) left it over; the earliest registers are the CTU memory's write-data register, whose leaf no buffer or driver size lifts without passing the latest. Release 1.6's layout also misses the port registers' skew (14.4 ps against 12.6 ps), which run 31's layout meets.
- The layout of run 31 has had no release run and no seeded DRC draws; in release 1.6's layout of `cpc_w256`, 138 of the 294 windows were never read in five draws (58 over macros, 45 in bands, 35 at the die edge).
- On `cpc_w256` the tied-data capture fault is caught with 5 differences only, since the patterns hold the faulted register's source at 0 so that the CTU memory is read (run 28).
- Mutants 92, 98, 8 and 91 still survive the bench. The proofs of run 25 show why: 91 and 98 are redundant, 8 loads its register with a value equal to the RTL's wherever it is used, and 92 keeps the read schedule within the specification's bounds. Mutant 8's proof shows its pass index equal to the RTL's wherever a column word is pending; that the register is read nowhere else rests on a reading of the MAC array. The proofs run at the released three columns, start from a reset, and no cover reaches a whole readout of the head unit.
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07). In the derivative's region they take 29,442 um of routed wire, against 29,145 um in release 1.3 (run 23).
- Release 1.3's pins stand elsewhere along their edges than release 1.2's: 329 of the 354 signal pins moved, up to 41.2 um, although release 1.3's specification kept release 1.2's places. No check compared them; it was found in release 1.4's work by rebuilding release 1.2's pin stage (run 21). Release 1.3 is frozen, so the miss stays, and the integration notes give release 1.3's places.
- Scan capture is simulated at zero delay only, with `cfg_clk` rising on the first of its two `clk` edges; at-speed capture and test patterns are not covered (run 26).
- Flat timing across a hierarchy does not apply: the block is one level. Flat timing in the SoC was not run at either grade.
- Sign-off's own notes: 1,008 of 32,742 compare points of its RTL check rest on 20,000 random cycles rather than a proof (1,003 of 32,741 for the derivative), and power, IR drop and paths through the SRAMs rest on the macros' typical-only views.
- The derivative's power, 39.69 mW, is an estimate 0.31 mW under its goal; its tighter clock tree costs 0.70 mW over the full-size layout's at 1.125 GHz (run 23).
- `cpc_w256`'s power, 37.58 mW, rests on the 256 x 256 macro's 7.0 mW, derived from the hand-off sheet's two figures for the other macros, and is an estimate.
- The DRC draws cover part of the die's windows: 90 of the full-size layout's 294 windows and 85 of the derivative's were never read in 17 draws (run 24), 44 and 45 of them over the macros, 24 and 18 at the die edge and 22 each in the bands. The last draws added one or two windows each.
- Release 1.2's clock misses stay listed for release 1.2 above.

RTL freeze: the RTL was frozen at commit `542fd37` and changed in `693aa70`, in `2999817` for release 1.2's base (the revision byte behind `cpc_revision`), and for release 1.3 in `f223768` (release 1.2's function folded in) and `7265b66` (the halt term in the ingest unit). The full-size outline is fixed at 206.172 x 137.430 um (core 201.852 x 133.110 um) and the derivative's at 200.880 x 133.920 um (core 196.560 x 129.600 um). Release 1.4 leaves the RTL as release 1.3 has it. Release 1.6 adds the derivative's own RTL files in `rtl/w256/` (commit `163ae76`) and leaves the shared files as they were.

## Use

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It runs three parts and `make formal` side by side. The full-size part runs the model tests, the check of `design_1g25.json` against its generator, the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks at 1.125 GHz and its `lock`, `design` and `bench` checks at 1.25 GHz, the four-state reset check, the flow through detailed placement with its floorplan, pin, scan, slice, utilization, unit and spare checks, the scan capture of the placed netlist, early sign-off on the placed design at both grades, the equivalence proof of the placed netlist against the RTL, and the full-size netlist and placement against release 1.3's checksums. The compact derivative's part runs its synthesis and flow through detailed placement, the same checks and scan capture, its early sign-off, its equivalence proof, and its netlist and placement against release 1.5's checksums. The part of the derivative with one weight memory runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks on its own RTL, the row map check, its synthesis and flow through detailed placement with the same checks and scan capture, its early sign-off and its equivalence proof.

Every build command takes `LEVEL=cpc` (the full-size layout, the default), `LEVEL=cpc_compact` (the compact derivative, in `build/synth_compact` and `build/cpc_compact`) or `LEVEL=cpc_w256` (the derivative with one weight memory, from `design_w256.json`, in `build/synth_w256` and `build/cpc_w256`).

| Command | Result |
|---|---|
| `make synth`, `make place`, `make route` | synthesis, placement, routing and GDS in `build/cpc`, with the 1.25 GHz grade's constraints; with `LEVEL=cpc_compact`, the derivative in `build/cpc_compact` at 1.125 GHz |
| `make full-size-check`, `make full-size-routed-check` | the full-size netlist and detailed-placement DEF, and its routed DEF, against release 1.3's checksums |
| `make LEVEL=cpc_compact compact-check`, `compact-routed-check` | the compact derivative's netlist and detailed-placement DEF, and its routed DEF, against release 1.5's checksums |
| `make bench-w256`, `make weight-map-check` | the sign-off command's bench, mutants and coverage on the RTL of `cpc_w256`; the 512 image words through its row map, failing on two in one half row |
| `make congestion`, `make broadcast-paths` | the routing heat map of a placed stage by area, the weight memory's pin edge among them; the window broadcast's worst paths |
| `make pin-check`, `make publish-pins` | each edge's pins in the order of release 1.3's pin table; the current level's pin table written to `runs/` |
| `make head-wire` | the routed and half-perimeter wire of the head unit's own nets |
| `make stage-paths PATHS_STAGE=STAGE` | the worst setup path of every endpoint of a saved stage, sorted by kind |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlist, one SPEF, SDC for `func` at each grade (`cpc_func.sdc`, `cpc_1g25_func.sdc`) and for `shift`, scan chain map, slice plan and the slice-placement scripts in `build/cpc/views`; the derivative's, with `cpc_func.sdc` and `cpc_shift.sdc`, in `build/cpc_compact/views` |
| `make views-check` | every view read back in OpenROAD and KLayout against the specification, with each grade's port budgets and the level's published insertion delays |
| `make slices` | the floorplan through slice placement again, on the synthesized netlist or `LAYOUT_NETLIST=FILE` |
| `make own-checks` | the checks that the sign-off command leaves to the project |
| `make scan-capture`, `make scan-capture-faults` | every chain of the final netlist loaded, captured once in each clock mode and unloaded, against the RTL's next state from the same state; the same on two copies with a planted fault each, which must fail |
| `make formal` | the proofs that answer the surviving mutants, on the RTL and on each mutant, and each proof on a broken copy, where it must fail |
| `make drc-windows DRC_DRAWS="NAME=FOLDER ..."`, `make drc-map` | the window of every clip of the given drc draws, from its via shapes, in `runs/drc-windows-LEVEL.tsv`; a map of the level's windows and the list of those never read, from that table |
| `make spare-check` | the spare modules' contents, ties, chains, share and reach, and the revision tie cells |
| `make insertion-check` | the insertion delays from the views read-back against the level's published figures |
| `make publish-clocks` | the insertion delays and port-register offsets of the current layout written as its level's published tables (run only on a record run) |
| `make eco CHANGE_SCRIPT=FILE`, `make eco-checks` | a metal-only change on the routed layout by a script that rewires spare cells, its views in `build/change/views`, and its own checks: the rerouted nets against the change's list (`change-nets-check`), the changed nets' paths at SS and FF (`change-timing`), the views read-back with the clock figures against the base's, scan, slice, SLVT and latency checks. Release 1.3 has no change. |
| `make signoff` | the flow, the project's own checks and the sign-off command at both grades, or for a derivative with `LEVEL=cpc_compact` or `LEVEL=cpc_w256` |
| `make paths` | the last sign-offs' worst setup and hold path of each kind at both grades (a derivative's with its `LEVEL`), with the clock gate enables as a kind of their own, the port registers' clock offsets against release 1.3's published baseline, and the clock skew and port registers' skew against release 1.2's figures |
| `make power-report` | the last sign-off's power by group, by unit and by clock gate, with the share of flip-flops gated |
| `make release` | from a clean checkout: the three layouts, each built once, their views and read-backs, the own checks, the full-size and compact routed DEFs against their releases' checksums, sign-off under the release bars of `cpc`, `cpc_1g25`, `cpc_compact` and `cpc_w256`, `make paths` of each layout, the windows of each sign-off's drc draw, and `make formal`; every check runs even when one fails |
| `python3 tb/run_bench.py` | every bench run at 3, 4 and 5 columns in Verilator |
| `python3 tb/compare_ports.py` | every output port of a mutant netlist against the clean one, cycle by cycle |
| `python3 model/gen_cases.py` | the test cases again |

The project needs the sign-off command `signoff` as installed on the machine; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout, SymbiYosys with Yosys, z3 and yices (the proofs), and Python with NumPy and pytest do the rest.

## Releases

Releases are named by their commit, and the repository holds no tags. Each is rebuilt from a checkout of its commit with an empty build folder:

```
git checkout COMMIT
make release THREADS=N SIGNOFF_CORES=8
```

with N = 8 for releases 1.6, 1.5, 1.4 and 1.3, N = 4 for release 1.2 and N = 8 for releases 1.1 and 1.0, the thread count of each release's record builds.

`make release` stops on a checkout with any change or untracked file, and empties `build/` itself. Sign-off then compares the release's figures with `runs/signoff.csv` as committed in that commit, which sign-off runs with `--record` wrote on the same layouts beforehand.

Each release was signed off against the locked limits and bench of its time, as its run record shows. The lock now holds the three limits files alone, and the commits of releases 1.3 to 1.0 do not carry all of them, so their sign-off `lock` check fails against it (by the check's rule; it was not rerun on those commits). A rebuild of an earlier release is compared with its own record.

| Release | Commit | What `make release` builds and signs off |
|---|---|---|
| 1.6 | `1e8a932` | release 1.5's two layouts, rebuilt byte for byte and signed off, and the derivative with one weight memory, signed off with `signoff/cpc_w256.toml` with its clock skew listed as missed, run 30 |
| 1.5 | `a17120e` | release 1.4's two layouts, rebuilt byte for byte and signed off at their grades, with the DRC windows of each sign-off's draw and the proofs, run 27 |
| 1.4 | `d6ec666` | release 1.3's full-size layout, rebuilt byte for byte and signed off at both grades, and the compact derivative, signed off with `signoff/cpc_compact.toml`, run 23 |
| 1.3 | `3ffa3e1` | one layout built with the 1.25 GHz constraints, signed off at 1.125 GHz (`signoff/cpc.toml`) and at 1.25 GHz (`signoff/cpc_1g25.toml`), run 20 |
| 1.2 | `408dc9d` | the base with spare cells (`signoff/cpc.toml`), then the metal-only change on it (`signoff/cpc_eco.toml`), runs 16 and 17 |
| 1.1 | `d6f613b` | the clock-gated layout, run 15 |
| 1.0 | `0d7d0a3` | the first release, run 12; its `runs/signoff.csv` was recorded on the layout of commit `11d833d`, which the release rebuilt byte for byte |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, integration notes, design review |
| `rtl/` | one module per file; SRAMs, clock gates and the revision byte's tie cells behind wrappers; `rtl/w256/` holds the files that the derivative with one weight memory uses in place of the shared ones |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | testbench, macro models, scan bench, mutant port comparison, model tests and cases, planted faults |
| `constraints/` | `func.sdc` (by speed grade) and `shift.sdc` |
| `flow/` | one script per stage, the slice placement, the unit report and pictures, the checks, the views and their read-back |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of the full-size layout's two grades and of the two derivatives, locked limits, pending list |
| `runs/` | runs table, run records, figures, the layout pictures, the published clock tables of release 1.3 and of the derivative (`make publish-clocks`), and the pin tables (`make publish-pins`) |
