Run 13: input hold without a driving cell
=========================================

Run 12's views read ``scan_in[0]`` at -9.5 ps of hold at SS in ``func`` with ideal port drivers, and sign-off passed it only because its constraints drive every input from ``BUFx2_ASAP7_75t_R``. The ECO now repairs hold at the inputs with no driving cell as well, and the views read-back times every input that way in both modes. This run, on commit ``08a4c58``, copied release 1.0's routed database from run 12's build folder, ran the ECO stage, the views and their read-back with ``make -o`` on the routed files, and ``signoff run --only slack,electrical,clocks`` on the result. No earlier stage ran again.

Cause
-----

The views read-back times the netlist under a top, where ``read_spef -path`` leaves out the nets that end at the block's pins. Run 12's layout at SS:

.. code-block:: text

    202.4  202.4   clock network delay (propagated)
      0.0  202.4 v input external delay
      0.0  202.4 v n_scan_in[0] (in)
     30.1  232.5 v u_netlist/load_slew2697/Y (BUFx10_ASAP7_75t_R)
     13.5  246.0 v u_netlist/u_sequencer.select_pass_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    238.5  238.5   clock network delay (propagated)
      8.0  246.5   clock uncertainty
      9.0  255.4   library hold time
           -9.5   slack (VIOLATED)

``scan_in[0]`` enters chain 0 at ``u_sequencer.select_pass_q[1]``. Its minimum input delay of 0 counts from the reference register's early clock (202.4 ps), but the flip-flop's clock arrives late at 238.5 ps, so with 8 ps of uncertainty and 9 ps of hold time the path must take 53 ps. It took 43.6 ps: one buffer that repair had put on the port's wire from the south edge (``load_slew2697``, a ``BUFx10``) and the wire on to the flip-flop. Sign-off's port driver adds 21.7 ps at the pin and a 61.5 ps edge that slows the ``BUFx10`` to 52 ps, so the same path read +37.3 ps at SS in the flow's timing with the driver. Timed in the block alone, where the wire from the pin is kept, the path read +2.8 ps at SS, and the Liberty model +2.5 ps.

Fix
---

The ECO keeps sign-off's constraints and adds a second mode, a copy of them without the ``set_driving_cell`` lines, timed at SS and FF on the same parasitics. The one hold repair meets both modes to the 8 ps margin, with ``scan_en`` free as before. The ECO also reads the constraints again after the routed parasitics. Run 12's ECO had read them before, so its port budgets counted from another register (``u_window.act_data_q[1][11]``) than the views. At ``scan_in[0]`` the ECO resized ``load_slew2697`` from ``BUFx10`` to ``BUFx2`` and added ``hold8748`` (``BUFx2``) before the flip-flop. The same path now reads:

.. code-block:: text

    202.9  202.9   clock network delay (propagated)
      0.0  202.9 v n_scan_in[0] (in)
     48.0  250.9 v u_netlist/load_slew2697/Y (BUFx2_ASAP7_75t_R)
     63.8  314.8 v u_netlist/hold8748/Y (BUFx2_ASAP7_75t_R)
      0.0  314.8 v u_netlist/u_sequencer.select_pass_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    238.5  238.5   clock network delay (propagated)
           58.3   slack (MET)

