Run 17: release 1.2, CTRL.HALT_ON_ERROR and revision 0x02 by a metal-only change
=================================================================================

Release 1.2 is the base of run 16 changed by rewiring spare cells: CTRL bit 1, HALT_ON_ERROR, holds the next CTU at beat 0 while the core's frame-error flag is set, and the revision byte reads 0x02 (interface manual, Halt on frame error; specification, Metal-only changes). The base's RTL and scripts stay as committed. ``make eco`` applies the patches in ``eco/`` to a copy of the sources, runs the change script on the base database, routes the changed nets in the scratch session, splices them into the patched DEF and writes the views of the changed layout into ``build/change``. ``make eco-checks`` runs the change's own checks, and ``signoff run signoff/cpc_eco.toml --record -j 8`` judged the change and added its rows to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 1613 s
           note: survivor 92 (control): ../../var/cache/cpc-build/eco/src/rtl/cpc_sequencer.sv:395: the case match for '2'd0: begin' stuck at 1, in the logic of u_sequencer.footprint_valid
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 114 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Release run
-----------

The release run then took a fresh clone of commit ``408dc9d`` with an empty build folder through ``make release THREADS=4 SIGNOFF_CORES=8`` (80.1 minutes). Its routed DEFs of the base and of the change were byte-identical to the record builds'. Sign-off under the release bars passed for both, with every planted fault caught and every figure within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       23 of 23 items passed, 256 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   PASS  faults       2 of 2 items passed, 445 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc_eco: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks in that run passed but for the views read-back of the base and of the change, which fail on release 1.0's insertion delays, and ``make insertion-check``, which fails at FF (run 16), so ``make release`` ended with exit 1. These misses stand in ``signoff/pending``. ``make paths``, which the release run does not include, reads the clock skew and port-register offsets listed there.

The change
----------

The script found ENABLE's next-state gate (AO32 of the CTRL write term, data bit 0, the registered reset's inverted output, ENABLE and the inverted write term), the read-data register of bit 1 with its OAI22 in front, and the one pin of ingest that ENABLE reaches through its hold buffers: B2 of the AO32 in front of ``ctu_in_ready``. It took the spare cells nearest each place:

.. code-block:: text

   change: spare_r11_c08_flop           SDFHx1_ASAP7_75t_L     3.1 um from the point
   change: spare_r11_c08_or5_0          OR5x1_ASAP7_75t_R      2.5 um from the point
   change: spare_r11_c08_oai22_0        OAI22x1_ASAP7_75t_R    0.7 um from the point
   change: spare_r11_c08_inv_1          INVx1_ASAP7_75t_R      9.4 um from the point
   change: spare_r11_c09_or5_0          OR5x1_ASAP7_75t_R      12.8 um from the point
   change: spare_r11_c08_nand2_1        NAND2x1_ASAP7_75t_R    11.2 um from the point
   change: ENABLE reaches ingest at u_ingest._3297_/B2
   change: spare_r11_c01_inv_0          INVx1_ASAP7_75t_R      8.7 um from the point
   change: spare_r11_c01_nor2_0         NOR2x1_ASAP7_75t_R     8.2 um from the point
   change: spare_r11_c01_nor2_1         NOR2x1_ASAP7_75t_R     8.5 um from the point
   change: 9 spare cells used, 26 nets to route

.. list-table:: Spare cells used
   :header-rows: 1

   * - Function
     - Cells
     - Module
   * - HALT_ON_ERROR register, ``cfg_clk``, on chain 8
     - SDFHx1
     - ``spare_r11_c08``, in the register unit's rows
   * - its load: OAI22(not write, not (data 1 and not reset), write, not HALT)
     - OR5, OAI22
     - ``spare_r11_c08``
   * - CTRL read-back: the read data of bit 1 ORed with a valid CTRL read and HALT
     - INV, OR5, NAND2
     - ``spare_r11_c08``, ``spare_r11_c09``
   * - the stream: B1 of ingest's ready gate becomes NOR2(not B1, NOR2(not HALT, not frame error))
     - INV, 2 NOR2
     - ``spare_r11_c01``, in the ingest strip
   * - revision 0x02
     - none: bits 0 and 1 trade their tie cells
     - ``u_regs.u_revision``

The first version of the script gated ENABLE's own net into ingest. That net also runs to the sequencer on M5 and M6, so rerouting it changed six metal layers. Gating after the AO32 instead kept M5 and M6 but put an OAI22 and an inverter on the ready register's critical path, which missed setup at SS by 24.1 ps on extracted wires. The AO32's B1 input carries only the term that ENABLE ends, from ``rst_n``, and gating it leaves the critical paths through A1 to A3 as they were: +35.0 ps at SS through the new gates.

