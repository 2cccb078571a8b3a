Run 20: release 1.3, one layout at 1.125 GHz and 1.25 GHz
=========================================================

Release 1.3 is one layout with release 1.2's function, built with the 1.25 GHz constraints and signed off at both grades (specification, Speed grades). The record run rebuilt the layout of runs 18 and 19 from the sources of commit ``2e6ccc3`` with ``make route views picture THREADS=8`` (the routed DEF equals run 19's byte for byte), ran the project's own checks (``make -k check own-checks``, ``make views-check insertion-check``), and then judged it with ``signoff run signoff/cpc.toml --record -j 8`` and ``signoff run signoff/cpc_1g25.toml --record -j 8``, one after the other. Both wrote their figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS cpc_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The four-state reset check failed on its first run here (``XCHECK FAIL ID reads 43500203``), because its bench still expected revision 0x01. Commit ``b3c6da9`` made it expect 0x02, the revision of release 1.3's RTL, and it passed.

Figures
-------

.. list-table:: Release 1.3 at both grades beside release 1.2 (run 17)
   :header-rows: 1

   * - Figure
     - 1.25 GHz (``cpc_1g25``)
     - 1.125 GHz (``cpc``)
     - Release 1.2, 1.125 GHz
   * - Setup slack at SS, ``func`` / ``shift``
     - +11.6 ps / +2.117 ns
     - +40.6 ps / +2.117 ns
     - +13.1 ps / +2.095 ns
   * - Hold slack in ``func`` at SS, TT, FF
     - +30.0, +16.9, +9.9 ps
     - +30.0, +16.9, +9.9 ps
     - +29.1, +17.8, +10.8 ps
   * - Power on the workload at TT (estimate)
     - 43.17 mW (goal 44.5)
     - 38.92 mW (goal 40.0)
     - 39.01 mW
   * - Workload energy (estimate)
     - 2,911 nJ
     - 2,917 nJ
     -
   * - Static IR drop, worst rail (estimate)
     - 0.95% (6.7 mV)
     - 0.86% (6.0 mV)
     - 0.61% (4.3 mV)
   * - SLVT share
     - 1.20% (600 of 50,037 cells)
     - the same
     - 1.39%
   * - Synthesized cells, placed cells, cell area
     - 35,333, 50,037, 8,108 um2
     - the same
     - 34,707, 48,539, 7,942 um2
   * - Starting utilization, spare cells counted
     - 51.46%
     - the same
     - 51.21%
   * - Routed wire length
     - 308,654 um
     - the same
     - 312,430 um
   * - Clock skew, port registers' skew
     - 30.1 ps, 11.0 ps
     - the same
     - 30.2 ps, 12.6 ps
   * - Clock slew at TT
     - 29.8 ps
     - the same
     -
   * - Line and branch coverage, mutants all and control
     - 99.9%, 99.8%, 30 of 30, 19 of 20
     - the same
     - the same
   * - Planted faults caught (record run, without the release-only ones)
     - 1 of 1
     - 12 of 12
     - 

One tree serves both grades, so every clock figure, hold slack and the SLVT share are the same at both. The 1.25 GHz grade's setup and power follow its clock.

.. list-table:: Insertion delay at the reference register, views read-back (ps)
   :header-rows: 1

   * - Clock and corner
     - Release 1.3, published
     - Release 1.2 (run 17)
   * - ``clk`` SS
     - 219.2 to 256.1
     - 221.8 to 263.1
   * - ``clk`` TT
     - 165.8 to 193.2
     - 163.4 to 193.5
   * - ``clk`` FF
     - 136.1 to 158.2
     - 131.9 to 155.6
   * - ``cfg_clk`` SS
     - 211.8 to 244.2
     - 212.0 to 243.4
   * - ``cfg_clk`` TT
     - 157.7 to 181.4
     -
   * - ``cfg_clk`` FF
     - 126.4 to 145.0
     -

``make publish-clocks`` wrote these figures to ``runs/clock-insertion-1.3.tsv`` from this run's views read-back, and the port registers' offsets to ``runs/port-offsets-1.3.tsv`` from its sign-off at 1.125 GHz. Both files are generated and committed with their generators (``flow/clock_insertion_check.py --write``, ``flow/port_offsets.py --record``). Before the table was written, the views read-back and the script of ``make insertion-check`` were each run on this layout against a wrong table: release 1.2's figures for ``clk`` at every corner and for ``cfg_clk`` at SS, with ``cfg_clk`` at TT and FF set to 150.0 to 180.0 and 120.0 to 140.0 ps. Both failed on the same three figures (``FAIL clock slow: clk reaches its reference register at 256.10 ps late, more than 5 ps from the published 263.1 ps``, and ``cfg_clk`` early at TT and FF), and both passed against the published table.

Power by unit
-------------

