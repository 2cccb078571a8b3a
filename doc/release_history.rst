Release history
===============

Releases are named by their commit, and the repository holds no tags. Each release is rebuilt from a checkout of its commit with an empty build folder:

.. code-block:: text

   git checkout COMMIT
   make release THREADS=N SIGNOFF_CORES=8

N is the thread count of the release's record builds: 8 for releases 1.0, 1.1 and 1.3 to 1.8, and 4 for release 1.2. ``make release`` stops on a checkout with any change or untracked file, and empties ``build/`` itself. Sign-off then compares the release's figures with ``runs/signoff.csv`` as committed in that commit, which sign-off runs with ``--record`` wrote on the same layouts beforehand.

Each release was signed off against the locked limits and bench of its time, as its run record shows. The lock has changed since, and the commits of releases 1.0 to 1.3 do not carry all of its files, so their sign-off ``lock`` check fails against it. This follows from the check's rule, and the check was not rerun on those commits. A rebuild of an earlier release is compared with its own record.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What ``make release`` builds and signs off
     - Run
   * - 1.0
     - ``0d7d0a3``
     - the first release. Its ``runs/signoff.csv`` was recorded on the layout of commit ``11d833d``, which the release rebuilt byte for byte.
     - 12
   * - 1.1
     - ``d6f613b``
     - the clock-gated layout
     - 15
   * - 1.2
     - ``408dc9d``
     - the base with spare cells (``signoff/cpc.toml``), then the metal-only change on it (``signoff/cpc_eco.toml``)
     - 16, 17
   * - 1.3
     - ``3ffa3e1``
     - one layout built with the 1.25 GHz constraints, signed off at 1.125 GHz (``signoff/cpc.toml``) and at 1.25 GHz (``signoff/cpc_1g25.toml``)
     - 20
   * - 1.4
     - ``d6ec666``
     - release 1.3's full-size layout, rebuilt byte for byte and signed off at both grades, and the compact derivative, signed off with ``signoff/cpc_compact.toml``
     - 23
   * - 1.5
     - ``a17120e``
     - release 1.4's two layouts, rebuilt byte for byte and signed off at their grades, with the DRC windows of each sign-off's draw and the proofs
     - 27
   * - 1.6
     - ``1e8a932``
     - release 1.5's two layouts, rebuilt byte for byte and signed off, and the derivative with one weight memory, signed off with ``signoff/cpc_w256.toml`` with its clock skew listed as missed
     - 30
   * - 1.7
     - ``604d631``
     - release 1.6's full-size layout and compact derivative, rebuilt byte for byte and signed off, and the derivative with one weight memory at the layout of run 32, signed off with ``signoff/cpc_w256.toml``
     - 33
   * - 1.8
     - ``a51175d``
     - release 1.7's three layouts, rebuilt byte for byte, through the body of ``make signoff`` with no ``LEVEL`` under the release bars, so that the release run is also the ``make signoff`` run
     - 34

Targets and results by release
------------------------------

The table gives each release's figures for the layouts that it added. Columns run from the newest layout to the oldest, and "the same" repeats the figure of the column to its left.

The figures of the derivative with one weight memory come from run 29: its layout built from the sources of commit ``883f97b``, its own checks, and ``signoff run --record`` for ``signoff/cpc_w256.toml``. Release 1.6's release run (run 30, commit ``1e8a932``) rebuilt that layout byte for byte. The layout that the checkout builds after the release balances the clock tree's early leaves, with the figures of run 31 (Release 1.6). The compact derivative's figures come from run 23: the derivative built from empty folders from the sources of commit ``f149214``, its own checks, and ``signoff run --record`` for ``signoff/cpc_compact.toml``. Release 1.3's figures come from run 20: the layout built from an empty layout folder from the sources of commit ``2e6ccc3``, its own checks, and ``signoff run --record`` for ``signoff/cpc.toml`` and for ``signoff/cpc_1g25.toml`` on the same routed database. ``make release`` on a fresh clone of the release commit ``3ffa3e1`` rebuilt that routed DEF byte for byte and reproduced the figures. Release 1.5's release run (run 27, commit ``a17120e``) rebuilt both layouts byte for byte and reproduced the figures of runs 20 and 23. Release 1.2's figures come from run 17, release 1.1's from run 15 and release 1.0's from run 12.

