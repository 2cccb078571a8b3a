Run 08: further mutant draws
============================

The sign-off command's ``mutants`` check was run on the RTL of ``693aa70`` and the testbench of ``17159e9`` with its default draw and with seeds 1 and 2, each with ``signoff run signoff/cpc.toml --only lock,design,bench,mutants -j 4`` (and ``--seed 1`` or ``--seed 2``), in about six minutes each. Each draw judges 30 mutants over all modules and 20 more in control logic, and the command replaces a mutant that it proves equivalent or sets aside by rule. Every draw passed its bars (26 of 30 and 14 of 20) and left one or two survivors, four in all.

.. list-table:: Draws
   :header-rows: 1

   * - Seed
     - Mutants drawn
     - Caught, all
     - Caught, control
     - Survivors before
     - Survivors after
   * - default
     - 55, 5 of them replaced as equivalent
     - 30 of 30
     - 19 of 20
     - 92
     - 92
   * - 1
     - 52, 1 replaced as equivalent and 1 set aside
     - 30 of 30
     - 19 of 20
     - 98
     - 98
   * - 2
     - 55, 3 replaced as equivalent and 2 set aside
     - 29 of 30
     - 19 of 20
     - 8, 91
     - 8, 91

Survivors
---------

No survivor changes a port. ``tb/compare_ports.py`` builds the bench on the mutant netlist of a draw, runs all ten bench runs with the mutant on and with none, and compares every output port in every clk cycle and, with ``--macros``, every access at the SRAM pins. For each of the four survivors, all ten runs passed and showed the same outputs in every cycle. On mutant 13 of the default draw, which the bench catches, the script reported differences in the ``stalls`` and ``core_reset`` runs and exited with 1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module and change
     - SRAM accesses moved in the workload run
     - Reason it stands
   * - 92, default
     - ``cpc_sequencer``, the case match of L1 stuck at 1 in the logic of ``footprint_valid``
     - 384 of 103,687
     - The read schedule within a slot is free (specification, Schedule and throughput).
   * - 98, seed 1
     - ``cpc_head``, ``biased_valid`` dropped from ``head_busy``
     - none
     - A redundant term of ``head_busy``.
   * - 8, seed 2
     - ``cpc_mac_array``, ``pass_index_q`` loaded at pixels 1 to 7 of the last slot instead of pixel 0
     - none
     - The same value is loaded later.
   * - 91, seed 2
     - ``cpc_head``, the layer test of ``word_arrives`` stuck true
     - none
     - The MAC array makes the same test.

Mutant 92 reads L4's two footprint words of each slot in slot cycles 1 and 2, the second word first, where the RTL reads them in cycles 0 and 1. Both words still reach the store at least three cycles before pixel 0 of the slot is selected, ten cycles after the slot starts. The specification did not say when a word is read within its slot, and nothing in the architecture fixes it for L4, whose footprint is two words. It now states that this schedule is left to the sequencer, within two bounds: a word reaches R3 before its first use, and replaces no word that an earlier slot still needs.

The other three are redundant in every state that the design can reach, by a reading of the RTL that was not proved formally, so no test at the ports can catch them. ``biased_valid`` is high only in the cycle after a readout step, and in that cycle either ``partial_valid`` is high as well, or the readout has just started, so its tile is still counted in ``tiles_open`` or ``depth0_active`` is set. ``pass_index_q`` takes ``select_pass``, which holds one value for the whole slot, and the pass's words read it only after the slot's sums have been requantized. The MAC array raises ``head_write_valid`` only for L2 to L4 words, and loads ``head_write_layer`` from the same register at the same edge, so the head unit's own test of the layer never decides. The array's test itself is covered, because mutant 24 of the default draw inverts it and the workload run catches it.

A test at the SRAM wrappers was tried and cannot be used. The command's ``design`` check refuses a bench that reaches inside the design. A probe bound to ``fakeram_256x64`` in a copy of ``tb/cpc_tb.sv`` gave ``fail bench/inside: 1 places where the bench reaches inside the design: tb/cpc_tb.sv:1939 bind fakeram_256x64``, and a hierarchical reference to ``dut.u_act_ram0`` failed in the same way. The bench therefore judges ports alone, and the testbench is unchanged.

Final draws
-----------

The three draws ran again on commit ``1bef0b5``, which adds the comparison script and the specification's sentence. Every mutant got the same verdict as in the first draws. The check's lines, for the default draw and seeds 1 and 2 in that order:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 376 s
           note: survivor 92 (control): rtl/cpc_sequencer.sv:395: the case match for '2'd0: begin' stuck at 1, in the logic of u_sequencer.footprint_valid
   PASS  mutants      2 of 2 items passed, 308 s
           note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 98 (control): rtl/cpc_head.sv:585: u_head.biased_valid stuck at 0 in 'tiles_open_next != 2'd0 || depth0_active || biased_valid', in the logic of u_head.head_busy
   PASS  mutants      2 of 2 items passed, 352 s
           note: all: set aside by rule, without proof, and redrawn: 9, 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 8 (all): rtl/cpc_mac_array.sv:130: 'select_pixel == 3'd0' inverted, in the logic of u_mac_array.pass_index_q
           note: survivor 91 (control): rtl/cpc_head.sv:165: 'act_write_layer != 2'd0' stuck at 1 in 'act_write_valid && act_write_layer != 2'd0', in the logic of u_head.word_arrives

``signoff run signoff/cpc.toml --only lock,design,bench,coverage -j 4`` passed on the same commit, with 99.905% of lines (1,054 of 1,055) and 99.773% of branches (439 of 440). The bench itself is unchanged, and its ten runs took 10.1 s of simulation in the default draw's run.

Not checked
-----------

The redundancy of mutants 8, 91 and 98 rests on the reasoning above and on the ten bench runs. It was not proved. The comparisons ran at ``MAC_COLUMNS`` = 3, the value of the mutant netlist, and on the bench's own inputs. The draws judge the RTL alone, and ``gatesim`` was not run.
