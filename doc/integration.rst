Montserrat-CPC integration notes
================================

``cpc`` is a hard macro of 206.172 x 137.430 um, hardened flat in ASAP7 for 1.125 GHz (889 ps). It contains seven fakeram SRAM macros and 48,539 placed cells, 1,984 of them spare cells (run 17). It takes the CTU stream on its west edge, sends split probabilities to mode decision on its east edge, and is configured over AXI4-Lite on its north edge. The ports and their behaviour are given in the interface manual, and the design in the specification.

Figures below name the run that measured them. Run 17 is release 1.2, the base of run 16 with one control bit added by a metal-only change (Release 1.2). Run 15 is release 1.1, whose registers are clock-gated by bank. Run 12 is release 1.0, whose figures are kept where the top was balanced to them. The views of each release were read back in OpenROAD and KLayout, where the insertion delays fail against release 1.0's (Clocks). Figures that depend on the SRAMs' timing or power rest on their typical-only views and are estimates.

Release 1.2
-----------

Release 1.2 keeps release 1.1's outline, pins, ports, grid and port budgets, so it replaces release 1.1 at the top. It adds, over the standard-cell rows, 124 spare modules of gates, tie cells and one scan flip-flop each (specification, Spare cells), so that a later function change can be made by a change of metal and via alone. The spare flip-flops are on the scan chains, and the chain map lists them. The revision byte comes from tie cells that such a change can rewire.

Release 1.2 itself was made that way. It adds CTRL bit 1, HALT_ON_ERROR, which holds the next CTU at beat 0 after a framing error until firmware clears STATUS.FRAME_ERROR or the bit, and ID reads 0x4350_02NN (interface manual, Halt on frame error). The change used nine spare gates and one spare flip-flop and changed the masks M1 to M4 and V1 to V3. V4 to V9 and M5 to M9 are release 1.2's base's (runs record, run 17).

Software written for release 1.1 that writes ones to CTRL's unlisted bits now sets HALT_ON_ERROR, and its stream then stops at the first framing error. Such software must write 0 to bit 1, or clear FRAME_ERROR after each error. Software that reads ID can tell the releases by the revision byte: 0x01 for releases 1.0 and 1.1, 0x02 for release 1.2.

Views
-----

``make views`` writes the views from the final database into ``build/cpc/views``, and ``make views-check`` reads every one of them back. For release 1.2 the hand-off views are those of the changed layout, which ``make eco`` writes into ``build/change/views`` and ``make eco-checks`` reads back. ``build/cpc/views`` then holds the base's.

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
     - timing model at SS, TT and FF, each written with its own corner alone loaded and without a driving cell on the ports
     - timing of the top with the block as one cell
   * - ``cpc.v``
     - scan-inserted netlist of the final layout, flat, with the chains stitched
     - flat timing, gate-level simulation, equivalence, LVS
   * - ``cpc.spef``
     - extracted parasitics of ``cpc.v``. The kit's extraction rules hold one corner, so one file serves every corner.
     - flat timing (``read_spef -path``)
   * - ``cpc_func.sdc``, ``cpc_shift.sdc``
     - the block's constraints in each mode, written from the final layout with every value resolved
     - timing of the block alone from ``cpc.v`` and ``cpc.spef``, and the source of the port budgets below
   * - ``scan_chains.tsv``
     - chain, clock domain, position, inversion and instance of every scan flip-flop
     - test pattern generation and the tester's chain map
   * - ``slices.tsv``, ``slice_placement/``
     - slot of each slotted MAC register, and the scripts that derive and place them
     - a rerun of the slice placement on a new netlist (Slice placement)

The SDC views count each port budget from a register of the block near the clock's mean arrival (``-reference_pin``), as the block's own sign-off does. They read as they stand with ``cpc.v``, the kit's libraries and the fakeram views. They cannot be applied to the Liberty cell, whose inner pins do not exist, so the top takes the budgets from the table under Port budgets.

Outline, pins and layers
------------------------