.. list-table:: Power by unit at TT without the macros' stated power (mW), ``make power-report``
   :header-rows: 1

   * - Unit
     - Release 1.2, 1.125 GHz
     - Release 1.3, 1.125 GHz
     - Release 1.3, 1.25 GHz
   * - Ingest
     - 1.03
     - 1.03
     - 1.13
   * - Window
     - 2.48
     - 2.44
     - 2.65
   * - Sequencer
     - 0.31
     - 0.31
     - 0.34
   * - Array
     - 6.30
     - 6.41
     - 7.10
   * - Head
     - 1.34
     - 1.30
     - 1.45
   * - Register unit
     - 0.10
     - 0.10
     - 0.11
   * - Top level, with the clock tree
     - 5.45
     - 5.33
     - 5.92
   * - All
     - 17.01
     - 16.92
     - 18.70

Paths at both grades
--------------------

``make paths`` read the worst path of each kind from both sign-offs, the port registers' offsets against the published baseline, and the skews against release 1.2's figures:

.. code-block:: text

   cpc_1g25, setup at SS
     east output                              11.5 ps  split_out_ready -> u_head.split_out_data[63]$_DFFE_PP_/D
     ingest                                   17.2 ps  rst_n -> u_ingest.ctu_in_ready$_SDFF_PP0_/D
     column requantizer and write queue       24.3 ps  u_mac_array.g_column[0].u_column.scale_q[9]$_DFFE_PP_/QN -> ...scaled_high_q[27]$_DFFE_PP_/D
     multiplier and adder tree                27.5 ps  ...operand_q[4][9]$_DFFE_PP_/QN -> ...product_q[4][13]$_DFFE_PP_/D
     accumulate loop                          27.6 ps  ...partial_q[0][1]$_DFFE_PP_/QN -> ...sum_q[18]$_DFFE_PP_/D
     head unit                                28.5 ps  u_head.current_data[11]$_DFFE_PP_/QN -> u_head.product[1][14]$_DFF_P_/D
   hold at FF, both grades
     scan shift input                          9.9 ps  u_head.fifo_entry[13][28]$_DFFE_PP_/QN -> u_head.fifo_entry[2][21]$_DFFE_PP_/SI
     AXI                                      11.6 ps  s_axi_wdata[19] -> u_regs.write_data[19]$_DFFE_PP_/D
   clock skew 30.1 ps, port registers' skew 11.0 ps, release 1.2's bars 30.2 ps and 12.6 ps

At 1.125 GHz every kind has 89 ps more, and the worst is again ``split_out_ready`` at +40.6 ps. The port registers' offsets equal the baseline that this run published: east -1.1 to +3.8 ps, west -3.3 to +3.9, AXI -3.9 to +2.7, scan -7.1 to +11.0 and resets -0.2 to +3.7.

The views read-back passed at both grades: the port budgets of each grade's SDC view as its configuration gives them, every model port within 5 ps of the netlist for setup, and input hold with no driving cell at least +32.1 ps at SS, +21.7 ps at TT and +11.1 ps at FF in every mode. The worst port through the SS model is ``split_out_ready`` at +47.7 ps at 1.125 GHz and +18.7 ps at 1.25 GHz.

DRC draws
---------

