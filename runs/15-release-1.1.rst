Run 15: release 1.1
===================

Release 1.1 gates the clocks of the enable flip-flops by bank (runs record, run 14) in release 1.0's outline and pins. Commit ``d6f613b`` was built from an empty build folder (``make route views THREADS=8``), its views read back, its own checks run (``make -k views-check check own-checks picture``), and ``signoff run signoff/cpc.toml --record -j 8`` judged it and wrote ``runs/signoff.csv``. The verdict line was:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 177 s
           note: 11 faults are planted only at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run then took a fresh clone of ``d6f613b`` with an empty build folder through ``make release THREADS=8 SIGNOFF_CORES=8`` (39.2 minutes). Its routed DEF was byte-identical to the record build's. Sign-off under the release bars passed, with every planted fault caught and every figure within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       22 of 22 items passed, 227 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks in that run passed but for the views read-back, which failed on the insertion delays as below, so ``make release`` ended with exit 1. The rows of ``signoff/pending`` are the project's own keys, which the sign-off command does not judge.

.. list-table:: Main figures, release 1.0 (run 12) and release 1.1 (this run)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power on the workload at TT, of which the macros (estimate)
     - 48.06 mW, 26.70 mW
     - 38.35 mW, 26.70 mW
   * - Setup slack at SS, ``func`` / ``shift``
     - +11.5 ps / +2.109 ns
     - +21.0 ps / +2.119 ns
   * - Hold slack in ``func`` at SS, TT, FF
     - +33.4, +18.7, +11.0 ps
     - +30.2, +17.5, +10.5 ps
   * - Synthesized cells, placed cells, cell area
     - 45,033, 53,189, 8,254 um2
     - 34,249, 45,840, 7,653 um2
   * - Starting utilization of the frozen outline
     - 54.02%
     - 50.32%
   * - Routed wire length
     - 328,801 um
     - 319,188 um
   * - Static IR drop, worst rail (estimate)
     - 0.51% (3.5 mV)
     - 0.69% (4.9 mV)
   * - SLVT cells
     - 231 of 53,189 (0.43%)
     - 645 of 45,840 (1.41%)
   * - Units in their bands (lowest, head unit)
     - 85.4%, 100%
     - 91.0%, 100%
   * - Line and branch coverage, mutants all and control
     - 99.9%, 99.8%, 30 of 30, 19 of 20
     - 99.9%, 99.8%, 30 of 30, 19 of 20 (survivor 92)
   * - DRC judged markers, stock markers not judged, default draw
     - 0, 43,322
     - 0, 45,356

Power
-----

``make power-report`` sums sign-off's per-instance table at TT. The macros' own figures (22.0 mW), which sign-off adds to the table, are the same in both releases.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - flip-flops (10,607)
     - 12.97
     - 4.65
   * - clock gates
     - 0.02 (17)
     - 0.54 (615)
   * - clock tree buffers and inverters
     - 5.54 (534)
     - 3.73 (547)
   * - SRAM macros, from their Liberty
     - 4.70
     - 4.70
   * - other logic
     - 2.79
     - 2.67
   * - leakage outside the macros
     - 0.04
     - 0.05
   * - total of the table
     - 26.06
     - 16.35

.. list-table:: Power by unit (mW, macros with the unit that owns them, clock tree at the top level) and gated flip-flops
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
     - Flip-flops gated in 1.1
     - Gates, flip-flops behind each (min, median, max)
   * - ingest
     - 1.79
     - 1.03
     - 744 of 1,010 (73.7%)
     - 51; 7, 14, 68
   * - window
     - 4.26
     - 2.43
     - 1,960 of 2,047 (95.7%)
     - 131; 2, 8, 36
   * - sequencer
     - 0.35
     - 0.31
     - 42 of 206 (20.4%)
     - 4; 8, 10.5, 13
   * - array
     - 7.05
     - 6.39
     - 2,766 of 2,829 (97.8%)
     - 145; 1, 16, 95
   * - head
     - 5.85
     - 1.30
     - 3,772 of 4,250 (88.8%)
     - 264; 4, 11, 32
   * - registers
     - 0.19
     - 0.10
     - 140 of 264 (53.0%)
     - 8; 12, 18, 32
   * - top level (clock tree, port buffers)
     - 6.57
     - 4.79
     -
     -

