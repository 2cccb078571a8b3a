Montserrat-CPC integration notes
================================

``cpc`` is a hard macro, hardened flat in ASAP7 in three layouts. The full-size layout, 206.172 x 137.430 um, is signed off at two speed grades: 1.125 GHz (889 ps) as the level ``cpc`` and 1.25 GHz (800 ps) as the level ``cpc_1g25``, and a part runs at either clock. It contains seven fakeram SRAM macros and 50,062 placed cells, 1,984 of them spare cells (run 39). The compact derivative, 200.880 x 133.920 um, is a 1.125 GHz part signed off as the level ``cpc_compact``, with the same macros and 49,047 placed cells, 1,856 of them spare cells (run 39). The derivative with one weight memory, a 1.125 GHz part in the compact derivative's outline judged by ``signoff/cpc_w256.toml`` as the level ``cpc_w256``, holds both weight memories in one 256 x 256 macro, so it has six macros and 50,375 placed cells, 1,984 of them spare cells (run 39). All three have the same ports and the same function. It takes the CTU stream on its west edge, sends split probabilities to mode decision on its east edge, and is configured over AXI4-Lite on its north edge. The ports and their behaviour are given in the interface manual, and the design in the specification.

Figures below name the run that measured them. Run 39 is the record build and the record sign-off runs of release 1.9's three layouts, built from its repaired RTL. Run 20 is release 1.3, one layout signed off at both grades. Run 17 is release 1.2, the base of run 16 with one control bit added by a metal-only change (Release 1.2). Run 15 is release 1.1, whose registers are clock-gated by bank, and run 12 is release 1.0. The views of each release were read back in OpenROAD and KLayout. Figures that depend on the SRAMs' timing or power rest on their typical-only views and are estimates.

Release 1.9
-----------

Release 1.9 builds all three layouts again from RTL that repairs faults at the ports. A beat 0 now takes the COST_SHIFT held one ``clk`` edge before it, as it takes ENABLE (interface manual, Start of a CTU), and a STATUS read accepted after a write that clears FRAME_ERROR shows the flag as the clear left it, also when a core reset starts at the clear's edge (interface manual, STATUS fields). The STATUS sample takes ``rst_n`` from its port for this, a timed path within the port's budget (specification, Resets). ID still reads 0x4350_0203. Each layout keeps its outline, ports, pin places, supply straps and routing layers, so the top's floorplan and routes stand, but every mask is new and the top takes each layout's views afresh.

Every layout publishes its own insertion delays and port-register offsets from release 1.9's record run (Clocks, run 39). The full-size layout's clocks reach their reference registers up to 5.8 ps later than release 1.3's, the compact derivative's ``clk`` up to 14.3 ps later than release 1.4's (SS), and ``cpc_w256``'s ``clk`` 9.2 to 16.7 ps later than release 1.7's, so a top balanced to the earlier figures must balance again. The compact derivative's tree has leaves of up to 32 registers, so that it meets its power goal: 39.42 mW at 1.125 GHz (estimate, runs record, runs 37 and 39).

Compact derivative (release 1.4)
--------------------------------

The compact derivative is a second layout of the full-size layout's RTL in a smaller outline, for a floorplan that has less room than the full-size layout takes. It runs at 1.125 GHz only. Its ports, function, registers, ID (0x4350_0203), port budgets at 1.125 GHz, resets, scan ports, routing layers and grid layers are the full-size layout's. What differs for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Full-size layout (release 1.9)
     - Compact derivative
   * - Outline
     - 206.172 x 137.430 um (28,334 um2)
     - 200.880 x 133.920 um (26,902 um2)
   * - Pins
     - release 1.3's places (``runs/pins-1.3.tsv``)
     - the same pins on the same edges in the same order, each place scaled to the shorter edge (``runs/pins-1.4-compact.tsv``, Outline, pins and layers)
   * - Supply pins on M9
     - 19 ``VDD`` and 19 ``VSS`` straps, up to y = 135.279 um
     - 18 ``VDD`` and 19 ``VSS`` straps at the same pitch and offsets, up to y = 131.769 um
   * - Views
     - ``build/cpc/views``, with ``cpc_func.sdc`` for 1.125 GHz and ``cpc_1g25_func.sdc`` for 1.25 GHz
     - ``build/cpc_compact/views``, with ``cpc_func.sdc`` for 1.125 GHz only; ``make views LEVEL=cpc_compact``
   * - Insertion delay, ``clk`` at SS
     - 219.5 to 261.0 ps
     - 243.2 to 289.2 ps (Clocks)
   * - Port-register offsets
     - ``runs/port-offsets-1.9.tsv``
     - ``runs/port-offsets-1.9-compact.tsv``
   * - Power at 1.125 GHz (estimate)
     - 38.88 mW
     - 39.42 mW
   * - Static IR drop of the block (estimate)
     - 0.84%
     - 0.81%
   * - Hold at FF in the block's own sign-off
     - +10.4 ps
     - +10.7 ps
   * - Scan chains
     - 21 chains, 10,736 flip-flops
     - 21 chains, 10,728 flip-flops, in its own chain map

