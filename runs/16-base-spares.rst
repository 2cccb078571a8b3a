Run 16: base of release 1.2, spare cells
========================================

The base of release 1.2 is release 1.1 with spare cells and a metal-programmable revision byte, and with release 1.1's function. The spare stage (``flow/spares.tcl``) runs after global placement and adds one module at each point of a 12.96 x 10.8 um grid that finds two free row segments of 6.5 um, and the revision byte comes from one tie cell a bit behind ``cpc_revision`` (specification, Spare cells). The base was built from an empty build folder with ``make route views``, its views read back, its own checks run (``make -k check own-checks insertion-check``), and ``signoff run signoff/cpc.toml --record -j 8`` judged it and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1859 s
           note: survivor 92 (control): rtl/cpc_sequencer.sv:395: the case match for '2'd0: begin' stuck at 1, in the logic of u_sequencer.footprint_valid
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Spare modules
-------------

.. code-block:: text

   spare modules of build/cpc/9_detail_place.def: 124 modules, 1984 cells, 215.1 um2, 3.10% of 6940.4 um2 of standard cells
   modules by unit and band: array/array 40, array/w0_rows 2, head/head 22, ingest/ctu_rows 4, ingest/ingest 10, north/north 30, window/act_rows 4, window/window 12
   spare flip-flops by chain domain: cfg_clk 2, clk 122
   farthest register from a module: 14.0 um
   revision tie cells: 8, 8 of them driving the register read

Each module holds 2 NAND2x1, 2 NOR2x1, 2 INVx1, 2 BUFx2, an AOI22x1, an OAI22x1, an XOR2x1, an AND5x1, an OR5x1, an SDFHx1 and a tie-high and a tie-low cell: 1,488 gates, 248 tie cells and 124 flip-flops in all. The two modules with a ``cfg_clk`` flip-flop are those inside the box of the register unit's flip-flops, 17.5 x 12.2 um under the north edge. The north band holds 30 modules, of which the rest clock their flip-flop from ``clk``. The placement picture (``runs/placement.png``) shows the modules in black.

The first build lost six of the eight revision tie cells. The stitching stage's repair merged the tie-low cells of bits 1 to 7 into one, because synthesis had kept them but layout did not. The floorplan stage now keeps them from resizing and removal, and the spare check counts a tie cell of its own driving each revision bit. It failed on that build (``FAIL 2 revision tie cells drive a bit, not 8``) and passes on this one.

Clock insertion
---------------

The spare modules moved the placement, and the tree came out about 16 ps shorter at SS than release 1.1's with release 1.0's target. The root padding now counts the arrival from the first cell after the clock pin, as the views do. Before, it read the arrival with the constraints' port driver, whose delay follows the load of the first cell: 17.5 ps with a BUFx16f root and about 2 ps with a root buffer. It aims at release 1.1's published figures. On extracted wires a root buffer now goes in wherever it brings the reference register closer to its target, and the root's size trims the rest either way.

.. list-table:: Insertion delay at the reference register, views read-back (ps)
   :header-rows: 1

   * - Trial
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``cfg_clk`` SS
   * - release 1.1 published
     - 221.3 to 261.7
     - 168.2 to 198.0
     - 138.5 to 162.6
     - 213.6 to 246.5
   * - targets of release 1.0, driver counted
     - 206.9 to 246.0
     - 156.9 to 185.6
     - 129.0 to 152.0
     - 216.6 to 247.3
   * - ``clk`` 261.7, driver counted
     - 221.8 to 263.0
     - 164.8 to 194.5
     - 133.4 to 157.1
     - 216.5 to 247.4
   * - ``clk`` 264.2, a root buffer wherever it brings the target closer, driver counted
     - 231.4 to 276.2
     - 175.7 to 208.7
     - 144.5 to 170.9
     - 216.2 to 248.0
   * - ``clk`` 264.2, ``cfg_clk`` 246.5, from the first cell (this run)
     - 221.8 to 263.1
     - 163.4 to 193.5
     - 131.9 to 155.6
     - 212.0 to 243.4

A later trial aimed ``clk`` 6 ps above the SS figure, counting from the first cell: the flow put in a root buffer and read the tree 11.2 ps past its target, and the trial went no further than the flow's reading.

This tree keeps 0.59 of its SS delay at FF, where release 1.1's kept 0.62. A root buffer or a root size scales like the rest of the tree: from this run's errors of +1.4 ps at SS and -7.0 ps at FF, a delay added at the root that gives d at SS gives 0.59 d at FF, so SS stays within 5 ps for d under 3.6 ps and FF comes within 5 ps only for d over 3.4 ps. That window of 0.2 ps is finer than any step of the root's size. ``clk`` is aimed 2.5 ps above the SS figure and trimmed with its root size, and its FF figure stays 6.6 and 7.0 ps early. ``make insertion-check`` fails on it, and the miss is listed (``insertion_1_1``). A trial with a skew bound of 27 ps instead of 30 ps was stopped at the tree stage, where the ``clk`` tree read about 19 ps longer than this run's, as tighter bounds did in run 14.