The HALT path from ``cfg_clk`` into the ``clk`` ready register got no hold buffer. Its wire runs about 100 um on M2 and M3 from the register unit's rows to the ingest strip, and it read +48.3 ps of hold at FF on extracted wires, against the 8 ps margin and review finding S5's estimate of 45 ps needed.

Nets and layers
---------------

The changed nets are the 26 of ``build/change/nets.txt``: 8 new nets of the change, the 4 tie nets of the modules whose inputs moved, the spare flip-flop's output, the revision bits 0 and 1, and 11 nets of the base that gained or lost a pin, among them the core's frame-error flag (``_1403_``, about 100 um). The scratch session held 49,765 nets as special wiring (894,224 shapes) and routed the 26 on M2 and M3 in 9 to 19 s, with 0 violations. ``make change-nets-check`` found exactly these 26 nets differing from the base and every one of the 436,623 components unchanged:

.. code-block:: text

   change nets check: 49846 nets and 2 special nets compared, 26 differ, 26 listed
   change nets check: 436623 components compared, 0 differ
   change nets check: PASS

The nets that gained or lost pins are rerouted whole, so the base wiring that they had on M4 and their V3 cuts go too. The change's masks are therefore M1 (the enclosures of new V1 cuts), V1, M2, V2, M3, V3 and M4, where 9 M4 segments and 22 V3 cuts were removed and none added. V4 to V9 and M5 to M9 keep the base's masks, and ``[frozen]`` holds them.