The two layouts are not interchangeable at the top without a new floorplan and new routes: their outlines, pin places, grids, clock figures and masks differ. Each is integrated from its own views.

Derivative with one weight memory
---------------------------------

The level ``cpc_w256`` has the full-size layout's function, ports, registers and ID with both weight memories in one fakeram7_256x256 (specification, Derivative with one weight memory). The figures below are those of release 1.9's layout of the level, whose ECO balances the clock tree's early leaves, gives the leaves behind each early clock gate one size and sizes the drivers of its late leaves (runs 32, 35 and 39). The layouts of releases 1.6 and 1.7 had other clock figures, which the release history gives; a top that integrated one of them re-times with these. It takes the compact derivative's outline, pin places and grid, so it drops into the compact part's footprint, but its macros, masks and clock figures are its own. It runs at 1.125 GHz only. What differs for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative (release 1.9)
     - Derivative with one weight memory
   * - Outline
     - 200.880 x 133.920 um
     - the same
   * - Pins
     - ``runs/pins-1.4-compact.tsv``
     - the same places, row for row (``runs/pins-1.6-w256.tsv``)
   * - Supply pins on M9
     - 18 ``VDD`` and 19 ``VSS`` straps
     - the same straps
   * - Macros
     - seven: three 256 x 128, four 256 x 64
     - six: one 256 x 128 (CTU memory), four 256 x 64, one 256 x 256 (``u_weight_ram``)
   * - Views
     - ``build/cpc_compact/views``
     - ``build/cpc_w256/views``, with ``cpc_func.sdc`` and ``cpc_shift.sdc``; ``make views LEVEL=cpc_w256``
   * - Insertion delay, ``clk`` at SS
     - 243.2 to 289.2 ps (``runs/clock-insertion-1.9-compact.tsv``)
     - 253.6 to 297.4 ps (``runs/clock-insertion-1.9-w256.tsv``)
   * - Insertion delay, ``clk`` at FF
     - 149.1 to 175.7 ps
     - 161.5 to 188.5 ps
   * - Insertion delay, ``cfg_clk`` at SS
     - 208.8 to 241.3 ps
     - 216.3 to 248.9 ps
   * - Port-register offsets
     - ``runs/port-offsets-1.9-compact.tsv``
     - ``runs/port-offsets-1.9-w256.tsv``: the scan group from -8.6 to +9.6 ps, the others within -5.9 to +5.8 ps
   * - Clock skew, port registers' skew
     - 28.2 ps, 9.6 ps
     - 25.0 ps and 9.6 ps, within the bars of 30.2 ps and 12.6 ps
   * - Power at 1.125 GHz (estimate)
     - 39.42 mW
     - 38.32 mW, with the 256 x 256 macro at the specification's 7.0 mW
   * - Static IR drop of the block (estimate)
     - 0.81%
     - 0.53%
   * - Hold at FF in the block's own sign-off
     - +10.7 ps
     - +11.2 ps
   * - Scan chains
     - 21 chains, 10,728 flip-flops
     - 21 chains, 10,704 flip-flops, 124 of them spare, in its own chain map

Every path of the block meets setup and hold at SS, TT and FF, and the top balances to the published insertion delays as for the other layouts. A top that exchanges the compact part for this one keeps the floorplan and the pin routes, and must re-time with this level's views and re-balance its clock to this level's insertion delays.