Figures that rest on the SRAMs' typical-only models are estimates. The table marks them from release 1.3 on, and the power and IR drop of releases 1.0 to 1.2 are estimates too, as their run records say.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Target
     - Specification
     - 1.6 one weight memory at 1.125 GHz (run 29)
     - 1.4 compact at 1.125 GHz (run 23)
     - 1.3 at 1.25 GHz (run 20)
     - 1.3 at 1.125 GHz (run 20)
     - 1.2 (run 17)
     - 1.1 (run 15)
     - 1.0 (run 12)
     - Source
   * - Power on the workload at TT
     - at most 44.5 mW at 1.25 GHz, 40.0 mW at 1.125 GHz
     - 37.58 mW (estimate)
     - 39.69 mW (estimate)
     - 43.17 mW (estimate)
     - 38.92 mW (estimate)
     - 39.01 mW
     - 38.35 mW
     - 48.06 mW
     - sign-off ``power``, ``goals``
   * - Setup at SS, 25 ps uncertainty, 5% OCV
     - slack >= 0 at the grade's period
     - +16.6 ps at 889 ps (func), +2.136 ns (shift)
     - +25.7 ps at 889 ps (func), +2.138 ns (shift)
     - +11.6 ps at 800 ps (func), +2.117 ns (shift)
     - +40.6 ps at 889 ps, +2.117 ns
     - +13.1 ps, +2.095 ns
     - +21.0 ps, +2.119 ns
     - +11.5 ps, +2.109 ns
     - sign-off ``slack``
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0, and >= 6 ps at FF
     - +27.1 ps at SS, +9.9 ps at FF
     - +31.3 ps at SS, +10.4 ps at FF
     - +30.0 ps at SS, +9.9 ps at FF
     - the same
     - +29.1 ps, +10.8 ps
     - +30.2 ps, +10.5 ps
     - +33.4 ps, +11.0 ps
     - sign-off ``slack``
   * - Input hold with no driving cell, every mode
     - slack >= 0 at SS, TT, FF
     - +9.1 ps worst (FF)
     - +9.5 ps worst (FF)
     - +11.1 ps worst (FF)
     - the same
     - +7.0 ps
     - +11.2 ps
     - -9.5 ps
     - ``make views-check``
   * - Port budgets
     - CTU 360 / 400 ps, split output 520 / 580 ps, AXI 800 / 890 ps
     - met at 1.125 GHz; ``split_out_ready`` +28.3 ps through the netlist
     - met at 1.125 GHz; ``split_out_ready`` +38.5 ps through the model
     - met; ``split_out_ready`` +18.7 ps through the model
     - met; +47.7 ps
     - met
     - met
     - met
     - sign-off ``sdc``, ``clocks``, ``slack``; ``make views-check``
   * - Clock skew
     - at most 30.2 ps (release 1.2's, the bar of every layout)
     - 33.0 ps, missed (listed)
     - 23.0 ps
     - 30.1 ps
     - the same
     - 30.2 ps
     - 29.9 ps
     - 20.8 ps
     - sign-off ``clocks``, ``make paths``
   * - Port registers' skew
     - at most 12.6 ps (release 1.2's)
     - 14.4 ps, missed (listed)
     - 9.6 ps
     - 11.0 ps
     - the same
     - 12.6 ps
     - 10.2 ps
     - 8.1 ps
     - sign-off ``clocks``, ``make paths``
   * - Insertion delay at the reference register
     - published from the release's record run; the views within 5 ps
     - ``clk`` 245.6 to 285.8 ps at SS, 155.7 to 180.1 ps at FF; ``cfg_clk`` 212.7 to 243.2 ps at SS
     - ``clk`` 236.2 to 274.9 ps at SS, 148.8 to 172.0 ps at FF; ``cfg_clk`` 211.5 to 241.6 ps at SS
     - ``clk`` 219.2 to 256.1 ps at SS, 136.1 to 158.2 ps at FF; ``cfg_clk`` 211.8 to 244.2 ps at SS
     - the same
     - ``clk`` 221.8 to 263.1 ps at SS
     - 221.3 to 261.7 ps
     - 202.4 to 238.9 ps
     - ``make views-check``, ``make insertion-check``
   * - Throughput
     - <= 36,760 cycles a CTU and <= 108,000 / N
     - 13,273 cycles at N = 3
     - 13,273 cycles at N = 3
     - 13,273 cycles at N = 3
     - the same
     - the same
     - the same
     - the same
     - bench ``workload``, sign-off ``goals``
   * - Outline
     - full-size 28,330 to 28,340 um2, pins unchanged; derivative at most 27,000 um2, pins in release 1.3's order; 3:2
     - the compact derivative's outline and pin places
     - 200.880 x 133.920 um (26,902 um2, 1.5000:1), fixed; each edge's pins in release 1.3's order
     - 206.172 x 137.430 um (28,334 um2, 1.5002:1), fixed; pins moved along their edges from release 1.2's (run 21)
     - the same
     - the same
     - the same
     - the same
     - sign-off ``goals``, ``make layout-check``, ``make views-check``
   * - Starting utilization
     - at most 55% with spares: the full-size layout's frozen outline, the derivative's sized at 54%
     - 54.19% in the compact outline (53 to 55% keeps it)
     - 53.98%, sized at 54%
     - 51.46%
     - the same
     - 51.21%
     - 50.32%
     - 54.02%
     - ``make utilization-check``
   * - Units in their bands
     - at least 80% of each unit's cell area
     - 90.1% to 100%
     - 87.9% to 100%
     - 94.2% to 100%
     - the same
     - 95.3% to 100%
     - 91.0% to 100%
     - 85.4% to 100%
     - ``make unit-check``
   * - Placed cells
     - about 50,000
     - 50,052 (1,984 spare; 35,145 synthesized)
     - 49,653 (1,856 spare; 34,707 synthesized)
     - 50,037 (1,984 spare; 35,333 synthesized)
     - the same
     - 48,539 (34,707)
     - 45,840 (34,249)
     - 53,189 (45,033)
     - sign-off ``placement``, ``size``
   * - Spare cells
     - 2% to 4% of the cell area, every unit's band
     - 124 modules, 3.06%; farthest register 10.9 um
     - 116 modules, 2.90%; farthest register 12.2 um
     - 124 modules, 3.07%; farthest register 12.8 um
     - the same
     - 124, 3.10%; 14.0 um
     - none
     - none
     - ``make spare-check``
   * - SLVT share
     - <= 25% of cells
     - 0.85%
     - 0.93%
     - 1.20%
     - the same
     - 1.39%
     - 1.41%
     - 0.43%
     - ``make slvt-check``
   * - Static IR drop
     - <= 3% per rail, macros at the grade's power
     - 0.72% (estimate, the 256 x 256 macro at 7.0 mW)
     - 0.76% (estimate)
     - 0.95% (estimate)
     - 0.86% (estimate)
     - 0.61%
     - 0.69%
     - 0.51%
     - sign-off ``ir``
   * - Slice placement
     - each slotted register within one row and 1 um
     - 1,440 registers, 0.000 um
     - 1,440 registers, 0.000 um
     - 1,440 registers, 0.000 um
     - the same
     - the same
     - the same
     - the same
     - ``make slice-check routed-check``
   * - Fixed latencies
     - accumulator in one cycle, SRAM address register to operand register in at most 4
     - 1 cycle, 4 register stages
     - 1 cycle, 4 register stages
     - 1 cycle, 4 register stages
     - the same
     - the same
     - the same
     - the same
     - ``make latency-check``
   * - Routing layers
     - signals M1 to M7, grid M8 and M9
     - signals on M2 to M7
     - signals on M2 to M7
     - signals on M2 to M7
     - the same
     - the same
     - the same
     - the same
     - sign-off ``routing``
   * - Scan
     - every flip-flop on a chain, every clock gate's test enable on ``scan_en``
     - 21 chains, 10,700 flip-flops shifted through and captured with no difference (run 28); 334 gates on ``scan_en`` before the tree
     - 21 chains, 10,724 flip-flops shifted through in simulation, and captured against the RTL in three clock modes with no difference (run 26); 688 gates on ``scan_en``
     - 21 chains, 10,732 flip-flops shifted through in simulation, and captured with no difference (run 26); 634 gates on ``scan_en``
     - the same
     - 10,731; 718 gates
     - 10,607; 615 gates
     - 10,607; 17 gates
     - ``make scan-sim``, ``make scan-capture``, ``make layout-check``
   * - Head unit's own nets
     - reported against release 1.3
     - 26,631 um routed, 25,152 um half-perimeter (7,859 nets)
     - 29,442 um routed, 27,965 um half-perimeter (8,154 nets)
     - 29,145 um, 27,508 um (8,500 nets)
     - the same
     -
     -
     -
     - ``make head-wire``
   * - Coverage
     - 90% of lines and branches
     - 99.9% and 99.8% (its own RTL)
     - 99.9% and 99.8% (the same RTL)
     - 99.9% and 99.8%
     - the same
     - the same
     - the same
     - the same
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20; survivor 92 answered by the proof on its own sequencer
     - 30 of 30, 19 of 20 (the same RTL)
     - 30 of 30, 19 of 20; the survivors 92, 98, 8 and 91 answered by proofs on their units (run 25)
     - the same
     - the same
     - the same
     - the same
     - sign-off ``mutants``, ``make formal``
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 judged markers in the default draw and 4 seeded draws (156 of 294 windows, run 30); LVS passes
     - 0 judged markers in the default draw and 16 seeded draws (209 of 294 windows, run 24); LVS passes
     - 0 judged markers in the default draw and 16 seeded draws (204 of 294 windows, run 24); LVS passes
     - the same
     - 0 in five draws
     - 0 in four draws
     - 0 in the default draw
     - sign-off ``drc``, ``lvs``


Release 1.0
-----------

Release 1.0 is commit ``0d7d0a3``, the first release. It contains the specification, interface manual and design review, the bit-exact model and its cases, and the full RTL with all seven macros at three MAC columns, chosen from the first synthesis (run 01). The outline is fixed, and the floorplan is sized from the units' measured area with a placement region for the head unit (run 07). The flow runs from synthesis to GDS with the ECO stage, and writes the hand-off views, which are read back (run 09). The project's own checks cover the four-state reset, scan shift, slice displacement, fixed latencies, SLVT share, starting utilization and the fixed outline, units in their bands, the floorplan and scan, and the views read-back. Each but the views read-back is planted with a fault that it must catch, as are the serious design-review cases, and the views read-back was seen to fail on bad views by hand (runs 09 and 13).

``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone with an empty build folder (run 12, 40.4 minutes) gave SIGNOFF PASS under the release bars with 30 checks passed, all 21 planted faults caught and the record 18 of 18. ``runs/signoff.csv`` had been recorded on a build of commit ``11d833d``, whose routed DEF the release build equalled byte for byte. The worst setup path was the split output's ready input, +11.5 ps at SS.

With ideal port drivers, hold at ``scan_in[0]`` in ``func`` read -9.5 ps at SS through the netlist in the views read-back (run 12), while sign-off with its port driver passed it, and the integration notes asked the top to time the scan inputs flat. Release 1.1 met hold at every input with no driving cell (run 13).

Release 1.1
-----------

Release 1.1 is commit ``d6f613b``. It gates the clocks of the enable flip-flops by bank (run 14) in release 1.0's outline and pins, and changes no RTL, since the gates come from synthesis. ``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone (run 15, 39.2 minutes) rebuilt the record build's routed DEF byte for byte and gave SIGNOFF PASS under the release bars, with 30 checks passed, all 22 planted faults caught and the record 18 of 18. The views read-back failed on the insertion delays, so the run ended with exit 1.

Closed in release 1.1:

- Register clock gating (run 14). Synthesis gates the enable flip-flops by bank with ICGx4 gates, 8 to 32 flip-flops each, and keeps the registers of release 1.0's near-limit paths ungated. Layout connects every gate's test enable to ``scan_en``, and the floorplan and scan check fails on a gate whose test enable is elsewhere (planted fault ``gate_test_enable_off``). Power fell from 48.06 to 38.35 mW, and the flip-flops' own share from 12.97 to 4.65 mW.
- A placement region for the sequencer over the rows north of W0, since it left its band once the column registers lost their multiplexers.
- Hold at every input with no driving cell, in both modes and at every corner, shown in the views read-back (run 13).
- DRC of the release layout on the default draw and three seeded draws (run 15).
- The power report by group, unit and gate (``make power-report``), and the worst path of each kind with the port registers' offsets (``make paths``).

Release 1.1 was held to release 1.0's clock figures and missed them (run 15). ``clk`` reaches its registers 18 to 23 ps later than release 1.0's published insertion delay at every corner, because the gates sit at the leaves of the tree. ``cfg_clk`` lies 5.9 and 9.5 ps late at SS by the views. The clock skew is 29.9 ps against 20.8 ps, and the AXI port registers lie up to 3.9 ps before their reference register against at most 0.9 ps. These targets belong to the layouts of releases 1.1 and 1.2.

Release 1.2
-----------

Release 1.2 is commit ``408dc9d``. Its base is release 1.1 with spare cells and a revision byte from kept tie cells (run 16). CTRL.HALT_ON_ERROR and revision 0x02 are then added to it by a metal-only change (run 17). ``make release THREADS=4 SIGNOFF_CORES=8`` on a fresh clone (run 17, 80.1 minutes) rebuilt the routed DEFs of the base and the change byte for byte. It gave SIGNOFF PASS under the release bars for the base (``signoff/cpc.toml``, 30 checks passed, all 23 planted faults caught) and for the change (``signoff/cpc_eco.toml``, 31 checks passed with ``frozen`` among them, both of its planted faults caught), with every figure within 2% of ``runs/signoff.csv``. The views read-back of both layouts failed on release 1.0's insertion delays and ``make insertion-check`` failed at FF, so the run ended with exit 1.

Closed in release 1.2:

- Spare cells (run 16): 124 modules of NAND2, NOR2, INV, BUF, AOI22, OAI22, XOR2, AND5, OR5, a scan flip-flop and two tie cells on a 12.96 x 10.8 um grid over the standard-cell rows, placed after global placement. Gates and ties are kept, and the flip-flops sit on the ungated trees and the chains of their domain. The spare check fails on a broken module (planted fault ``spare_input_open``).
- The revision byte from one kept tie cell a bit, checked by the spare check.
- CTRL.HALT_ON_ERROR and revision 0x02 by a metal-only change (run 17). It uses nine spare gates and one ``cfg_clk`` spare flip-flop, and routes 26 nets on M2 and M3 in a scratch session with every other net held, leaving M5 to M9 and V4 to V9 unchanged. It is proved equivalent to the patched RTL, and HALT_ON_ERROR's bench runs are written from the interface manual (planted faults ``halt_ignored`` and ``change_net_outside_list``). Hold on the new path from ``cfg_clk`` into the ready register is +48.3 ps at FF and needed no buffer.
- The plan's review findings of release 1.2 and the review of release 1.1 in the design review.

Release 1.2 missed its targets against release 1.0's and release 1.1's clock figures (runs 16 and 17). These misses belong to its layout:

- against release 1.0, the insertion delay of ``clk`` (19 to 24 ps late at SS) and of ``cfg_clk`` (6.4 ps late at SS)
- against release 1.1, ``clk`` 6.6 and 7.0 ps early at FF, because this tree keeps 0.59 of its SS delay at FF against release 1.1's 0.62 and root padding cannot hold SS and FF together
- a clock skew of 30.2 ps against release 1.1's 29.9 ps, where a tighter bound on the tree builder lengthened the tree by about 19 ps
- the east, west, scan and reset registers 0.9 to 3.5 ps further from their reference register than in release 1.1

Release 1.3 is a new full-layer layout with its own clock targets, so these rows retire for it, and the integration notes tell the top of either grade to re-time with release 1.3's figures. Release 1.2's clock skew and port registers' skew (30.2 ps and 12.6 ps) became the clock bars of every later layout.

Release 1.3
-----------

Release 1.3 is commit ``3ffa3e1``, and it is closed. It carries release 1.2's function, CTRL.HALT_ON_ERROR and revision 0x02, in its RTL, and adds the 1.25 GHz grade. One layout is built with the 1.25 GHz constraints and signed off at both grades. ``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of it with an empty build folder (run 20, 61 minutes) built the layout once, byte for byte the record run's. It gave SIGNOFF PASS under the release bars for both grades: ``signoff/cpc.toml`` with 30 checks passed, all 24 planted faults caught and every figure within 2% of ``runs/signoff.csv``, and ``signoff/cpc_1g25.toml`` with 30 checks passed, its planted fault caught and every figure within 2%. Every own check in the same run passed, with the views read-back, ``make insertion-check`` and ``make paths``, and the run ended with exit 0. Nothing stood in ``signoff/pending`` then.

.. image:: ../runs/placement.png
   :alt: Placement of cpc by unit
   :width: 480

The placement of release 1.3's full-size layout by unit (run 20), with the spare modules in black. The ingest strip and the CTU memory lie on the west, and the activation banks A0 to A3 on either side of the window channel. The MAC array lies between W0 and W1 with the sequencer in the rows north of W0, and the head unit in its strip and the rows north and south of W1. The README shows the routed layout.

Closed in release 1.3:

- Release 1.2's function in the RTL, model and bench: CTRL.HALT_ON_ERROR and revision 0x02 (the locked bench, with its ``halt`` and ``halt_resets`` runs). The stream-enable term is formed in the ingest unit beside the ready register (run 19, planted fault ``halt_ignored`` in both configurations).
- The 1.25 GHz grade: its own design file (``design_1g25.json``, written by ``flow/grade_design.py``), constraints by grade in ``constraints/func.sdc``, its own sign-off configuration, and the layout built with its constraints (runs 18 to 20). No class of path needed an RTL change, and no register stage was added.
- Power at both clocks on the same layout, by unit against release 1.2 (runs 18 and 20).
- Views with a ``func`` SDC view for each grade, read back with each grade's port budgets and hold at every input with no driver, and release 1.3's published insertion delays and port-register offsets (``runs/clock-insertion-1.3.tsv``, ``runs/port-offsets-1.3.tsv``, written by ``make publish-clocks`` from run 20).
- The plan's review findings of release 1.3 (T1 to T7) in the design review.

Release 1.3's pins stand elsewhere along their edges than release 1.2's. 329 of the 354 signal pins moved, by up to 41.2 um, although release 1.3's specification kept release 1.2's places. No check compared them, and the move was found in release 1.4's work by rebuilding release 1.2's pin stage (run 21). Release 1.3 is frozen, so the miss stays, and the integration notes give release 1.3's places.

Release 1.4
-----------

Release 1.4 is commit ``d6ec666``, and it is closed. It adds the compact derivative beside release 1.3's full-size layout, which it rebuilds byte for byte, and leaves the RTL as release 1.3 has it. ``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of it with an empty build folder (run 23, 104 minutes) built both layouts once. The full-size routed DEF equals release 1.3's byte for byte (SHA-256 beginning ``d5ed7785550275f9``), and the derivative's equals its record run's. It gave SIGNOFF PASS under the release bars for all three configurations:

- ``signoff/cpc.toml`` with 30 checks passed, all 24 planted faults caught and the record 18 of 18
- ``signoff/cpc_1g25.toml`` with 30 checks passed, its planted fault caught and the record 18 of 18
- ``signoff/cpc_compact.toml`` with 30 checks passed, all 13 planted faults caught and the record 18 of 18

Every own check of both layouts passed in the same run, with the views read-backs, ``make insertion-check``, ``make full-size-routed-check`` and ``make paths``, and the run ended with exit 0.

.. image:: ../runs/layout-compact.png
   :alt: Routed layout of cpc_compact
   :width: 468

.. image:: ../runs/placement-compact.png
   :alt: Placement of cpc_compact by unit
   :width: 468

The routed layout of the compact derivative and its placement by unit (runs 21 to 23), at the scale of the full-size layout's pictures and with the spare modules in black. The derivative keeps the macro columns and narrows the ingest strip, the window channel and the array channel.

Closed in release 1.4:

- The compact derivative ``cpc_compact`` (runs 21 to 23). Release 1.3's RTL is synthesized at 1.125 GHz with its own netlist, equivalence proof, scan chains and slice plan. The 200.880 x 133.920 um outline is sized at 54% of its own scan-inserted netlist with spares and macros (53.98%, at most 27,000 um2 and 3:2). The bands are narrowed where release 1.3 had room, with the head unit's region kept, and each edge's pins stand in release 1.3's order (``make pin-check``). It has 116 spare modules and the grid's layers. The clock targets are met with a 20 ps bound on the tree builder (run 22). Power is 39.69 mW of its 40.0 mW goal (estimate). Its views are read back, and its own insertion delays and port-register offsets are published (``runs/clock-insertion-1.4-compact.tsv``, ``runs/port-offsets-1.4-compact.tsv``).
- Two layouts of one RTL. The derivative's settings are a file of its own, read only at ``LEVEL=cpc_compact``. CI compares the full-size netlist and detailed-placement DEF with release 1.3's checksums (``make full-size-check``, seen to fail on a changed spare pitch in run 21) and runs the derivative's flow through placement, its checks, its early sign-off and its equivalence proof beside the full-size flow.
- The plan's review findings of release 1.4 (C1 to C4) in the design review.

Release 1.5
-----------

Release 1.5 is commit ``a17120e``. It changes neither layout, and adds DRC draws on both, proofs that answer the four surviving mutants and a scan capture simulation. ``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of it with an empty build folder (run 27, 108 minutes) rebuilt both layouts byte for byte, reproduced the figures of runs 20 and 23, and ended with exit 0.

Closed in release 1.5:

- DRC windows (run 24). Seeds 7 to 18 ran on each released layout with no judged marker, and 17 draws read 204 of the full-size layout's 294 windows and 209 of the derivative's. Each clip is now placed in the check's 21 x 14 grid by its via shapes (``flow/drc_windows.py``, seen to fail on a draw with a clip moved), runs 20 and 23's tables are redone with it, and ``runs/drc-map-cpc.png`` and ``runs/drc-map-cpc_compact.png`` map every window.
- The four surviving mutants (run 25). 91 and 98 are proved redundant on the head unit, 8 on the MAC array's pass index and 92 within the two bounds of the read schedule on the sequencer and window unit. Each is proved by k-induction on the RTL and on the exact mutant, every assumption on a unit's inputs is proved on the unit that drives it, and each proof was seen to fail on a broken copy. No counterexample reached a port, so the bench is unchanged. ``make formal`` runs them, in CI too.
- Scan capture (run 26). Every chain of each routed netlist is loaded, captured once with ``clk``, with ``cfg_clk`` and with both, and unloaded, for 24 patterns, with every flip-flop equal to the RTL's next state and no unknown. Two planted netlist faults that only capture can catch fail it. It is one of the own checks, and CI runs it on each placed netlist.
- The plan's review findings of release 1.5 (V1 to V5) in the design review.

Release 1.6
-----------

Release 1.6 is commit ``1e8a932``. It adds the derivative with one weight memory, ``cpc_w256``, beside the two released layouts, which it rebuilds byte for byte. Its own RTL files stand in ``rtl/w256/`` (commit ``163ae76``), and the shared files stay as they were.

``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of it with an empty build folder (run 30, 185 minutes) built the three layouts once. The full-size and compact routed DEFs equal release 1.5's (SHA-256 beginning ``d5ed7785550275f9`` and ``b30f8a42a4388457``), and ``cpc_w256``'s equals its record run's (``f2f087ad8176ffef``, run 29). It gave SIGNOFF PASS under the release bars for ``signoff/cpc.toml``, ``signoff/cpc_1g25.toml``, ``signoff/cpc_compact.toml`` and ``signoff/cpc_w256.toml`` (30 checks, 27 of 27 planted faults, record 18 of 18), and reproduced the figures of runs 20, 23 and 29. Every own check of the three layouts passed in the same run. These include the scan capture and its planted faults, the views read-backs, ``make insertion-check``, ``make full-size-routed-check``, ``make compact-check`` and ``make compact-routed-check``, the row map check, the window check of each sign-off's drc draw and ``make formal`` (48 targets). ``make paths`` passed for the two released layouts. CI on a fresh clone of it with an empty HOME passed in 966 s, with the release run going on beside it, and on ``20ba7c8``, alone, in 643 s.

``make paths`` of ``cpc_w256`` failed on its clock skew (33.0 ps against 30.2 ps) and port registers' skew (14.4 ps against 12.6 ps), the two misses listed for it in that commit, and the run ended with exit 2 on it. The level passes sign-off under the release bars but misses the project's clock skew bar, so it is not signed off. ``cpc``, ``cpc_1g25`` and ``cpc_compact`` are signed off by this run, on release 1.3's and release 1.4's routed DEFs rebuilt byte for byte.

.. image:: ../runs/layout-w256.png
   :alt: Routed layout of cpc_w256
   :width: 468

.. image:: ../runs/placement-w256.png
   :alt: Placement of cpc_w256 by unit
   :width: 468

The routed layout of the derivative with one weight memory and its placement by unit (run 28), at the same scale. The 256 x 256 macro stands where W0 stood, twice as wide, and the array channel runs on into a head strip of the whole core height.

Closed in release 1.6:

- The level ``cpc_w256`` (runs 28 and 29). Both weight memories stand in one fakeram7_256x256 behind a wrapper with the released access timing. The 512 image words are stored two to a row and interleaved by byte lane, with five row reads a kernel slot and the window's read-merge-write of a whole row, in its own RTL files (``rtl/w256/``, ``design_w256.json``). The locked bench passes on it with the released 13,273 cycles a CTU, and ``make weight-map-check`` maps all 512 words (seen to fail on a mapping with a collision). In the compact outline it starts at 54.19%, with the bands of the plan and a head strip of the whole core height sized from the head unit's area. The slice offset is derived from the registers at the weight memory's pin edge (14.472 um), the 124 spare modules reach every register within 10.9 um, and the window broadcast has +348.0 ps. Power is 37.58 mW against the compact derivative's 39.69 mW (estimates), because the weight memories' Liberty power falls from 2.76 to 1.63 mW and the stated macro power by 1.0 mW.
- The new macro's 10% derate in both modes and every stage, under a setting that only this level makes (``CPC_WEIGHT_MEMORY``), and every other new behaviour of a shared script likewise. CI and the release run hold the compact derivative's netlist, detailed-placement DEF and routed DEF to release 1.5's checksums (``make compact-check``, ``make compact-routed-check``, each seen to fail once on a changed input), beside the full-size layout's.
- The level's own function faults (14, all caught), mutants (30 of 30, 19 of 20), coverage (99.9% of lines, 99.8% of branches), and proofs on its own sequencer. These are the read-schedule proof that answers survivor 92, and the head-unit and select rules that the answers to 99, 8 and 91 assume. Scan shift and capture run on its netlists.
- DRC of ``cpc_w256``. The default draw and seeds 3 to 6 found no judged marker and read 156 of the 294 windows (``runs/drc-windows-cpc_w256.tsv``, ``runs/drc-map-cpc_w256.png``).
- CI runs the third level's bench, mutants, coverage, row map check and flow through placement with its checks, scan capture, early sign-off and equivalence, in 966 s in all.
- The plan's review findings of release 1.6 (W1 to W3) in the design review.

After the release, commit ``f8e9ce1`` balances the early leaves of ``cpc_w256``'s clock tree in its ECO (run 31). Its record run gives SIGNOFF PASS with the port registers' skew at 11.4 ps, under the bar, and the clock skew at 30.4 ps, 0.2 ps over it, which stays in ``signoff/pending``. The checkout builds that layout, and its published clock tables and integration notes are its own. It has had no release run and no seeded DRC draws. Later commits add records only.

Open after release 1.6:

- ``cpc_w256``'s clock skew: 33.0 ps in release 1.6 and 30.4 ps after run 31, against 30.2 ps. Three attempts on the tree (run 29) and the ECO's leaf balancing (run 31) left it over. The earliest registers are the CTU memory's write-data register, whose leaf no buffer or driver size lifts without passing the latest. Release 1.6's layout also misses the port registers' skew (14.4 ps against 12.6 ps), which run 31's layout meets.
- The layout of run 31 has had no release run and no seeded DRC draws. In release 1.6's layout of ``cpc_w256``, 138 of the 294 windows were never read in five draws (58 over macros, 45 in bands, 35 at the die edge).
- On ``cpc_w256`` the tied-data capture fault is caught with 5 differences only, since the patterns hold the faulted register's source at 0 so that the CTU memory is read (run 28).
- Mutants 92, 98, 8 and 91 still survive the bench. The proofs of run 25 show why. 91 and 98 are redundant, 8 loads its register with a value equal to the RTL's wherever it is used, and 92 keeps the read schedule within the specification's bounds. Mutant 8's proof shows its pass index equal to the RTL's wherever a column word is pending, and that the register is read nowhere else rests on a reading of the MAC array. The proofs run at the released three columns and start from a reset, and no cover reaches a whole readout of the head unit.
- The head unit's own nets take about 13,000 um more half-perimeter wire in its region than when it spread over the north half (run 07). In the derivative's region they take 29,442 um of routed wire, against 29,145 um in release 1.3 (run 23).
- Release 1.3's pin places differ from release 1.2's (run 21), as given under release 1.3.
- Scan capture is simulated at zero delay only, with ``cfg_clk`` rising on the first of its two ``clk`` edges. At-speed capture and test patterns are not covered (run 26).
- Flat timing across a hierarchy does not apply, because the block is one level. Flat timing in the SoC was not run at either grade.
- Sign-off's own notes: 1,008 of 32,742 compare points of its RTL check rest on 20,000 random cycles rather than a proof (1,003 of 32,741 for the derivative), and power, IR drop and paths through the SRAMs rest on the macros' typical-only views.
- The derivative's power, 39.69 mW, is an estimate 0.31 mW under its goal. Its tighter clock tree costs 0.70 mW over the full-size layout's at 1.125 GHz (run 23).
- ``cpc_w256``'s power, 37.58 mW, rests on the 256 x 256 macro's 7.0 mW, derived from the hand-off sheet's two figures for the other macros, and is an estimate.
- The DRC draws cover part of the die's windows. 90 of the full-size layout's 294 windows and 85 of the derivative's were never read in 17 draws (run 24), 44 and 45 of them over the macros, 24 and 18 at the die edge and 22 each in the bands. The last draws added one or two windows each.
- Release 1.2's clock misses stay listed for release 1.2.

RTL freeze
----------

The RTL was frozen at commit ``542fd37`` and changed in ``693aa70``, in ``2999817`` for release 1.2's base (the revision byte behind ``cpc_revision``), and for release 1.3 in ``f223768`` (release 1.2's function folded in) and ``7265b66`` (the halt term in the ingest unit). Release 1.4 leaves the RTL as release 1.3 has it. Release 1.6 adds the derivative's own RTL files in ``rtl/w256/`` (commit ``163ae76``) and leaves the shared files as they were.

The full-size outline is fixed at 206.172 x 137.430 um (core 201.852 x 133.110 um) and the derivative's at 200.880 x 133.920 um (core 196.560 x 129.600 um).

Release 1.7
-----------

Release 1.7 is commit ``604d631``. It releases the derivative with one weight memory at the layout of run 32 and rebuilds the two released layouts byte for byte. It changes no RTL and no architecture. Its figures are the README's targets table, with ``cpc_w256``'s column from run 32.

``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of it with an empty build folder (run 33, 161.5 minutes) built the three layouts once. The full-size and compact routed DEFs equal release 1.6's (SHA-256 beginning ``d5ed7785550275f9`` and ``b30f8a42a4388457``), and ``cpc_w256``'s equals its record run's (``f2fe6e169aed150b``, run 32). It gave SIGNOFF PASS under the release bars for ``signoff/cpc.toml``, ``signoff/cpc_1g25.toml``, ``signoff/cpc_compact.toml`` and ``signoff/cpc_w256.toml`` (30 checks each, 24, 1, 13 and 27 planted faults caught, record 18 of 18 each). Every own check of the three layouts passed in the same run, with the checksum checks of all three layouts, ``make paths`` of all three (``cpc_w256``: 25.7 ps and 11.6 ps), the window check of each sign-off's drc draw and ``make formal`` (48 targets), and the run ended with exit 0. CI on a fresh clone of it with an empty HOME passed in 1087 s, with the release run beside it.

Closed in release 1.7:

- ``cpc_w256``'s clock skew and port registers' skew (run 32). The arrival report put the tree's earliest registers behind three port gates, each driving a large and a small leaf buffer: the ECO's second balancing pass had sized each leaf alone, and the small buffer that made one leaf later lightened the weak gate and made its sibling 10 to 12 ps earlier. A trial that joined each early leaf's registers to its later sibling read 31.9 ps and was dropped (commit ``ff5d460``). The ECO now gives the leaf buffers behind each early gate one size (``clock_gate_leaf_window``, set only for this level), and sign-off reads 25.7 ps of clock skew and 11.6 ps of port registers' skew, within the bars of 30.2 ps and 12.6 ps, with setup +9.6 ps and hold +9.9 ps at FF. ``signoff/pending`` is empty.
- The layout's record run, published clock tables (``runs/clock-insertion-1.7-w256.tsv``, ``runs/port-offsets-1.7-w256.tsv``), views read back, and integration notes that name release 1.7.
- DRC of that layout: the default draw and seeds 3 to 6 found no judged marker and read 155 of the 294 windows (``runs/drc-windows-cpc_w256.tsv``, ``runs/drc-map-cpc_w256.png``).
- ``cpc_w256``'s synthesized netlist, detailed-placement DEF and routed DEF are held to release 1.7's checksums in CI and in ``make release`` (``make w256-check``, ``make w256-routed-check``), each seen to fail once on a changed DEF.
- ``make signoff`` with no ``LEVEL`` builds every layout and runs every configuration with the level's own checks and ``make paths``; a ``LEVEL`` narrows it.
- The README in its short form, and this history.

Release 1.6's misses on ``cpc_w256`` (33.0 ps of clock skew and 14.4 ps of port registers' skew in its release run, 30.4 ps and 11.4 ps after run 31) stay release 1.6's. A top that integrated release 1.6's ``cpc_w256`` re-times with release 1.7's views and clock tables.

