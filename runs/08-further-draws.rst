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

DRC draws
---------

The ``drc`` check reads the deck on 59 of the die's 294 windows, drawn anew by ``--seed``. On run 10's layout (commit ``336a352``) it ran with its default draw in the whole sign-off and with seeds 1 and 2 (``signoff run signoff/cpc.toml --only drc --seed N -j 3``, about 21 minutes each). Each draw found no violation that it judges. The three draws together covered 119 distinct windows, with 20 to 26 windows shared by any two. The markers that the command does not judge, because stock blocks break the same rules, were 44,954, 45,025 and 45,814, nearly all in the via enclosure rules (V2 to V7 ``AUX.2``), ``LIG.S.4-5``, ``M1.S.2`` and ``M4.S.5``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows (centre of each, um)
     - Judged markers
     - Stock markers
   * - default
     - (7, 93) (24, 123) (45, 23) (57, 93) (63, 25) (71, 34) (71, 54) (71, 64) (74, 25) (83, 6) (103, 123) (104, 131) (110, 15) (112, 121) (113, 25) (115, 34) (115, 93) (120, 64) (120, 74) (120, 83) (123, 25) (123, 33) (132, 44) (142, 44) (142, 54) (142, 83) (142, 103) (144, 15) (144, 123) (151, 34) (151, 54) (151, 74) (151, 83) (152, 15) (152, 113) (160, 6) (160, 15) (162, 23) (172, 6) (172, 15) (172, 25) (172, 131) (177, 44) (177, 83) (182, 15) (182, 34) (182, 74) (182, 83) (182, 93) (182, 103) (182, 123) (192, 44) (192, 74) (192, 83) (193, 131) (199, 6) (199, 34) (199, 44) (199, 74)
     - 0
     - 44,954 in 13 rules
   * - seed 1
     - (7, 93) (7, 123) (14, 113) (45, 23) (54, 25) (61, 15) (63, 25) (63, 34) (63, 44) (63, 74) (103, 123) (112, 121) (115, 34) (115, 44) (115, 74) (115, 83) (115, 93) (115, 103) (120, 64) (120, 93) (122, 106) (122, 131) (123, 15) (132, 34) (132, 44) (132, 64) (133, 74) (133, 83) (133, 103) (142, 25) (142, 54) (142, 64) (142, 74) (142, 93) (142, 103) (144, 6) (151, 34) (151, 44) (151, 54) (151, 64) (151, 74) (152, 15) (160, 6) (172, 6) (172, 113) (172, 123) (172, 131) (182, 113) (182, 123) (192, 25) (192, 44) (192, 113) (193, 93) (199, 6) (199, 15) (199, 34) (199, 93) (199, 113) (199, 123)
     - 0
     - 45,025 in 12 rules
   * - seed 2
     - (6, 74) (7, 93) (7, 113) (14, 74) (14, 83) (14, 103) (45, 23) (61, 15) (62, 83) (63, 25) (63, 34) (74, 25) (83, 15) (95, 116) (104, 131) (110, 15) (112, 121) (115, 34) (115, 44) (120, 44) (120, 54) (120, 74) (120, 83) (123, 15) (132, 34) (132, 44) (133, 15) (133, 74) (133, 83) (142, 34) (142, 44) (142, 64) (142, 93) (144, 6) (151, 44) (151, 54) (151, 64) (152, 15) (160, 123) (162, 23) (172, 123) (177, 64) (181, 54) (182, 25) (182, 44) (182, 64) (182, 123) (192, 74) (192, 83) (192, 113) (193, 15) (193, 34) (193, 93) (199, 34) (199, 44) (199, 54) (199, 64) (199, 103) (199, 113)
     - 0
     - 45,814 in 13 rules

The window centres were read from the front-end layer of each window's clip. 175 of the 294 windows were in no draw.