Release 1.3
-----------

Release 1.3 is a new full-layer layout with release 1.2's function. Its outline, ports, each pin's edge and its routing layers are those of release 1.2, so the SoC's floorplan stays as it is. Its pins' places along their edges are not release 1.2's, although its specification asked for them: release 1.3's pin stage, on the 800 ps netlist, put 329 of the 354 signal pins elsewhere on the same edge, up to 41.2 um and 5.3 um on average from release 1.2's places. This was found in release 1.4's work, by rebuilding release 1.2's pin stage from its commit (runs record, run 21), and was not checked before. The top takes each pin's place from release 1.3's own LEF, or from ``runs/pins-1.3.tsv``, and routes to it. Every mask is new, so the top integrates the block afresh from release 1.3's own views, at either grade.

The two grades differ only in the clock and in the port budgets and power figures that follow from it. The top runs ``clk`` at 889 or 800 ps, with ``cfg_clk`` divided by two as before, and takes the budgets of its grade (Port budgets). One set of views serves both grades, with a ``func`` SDC view for each (Views).

The top must re-time the block with release 1.3's figures at either grade. Its insertion delays, clock skew and port-register offsets are its own, published from its record run (Clocks), and are not held to those of any earlier release. A top that was balanced to an earlier release must balance its registers that exchange data with the block to the new figures, or lose the difference from the budgets.

CTRL.HALT_ON_ERROR and revision 0x02 are in the base layout, with the behaviour that release 1.2's change gave them (interface manual, Halt on frame error). ID reads 0x4350_0203, as in release 1.2, because the revision names the function that the registers show, not the mask set. Software written for release 1.1 that writes ones to CTRL's unlisted bits sets HALT_ON_ERROR, and its stream then stops at the first framing error. Such software must write 0 to bit 1, or clear FRAME_ERROR after each error. Software that reads ID can tell revision 0x01 (releases 1.0 and 1.1) from revision 0x02 (releases 1.2 and 1.3).

The spare modules are placed on the new placement as in release 1.2 (specification, Spare cells), so a later function change can again be made by a change of metal and via alone, on release 1.3's base layers. The spare flip-flops are on the scan chains, and the chain map lists them.

Release 1.2
-----------

Release 1.2 kept release 1.1's outline, pins, ports, grid and port budgets, and replaced release 1.1 at the top. Its base added 124 spare modules over the standard-cell rows and took the revision byte from tie cells. A metal-only change on that base then added HALT_ON_ERROR and revision 0x02 with nine spare gates and one spare flip-flop, and changed the masks M1 to M4 and V1 to V3 alone (runs record, run 17). Its hand-off views were those of the changed layout.

Views
-----

``make views`` writes the views from the final database into ``build/cpc/views``, and ``make views-check`` reads every one of them back. One set serves both grades. ``make views LEVEL=cpc_compact`` writes the compact derivative's views, the same files with ``cpc_func.sdc`` for 1.125 GHz and ``cpc_shift.sdc``, into ``build/cpc_compact/views``, and ``make views-check LEVEL=cpc_compact`` reads them back against the derivative's configuration. Only the ``func`` constraints differ between them, and each grade has its own SDC view of them. ``make views LEVEL=cpc_w256`` writes the views of the derivative with one weight memory into ``build/cpc_w256/views`` in the same way, and ``make views-check LEVEL=cpc_w256`` reads them back; its SDC views also carry the 10% derate of the 256 x 256 macro.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use at the top
   * - ``cpc.gds``
     - layout with the standard cells merged, pins on datatype 251 and labels on datatype 2 of each metal
     - stream-out and DRC of the chip. The two fakeram cells are empty, because the kit has no layout for them, and the top's merge must supply them.
   * - ``cpc.lef``
     - abstract: outline, pins, obstructions
     - floorplan, placement and routing
   * - ``cpc_slow.lib``, ``cpc_typical.lib``, ``cpc_fast.lib``
     - timing model at SS, TT and FF, each written with its own corner alone loaded and without a driving cell on the ports. The arcs do not depend on the clock period, so the models serve both grades.
     - timing of the top with the block as one cell
   * - ``cpc.v``
     - scan-inserted netlist of the final layout, flat, with the chains stitched
     - flat timing, gate-level simulation, equivalence, LVS
   * - ``cpc.spef``
     - extracted parasitics of ``cpc.v``. The kit's extraction rules hold one corner, so one file serves every corner.
     - flat timing (``read_spef -path``)
   * - ``cpc_func.sdc``
     - the block's ``func`` constraints at 1.125 GHz (889 ps), written from the final layout with every value resolved
     - timing of the block alone from ``cpc.v`` and ``cpc.spef`` at the 1.125 GHz grade, and the source of that grade's port budgets below
   * - ``cpc_1g25_func.sdc``
     - the block's ``func`` constraints at 1.25 GHz (800 ps), written in the same way
     - the same at the 1.25 GHz grade
   * - ``cpc_shift.sdc``
     - the ``shift`` constraints, the 200 MHz test clock at both grades
     - timing of scan shift
   * - ``scan_chains.tsv``
     - chain, clock domain, position, inversion and instance of every scan flip-flop
     - test pattern generation and the tester's chain map
   * - ``slices.tsv``, ``slice_placement/``
     - slot of each slotted MAC register, and the scripts that derive and place them
     - a rerun of the slice placement on a new netlist (Slice placement)

