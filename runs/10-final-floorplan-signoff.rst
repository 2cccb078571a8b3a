Run 10: sign-off on the final floorplan
=======================================

A fresh clone of commit ``336a352``, with an empty build folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=8``: synthesis, the flow to GDS with the ECO, the pictures, the project's own checks and the sign-off command. The flow and the own checks took about 8 minutes, and the sign-off command 23.6 minutes. Its only failure was ``record``, because ``runs/signoff.csv`` had no figure yet for the new outline goal (``die_aspect_ratio``). ``signoff run signoff/cpc.toml --record`` on the same build then gave ``SIGNOFF PASS cpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 22.5 minutes and wrote ``runs/signoff.csv``. The planted faults were not yet in that commit, so ``faults`` had nothing to run.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Run 06 (old floorplan)
     - Run 10
   * - Setup slack at SS in ``func``
     - +20.0 ps
     - +24.3 ps
   * - Hold slack at FF in ``func`` (at SS)
     - +9.6 ps (+24.8 ps)
     - +8.5 ps (+19.4 ps)
   * - Setup slack at SS in ``shift``
     - +2.126 ns
     - +2.124 ns
   * - Die, core
     - 206.172 x 137.430 um, derived from the netlist
     - 206.172 x 137.430 um, fixed (28,334 um2, 1.5002:1)
   * - Placed cells, cell area
     - 52,237, 8,174 um2
     - 53,079, 8,246 um2
   * - Routed wire length
     - not recorded
     - 348,302 um
   * - Power on the workload (estimate)
     - 48.0 mW
     - 48.45 mW, 26.70 mW of it in the macros
   * - Static IR drop (estimate)
     - 0.63%
     - 0.69% (4.83 mV)
   * - Clock latency, skew and port-register skew at SS
     - not recorded
     - 245 ps, 18.0 ps, 8.2 ps
   * - DRC, LVS
     - 0, pass
     - 0 on 59 of 294 windows, pass

The project's own checks passed in the same build: slice displacement 0.000 um on all 1,440 slotted registers in the routed database, SLVT 247 of 53,079 cells (0.47%), starting utilization 54.02% in the fixed outline, every unit at least 85.4% inside its bands (head unit 100%), four register stages from the SRAM address register to the operand register and a one-cycle accumulator, 21 scan chains of 10,607 flip-flops shifted through, and the four-state reset check.

Worst paths
-----------

``make paths`` (``flow/path_kinds.py``) sorts sign-off's per-endpoint slack in the ``func`` mode, setup at SS and hold at FF, by the kind of path, and gives the worst of each kind. The slacks below are sign-off's. The stages that limit each path were read from the flow's own report of the same path on the final database and its extraction (``flow/paths.tcl`` with ``PATHS_PAIRS``), which read within 20 ps of sign-off's slack on each.

.. code-block:: text

   worst setup slack at SS by kind of path
     SRAM read data                          544.3 ps  u_ctu_ram.u_macro/rd_out[121] -> u_window.ctu_data_q[121]$_DFFE_PP_/D
     operand register                        134.2 ps  u_sequencer.select_slot_q$_DFF_P_/QN -> u_mac_array.g_column[0].u_column.operand_q[1][6]$_DFFE_PP_/D
     multiplier and adder tree                34.3 ps  ...g_column[0].u_column.operand_q[4][9]$_DFFE_PP_/QN -> ...g_column[0].u_column.product_q[4][13]$_DFFE_PP_/D
     accumulate loop                          24.3 ps  ...g_column[0].u_column.partial_q[2][0]$_DFFE_PP_/QN -> ...g_column[0].u_column.sum_q[18]$_DFFE_PP_/D
     column requantizer and write queue       25.1 ps  ...g_column[1].u_column.scale_q[4]$_DFFE_PP_/QN -> ...g_column[1].u_column.scaled_low_q[27]$_DFFE_PP_/D
     head unit                                33.1 ps  u_head.biased_scale[10]$_DFF_P_/QN -> u_head.partial_high[22]$_DFF_P_/D
     east output                              35.9 ps  split_out_ready -> u_head.split_out_data[55]$_DFFE_PP_/D
     west input                              204.0 ps  u_ingest.ctu_in_ready$_SDFF_PP0_/QN -> ctu_in_ready
     AXI                                     511.6 ps  s_axi_wvalid -> u_regs.write_data[16]$_DFFE_PP_/D

   worst hold slack at FF by kind of path
     scan shift input                          8.5 ps  u_head.buffer_data[6][32]$_DFFE_PP_/QN -> u_head.buffer_data[7][32]$_DFFE_PP_/SI
     AXI                                      13.9 ps  s_axi_araddr[9] -> u_regs.read_address[7]$_DFFE_PP_/D
     registers                                14.4 ps  cfg_rst_n -> u_regs.cfg_rst$_DFF_P_/D
     SRAM inputs                              16.9 ps  u_act_ram1.address_q[6]$_DFF_P_/QN -> u_act_ram1.u_macro/addr_in[6]
     head unit                                18.7 ps  u_head.logit_sum[0][4][11]$_DFFE_PP_/QN -> u_head.logit_sum[0][3][11]$_DFFE_PP_/D
     east output                              20.7 ps  split_out_ready -> u_head.split_out_valid$_SDFFE_PP0P_/D
     west input                               24.5 ps  ctu_in_data[110] -> u_ingest.beat_data[110]$_DFF_P_/D

What limits them:

- SRAM read data: 240 ps of the macro's clock-to-output (typical view, an estimate), then one mux into the read-data register beside the pins. This kind has the most room.
- Operand register: the slot select leaves the sequencer in the north rows and reaches all three columns through five repeaters, on nets of 12 to 20 fF, and a multiplexer tree before the operand register.
- Multiplier, accumulate loop, requantizer and head unit: logic depth. The accumulate path runs through 11 full adders and a majority cell of the adder tree's carry into ``sum_q``. The requantizer's scale product and the head unit's scale multiply are carry chains of full adders and majority cells, 17 and 22 cells deep. None has a long wire.
- East output: ``split_out_ready`` arrives 580 ps into the cycle by its budget, then an OR gate and an inverter (10 and 13 fF) drive the load select of the 64 output registers.
- West input and AXI: port budgets of 400 and 890 ps leave these paths with room. The AXI path carries two hold buffers.
- Hold at FF: every kind stands above the 6 ps margin of the specification. The scan shift path between neighbouring head-unit registers is the tightest at 8.5 ps, because the ECO repairs only below 8 ps on the flow's extraction.

Not run here: the views and their read-back (run 09 on run 06's layout), the planted faults, and flat timing at the top.