The ``drc`` check reads the deck on 59 of the die's 294 windows, and ``--seed`` draws others. Besides the default draw of the 1.125 GHz sign-off, four seeded draws ran on this layout side by side, each into its own folder (``signoff run signoff/cpc.toml --only drc --seed N -j 1 --out build/signoff/drc-seedN`` for N = 3, 4, 5 and 6, 63 to 65 minutes each). The 1.25 GHz sign-off drew the same default windows on the same GDS. No draw found a violation that it judges. Together the five draws covered 149 distinct windows, and 145 of the 294 were in no draw. ``flow/drc_windows.py`` read each window from the extent of the first front-end layer (1/0) of its clip:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows (centre of each, um)
     - Judged markers
     - Stock markers
   * - default
     - (7, 93) (14, 103) (24, 123) (57, 93) (57, 103) (58, 34) (63, 25) (71, 34) (71, 54) (71, 64) (74, 25) (83, 6) (103, 123) (104, 131) (111, 15) (111, 94) (113, 25) (113, 121) (115, 34) (115, 93) (120, 44) (120, 54) (120, 64) (120, 74) (123, 25) (123, 33) (132, 34) (132, 44) (132, 123) (142, 44) (142, 54) (142, 83) (142, 93) (142, 103) (144, 15) (151, 34) (151, 54) (151, 74) (151, 83) (152, 15) (160, 6) (160, 15) (162, 23) (172, 15) (172, 25) (177, 44) (177, 83) (182, 15) (182, 34) (182, 74) (182, 83) (182, 93) (182, 103) (182, 123) (192, 44) (192, 74) (199, 34) (199, 44) (199, 74)
     - 0
     - 46,990
   * - seed 3
     - (7, 123) (14, 83) (24, 123) (58, 44) (62, 93) (63, 25) (63, 34) (63, 44) (63, 64) (71, 44) (74, 25) (74, 113) (95, 123) (111, 83) (113, 25) (115, 54) (115, 83) (120, 64) (120, 74) (120, 93) (123, 15) (123, 25) (123, 131) (132, 25) (132, 34) (132, 64) (132, 123) (132, 131) (133, 6) (133, 74) (133, 113) (142, 25) (142, 44) (142, 54) (142, 64) (142, 74) (142, 83) (144, 15) (151, 44) (152, 6) (152, 15) (156, 103) (160, 15) (160, 123) (162, 23) (162, 116) (172, 25) (172, 113) (182, 6) (182, 25) (182, 44) (182, 54) (182, 93) (192, 44) (192, 74) (193, 131) (199, 54) (199, 74) (199, 93)
     - 0
     - 45,693
   * - seed 4
     - (7, 15) (7, 83) (7, 93) (34, 15) (54, 25) (57, 74) (58, 44) (58, 64) (63, 25) (63, 34) (63, 44) (73, 15) (74, 25) (94, 23) (113, 25) (115, 34) (115, 64) (115, 74) (115, 83) (115, 103) (120, 44) (120, 64) (120, 74) (120, 83) (123, 15) (123, 25) (123, 33) (123, 123) (132, 25) (132, 131) (133, 74) (133, 83) (133, 93) (142, 44) (142, 54) (142, 64) (142, 74) (142, 83) (142, 93) (151, 34) (151, 83) (151, 93) (152, 6) (152, 15) (172, 15) (172, 25) (172, 113) (181, 113) (182, 15) (182, 25) (182, 64) (182, 93) (182, 103) (182, 123) (192, 34) (192, 83) (193, 103) (199, 34) (199, 44)
     - 0
     - 46,657
   * - seed 5
     - (7, 93) (14, 83) (14, 103) (18, 131) (19, 44) (19, 74) (54, 25) (57, 54) (63, 25) (63, 44) (73, 15) (111, 15) (111, 131) (112, 113) (113, 25) (115, 44) (115, 54) (115, 64) (115, 93) (120, 44) (120, 54) (120, 74) (120, 83) (120, 93) (123, 25) (123, 33) (132, 25) (132, 131) (133, 83) (133, 103) (142, 25) (142, 34) (142, 44) (142, 54) (142, 103) (144, 15) (151, 34) (151, 74) (151, 83) (152, 25) (160, 15) (160, 123) (162, 23) (172, 25) (172, 123) (182, 6) (182, 103) (192, 54) (192, 64) (193, 6) (193, 93) (193, 103) (193, 123) (199, 15) (199, 25) (199, 34) (199, 44) (199, 54) (199, 83)
     - 0
     - 46,326
   * - seed 6
     - (7, 103) (14, 74) (54, 25) (61, 15) (63, 25) (63, 34) (71, 54) (71, 103) (73, 15) (74, 25) (83, 15) (103, 23) (103, 123) (113, 25) (115, 54) (115, 64) (115, 74) (115, 83) (115, 93) (120, 44) (120, 54) (120, 64) (120, 74) (123, 15) (123, 25) (123, 33) (123, 131) (132, 15) (132, 34) (133, 74) (133, 93) (142, 44) (142, 54) (142, 74) (142, 83) (142, 93) (142, 113) (144, 15) (151, 34) (151, 54) (162, 23) (172, 15) (177, 44) (177, 74) (177, 83) (182, 6) (182, 44) (182, 64) (182, 93) (182, 103) (192, 25) (192, 64) (192, 74) (192, 113) (193, 6) (193, 15) (193, 103) (193, 123) (199, 54)
     - 0
     - 47,164

Run 24 redoes this table with each clip assigned to the check's window grid by its via shapes. Ten of the 295 clips lie in other windows than the centres above show.

Release run
-----------

``make release THREADS=8 SIGNOFF_CORES=8`` ran on a fresh clone of commit ``3ffa3e1`` with an empty build folder and took 61 minutes. It built the layout once, and its routed DEF equals this run's byte for byte (SHA-256 beginning ``d5ed7785550275f9``). The views read-back, ``make insertion-check`` against the published figures (every figure within 0.05 ps), every own check and ``make paths`` passed, and sign-off under the release bars passed at both grades:

.. code-block:: text

   PASS  faults       24 of 24 items passed, 226 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       1 of 1 items passed, 53 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run ended with exit 0. ``make ci`` on another fresh clone, with an empty ``HOME``, passed in 12 minutes 52 seconds with four threads while the release run went on.

Own checks
----------

The floorplan, slice (1,440 registers, 0.000 um), utilization (51.46%), unit (94.2% to 100% inside their bands), spare (124 modules, 3.07%, farthest register 12.8 um, 8 revision tie cells), scan shift (21 chains, 10,732 flip-flops), SLVT (1.20%) and latency (4 stages, a one-cycle accumulator) checks passed, and so did the four-state reset check after its expectation was brought to revision 0x02.