Release 1.0 gated 3,102 flip-flops (29.2%) behind its 17 instantiated gates; release 1.1 gates 9,424 (88.8%). Synthesis inferred 329 gates (ICGx4, 8 to 32 flip-flops each), the clock tree stage made 269 copies for banks wider than 24 um, and 17 gates are instantiated in the RTL. Counted at the routed netlist, with the copies, 603 gates clock flip-flops and 12 clock only a macro. A gated bank may hold fewer than 8 flip-flops once it is split into clusters, and a column gate's copy more than 32. The flip-flops that stay ungated (1,183) are those of the near-limit paths, the groups under 8 bits and the registers without an enable.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mean clock arrival at SS, TT, FF, ``clk`` (sign-off)
     - 236.4, 176.7, 142.9 ps
     - 255.6, 192.0, 156.6 ps
   * - Mean clock arrival at SS, TT, FF, ``cfg_clk`` (sign-off)
     - 237.8, 177.2, 142.9 ps
     - 237.9, 175.7, 139.4 ps
   * - Insertion delay at the reference register, ``clk``, SS early to late (views)
     - 202.4 to 238.9 ps
     - 221.3 to 261.7 ps
   * - Insertion delay at the reference register, ``cfg_clk``, SS early to late (views)
     - 207.7 to 237.0 ps
     - 213.6 to 246.5 ps
   * - Clock skew, port-register skew at SS (sign-off)
     - 20.8 ps, 8.1 ps
     - 29.9 ps, 10.2 ps
   * - Tree buffers, of them root buffers of ``cfg_clk``
     - 534, none
     - 547, 6

``clk`` is 18 to 23 ps later than release 1.0's published insertion delay at every corner, and the skew is 9.1 ps over release 1.0's. The cfg_clk root took 5 buffers after the tree and one more in the ECO, and its reference register is within 5 ps at TT and FF and 5.9 and 9.5 ps late at SS by the views. Sign-off's mean arrival of cfg_clk is within 3.5 ps of release 1.0's at every corner. The views read-back fails on both clocks, and the three misses stand in ``signoff/pending``.

Worst paths
-----------

``make paths`` on this run's sign-off folder, setup at SS and hold at FF in ``func``:

.. code-block:: text

   worst setup slack at SS by kind of path
     clock gate enable                       173.2 ps  u_ingest.beat_count[0]$_DFF_P_/QN -> u_ingest.clockgate$_13_copy1/ENA
     east output                              31.3 ps  split_out_ready -> u_head.last_taken$_SDFF_PP0_/D
     multiplier and adder tree                30.9 ps  ...g_column[1].u_column.operand_q[1][9]$_DFFE_PP_/QN -> ...product_q[1][15]$_DFFE_PP_/D
     accumulate loop                          28.9 ps  ...g_column[1].u_column.partial_q[1][1]$_DFFE_PP_/QN -> ...sum_q[18]$_DFFE_PP_/D
     column requantizer and write queue       27.0 ps  ...g_column[2].u_column.scale_q[9]$_DFFE_PP_/QN -> ...scaled_high_q[21]$_DFFE_PP_/D
     head unit                                24.3 ps  u_head.product_first$_DFF_P_/QN -> u_head.logit_sum[0][4][17]$_DFFE_PP_/D
     ingest                                   21.0 ps  u_ingest.frame_error_count[1]$_DFFE_PP_/QN -> u_ingest.frame_error_count[31]$_DFFE_PP_/D

   worst hold slack at FF by kind of path
     clock gate enable                        29.5 ps  s_axi_awvalid -> u_regs.clockgate$_8/ENA
     scan shift input                         10.5 ps  u_regs.write_strobe[0]$_DFFE_PP_/QN -> u_regs.write_data[6]$_DFFE_PP_/SI
     AXI                                      13.7 ps  s_axi_awaddr[3] -> u_regs.write_address[1]$_DFFE_PP_/D

   port registers' clock arrival against the reference register at SS
     group    registers     min    mean     max  baseline min, mean, max
     east            68    -1.2     0.3     1.8     -2.0    -1.2     0.2
     west           131    -3.6     1.1     2.0     -7.9    -6.4    -4.2
     AXI            105    -3.9    -0.7     1.6     -0.9    -0.2     0.3
     scan            42    -7.9     0.1     9.1     -8.1    -0.5     4.9
     resets          41    -3.6     1.6     3.1     -4.2     0.7     3.9
   port offsets: u_regs.write_data[12]$_DFFE_PP_ of the AXI ports is -3.9 ps from its reference, over 1.9 ps

The gate enables have at least 173 ps of setup and 29.5 ps of hold. The east output, release 1.0's worst path at +11.5 ps, now reads +31.3 ps, since its registers stay ungated and the reference register moved with the gated majority. The worst setup path is a 32-bit error counter in the ingest unit. What limits the column paths is logic depth, as in release 1.0. The AXI registers lie 3.9 ps before their reference against at most 0.9 ps in release 1.0, and ``make paths`` fails on that. The AXI budgets leave 648 ps of setup and 11.2 ps of hold at FF with no driving cell, so the miss costs no port, but it stands open.

Own checks
----------

