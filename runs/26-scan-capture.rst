Run 26: scan capture on both layouts
====================================

Release 1.5 adds a capture simulation beside the shift simulation. ``make scan-capture`` loads every chain of a layout's routed netlist by shift, gives one capture with ``scan_en`` low and unloads it, at zero delay with the bench's behavioural macro models. The same state is then loaded into the RTL by register name, clocked with the same held inputs and the same edges, and read back. The chain map joined with synthesis's register table names each flip-flop's RTL register, and the spare flip-flops, which the table does not hold, are expected to capture 0. A difference or an unknown value fails the check, and no flip-flop is excused: no unknown source had to be listed.

The patterns are all zeros, all ones, two checkerboards and 20 random patterns. Each is captured three times: with ``clk`` alone, with ``cfg_clk`` alone, and with both clocks at their 2:1 ratio, ``cfg_clk`` rising with the first of the two ``clk`` edges. The inputs are idle in the four fixed patterns (resets high, valids low, the ready inputs high, data zero) and random in the others, resets included. The clock gates take their functional enables.

Macros
------

Shift enables every macro, so the netlist reads and writes them at the addresses that the chains drive. At the end of each shift the netlist side saves each macro's contents and read data, and the RTL side loads them into its own models before it clocks. A macro whose request register is low at the last shift edge leaves its read data unknown, so the pattern generator sets the chain bit that lands in each of the seven request registers (up to seven bits a pattern: 0 in all zeros, 7 in all ones, 5 and 2 in the checkerboards, 1 to 6 in the random patterns). Without this, the read-data registers captured 9,665 unknowns and the check failed, as it should.

The join
--------

The first comparison gave 5,213 differences, all in the footprint store and the column registers that it feeds. The register table names a bit of a two-dimensional register by its first index and a bit counted over the rest of the row, most significant element first, as a packed array would. The join had counted from element 0. With the join corrected, both layouts capture without a difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flip-flops
     - Captures
     - Changed from the load (``clk`` / ``cfg_clk`` / both)
     - Differences
     - Unknowns
     - Wall time
   * - full-size, routed
     - 10,732
     - 72
     - 40,728 / 1,718 / 50,026
     - 0
     - 0
     - 14.9 s
   * - derivative, routed
     - 10,724
     - 72
     - 40,156 / 1,666 / 49,215
     - 0
     - 0
     - 17.6 s
   * - full-size, placed (CI)
     - 10,732
     - 72
     - 40,728 / 1,718 / 50,026
     - 0
     - 0
     - 12.0 s
   * - derivative, placed (CI)
     - 10,724
     - 72
     - 40,156 / 1,666 / 49,215
     - 0
     - 0
     - 12.9 s

.. code-block:: text

   scan capture: mode clk, 24 patterns, 257568 flip-flop captures, 40728 changed from the load, 0 differences, 0 unknowns
   scan capture: mode cfg_clk, 24 patterns, 257568 flip-flop captures, 1718 changed from the load, 0 differences, 0 unknowns
   scan capture: mode both, 24 patterns, 257568 flip-flop captures, 50026 changed from the load, 0 differences, 0 unknowns
   scan capture: PASS

The placed netlist in CI has its chains stitched but not the clock tree, the gate copies that the tree builder makes (346 gates placed against 634 routed) or the later repair, which only the routed run covers.

Planted faults
--------------

``make scan-capture-faults`` runs the capture on two copies of the routed netlist, each with one fault that shift cannot see, and passes only when each fails with a difference at the register that the fault touches. It is one of the own checks.

.. list-table::
   :header-rows: 1

   * - Fault
     - Full-size
     - Derivative
   * - ``u_window/ctu_read_q[2]``: the flip-flop's functional data input tied low (``tests/faults/tie_flop_data.py``)
     - 599 differences
     - 385 differences
   * - ``u_ctu_ram`` port clock gate: its functional enable held high (``tests/faults/gate_enable_on.py``)
     - 584 differences, all in ``u_ctu_ram/write_data_q``
     - 894 differences

Three more bad inputs were seen to fail while the check was built and are not kept as targets: a ``cfg_clk`` flip-flop tied high failed in the ``cfg_clk`` mode alone; leaving out the macro copy gave 713 differences and 1,856 unknowns; and one register left out of the load, a renamed chain-map instance and a truncated unload file each stopped the run.

Not covered
-----------

``cfg_clk`` rising on the second ``clk`` edge of its cycle was not run. The outputs and the macro contents after capture are not compared, only the flip-flops. Everything runs at zero delay, so at-speed capture is not judged. The join's handling of registers that synthesis kept at their true polarity is written but not exercised, because every row of both tables is an inverted flip-flop, and merged or moved rows make the join stop. The simulator warns seven times a run that a macro model's memory has a second writer, the load of its contents.