Release 1.8
-----------

Release 1.8 is commit ``a51175d``. It changes no RTL, constraint, layout script or setting, and its three routed DEFs are release 1.7's byte for byte. Its figures are the README's targets table, as for release 1.7.

``make release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone of it with an empty build folder (run 34, 159.6 minutes) ran ``make signoff`` with no ``LEVEL`` under the release bars, then the DRC windows and ``make formal``, and ended with exit 0. The routed DEFs begin ``d5ed7785550275f9``, ``b30f8a42a4388457`` and ``f2fe6e169aed150b``, and every checksum check passed. It gave SIGNOFF PASS under the release bars for ``signoff/cpc.toml``, ``signoff/cpc_1g25.toml``, ``signoff/cpc_compact.toml`` and ``signoff/cpc_w256.toml`` (30 checks each, 24, 1, 13 and 27 planted faults caught, record 18 of 18 each). Every check of the three levels passed, and so did ``make paths`` of each, the window check of each default drc draw and ``make formal`` (48 targets). ``make target-figures`` compared the run with the README's targets table: every figure agreed except the DRC row's draw counts, which came from runs 24 and 32. That row now gives the default draw that each release run makes. CI on a fresh clone of it with an empty HOME passed in 652 s, with the release run beside it.

Closed in release 1.8:

- ``make release`` runs the body of ``make signoff`` with no ``LEVEL``, under the release bars, and adds only the clean-checkout guard, the DRC windows and ``make formal``. The levels, configurations and checks stand once in the Makefile. Each check runs as a make of its own, so a miss names its level and check. Every step of both recipes is a make, so ``make -n`` starts no tool.
- The folders named after the equivalence checker and the simulator are set in ``tools/``, and no file outside ``tools/`` names one of the four tools.
- ``make target-figures`` compares a run's log and sign-off reports with the README's targets table, row by row.

After release 1.8: the layouts of release 1.9
---------------------------------------------

Release 1.9 has not been made. Its sources repair two faults at the ports that releases 1.0 to 1.8 carry: a beat 0 took the COST_SHIFT written at the edge before it, one edge later than ENABLE, and a STATUS read accepted after a write that clears FRAME_ERROR read the flag as clear when a drop set it again at the clear's edge. The repair adds one register stage of four bits in the ingest unit and one connection from the ingest unit to the register unit, so every netlist and every layout changes.

The three layouts were built again from the repaired RTL (run 35). Every layout now places its pins from release 1.3's table, because the full-size layout's pin placer moved them with the new netlist; the full-size layout's ECO balances its tree's early leaves, because its clock skew read 33.3 ps without it; and ``cpc_w256``'s ECO sizes the drivers of its late leaves, because its port registers' skew read 13.0 ps without it. The full-size layout and ``cpc_w256`` publish their own clock figures (``runs/clock-insertion-1.9.tsv``, ``runs/port-offsets-1.9.tsv`` and their ``-w256`` twins). The compact derivative's build changed only by the repair and keeps release 1.4's clock figures. Each layout's netlist, placement and routed DEF are held to the checksums of this build.