The SDC views count each port budget from a register of the block near the clock's mean arrival (``-reference_pin``), as the block's own sign-off does. They read as they stand with ``cpc.v``, the kit's libraries and the fakeram views. They cannot be applied to the Liberty cell, whose inner pins do not exist, so the top takes the budgets from the table under Port budgets. The views read-back checks the port budgets of each grade's view, and hold at every input with no driving cell.

Outline, pins and layers
------------------------

The origin is the lower left corner of the die. Signal pins are 0.024 um wide and 0.084 um deep, one for each port bit. ``runs/pins-1.3.tsv`` gives each pin's edge, order and place along the edge in the full-size layout of release 1.3, and ``runs/pins-1.4-compact.tsv`` the same for the compact derivative (Compact derivative); both are written from the layouts' pin stages by ``make publish-pins``, and the LEF views carry the same places.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge, full-size, release 1.3 (um)
     - Span along the edge, compact derivative (um)
   * - West
     - ``ctu_in_*`` (131 pins)
     - M4
     - y 79.5 to 119.6
     - y 77.5 to 116.6
   * - East
     - ``split_out_*`` (66 pins)
     - M4
     - y 84.0 to 121.7
     - y 81.9 to 118.6
   * - North
     - ``s_axi_*`` (110 pins), ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - M5
     - x 4.0 to 144.2
     - x 4.0 to 140.5
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out`` (43 pins)
     - M5
     - x 9.7 to 196.5
     - x 9.5 to 191.5

Signals inside the block use M2 to M7. The abstract obstructs M1 to M7 over the whole die, so no signal of the top may cross the block. Over the block only the top's power grid may run, on M8 and M9:

* M8 carries the block's own horizontal straps (1.6 um wide at 10.8 um pitch), which the abstract gives as M8 obstructions. The top's M8 straps must run between them or stop at the block's edge.
* M9 carries the block's supply pins and nothing else. ``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, each net at 10.8 um pitch from x = 5.96 um (``VDD``) and x = 3.36 um (``VSS``), from y = 2.151 to 135.279 um.

The compact derivative has the same grid on its smaller die: the same layers, widths, pitches and offsets from the origin, with 18 ``VDD`` straps from x = 5.96 to 189.56 um and 19 ``VSS`` straps from x = 3.36 to 197.76 um, each from y = 2.151 to 131.769 um (the full-size layout has 19 of each, to x = 200.36 and 197.76 um, up to y = 135.279 um).

Power
-----

The top connects its M9 straps to the block's M9 supply pins. The block joins M9 to its M8 and M7 straps and down to the M1 and M2 rails, and ties each macro in from M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
     - Source
   * - Static IR drop of the block from its M9 pins, worst rail (estimate)
     - 0.84% (5.9 mV, estimate)
     - 0.93% (6.5 mV, estimate)
     - run 39, sign-off ``ir`` of each level
   * - Limit per rail for the block and the top together
     - 3%
     - 3%
     - specification
   * - Left to the top's grid up to the block's M9 pins
     - 3% less the block's own drop
     - 3% less the block's own drop
     -
   * - Power, ``func`` at TT on the testbench's workload run (estimate)
     - 38.88 mW (estimate)
     - 43.12 mW (estimate)
     - run 39, sign-off ``power`` of each level