The origin is the lower left corner of the die. Signal pins are 0.024 um wide and 0.084 um deep, one for each port bit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge (um)
   * - West
     - ``ctu_in_*`` (131 pins)
     - M4
     - y 76.3 to 119.6
   * - East
     - ``split_out_*`` (66 pins)
     - M4
     - y 88.3 to 133.4
   * - North
     - ``s_axi_*`` (110 pins), ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - M5
     - x 4.0 to 137.4
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out`` (43 pins)
     - M5
     - x 9.7 to 196.5

Signals inside the block use M2 to M7. The abstract obstructs M1 to M7 over the whole die, so no signal of the top may cross the block. Over the block only the top's power grid may run, on M8 and M9:

* M8 carries the block's own horizontal straps (1.6 um wide at 10.8 um pitch), which the abstract gives as M8 obstructions. The top's M8 straps must run between them or stop at the block's edge.
* M9 carries the block's supply pins and nothing else. ``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, each net at 10.8 um pitch from x = 5.96 um (``VDD``) and x = 3.36 um (``VSS``), from y = 2.151 to 135.279 um.

Power
-----

The top connects its M9 straps to the block's M9 supply pins. The block joins M9 to its M8 and M7 straps and down to the M1 and M2 rails, and ties each macro in from M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static IR drop of the block from its M9 pins, worst rail (estimate)
     - 0.61% (4.3 mV)
     - run 17, sign-off ``ir``
   * - Limit per rail for the block and the top together
     - 3%
     - specification
   * - Left to the top's grid up to the block's M9 pins
     - 2.39%
     - 3% less the block's own drop
   * - Power, ``func`` at TT on the testbench's workload run (estimate)
     - 39.0 mW, of which the SRAMs 26.7 mW (38.4 mW in release 1.1, 48.1 mW in release 1.0)
     - run 17, sign-off ``power``

The drops add, because the block's analysis holds its own M9 pins at the ideal supply. The IR analysis counts each 256 x 128 macro at 4 mW and each 256 x 64 macro at 2.5 mW. The workload run sends CTUs back to back with both streams unstalled. Power and IR drop rest on the fakeram views and on those per-macro figures, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - core clock, 889 ps
     - 200 MHz test clock, 5.0 ns
   * - ``cfg_clk``
     - ``clk`` divided by two at the top, 1.778 ns, rising edges aligned with ``clk``
     - the same 200 MHz test clock as ``clk``, not divided

``cfg_clk`` must reach its port within 20 ps of ``clk``'s rising edge at the port, at every corner, in both modes. The block is closed for that skew, because its constraints add the 20 ps to the uncertainty of every path between the two clocks. Every transfer between the clocks is a timed synchronous path, so the top must not treat them as asynchronous.

The top balances each of its registers that exchanges data with the block to the block's insertion delay, the arrival at the block's registers after the clock pin. The views read-back reads it at the register that each SDC view counts the budgets from, with 5% on-chip variation (early to late):

.. list-table:: Insertion delay after the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Release
     - SS
     - TT
     - FF
   * - ``clk``
     - 1.0 (run 12)
     - 202.4 to 238.9
     - 149.7 to 175.6
     - 120.4 to 140.6
   * - ``clk``
     - 1.1 (run 15)
     - 221.3 to 261.7
     - 168.2 to 198.0
     - 138.5 to 162.6
   * - ``clk``
     - 1.2 (run 17)
     - 221.8 to 263.1
     - 163.4 to 193.5
     - 131.9 to 155.6
   * - ``cfg_clk``
     - 1.0 (run 12)
     - 207.7 to 237.0
     - 156.2 to 177.8
     - 126.8 to 144.0
   * - ``cfg_clk``
     - 1.1 (run 15)
     - 213.6 to 246.5
     - 158.0 to 181.5
     - 125.6 to 143.9
   * - ``cfg_clk``
     - 1.2 (run 17)
     - 212.0 to 243.5
     - 157.8 to 180.8
     - 126.3 to 144.2

Release 1.1 was to keep every figure within 5 ps of release 1.0's, and its ``clk`` tree does not: it reaches its registers 18 to 23 ps later at every corner, because the clock gates sit at the leaves of the tree. ``cfg_clk``, whose root is padded to release 1.0's figure, is within 5 ps at TT and FF and 5.9 and 9.5 ps later at SS. A top that was balanced to release 1.0 must balance its registers that exchange data with the block to release 1.1's figures, or lose the difference from the budgets below. The views read-back still holds the block to release 1.0's figures and fails on these, and the miss stands open (runs record, run 15).

