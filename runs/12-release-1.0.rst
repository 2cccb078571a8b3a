Run 12: release 1.0
===================

Release 1.0 is commit ``0d7d0a3``. A fresh clone of it, with an empty build folder, ran ``make release THREADS=8 SIGNOFF_CORES=8``: synthesis, the flow to GDS with the ECO, the hand-off views and their read-back, the pictures, the floorplan, slice, utilization and unit checks, the project's own checks, and ``signoff run signoff/cpc.toml --release``. It took 40.4 minutes, 7.8 of them before the sign-off command. The verdict line was:

.. code-block:: text

   PASS  faults       21 of 21 items passed, 240 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``runs/signoff.csv`` was written before the release by ``signoff run signoff/cpc.toml --record`` on a build of commit ``11d833d`` (SIGNOFF PASS, 29 checks passed, the ten faults planted only at a release left out), because a release compares its figures with that file and cannot write it. The release build's routed DEF was byte-identical to that build's, and the ``record`` check found every figure within 2%.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, ``func`` / ``shift``
     - +11.5 ps / +2.109 ns
   * - Hold slack in ``func`` at SS, TT, FF
     - +33.4, +18.7, +11.0 ps
   * - Clock latency, clock skew, port-register skew at SS
     - 238 ps, 20.8 ps, 8.1 ps
   * - Die, core
     - 206.172 x 137.430 um (28,334 um2, 1.5002:1), core 201.852 x 133.110 um
   * - Synthesized cells, placed cells, cell area
     - 45,033, 53,189, 8,254 um2
   * - Routed wire length
     - 328,801 um
   * - Power on the workload at TT, of which the macros (estimate)
     - 48.06 mW, 26.70 mW
   * - Static IR drop, worst rail (estimate)
     - 0.51% (3.5 mV)
   * - Bench: cycles a CTU, line and branch coverage
     - 13,273, 99.9% and 99.8%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20 (survivor 92)
   * - DRC judged markers, stock markers not judged
     - 0 on 59 of 294 windows, 43,322
   * - Planted faults caught
     - 21 of 21

The project's own checks in the same build: the four-state reset check (``XCHECK PASS``, 85 records over 44,449 clk cycles), the scan shift simulation (21 chains, 10,607 flip-flops, 2,959 bits checked at ``scan_out``), slice displacement 0.000 um on 1,440 registers after detailed placement and in the routed database, four register stages from the SRAM address register to the operand register and a one-cycle accumulator, SLVT 231 of 53,189 cells (0.43%), starting utilization 54.02%, the fixed outline, every unit at least 85.4% inside its bands (head unit 100%), and the floorplan and scan check.

Views
-----

``make views-check`` read every view of the release layout back and passed:

.. code-block:: text

   lef: cpc 206.172 x 137.43 um, 356 pins, obstructions on M1, M2, M3, M4, M5, M6, M7, M8, ...
   sdc func: 2 clocks, 351 port budgets as the limits give them, 1 ports held by case analysis
   clock slow: clk reaches its reference register at 202.38 to 238.92 ps
   liberty slow: worst setup port slack through the model 19.1 ps (split_out_ready), through the netlist 19.2 ps (split_out_ready), largest lead of the model +0.3 ps (scan_in[14])
   liberty slow: worst hold port slack through the model 2.5 ps (scan_in[0]), through the netlist -9.5 ps (scan_in[0]), largest lead of the model +12.0 ps (scan_in[0])
   gds: top cell cpc, die 206.172 x 137.430 um, 213 cells below it (fakeram_256x128, fakeram_256x64 empty), 356 pins drawn and labelled, 25 M8 shapes inside the abstract's obstructions

With ideal drivers on the ports, ``scan_in[0]`` reads -9.5 ps of hold at SS and -9.1 ps at FF through the netlist in ``func``. Sign-off, with its port driver, passed it. The integration notes tell the top to time hold at the scan inputs flat.

Worst paths
-----------

Sign-off's worst setup path of each kind at SS and hold path at FF in ``func`` (``make paths`` on this run's sign-off folder):