Sign-off's ``frozen`` check compared the changed layout with the base's DEF: 0 changes in the base layers, ports, pins, pin order, outline and clock tree and on each of M5 to M9 and V4 to V9, with the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 26, which the goals hold at 0 for the cells. Equivalence against the patched RTL, synthesised afresh (``make eco-synth``), passed, and so did the RTL check against the patched RTL, with 1,017 of 32,743 compare points on random cycles (the head unit's FIFO entries, as in every release).

Timing of the changed nets
--------------------------

``make change-timing`` timed every path through the changed nets on extracted wires, one corner a session, before sign-off:

.. code-block:: text

   change slow setup: worst slack 35.0 ps through eco_enable_term, from rst_n to u_ingest.ctu_in_ready$_SDFF_PP0_/D
   change slow hold: worst slack 55.8 ps through u_regs._0138_, from u_regs.write_data[1]$_DFFE_PP_/QN to u_regs.s_axi_rdata[1]$_DFFE_PP_/SI
   change fast setup: worst slack 223.7 ps through eco_enable_term, from rst_n to u_ingest.ctu_in_ready$_SDFF_PP0_/D
   change fast hold: worst slack 22.1 ps through u_regs._0138_, from u_regs.write_data[1]$_DFFE_PP_/QN to u_regs.s_axi_rdata[1]$_DFFE_PP_/SI

.. list-table:: Worst slack through the change's own nets (ps)
   :header-rows: 1

   * - Net
     - Setup at SS
     - Hold at FF
   * - ``eco_enable_term`` (into ingest's ready gate)
     - +35.0
     - +48.3
   * - ``eco_halt_active`` (HALT and the frame error)
     - +468.8
     - +48.3
   * - ``eco_halt_next``, ``eco_halt_load_n`` (HALT_ON_ERROR's load)
     - +1,375.8, +1,409.6
     - +43.8
   * - ``eco_read_value``, ``eco_ctrl_read_n`` (read data of bit 1)
     - +1,242.7
     - +52.0, +87.2

Bench diff
----------

``eco/halt_on_error_bench.patch`` changes ``tb/cpc_tb.sv`` and the bench runs of ``design.json``. The lines that it removes from the base's bench, each replaced by the expectation of revision 0x02 or of CTRL with HALT_ON_ERROR:

.. code-block:: text

   -      expect_register(ID, {16'h4350, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, {"ID ", when});
   -      expect_register(CTRL, {31'd0, enable_value}, 32'hFFFF_FFFF, {"CTRL ", when});
   -      check(id[31:8] == 24'h435001, $sformatf("ID reads %h, expected 435001NN", id));
   -      for (int a = 0; a < 4; a++) expect_register(14'(a), {16'h4350, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID with low address bits set");
   -      expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing all ones");
   -      expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a write without strobe 0");

Six more removed lines carry the bench's own bookkeeping, each replaced by a line that keeps its old meaning: the last run of ``design.json``'s plusargs, which gains a comma, two lines of the CTRL write tracker, which now tracks bit 1 too, the pause before a CTU's first beat, which now comes from a new ``hold`` field of the stream job, and the two places that queue stream jobs, which set that field to 0. The patch adds 454 lines: the runs ``halt`` (drops by early and missing ``last`` with HALT_ON_ERROR set and clear, a CTU offered at 1 to 8 edges from the dropping beat, release by a STATUS write and by a CTRL write at their exact edges, HALT_ON_ERROR set while FRAME_ERROR is set, and 18 races of a clear against a drop) and ``halt_resets`` (CTRL read-back, window accesses while halted, a configuration reset and a core reset while halted), and a check in every run that no beat 0 is accepted while the bench is sure the halt holds. The tests were written from the interface manual apart from the RTL change, and were seen to fail on eight broken copies of the RTL (no halt, the sampled flag instead of the core's, HALT_ON_ERROR kept over a configuration reset, CTRL read-back without bit 1, the window grant on the stream enable, a clear winning over a set at the same edge, the flag kept over a core reset, bit 1 not clearable). The base's bench and cases stay as locked.

Figures
-------

.. list-table:: The base (run 16) and release 1.2 (this run)
   :header-rows: 1

   * - Figure
     - Base
     - Release 1.2
   * - Power on the workload at TT (estimate)
     - 39.01 mW
     - 39.01 mW
   * - Setup slack at SS, ``func`` / ``shift``
     - +13.1 ps / +2.149 ns
     - +13.1 ps / +2.095 ns
   * - Hold slack in ``func`` at SS, TT, FF
     - +29.1, +17.8, +10.8 ps
     - +29.1, +17.8, +10.8 ps
   * - Synthesized cells (of the RTL each is signed off against), placed cells, cell area
     - 34,513, 48,539, 7,942 um2
     - 34,707, 48,539, 7,942 um2
   * - Routed wire length
     - 312,108 um
     - 312,430 um
   * - Static IR drop, worst rail (estimate)
     - 0.61% (4.3 mV)
     - 0.61% (4.3 mV)
   * - Clock skew, port registers' skew
     - 30.2 ps, 12.6 ps
     - 30.2 ps, 12.6 ps
   * - Line and branch coverage, mutants all and control
     - 99.9%, 99.8%, 30 of 30, 19 of 20
     - 99.9%, 99.8%, 30 of 30, 19 of 20 (survivor 92)
   * - Bench runs
     - 10
     - 12, with ``halt`` and ``halt_resets``

The views read-back of the changed layout read every insertion delay within 0.1 ps of the base's (``make eco-checks``: ``clock insertion: within 1 ps of build/cpc/views_check``), and failed, as the base's does, on release 1.0's figures alone. Every input met hold with no driving cell, worst +7.0 ps at FF (``scan_in[5]``). The scan shift simulation passed through the 21 chains with the used spare flip-flop on chain 8, the slice check read 0.000 um, SLVT 1.39%, and four register stages after the SRAM address register with a one-cycle accumulator. ``make paths`` read the same port-register offsets as the base's, with the AXI registers at -3.8 ps.

DRC draws
---------

The ``drc`` check reads the deck on 59 of the die's 294 windows, and ``--seed`` draws others. Besides the default draw of this sign-off run, four seeded draws ran on the changed layout side by side, each into its own folder (``signoff run signoff/cpc_eco.toml --only drc --seed N -j 1 --out build/signoff/eco-drc-seedN`` for N = 3, 4, 5 and 6, 62 to 65 minutes each). None found a violation that it judges. Together the five draws covered 152 distinct windows, and 142 of the 294 were in no draw. ``flow/drc_windows.py`` read each window from the extent of the first front-end layer (1/0) of its clip, and took the windows that hold the change's nets from the bounding box of each net's routing in the changed DEF:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows (centre of each, um)
     - Judged markers
     - Stock markers
   * - default
     - (7, 74) (7, 93) (14, 103) (24, 123) (57, 93) (57, 103) (58, 34) (61, 15) (63, 25) (71, 34) (71, 54) (71, 64) (73, 25) (83, 6) (103, 123) (103, 131) (111, 15) (113, 25) (113, 121) (114, 93) (115, 34) (120, 44) (120, 64) (120, 74) (123, 25) (123, 33) (132, 34) (132, 44) (142, 44) (142, 54) (142, 83) (142, 103) (144, 15) (151, 34) (151, 54) (151, 74) (151, 83) (152, 15) (152, 113) (160, 6) (172, 6) (172, 15) (172, 25) (172, 131) (177, 44) (177, 83) (182, 15) (182, 34) (182, 74) (182, 83) (182, 93) (182, 103) (182, 123) (192, 44) (192, 74) (199, 34) (199, 44) (199, 74) (200, 6)
     - 0
     - 45,385
   * - seed 3
     - (7, 74) (7, 123) (14, 64) (14, 83) (14, 93) (58, 44) (58, 64) (61, 15) (62, 54) (62, 93) (63, 25) (63, 34) (63, 44) (63, 64) (71, 44) (73, 25) (74, 113) (95, 123) (111, 83) (113, 25) (115, 34) (115, 54) (115, 83) (120, 64) (120, 74) (120, 93) (123, 15) (123, 25) (123, 131) (132, 34) (133, 6) (133, 25) (133, 74) (133, 113) (133, 123) (142, 25) (142, 44) (142, 54) (142, 64) (144, 15) (152, 15) (156, 103) (160, 15) (160, 123) (162, 116) (172, 113) (181, 54) (182, 6) (182, 25) (182, 44) (182, 93) (192, 44) (192, 64) (192, 74) (193, 131) (199, 25) (199, 54) (199, 74) (199, 93)
     - 0
     - 45,058
   * - seed 4
     - (7, 15) (7, 83) (7, 93) (34, 15) (54, 25) (57, 54) (57, 74) (58, 44) (58, 64) (61, 15) (63, 25) (63, 34) (63, 44) (73, 15) (73, 25) (111, 131) (113, 25) (114, 103) (115, 34) (115, 64) (115, 74) (115, 83) (120, 44) (120, 64) (120, 74) (120, 83) (122, 123) (123, 6) (123, 15) (123, 25) (123, 33) (132, 93) (133, 25) (133, 74) (133, 83) (142, 54) (142, 64) (142, 74) (142, 83) (142, 93) (151, 34) (151, 74) (151, 83) (151, 93) (152, 6) (152, 15) (172, 15) (172, 25) (172, 113) (182, 15) (182, 25) (182, 64) (182, 93) (182, 103) (182, 113) (182, 123) (192, 34) (192, 103) (193, 83)
     - 0
     - 45,617
   * - seed 5
     - (7, 93) (14, 83) (14, 93) (14, 103) (18, 131) (19, 44) (19, 74) (45, 23) (54, 25) (57, 54) (63, 25) (63, 44) (73, 15) (111, 15) (111, 131) (112, 113) (113, 25) (115, 44) (115, 54) (115, 64) (120, 44) (120, 54) (120, 74) (120, 83) (120, 93) (122, 123) (123, 15) (123, 25) (123, 33) (133, 25) (133, 83) (142, 25) (142, 34) (142, 44) (142, 54) (142, 103) (144, 15) (151, 34) (151, 74) (151, 83) (152, 25) (160, 15) (160, 123) (162, 23) (172, 123) (182, 6) (182, 103) (192, 54) (192, 64) (192, 93) (192, 103) (193, 6) (193, 123) (199, 25) (199, 34) (199, 44) (199, 54) (199, 83) (200, 15)
     - 0
     - 45,020
   * - seed 6
     - (7, 15) (7, 103) (14, 74) (54, 15) (57, 74) (61, 15) (63, 25) (63, 34) (71, 54) (71, 103) (73, 15) (73, 25) (103, 123) (113, 25) (114, 93) (115, 54) (115, 64) (115, 74) (115, 83) (120, 44) (120, 54) (120, 64) (120, 74) (123, 15) (123, 25) (123, 33) (123, 131) (132, 34) (132, 93) (133, 15) (133, 74) (142, 44) (142, 74) (142, 83) (142, 93) (144, 15) (151, 34) (151, 54) (151, 74) (151, 103) (152, 25) (162, 23) (172, 6) (172, 15) (177, 44) (177, 74) (177, 83) (182, 6) (182, 64) (182, 93) (182, 103) (192, 25) (192, 64) (192, 74) (192, 103) (193, 6) (193, 15) (199, 54) (199, 123)
     - 0
     - 45,507

Every one of the 26 changed nets has its bounding box in a drawn window. The change's cells by the ingest strip (``spare_r11_c01``, with ``eco_enable_term``, ``eco_halt_active`` and ``u_ingest._1947_``) lie in the default draw's window at (24, 123) alone, and those in the register unit's rows in the windows at (113, 121), (122, 123) and (123, 131) of the default draw and seeds 3 to 6. The revision bits' nets (``u_regs._0255_``, ``u_regs._0261_``) were drawn by the seeds only. A bounding box in a window does not mean every shape of a long net was drawn: the frame-error net and the spare flip-flop's output run about 100 um along the north rows, and only the windows named above lie on their way.