The drops add, because the block's analysis holds its own M9 pins at the ideal supply. The IR analysis counts each 256 x 128 macro at 4.0 mW and each 256 x 64 macro at 2.5 mW at 1.125 GHz, and at 4.45 mW and 2.78 mW at 1.25 GHz. The workload run sends CTUs back to back with both streams unstalled, at the grade's clock. Power and IR drop rest on the fakeram views and on those per-macro figures, so they are estimates. Release 1.2 read 39.0 mW at 1.125 GHz, of which the SRAMs 26.7 mW, and 0.61% of IR drop (run 17). Release 1.3 read 38.92 mW and 0.86% at 1.125 GHz (run 20). The compact derivative reads 39.42 mW and 0.81% (5.7 mV) at 1.125 GHz (run 39, estimates).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - core clock, 889 ps at 1.125 GHz or 800 ps at 1.25 GHz
     - 200 MHz test clock, 5.0 ns
   * - ``cfg_clk``
     - ``clk`` divided by two at the top, 1.778 or 1.600 ns, rising edges aligned with ``clk``
     - the same 200 MHz test clock as ``clk``, not divided

``cfg_clk`` must reach its port within 20 ps of ``clk``'s rising edge at the port, at every corner, in both modes and at both grades. The block is closed for that skew, because its constraints add the 20 ps to the uncertainty of every path between the two clocks. Every transfer between the clocks is a timed synchronous path, so the top must not treat them as asynchronous.

The top balances each of its registers that exchanges data with the block to the block's insertion delay, the arrival at the block's registers after the clock pin. The views read-back reads it at the register that each SDC view counts the budgets from, with 5% on-chip variation (early to late). One clock tree serves both grades, so release 1.9's figures hold at either:

.. list-table:: Insertion delay after the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Release
     - SS
     - TT
     - FF
   * - ``clk``
     - 1.9 (run 39)
     - 219.5 to 261.0
     - 165.8 to 196.6
     - 136.1 to 161.0
   * - ``cfg_clk``
     - 1.9 (run 39)
     - 217.3 to 250.0
     - 161.3 to 184.9
     - 128.7 to 147.2
   * - ``clk``
     - 1.9, compact derivative (run 39)
     - 243.2 to 289.2
     - 182.9 to 216.4
     - 149.1 to 175.7
   * - ``cfg_clk``
     - 1.9, compact derivative (run 39)
     - 208.8 to 241.3
     - 154.9 to 178.3
     - 124.2 to 142.6
   * - ``clk``
     - 1.4, compact derivative (run 23)
     - 236.2 to 274.9
     - 180.3 to 209.1
     - 148.8 to 172.0
   * - ``cfg_clk``
     - 1.4, compact derivative (run 23)
     - 211.5 to 241.6
     - 156.8 to 178.5
     - 125.1 to 142.1
   * - ``clk``
     - 1.3 (run 20)
     - 219.2 to 256.1
     - 165.8 to 193.2
     - 136.1 to 158.2
   * - ``cfg_clk``
     - 1.3 (run 20)
     - 211.8 to 244.2
     - 157.7 to 181.4
     - 126.4 to 145.0
   * - ``clk``
     - 1.2 (run 17)
     - 221.8 to 263.1
     - 163.4 to 193.5
     - 131.9 to 155.6
   * - ``cfg_clk``
     - 1.2 (run 17)
     - 212.0 to 243.5
     - 157.8 to 180.8
     - 126.3 to 144.2
   * - ``clk``
     - 1.1 (run 15)
     - 221.3 to 261.7
     - 168.2 to 198.0
     - 138.5 to 162.6
   * - ``cfg_clk``
     - 1.1 (run 15)
     - 213.6 to 246.5
     - 158.0 to 181.5
     - 125.6 to 143.9
   * - ``clk``
     - 1.0 (run 12)
     - 202.4 to 238.9
     - 149.7 to 175.6
     - 120.4 to 140.6
   * - ``cfg_clk``
     - 1.0 (run 12)
     - 207.7 to 237.0
     - 156.2 to 177.8
     - 126.8 to 144.0