.. code-block:: text

   worst setup slack at SS by kind of path
     SRAM read data                          557.1 ps  u_act_ram2.u_macro/rd_out[54] -> u_window.act_data_q[2][54]$_DFFE_PP_/D
     operand register                        152.2 ps  u_sequencer.select_slot_q$_DFF_P_/QN -> u_mac_array.g_column[2].u_column.operand_q[1][0]$_DFFE_PP_/D
     multiplier and adder tree                39.2 ps  ...g_column[0].u_column.operand_q[1][1]$_DFFE_PP_/QN -> ...g_column[0].u_column.product_q[1][12]$_DFFE_PP_/D
     accumulate loop                          57.5 ps  ...g_column[1].u_column.partial_q[1][0]$_DFFE_PP_/QN -> ...g_column[1].u_column.sum_q[19]$_DFFE_PP_/D
     column requantizer and write queue       34.4 ps  ...g_column[2].u_column.scale_q[10]$_DFFE_PP_/QN -> ...g_column[2].u_column.scaled_high_q[25]$_DFFE_PP_/D
     head unit                                33.8 ps  u_head.weight_operand[1][1]$_DFFE_PP_/QN -> u_head.product[3][15]$_DFF_P_/D
     east output                              11.5 ps  split_out_ready -> u_head.split_out_data[56]$_DFFE_PP_/D
     west input                              199.2 ps  u_ingest.ctu_in_ready$_SDFF_PP0_/QN -> ctu_in_ready
     AXI                                     496.6 ps  s_axi_wvalid -> u_regs.write_data[17]$_DFFE_PP_/D

   worst hold slack at FF by kind of path
     scan shift input                         11.0 ps  u_ingest.beat_data[38]$_DFF_P_/QN -> u_ingest.beat_data[42]$_DFF_P_/SI
     AXI                                      13.3 ps  s_axi_awaddr[11] -> u_regs.write_address[9]$_DFFE_PP_/D
     column requantizer and write queue       16.4 ps  u_mac_array.scaled_select_q[5]$_DFF_P_/QN -> u_mac_array.rounded_select_q[5]$_DFF_P_/D
     registers                                16.5 ps  cfg_rst_n -> u_regs.cfg_rst$_DFF_P_/D
     SRAM inputs                              17.2 ps  u_act_ram3.write_data_q[0]$_DFF_P_/QN -> u_act_ram3.u_macro/wd_in[0]
     head unit                                18.3 ps  u_head.logit_sum[6][4][6]$_DFFE_PP_/QN -> u_head.logit_sum[6][3][6]$_DFFE_PP_/D
     west input                               19.9 ps  ctu_in_valid -> u_ingest.beat_valid$_DFF_P_/D
     east output                              29.7 ps  split_out_ready -> u_head.split_out_data[15]$_DFFE_PP_/D

What limits them, from the flow's report of the same paths on this layout (``flow/paths.tcl`` with ``PATHS_PAIRS``):

- East output: ``split_out_ready`` arrives 580 ps into the cycle by its budget, counted from the reference register's clock at 260 ps, while the head unit's output registers are clocked at 217 ps. An OR gate, an inverter and a repeater then drive the load select of the 64 output registers. This is the block's worst path.
- Head unit, multiplier, requantizer and accumulate loop: logic depth without long wires. The head unit's path runs through about 20 cells of partial-product logic and a majority-cell carry into ``product``, the accumulate path through the adder tree's full-adder carry into ``sum_q``.
- Operand register: the slot select reaches all three columns from the sequencer in the north rows through repeaters and a multiplexer tree.
- SRAM read data: 240 ps of the macro's clock-to-output (typical view, an estimate) and one multiplexer.
- West input and AXI: budgets of 400 and 890 ps leave room.
- Hold: every kind stands at least 11.0 ps above zero, 5 ps above the specification's 6 ps margin. The ECO repairs below 8 ps on the flow's extraction.

Not run here: flat timing at the top, capture-mode scan, and further DRC draws on this layout (run 08's draws were on run 10's).