In all, the ECO inserted 985 hold buffers and resized 95 cells, against 972 and 85 in run 12. Outside ``scan_in[0]`` the differences are internal endpoints that the repair padded in another order. The clock buffers kept their cells and places, and the routed result had no violation or antenna fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Worst input hold with no driving cell, SS / TT / FF (ps), ``func`` and ``shift`` alike
     - -9.5 / -8.6 / -9.1 (``scan_in[0]``)
     - +47.3 (``scan_in[10]``) / +25.9 / +12.7 (``s_axi_wdata[17]``)
   * - ``scan_in[0]`` hold with no driving cell, SS / TT / FF (ps)
     - -9.5 / -8.6 / -9.1
     - +58.3 / +36.8 / +25.7
   * - Worst hold in the ECO's second mode, SS / FF (ps)
     -
     - +5.8 / +5.7 before repair, +33.8 / +11.1 after
   * - Sign-off setup at SS (ps)
     - +11.5
     - +11.6
   * - Sign-off hold in ``func`` and ``shift`` at SS / TT / FF (ps)
     - +33.4 / +18.7 / +11.0
     - +33.4 / +18.7 / +11.0
   * - Clock skew, port-register skew at SS (ps)
     - 20.8, 8.1
     - 20.7, 8.1
   * - ECO hold buffers, resized cells
     - 972, 85
     - 985, 95
   * - Placed cells, cell area
     - 53,189, 8,254.3 um2
     - 53,202, 8,255.4 um2

Sign-off's slack, electrical and clocks checks passed on this layout. The ECO's own figures come from its report, and the input hold figures from the views read-back.

Views read-back
---------------

``make views-check`` now also times hold at every input of the netlist under the top, with no driving cell, in ``func`` and ``shift`` at SS, TT and FF, and fails on a negative slack or on an input that reaches registers on paths without a hold check. In ``shift`` OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the registers behind the gates, the reference register of ``clk`` among them, went unclocked and every ``clk`` input read as untimed. The read-back holds the flip-flops' scan enables at 1 instead and leaves the gates' test enables free. The read-back also compares each clock's insertion delay at its reference register with the integration notes' table and fails beyond 5 ps.

.. list-table:: Insertion delay at the reference register, early to late (ps)
   :header-rows: 1

   * - Clock, corner
     - Published (run 12)
     - Run 13
   * - ``clk``, SS
     - 202.4 to 238.9
     - 202.94 to 238.23
   * - ``clk``, TT
     - 149.7 to 175.6
     - 152.71 to 178.33
   * - ``clk``, FF
     - 120.4 to 140.6
     - 124.35 to 144.39
   * - ``cfg_clk``, SS
     - 207.7 to 237.0
     - 207.71 to 236.93
   * - ``cfg_clk``, TT
     - 156.2 to 177.8
     - 156.12 to 177.72
   * - ``cfg_clk``, FF
     - 126.8 to 144.0
     - 126.69 to 143.83

The clock buffers are unchanged, but the views now count from other registers (``u_mac_array.g_column[1].u_column.accumulator_q[0][5]`` for ``clk`` and ``u_regs.write_address[3]`` for ``cfg_clk``), chosen again near the mean arrival of the new layout. That moved the figure of ``clk`` by up to 4 ps at FF.

The check was seen failing twice. On run 12's views it found ``scan_in[0]`` in both modes at every corner:

.. code-block:: text

   FAIL hold func slow: scan_in[0] misses hold by 9.5 ps without a driving cell, at u_sequencer.select_pass_q[1]$_DFF_P_/SI
   FAIL hold shift fast: scan_in[0] misses hold by 9.1 ps without a driving cell, at u_sequencer.select_pass_q[1]$_DFF_P_/SI
   views check: FAIL, 6 faults

On a copy of this run's views with ``clkbuf_0_clk`` changed from ``BUFx16f`` to ``BUFx4`` in ``cpc.v``, it found ``clk`` late at every corner, among 421 faults of the model against the netlist:

.. code-block:: text

   clock slow: clk reaches its reference register at 224.05 ps early, more than 5 ps from the published 202.4 ps
   clock fast: clk reaches its reference register at 153.96 ps late, more than 5 ps from the published 140.6 ps

The read-back now takes 5 to 6.5 minutes with three sessions at a time, against 2.2 before.

Not run
-------

The whole sign-off, DRC and LVS of the new GDS, the gate-level and scan simulations and the equivalence proof were not run on this layout. The ECO's second mode is timed at SS and FF only, and TT only in the read-back.