Release 1.9's full-size trees are built as release 1.3's were, for 800 ps on their own placement, and the ECO balances the early leaves of ``clk`` (specification, Clock targets). Its clocks reach their reference registers up to 5.8 ps later than release 1.3's, so its figures are its own. Run 35's layouts of release 1.9, whose RTL still read FRAME_ERROR wrongly under a core reset, published other figures, which no release carried. The top of either grade re-times the block with them and balances its registers that exchange data with the block to them, and a rebuild is held within 5 ps of them by ``make insertion-check``. Release 1.3's trees were likewise not held to any earlier release's figures.

The earlier rows belong to the layouts that they were measured on. Release 1.1 was held to release 1.0's figures and its ``clk`` tree reached its registers 18 to 23 ps later, because the clock gates sit at the leaves of the tree (runs record, run 15). Release 1.2 was held to release 1.1's figures, and its ``clk`` tree came out 6.6 and 7.0 ps early at FF (runs record, run 16).

The compact derivative's tree was built for 889 ps on its own placement with a tighter skew bound (runs record, run 22), and reaches its reference register 17 to 19 ps later than the full-size layout's at SS. Its figures are its own, published from its record run, and a top that takes the derivative balances to them. Release 1.9's compact tree has leaves of up to 32 registers, and its ECO balances the early leaves; its ``clk`` reaches the reference register 7.0 to 14.3 ps later at SS than release 1.4's figures, which no longer hold for it, so release 1.9 publishes its own (run 39). Inside the derivative the clock skew is 28.2 ps and the port registers' skew 9.6 ps (run 39).

The timing views carry the same delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. Inside the block the clock skew is 24.2 ps and the skew between the registers on port paths 9.8 ps (run 39), against the targets of 30.2 ps and 12.6 ps. Release 1.3 read 30.1 ps and 11.0 ps (run 20), release 1.2 30.2 ps and 12.6 ps (run 17), release 1.1 29.9 ps and release 1.0 20.8 ps of clock skew.

Port budgets
------------

Each budget is an input or output delay counted from the block's registers' clock, that is from the insertion delay above. For an input, the top's launching register, balanced to that delay, has the budget for its clock-to-output and its route to the pin. For an output, the top has the budget for its route from the pin and its capturing register's setup. Every minimum delay is 0, so the block meets hold for data that changes right at the balanced clock edge, and the top's routes need no minimum delay on these ports.

.. list-table:: Budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input, 1.125 GHz
     - Output, 1.125 GHz
     - Input, 1.25 GHz
     - Output, 1.25 GHz
   * - ``ctu_in_data``, ``ctu_in_valid``, ``ctu_in_last``, ``ctu_in_ready``
     - ``clk``
     - 400
     - 400
     - 360
     - 360
   * - ``split_out_ready``
     - ``clk``
     - 580
     -
     - 520
     -
   * - ``split_out_data``, ``split_out_valid``
     - ``clk``
     -
     - 580
     -
     - 520
   * - ``s_axi_*``
     - ``cfg_clk``
     - 890
     - 890
     - 800
     - 800
   * - ``rst_n``
     - ``clk``
     - 444.5
     -
     - 400
     -
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 889
     -
     - 800
     -
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 400
     - 400
     - 360
     - 360
   * - every port in ``shift``
     - ``clk`` or ``cfg_clk``
     - 2,500
     - 2,500
     - 2,500
     - 2,500

.. list-table:: Worst port slack through the SS model, release 1.3's layout (ps, run 20)
   :header-rows: 1

   * - Ports
     - 1.125 GHz
     - 1.25 GHz
   * - ``ctu_in_data``, ``ctu_in_valid``, ``ctu_in_last``, ``ctu_in_ready``
     - +228.0 in, +283.0 out
     - +179.0 in, +234.0 out
   * - ``split_out_ready``
     - +47.7
     - +18.7
   * - ``split_out_data``, ``split_out_valid``
     - +114.6
     - +85.6
   * - ``s_axi_*``
     - +646.1 in, +690.3 out
     - +558.1 in, +602.3 out
   * - ``rst_n``
     - +69.8
     - +25.3
   * - ``cfg_rst_n``
     - +577.2
     - +488.2
   * - ``scan_in``, ``scan_out`` in ``func``
     - +229.0 in, +85.1 out
     - +180.0 in, +36.1 out

