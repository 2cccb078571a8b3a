Run 25: proofs for the four surviving mutants
=============================================

Mutants 92, 98, 8 and 91 survived the bench in every recorded draw since run 08 (98 is numbered 99 on the present RTL). Three were argued redundant by a reading of the RTL, and 92 moves a read that the specification leaves free. A miter of the whole design cannot settle them by induction: two copies that differ in one FIFO entry or one SRAM word keep equal outputs while the stream is stalled, for any number of cycles (design review, V2). Each survivor is instead answered on its own unit by the invariant that makes its mutated term redundant, and every assumption on the unit's inputs is proved as an assertion on the unit that drives it. ``make formal`` runs every proof on the RTL and on the exact mutant, and every proof on a copy with a patch that breaks its invariant, where it must fail. No counterexample was found, so no bench case was added.

Each mutant is a patch (``formal/*/mutant*.patch``) written from the mutant check's description. Mutant 92's patch was compared with the logic cone of ``footprint_valid`` in the mutant check's own netlist, from any state: the patched RTL matched it and the clean RTL did not. Every proof runs at the design's three columns. The two proofs of mutant 91 hold from any state, and every other proof starts from a core reset in the first cycle with all later inputs free, reset and ``scan_en`` included. A status file that does not give exactly PASS (or FAIL for a broken copy), a time-out or a missing file fails the make target.

Mutant 91: the head unit's layer test
-------------------------------------

The mutant drops ``act_write_layer != 2'd0`` from ``word_arrives``. The head unit's proof asserts ``word_arrives == act_write_valid`` and assumes that a head word never carries layer 0 (rule R1). The MAC array proves R1 from any state with no assumption, with the bench's model of the column clock gate and a free clock.

Mutant 98: ``biased_valid`` in ``head_busy``
--------------------------------------------

The proof asserts that ``head_busy`` takes the same next value with and without ``biased_valid``. ``biased_valid`` without ``partial_valid`` is the first cycle of a readout, when its tile is still counted in ``tiles_open`` or ``depth0_active`` is set. Induction needs 53 invariants of the head unit (tile accounting, record credits that hold ``tiles_open`` at 2 at most, the depth-0 sequence and at most three buffered words) and five rules on its inputs:

.. list-table::
   :header-rows: 1

   * - Rule
     - Content
     - Proved on
   * - R1
     - a head word never carries layer 0
     - ``cpc_mac_array`` (mutant 91's proof)
   * - R2
     - each word belongs to a tile that ``head_tile_start`` has opened
     - ``cpc_sequencer``, on a reference model of the array's writes
   * - R3
     - a tile start follows a cycle with ``head_tile_room`` high, never two in a row
     - ``cpc_sequencer``
   * - R4
     - words come in bursts of three at most, with at least 64 idle cycles between bursts
     - ``cpc_sequencer``, on the reference model
   * - R5
     - after the 16th word of the L4 tile, no word arrives until ``head_busy`` has been low
     - ``cpc_sequencer``, on the reference model

A rule that relates the sequencer's tile starts to the array's writes cannot be an assertion on either unit alone, so the proof splits it with a reference model of the array's head writes (``formal/head/array_write_model.sv``). The sequencer proves the rules on the model's words, and the MAC array proves that its own ``head_write_valid`` and ``head_write_layer`` equal the model's. Each of these two proofs assumes what the other proves: the array assumes three rules on its select inputs, and the sequencer assumes that the array is busy while model words are due. Every signal in these assumptions is a register output, and each assumption can be met by some input in the current cycle, so a first violation on one side would need an earlier one on the other. In the array's proof the column clock gate is taken as open, and an assertion shows that a closed gate never holds back a change of a column's control registers.

Mutant 8: the MAC array's pass index
------------------------------------

The mutant loads ``pass_index_q`` at pixels 1 to 7 of a last slot instead of pixel 0. The load term differs at every pixel, so the proof is made on the register: a shadow in the property module loads under the other version's condition, and the proof asserts that ``pass_index_q`` equals it whenever a column word is pending. Within a last slot the clean register equals ``select_pass`` from pixel 1 and the mutant's from pixel 2. The columns' word outputs are left free, which removes the multipliers and sums (the script fails if more than one multiplier or any latch is left), and the column clock gates become clock enables. The array assumes three rules on the select stream, proved on ``cpc_sequencer``: a pixel other than 0 of a last slot follows its predecessor with the same pass, a last slot's final pixel is not pixel 0, and a last slot's pixel 0 comes at least 16 cycles after the previous last slot's final pixel. L1 gives exactly 16, and the array needs 6 + ``MAC_COLUMNS``. That the mutant's outputs equal the RTL's then rests on a reading of ``cpc_mac_array``: ``pass_index_q`` reaches the outputs only through ``granted_channel``, which is used only while ``pending`` is nonzero.

Mutant 92: the read schedule
----------------------------

The mutant reads L4's two footprint words in slot cycles 1 and 2, the second word first, where the RTL reads them in cycles 0 and 1. The specification leaves the schedule free within two bounds (Schedule and throughput), and both are asserted at every window select on the sequencer and the window unit, which holds the footprint store R3. Each slot gets a four-bit number when it starts, which travels with every footprint read to its store write and with the slot to its select. At every select, each word that an unpadded tap uses must have been written in the half that the window reads by the slot's own read since the slot started (``arrived``), and by no other slot's read since (``kept``). Both units' inputs are left free, so no assumption is needed beyond the first reset. From reset the base case reaches only L1 within 20 steps, so L2 to L4, and the mutant's change, are covered by the induction step. With L4's reads moved to cycles 6 and 7 that step fails on ``arrived``, and with cycles 4 and 5 it passes: cycle 5 is the latest read, and the mutant keeps three cycles of margin.

Results
-------

``make formal`` runs 31 targets: 20 proofs and covers, and 11 broken copies that must fail. In the release run (run 27) it took about four minutes. Depth is k for a proof by induction and the bound for a cover or a broken copy.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Unit
     - Engine
     - Depth
     - RTL
     - Mutant
     - Broken copy
   * - 91
     - ``head_layer``
     - ``cpc_head``
     - smtbmc z3
     - 2
     - pass, 2 s
     - pass, 2 s
     - fails at step 1 (layer test ``!= 1``)
   * - 91, 98
     - ``mac_array_layer`` (R1)
     - ``cpc_mac_array``
     - smtbmc z3
     - 4
     - pass, 1 s
     - 
     - fails at step 1 (head word valid every cycle)
   * - 98
     - ``head_busy``
     - ``cpc_head``
     - smtbmc z3
     - 3
     - pass, 19 s
     - pass, 17 s
     - fails at step 1 (``biased_valid`` reset to 1)
   * - 98
     - ``mac_array_write``
     - ``cpc_mac_array``
     - smtbmc z3
     - 18
     - pass, 8 s
     - 
     - fails at step 10 (``pending`` set without ``rounded_final``)
   * - 98
     - ``sequencer_head`` (R2 to R5, select rules)
     - ``cpc_sequencer``
     - smtbmc yices
     - 20
     - pass, 9 s
     - 
     - fails at step 3 (tile start without the layer test)
   * - 8
     - pass index
     - ``cpc_mac_array``
     - smtbmc z3
     - 10
     - pass, 1 s
     - pass, 1 s
     - fails at step 10 (index taken at pixel 0 of every slot); the mutant loading at every slot's pixels 1 to 7 fails at step 10
   * - 8
     - select rules
     - ``cpc_sequencer``
     - smtbmc z3
     - 17
     - pass, 6 s
     - 
     - fails at step 29 (pass loaded every cycle, abc bmc3)
   * - 92
     - ``arrived``, ``kept``
     - ``cpc_sequencer`` with ``cpc_window``
     - smtbmc z3
     - 20
     - pass, 42 s
     - pass, 39 s
     - ``arrived`` fails at step 12 (L1 rows read in cycles 5 to 7); ``kept`` fails at step 16 (one half for every slot), on the RTL and on the mutant

Each proof also has a cover, reached within 1 to 43 steps, that shows its assumptions leave the traffic it is about: all three columns pending and the two pass-index versions differing, pixel 1 of a last slot, a window select and two slots in flight, and a readout start in the head unit.

.. code-block:: text

   [mac_array_clean] summary: successful proof by k-induction.
   [schedule_prove] summary: successful proof by k-induction.
   [mac_array_clean_break] summary:   failed assertion cpc_mac_array._witness_.check_1370 at mac_array_props.sv:54.7-54.46 step 10

Checks run by hand, outside ``make formal``: mutant 92's proof at four and five columns (pass) and on abc pdr (pass on the RTL in 249 s and on the mutant in 349 s); mutant 8's proofs at four and five columns (k = 11 and 12); the sequencer's head rules on z3 (pass in 74 s). The sequencer's head proof runs on yices in ``make formal``, because its cone holds no sum.

The three draws again
---------------------

The mutant check ran again on the release commit ``a17120e`` with seeds 1 and 2 (``signoff run signoff/cpc.toml --only lock,design,bench,mutants --seed N -j 3``, 396 s and 441 s), and with its default draw inside the release run's sign-off of ``cpc`` (run 27). Each draw left the same survivors as in run 08, and each is answered above. Seed 1 numbers the ``head_busy`` mutant 99, where run 08's RTL gave it 98.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
     - Survivor
     - Answered by
   * - default (run 27)
     - 30 of 30
     - 19 of 20
     - 92 (``cpc_sequencer.sv:395``, the case match of L1 stuck at 1 in ``footprint_valid``)
     - the read-schedule bounds on the sequencer and window unit
   * - seed 1
     - 30 of 30
     - 19 of 20
     - 99 (``cpc_head.sv:585``, ``biased_valid`` stuck at 0 in ``head_busy``)
     - ``head_busy`` with its five input rules
   * - seed 2
     - 29 of 30
     - 19 of 20
     - 8 (``cpc_mac_array.sv:130``, ``select_pixel == 3'd0`` inverted in the load of ``pass_index_q``) and 91 (``cpc_head.sv:165``, the layer test stuck at 1 in ``word_arrives``)
     - the pass index with the select rules; ``head_layer`` with ``mac_array_layer``

.. code-block:: text

   note: survivor 99 (control): rtl/cpc_head.sv:585: u_head.biased_valid stuck at 0 in 'tiles_open_next != 2'd0 || depth0_active || biased_valid', in the logic of u_head.head_busy
   note: survivor 8 (all): rtl/cpc_mac_array.sv:130: 'select_pixel == 3'd0' inverted, in the logic of u_mac_array.pass_index_q
   note: survivor 91 (control): rtl/cpc_head.sv:165: 'act_write_layer != 2'd0' stuck at 1 in 'act_write_valid && act_write_layer != 2'd0', in the logic of u_head.word_arrives

Not proved
----------

* That mutant 8's outputs equal the RTL's rests on the reading above, not on a proof.
* Mutant 92's proof records which slot wrote each word, not its memory address, and it does not model the memories' read latency. It checks bound (b) when a word is used, so a replaced word that is never used again is not flagged, which the specification allows.
* No cover reaches a whole readout of the head unit under its input rules (255 of about 385 frames were reached), and a broken copy whose trace needs a whole tile was stopped at frame 143 of abc pdr.
* Every proof runs at three columns, the released value; four and five were run by hand for mutants 8 and 92 only.
* The interface manual gives the reset lengths but does not state a reset at power-up, which every proof assumes.
* The comment at ``word_arrives`` speaks of bursts of five words with eight idle cycles. At three columns the proofs show at most three words a burst and at least 64 idle cycles between bursts, so the nine-word buffer has margin.