``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit ``69c1ee6`` with an empty build folder (run 36) rebuilt the three layouts byte for byte and wrote their sign-off figures to ``runs/signoff.csv``; the README's targets table gives them. It signed off ``cpc``, ``cpc_1g25`` and ``cpc_w256``, and ``cpc_compact`` missed its power goal, 40.05 mW against 40.0 mW, which ``signoff/pending`` lists. Release 1.9 is the ``make release`` that rebuilds the layouts from a later commit, once the compact derivative meets its power goal, and compares its figures with those records.

The compact derivative met its power goal with leaves of up to 32 register clock pins and a later ``clk`` root target (run 37, commit ``4e4546f``; 39.77 mW). The ``make release`` run of ``f3db11b`` (run 38) signed off ``cpc`` and ``cpc_1g25`` under the release bars and was stopped on two faults: the compact derivative's planted scan-chain fault cut a position that its new chain 7 lacks, and ``cpc_w256``, which reads the compact settings, had taken up the new leaves and target. Commit ``1c04f51`` mends both, and ``cpc_compact`` and ``cpc_w256`` gave SIGNOFF PASS under the release bars on it, their layouts byte for byte the record builds. Release 1.9 is still to be made by one ``make release`` run of a single commit.

A third fault at the ports then showed in the RTL of runs 35 to 38: a STATUS read accepted at the ``cfg_clk`` edge that raises a clearing write's ``bvalid`` read FRAME_ERROR 1 when ``rst_n`` was first sampled low at that edge, because the STATUS sample's value of the flag after the clear looked only at the registered core reset. Commit ``3489023`` qualifies it with the port's ``rst_n``, and the bench's clearing read, which failed on the earlier RTL, checks it (run 39). Every layout was built again from that RTL, so the layouts and sign-offs of runs 35 to 38 are superseded. On the new netlists the compact derivative's ECO balances its early leaves (clock skew 33.4 ps without, 28.2 ps with) and ``cpc_w256``'s ECO pulls its late leaves from 10 ps after the mean arrival instead of 12 ps (port registers' skew 13.2 ps with 12 ps, 9.6 ps with 10 ps). Each level gave SIGNOFF PASS in its record run, and each layout publishes release 1.9's clock figures from it, the compact derivative's replacing release 1.4's (run 39; commit ``00703fc`` holds the checksums, records and tables). Release 1.9 is still to be made by one ``make release`` run of a single commit.