Release 1.9's full-size layout reads ``split_out_ready`` at +38.6 ps at 1.125 GHz and +9.6 ps at 1.25 GHz through the SS model, +38.7 ps and +9.7 ps through the netlist, and it is still the block's tightest port (run 39). The compact derivative reads +13.9 ps and ``cpc_w256`` +19.8 ps through the model at 1.125 GHz. The other rows of the table were not measured again by port group.

The split output faces mode decision, about 1.5 mm away across the reference-frame SRAMs. Its budget covers the top's repeated route and mode decision's setup and uncertainty on ``split_out_data`` and ``split_out_valid``, and mode decision's clock-to-output and the route on ``split_out_ready``. It leaves the block 309 ps of the cycle at 1.125 GHz and 280 ps at 1.25 GHz, less the uncertainty, so the flip-flops that drive and sample the east ports are placed at the east edge. ``split_out_ready`` is the block's tightest port.

The setup budgets assume the sign-off's port driver (``BUFx2_ASAP7_75t_R``) and a 10 fF load on every output. Hold at the inputs assumes no driver: every input meets hold with none, in both modes at SS, TT and FF, so the top may drive any input from any cell. The views read-back times this on the netlist under a top, as flat timing at the top does. There ``read_spef -path`` leaves out the parasitics of the block's nets that end at its pins, so each input is read without the block's own wire from the pin, which is the pessimistic side for hold.

.. list-table:: Worst input hold slack with no driving cell, ``func`` at both grades and ``shift`` (run 39)
   :header-rows: 1

   * - Corner
     - Slack (ps)
     - Input
   * - SS
     - +36.7
     - ``scan_in[15]``
   * - TT
     - +25.7
     - ``scan_in[15]``
   * - FF
     - +12.8
     - ``s_axi_wdata[4]``

Release 1.3 read +11.1 ps at FF (``s_axi_wdata[19]``, run 20), and release 1.2 +7.0 ps at FF (``scan_in[5]``, run 17). In run 12's layout ``scan_in[0]`` read -9.5 ps at SS in this way, and the ECO has since lengthened its path (runs record, run 13).

Timing views
~~~~~~~~~~~~

At the top, ``cpc_func.sdc`` times the block at the 1.125 GHz grade and ``cpc_1g25_func.sdc`` at the 1.25 GHz grade, and ``cpc_shift.sdc`` times scan shift at either. The Liberty models are the same for both grades.

Run 12 placed the Liberty model and the extracted netlist side by side in one top under the ``func`` view SDC, with ideal port drivers, at SS, TT and FF. Through the model, setup slack at each port read at most 0.4 ps more and 14.9 ps less than through the netlist. Hold slack through the model read up to 12.5 ps better at ``scan_in``, 9.8 ps better at ``scan_out`` (6.8 ps at FF) and at most 5.9 ps better on the functional ports (``ctu_in_ready``). The lead at ``scan_in[0]`` was the block's wire from the pin, which the netlist under the top goes without (Port budgets): timed in the block alone, its hold read +2.8 ps at SS against +2.5 ps through the model. OpenROAD takes the model's late clock-to-output arc for early paths as well, and ignores the early times that the views hold in their timing groups with an ``sdf_cond``. In run 15 the model led the netlist by at most 0.3 ps in setup and 4.4 ps in hold (``scan_in[5]``), at every corner, and in run 17 by at most 0.2 ps in setup and 8.9 ps in hold (``scan_out[0]`` at SS, and 7.0 ps at ``scan_in[10]`` at FF). The top must therefore apply its own on-chip variation derates to the block's cell as to any other cell, and take hold at the block's outputs from flat timing (Hold margin).

Resets
------

Both resets are active low, synchronous to their own clock and registered on entry. The budgets of the resets are 50% of their clock's period at either grade (table above).

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ingest, sequencer, MAC array, head unit and output FIFO, and STATUS, CTU_COUNT and FRAME_ERRORS. The CTU in progress and its unsent records are dropped. Weights and the configuration registers are kept.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - the AXI slave and the configuration registers (ENABLE clear). The CTU in progress completes.