Release 1.2's trees were built again on the base's new placement, and their roots are padded and trimmed to release 1.1's published figures, counting from the first cell after the clock pin as the views do. Both clocks lie within 5 ps of release 1.1's figures at SS and TT, and ``cfg_clk`` at FF too. ``clk`` is 6.6 and 7.0 ps early at FF, because this tree loses more of its delay from SS to FF than release 1.1's did, and a root buffer cannot fix SS and FF together (runs record, run 16). A top balanced to release 1.1 keeps its budgets at SS and TT, and at FF its registers that exchange data with the block on ``clk`` see the block's clock up to 7 ps earlier, which costs the top that much hold on the block's outputs and gives it to the block's inputs. The change of release 1.2 left every insertion delay of its base within 0.1 ps (run 17).

The timing views carry the same delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin. Inside the block the clock skew was 30.2 ps (29.9 ps in release 1.1, 20.8 ps in release 1.0) and the skew between the registers on port paths 12.6 ps (run 17).

Port budgets
------------

Each budget is an input or output delay counted from the block's registers' clock, that is from the insertion delay above. For an input, the top's launching register, balanced to that delay, has the budget for its clock-to-output and its route to the pin. For an output, the top has the budget for its route from the pin and its capturing register's setup. Every minimum delay is 0, so the block meets hold for data that changes right at the balanced clock edge, and the top's routes need no minimum delay on these ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Worst port slack through the SS model (ps, run 17)
   * - ``ctu_in_data``, ``ctu_in_valid``, ``ctu_in_last``, ``ctu_in_ready``
     - ``clk``
     - 400
     - 400
     - 211.2 in, 284.5 out
   * - ``split_out_ready``
     - ``clk``
     - 580
     -
     - 20.2
   * - ``split_out_data``, ``split_out_valid``
     - ``clk``
     - 
     - 580
     - 119.4
   * - ``s_axi_*``
     - ``cfg_clk``
     - 890
     - 890
     - 592.7 in, 689.5 out
   * - ``rst_n``
     - ``clk``
     - 444.5
     -
     - 45.8
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 889
     -
     - 579.5
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 400
     - 400
     - 180.1 in, 161.7 out
   * - every port in ``shift``
     - ``clk`` or ``cfg_clk``
     - 2,500
     - 2,500
     -

The split output faces mode decision, about 1.5 mm away across the reference-frame SRAMs. Its 580 ps cover the top's repeated route and mode decision's setup and uncertainty on ``split_out_data`` and ``split_out_valid``, and mode decision's clock-to-output and the route on ``split_out_ready``. The budget leaves the block 309 ps of the cycle less the uncertainty, so the flip-flops that drive and sample the east ports are placed at the east edge. ``split_out_ready`` is the block's tightest port.

The setup budgets assume the sign-off's port driver (``BUFx2_ASAP7_75t_R``) and a 10 fF load on every output. Hold at the inputs assumes no driver: every input meets hold with none, in both modes at SS, TT and FF, so the top may drive any input from any cell. The views read-back times this on the netlist under a top, as flat timing at the top does. There ``read_spef -path`` leaves out the parasitics of the block's nets that end at its pins, so each input is read without the block's own wire from the pin, which is the pessimistic side for hold.

.. list-table:: Worst input hold slack with no driving cell, ``func`` and ``shift`` alike (run 17)
   :header-rows: 1

   * - Corner
     - Slack (ps)
     - Input
   * - SS
     - 39.5
     - ``scan_in[5]``
   * - TT
     - 19.2
     - ``s_axi_awaddr[12]``
   * - FF
     - 7.0
     - ``scan_in[5]``

In run 12's layout ``scan_in[0]`` read -9.5 ps at SS in this way, and the ECO has since lengthened its path (runs record, run 13).

Timing views
~~~~~~~~~~~~