Figures
-------

.. list-table:: Release 1.1 (run 15) and the base of release 1.2 (this run)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base of release 1.2
   * - Power on the workload at TT, of which the macros (estimate)
     - 38.35 mW, 26.70 mW
     - 39.01 mW, 26.68 mW
   * - Setup slack at SS, ``func`` / ``shift``
     - +21.0 ps / +2.119 ns
     - +13.1 ps / +2.149 ns
   * - Hold slack in ``func`` at SS, TT, FF
     - +30.2, +17.5, +10.5 ps
     - +29.1, +17.8, +10.8 ps
   * - Synthesized cells, placed cells, cell area
     - 34,249, 45,840, 7,653 um2
     - 34,513, 48,539, 7,942 um2
   * - Starting utilization of the frozen outline
     - 50.32%
     - 51.21%, spare cells counted
   * - Routed wire length
     - 319,188 um
     - 312,108 um
   * - Static IR drop, worst rail (estimate)
     - 0.69% (4.9 mV)
     - 0.61% (4.3 mV)
   * - SLVT cells
     - 645 of 45,840 (1.41%)
     - 677 of 48,539 (1.39%)
   * - Units in their bands (lowest)
     - 91.0%
     - 95.3% (array)
   * - Clock skew, port registers' skew
     - 29.9 ps, 10.2 ps
     - 30.2 ps, 12.6 ps
   * - Clock gates, flip-flops gated
     - 615, 9,424 of 10,607
     - 718, 9,424 of 10,731
   * - Line and branch coverage, mutants all and control
     - 99.9%, 99.8%, 30 of 30, 19 of 20
     - 99.9%, 99.8%, 30 of 30, 19 of 20 (survivor 92)
   * - DRC judged markers, stock markers not judged, default draw
     - 0, 45,356
     - 0, 45,385

The power grew by 0.66 mW: the clock tree by 0.55 mW (4.28 mW, 559 buffers and inverters) and the gates by 0.05 mW, with 103 more gate copies for banks that spread, and the 124 spare flip-flops, which the ungated trees clock every cycle, by 0.17 mW. The worst setup path is now the east input ``split_out_ready`` into the skid buffer's valid register, at +13.1 ps against +31.3 ps in release 1.1, and the port registers behind it are clocked 4.5 ps before their reference register (below). The multiplier and adder tree follows at +24.0 ps.

``make paths`` on this sign-off:

.. code-block:: text

     group    registers     min    mean     max  baseline min, mean, max  farthest register
     east            68    -4.5    -3.0    -1.9     -1.2     0.3     1.8  u_head.split_out_data[48]$_DFFE_PP_ -4.5
     west           131    -5.7    -3.6     2.7     -3.6     1.1     2.0  u_ingest.beat_data[42]$_DFF_P_ -5.7
     AXI            106    -3.7    -0.8     2.4     -3.9    -0.7     1.6  u_regs.s_axi_rdata[25]$_DFFE_PP_ -3.7
     scan            42    -7.0     1.1    12.6     -7.9     0.1     9.1  u_mac_array.g_column[1].u_column.operand_q[3][6]$_DFFE_PP_ +12.6
     resets          40    -5.9    -1.8     0.7     -3.6     1.6     3.1  core_reset_q$_DFF_P_ -5.9

The east, west, scan and reset port registers lie further from their reference than in release 1.1 (the baseline above, ``runs/port-offsets-1.1.tsv``), and the AXI registers 0.2 ps closer. With the clock skew of 30.2 ps against 29.9 ps, these stand open in ``signoff/pending``. Sign-off's port budgets, which count from the reference register, all pass.

Own checks
----------

In the same build the floorplan and scan check passed, the four-state reset check passed (``XCHECK PASS``), and the scan shift simulation passed through 21 chains of 10,731 flip-flops, the 124 spare flip-flops among them (2,961 bits at ``scan_out``). Slice displacement was 0.000 um on 1,440 registers after detailed placement and in the routed database, SLVT 1.39%, starting utilization 51.21%, and every unit at least 95.3% inside its bands. Four register stages lie after the SRAM address register and the accumulator loop takes one cycle. The views read-back failed on release 1.0's insertion delays alone, with every input meeting hold with no driving cell (worst +9.2 ps at FF), and ``make insertion-check`` failed at FF as above.