In the same build: the views read-back failed on the insertion delays alone, with every input meeting hold with no driving cell in both modes (worst 39.7, 23.0 and 11.2 ps at SS, TT and FF); the floorplan and scan check passed with 615 clock gates, each with its test enable on ``scan_en``; the four-state reset check passed (``XCHECK PASS``); the scan shift simulation passed (21 chains, 10,607 flip-flops, 2,959 bits at ``scan_out``); slice displacement 0.000 um on 1,440 registers after detailed placement and in the routed database; four register stages from the SRAM address register and a one-cycle accumulator on all 576 accumulator bits; SLVT 1.41%; starting utilization 50.32% in the frozen outline; every unit at least 91.0% in its bands (sequencer and head unit 100%).

DRC draws
---------

The ``drc`` check reads the deck on 59 of the die's 294 windows, and ``--seed`` draws others. Besides the default draw of the sign-off run, three seeded draws ran on this layout, each into its own folder (``signoff run signoff/cpc.toml --only drc --seed N -j 1 --out build/signoff/drc-seedN`` for N = 3, 4, 5, about 64 minutes each). None found a violation that it judges. Together the four draws covered 139 distinct windows, with 19 to 25 shared by any two, and 155 of the 294 windows were in no draw. The window centres were read from the first front-end layer (1/0) of each window's clip.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows (centre of each, um)
     - Judged markers
     - Stock markers
   * - default
     - (7, 93) (14, 103) (24, 123) (57, 93) (57, 103) (58, 34) (63, 25) (71, 34) (71, 54) (71, 64) (73, 25) (84, 6) (94, 15) (94, 23) (103, 6) (103, 123) (103, 131) (110, 15) (111, 94) (113, 25) (113, 121) (115, 34) (115, 93) (120, 44) (120, 64) (120, 74) (120, 83) (123, 25) (123, 33) (132, 34) (132, 44) (142, 44) (142, 54) (142, 83) (144, 15) (151, 34) (151, 74) (151, 83) (152, 15) (160, 6) (162, 23) (172, 6) (172, 25) (172, 131) (177, 44) (177, 83) (182, 15) (182, 34) (182, 74) (182, 83) (182, 93) (182, 103) (182, 123) (192, 44) (192, 74) (199, 6) (199, 34) (199, 44) (199, 74)
     - 0
     - 45,356 in rules that stock blocks also break
   * - seed 3
     - (7, 123) (14, 83) (14, 93) (58, 44) (58, 64) (61, 15) (63, 25) (63, 34) (63, 44) (63, 54) (63, 64) (71, 44) (73, 25) (74, 113) (94, 15) (94, 23) (95, 123) (111, 83) (113, 25) (115, 54) (115, 83) (119, 93) (120, 64) (120, 74) (120, 83) (123, 15) (123, 25) (132, 6) (132, 34) (132, 64) (133, 25) (133, 113) (133, 123) (142, 25) (142, 44) (142, 64) (142, 74) (142, 83) (144, 15) (152, 15) (156, 103) (160, 15) (160, 123) (162, 23) (162, 116) (172, 113) (182, 6) (182, 25) (182, 44) (182, 54) (182, 93) (192, 44) (192, 64) (192, 74) (193, 131) (199, 25) (199, 54) (199, 74) (200, 93)
     - 0
     - 45,487 in 12 rules
   * - seed 4
     - (6, 15) (7, 83) (7, 93) (54, 25) (58, 44) (58, 64) (58, 74) (61, 15) (63, 25) (63, 34) (63, 44) (73, 15) (73, 25) (94, 6) (94, 23) (103, 6) (103, 15) (113, 25) (114, 103) (115, 34) (115, 64) (115, 74) (115, 83) (120, 44) (120, 64) (120, 74) (120, 83) (122, 123) (123, 6) (123, 15) (123, 25) (123, 33) (133, 25) (133, 74) (142, 54) (142, 64) (142, 74) (142, 83) (142, 93) (151, 34) (151, 83) (151, 93) (152, 6) (152, 15) (172, 15) (172, 25) (172, 113) (172, 131) (182, 15) (182, 25) (182, 64) (182, 93) (182, 103) (182, 113) (182, 123) (192, 34) (192, 83) (192, 103) (199, 34)
     - 0
     - 45,622 in 12 rules
   * - seed 5
     - (7, 93) (14, 83) (14, 93) (14, 103) (18, 131) (19, 44) (19, 74) (45, 23) (54, 25) (58, 54) (63, 25) (63, 44) (73, 15) (94, 6) (110, 15) (111, 131) (113, 25) (115, 44) (115, 54) (115, 64) (115, 93) (119, 93) (120, 44) (120, 54) (120, 74) (120, 83) (122, 123) (123, 15) (123, 25) (123, 33) (133, 25) (142, 25) (142, 34) (142, 44) (142, 54) (144, 15) (151, 34) (151, 74) (151, 83) (152, 25) (153, 123) (160, 15) (160, 123) (162, 23) (172, 123) (182, 6) (182, 103) (192, 54) (192, 64) (192, 93) (192, 103) (193, 6) (193, 123) (199, 25) (199, 34) (199, 44) (199, 54) (199, 83) (200, 15)
     - 0
     - 45,068 in 13 rules