Run 12 placed the Liberty model and the extracted netlist side by side in one top under the ``func`` view SDC, with ideal port drivers, at SS, TT and FF. Through the model, setup slack at each port read at most 0.4 ps more and 14.9 ps less than through the netlist. Hold slack through the model read up to 12.5 ps better at ``scan_in``, 9.8 ps better at ``scan_out`` (6.8 ps at FF) and at most 5.9 ps better on the functional ports (``ctu_in_ready``). The lead at ``scan_in[0]`` was the block's wire from the pin, which the netlist under the top goes without (Port budgets): timed in the block alone, its hold read +2.8 ps at SS against +2.5 ps through the model. OpenROAD takes the model's late clock-to-output arc for early paths as well, and ignores the early times that the views hold in their timing groups with an ``sdf_cond``. In run 15 the model led the netlist by at most 0.3 ps in setup and 4.4 ps in hold (``scan_in[5]``), at every corner, and in run 17 by at most 0.2 ps in setup and 8.9 ps in hold (``scan_out[0]`` at SS, and 7.0 ps at ``scan_in[10]`` at FF). The top must therefore apply its own on-chip variation derates to the block's cell as to any other cell, and take hold at the block's outputs from flat timing (Hold margin).

Resets
------

Both resets are active low, synchronous to their own clock and registered on entry. The budgets of the resets are 50% of their clock's period (table above).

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

Every flip-flop is a scan flip-flop (``SDFHx``). Run 17 stitched 10,731 of them, the 124 spare flip-flops among them, into 21 chains, 20 on ``clk`` of 523 or 524 flip-flops and one on ``cfg_clk`` of 266 (chain 8). One spare flip-flop on chain 8 holds HALT_ON_ERROR. Every clock gate, the 346 of synthesis and the copies that layout made for spread banks (718 in all), takes ``scan_en`` as its test enable, so ``shift`` clocks every flip-flop. No chain crosses between the clocks. ``SDFHx`` has an inverting scan output, so every step of a chain inverts, and the chain map gives each flip-flop's polarity against ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - held at 0
     - held at 1, which also opens every clock gate
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - no data, 400 ps budget
     - chain data, 2,500 ps budget
   * - ``clk``, ``cfg_clk``
     - functional clocks
     - the same 200 MHz test clock

The project's scan simulation shifts through every chain of the final netlist at zero delay (run 17, 2,961 bits checked). Capture mode was neither simulated nor timed, and no patterns were generated.

Hold margin for flat timing
---------------------------

The block keeps at least 6 ps of hold slack at FF in its own sign-off, because hold inside a block has read 4 to 6 ps worse in flat top-level timing than alone. Run 17 signed off with +10.8 ps at FF, +17.8 ps at TT and +29.1 ps at SS, so 4.8 ps are left at FF beyond the margin. The top must run flat timing with ``cpc.v`` and ``cpc.spef`` in every mode and at SS and FF, because the model reads hold at the outputs better than the netlist (Timing views).

Slice placement
---------------

The MAC array's operand, product and accumulator registers (1,440 in run 17) are placed in bit slices facing W0's read-data pins. ``slices.tsv`` gives each register's slot, and ``slice_placement/`` holds the scripts that derive the slots from the netlist's register names and the macros' pins (``slice_plan.py``) and place the registers there (``slices.tcl``).

To rerun the slice placement on a newly synthesized netlist, run ``make slices`` in the block's repository, or ``make slices LAYOUT_NETLIST=FILE`` for a netlist from elsewhere. It repeats the floorplan, pins, power grid, taps and scan swap on that netlist, writes ``build/cpc/slices.tsv`` and places the registers in ``build/cpc/6_slices.odb``. The plan needs no hand edits, and the step stops if the netlist lacks the column registers or W0. ``make slice-check`` then places the design through detailed placement and checks every slotted register within one row and 1 um of its slot after detailed placement.

Not covered at block level
--------------------------

* Flat timing of the block in the SoC. The block is one level, and its views were checked against its own netlist only.
* Capture-mode scan, in simulation and in timing, and test pattern generation.
* Paths through the SRAMs, power and IR drop at other than the fakeram views' typical characterization.
* ``check_setup`` in ``shift``. OpenSTA passes no edge through a clock gate whose test enable is held at 1, so it reads the gated registers as unconstrained there (5,567 endpoints in run 12, and more behind release 1.1's gates, which were not counted). The block's sign-off times them.