``ctu_in_ready``, ``split_out_valid`` and the AXI ready and valid outputs are low from the edge at which their reset is first sampled low. The two resets may be asserted independently, in any cycle. The interface manual gives the outcome of each reset in every case.

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx``). Run 36 stitched 10,736 of them, the spare flip-flops among them, into 21 chains (one chain of 267 on ``cfg_clk`` and 20 of 523 or 524 on ``clk``). HALT_ON_ERROR is a register of the RTL, and no spare flip-flop is in use. Every clock gate, 634 in all with the copies that layout makes for spread banks, takes ``scan_en`` as its test enable, so ``shift`` clocks every flip-flop. No chain crosses between the clocks. ``SDFHx`` has an inverting scan output, so every step of a chain inverts, and the chain map gives each flip-flop's polarity against ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - held at 0
     - held at 1, which also opens every clock gate
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - no data, 400 ps budget at 1.125 GHz and 360 ps at 1.25 GHz
     - chain data, 2,500 ps budget
   * - ``clk``, ``cfg_clk``
     - functional clocks
     - the same 200 MHz test clock

The compact derivative has the same 21 chains over its own 10,728 flip-flops, 116 of them spare, and ``cpc_w256`` over its 10,704, 124 of them spare, each with its own chain map. The project's scan simulation shifts through every chain of each final netlist at zero delay (run 39). From release 1.5 a capture simulation loads every chain of each final netlist, captures once with ``scan_en`` low with ``clk`` alone, ``cfg_clk`` alone and both clocks at their 2:1 ratio, unloads, and compares every flip-flop with the RTL's next state from the same state (run 26). It runs at zero delay on 24 patterns. No test patterns were generated.

Hold margin for flat timing
---------------------------

The block keeps at least 6 ps of hold slack at FF in its own sign-off, because hold inside a block has read 4 to 6 ps worse in flat top-level timing than alone. Each level's sign-off configuration holds it with a goal of 6 ps on hold at FF in ``func`` and ``shift``. Run 39 signed off the full-size layout with +10.4 ps at FF, +17.3 ps at TT and +25.3 ps at SS, at both grades, the compact derivative with +10.7 ps, +17.1 ps and +28.9 ps, and ``cpc_w256`` with +11.2 ps, +17.6 ps and +28.3 ps. Release 1.3 read +9.9 ps at FF (run 20) and release 1.2 +10.8 ps (run 17). The top must run flat timing with ``cpc.v`` and ``cpc.spef`` in every mode and at SS and FF, because the model reads hold at the outputs better than the netlist (Timing views).

Slice placement
---------------

The MAC array's operand, product and accumulator registers (1,440 in run 17) are placed in bit slices facing W0's read-data pins. ``slices.tsv`` gives each register's slot, and ``slice_placement/`` holds the scripts that derive the slots from the netlist's register names and the macros' pins (``slice_plan.py``) and place the registers there (``slices.tcl``).

To rerun the slice placement on a newly synthesized netlist, run ``make slices`` in the block's repository, or ``make slices LAYOUT_NETLIST=FILE`` for a netlist from elsewhere. It repeats the floorplan, pins, power grid, taps and scan swap on that netlist, writes ``build/cpc/slices.tsv`` and places the registers in ``build/cpc/6_slices.odb``. The plan needs no hand edits, and the step stops if the netlist lacks the column registers or W0. ``make slice-check`` then places the design through detailed placement and checks every slotted register within one row and 1 um of its slot after detailed placement.

Not covered at block level
--------------------------

* Flat timing of the block in the SoC, at either grade. The views were checked against the block's own netlist only.
* Scan capture at speed, and test pattern generation. Capture was simulated at zero delay only.
* Paths through the SRAMs, power and IR drop at other than the fakeram views' typical characterization.
* ``check_setup`` in ``shift``. OpenSTA passes no edge through a clock gate whose test enable is held at 1, so it reads the gated registers as unconstrained there (5,567 endpoints in run 12, and more behind release 1.1's gates, which were not counted). The block's sign-off times them.
