Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it. A second set of cases was found later by reading the plan and the requirements, and the specification was reviewed again once written. The plan for release 1.1, which gates the clocks of the enable registers, was reviewed in the same way against the requirements and the released design before the work began, and release 1.0 was reviewed after its hand-off. So were the plan for release 1.2, which adds spare cells and then a control bit by a metal-only change, and release 1.1 after its hand-off. The plan for release 1.3, which signs one new layout off at 1.125 GHz and at 1.25 GHz with release 1.2's function in its RTL, was reviewed in the same way against the requirements, the released design and its runs records. The plans for release 1.4, a compact derivative of the same RTL, release 1.5, which closes gaps in the evidence on both released layouts (DRC windows, surviving mutants and scan capture), and release 1.6, a third layout with one weight memory in place of the two, were reviewed in the same way. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Testbench runs are named by their ``+test`` argument. Where a patch can bring a serious case back, the patch is kept in ``tests/faults/`` as a planted fault, and the sign-off faults check requires the named run to fail on a copy of the design that carries it. No requirement was eased.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One clock gate and one enable drove both an SRAM and its address and write-data registers. The register loaded on the same edge on which the macro sampled, so every access used the previous address: a fifth weight word was never read and the last write of every burst was lost.
     - serious
     - The address and data registers load through a gate enabled by the request. A registered copy of the request, outside any gate and reset to 0, drives ``ce_in``, ``we_in`` and the macro's own gate one cycle later.
     - ``axi`` (single window accesses and bursts of 1, 4 and 5 words on W0 and W1, whole image read back), ``workload`` against the model, gate-level simulation in sign-off. Planted fault ``sram_gate_same_edge`` fails ``axi``.
   * - P2
     - Column clock gates were enabled only for passes in which the column has a channel. Channels still in a column's pipeline were lost when the gate closed, the last records of a CTU followed by idle were never sent, and a gated column missed the core reset.
     - serious
     - The gate is enabled by a channel in the current or next slot, by any valid bit in the column pipeline, or by the registered core reset.
     - ``enable`` (one CTU, idle, then a second CTU), the model comparison at ``MAC_COLUMNS`` = 3, 4 and 5 in the project's own simulation, ``last_pass`` (core resets spread over the last layer's last pass, then two CTUs checked). Planted fault ``column_gate_no_drain`` fails ``last_pass``.
   * - P3
     - Weight words were staged from four 32-bit writes and committed by the write to lane 3. A lone lane-3 write committed stale lanes, a lone lane-1 write did nothing, descending order shifted the word, and a configuration reset between lanes committed stale bytes.
     - serious
     - Each window write is a read-modify-write of its 128-bit word with the strobed bytes, carried out while the engine is idle.
     - ``axi`` (lane-3-only, lane-1-only, descending lanes, ``wstrb`` 0011, each read back in full), ``cfg_reset`` (reset between lanes). Planted faults ``weight_merge_strobes`` and ``weight_merge_no_read`` fail ``axi``.
   * - P4
     - A weight access accepted while idle could still be in flight when a write set ENABLE, so the access and L1's first W0 read met on one single-port macro with no arbiter.
     - serious
     - One serialized request path. The core grants only while idle with ENABLE clear, decides at the grant, and starts no CTU while a granted access is carried out.
     - ``enable_race`` (window read and write at offsets -2 to +6 ``cfg_clk`` cycles around the ENABLE write with a CTU waiting), ``axi`` (read and write of one word in one cycle, and a window write at ten ``clk`` offsets around the cycle in which a CTU received with ENABLE clear lands in the store). Planted fault ``window_grant_with_enable`` fails ``enable_race`` and ``axi``, and ``window_start_during_access`` fails ``axi``.
   * - P5
     - A core reset during an accepted weight access cleared the core's half, so no response was returned and the bus hung. Refusing window accesses for as long as the core was in reset stalled later writes.
     - serious
     - Window accesses during core reset end at once with SLVERR. An access waiting when the core reset is seen ends with SLVERR. The word is written only in the acknowledge cycle.
     - ``core_reset`` (reset at each ``clk`` offset 0 to 8 from a window read and write, at minimum length and held long, with an access in the first cycle after). Planted fault ``window_core_reset_hang`` fails ``core_reset``.
   * - P6
     - Rows 11 to 12 um wide were left between the outer macros and the core edges. Such rows get no taps.
     - serious
     - Every row segment beside a macro is at least 16 um wide or blocked. The west and east strips are 18 um.
     - floorplan check in CI, ``signoff run --early`` on the placed design. Planted fault ``strip_rows_narrowed`` fails the floorplan check.
   * - P7
     - The outline was sized from placed cells, but the floorplan counts the netlist at the floorplan, giving a core too short for the planned 126 um macro stacks.
     - serious
     - No stack is taller than 84 um, and the outline is derived from the measured synthesized area.
     - floorplan stage on the first synthesized netlist, CI floorplan check
   * - P8
     - The AXI budgets of 890 ps in and out of a 1,778 ps period leave no time for a path from input to output or from a ``clk`` register to an AXI output.
     - moderate
     - Every ``s_axi_`` output comes from a ``cfg_clk`` flip-flop, core state reaches AXI logic only through a ``cfg_clk`` register, and no AXI input reaches an output or a ``clk`` flip-flop unregistered.
     - sign-off timing of the ``s_axi_`` ports in ``func`` at SS, placed timing report
   * - P9
     - W1 held head weights in the kernel layout, which needs 292 words in a 256-word memory.
     - moderate
     - Head weights are one word for each logit with its 16 input-channel weights (20 words). The image layout is a table in the specification.
     - the model's image writer asserts the word counts; ``workload`` loads the image through AXI and matches the model
   * - P10
     - A footprint store of one slot could not hold the next input channel's words while the current tile still needed its own.
     - moderate
     - The footprint store holds two slots of six words.
     - ``workload`` and ``stalls`` against the model
   * - P11
     - East-west crossings of the macro stacks were planned on M5 to M7, but only M6 runs east to west.
     - moderate
     - East-west crossings use M6.
     - global-route overflow map of the first routed run

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A weight-window access while ENABLE is set waited for a grant that could never come, because the engine was held by ENABLE and could not start the next CTU while the request was pending. The bus and the engine hung until a reset.
     - serious
     - Every window access is answered at once: OKAY only if the engine is idle and ENABLE is clear, otherwise SLVERR with no effect. A CTU start is delayed only while a granted access is carried out.
     - ``axi`` (window access while ENABLE is set and while a CTU runs, both SLVERR at once with the CTU unaffected). Planted fault ``window_wait_for_grant`` fails ``axi`` and ``enable_race``.
   * - S2
     - A CTU received before a reconfiguration was processed with its old cost shift and the new weights, because ENABLE gated only the sequencer and the cost shift was applied at ingest.
     - serious
     - ENABLE gates beat 0 at ingest and COST_SHIFT is sampled there. A CTU begun runs to completion, and the engine counts as idle only when no CTU is arriving, stored or running, so weights can change only between CTUs.
     - ``enable`` (COST_SHIFT written mid-CTU, ENABLE cleared and set mid-CTU), ``shifts`` case of the model, ``axi`` (window access while a CTU is received). Planted fault ``window_grant_with_ctu`` fails ``axi`` and ``enable_race``.
   * - S3
     - Five logit accumulators could not hold the partial sums of the eight nodes of a tile, whose 16 channels arrive over several passes, and rereading the activation memory for the heads would meet the next layer's reads.
     - serious
     - The head unit holds 40 partial sums, eight nodes by five logits, updated from each requantized word as the columns write it.
     - ``workload`` at ``MAC_COLUMNS`` = 3, 4 and 5 against the model. Planted fault ``five_logit_sums`` fails ``workload``.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The core raised the acknowledge of a window write at edge 7, a core reset sampled at edge 7 cleared the wrapper's registered request at edge 8, and the slave answered OKAY for a word that was never written.
     - serious
     - The wrapper's write request is registered at the same edge that raises the acknowledge, so an acknowledge means the word is written. The slave answers OKAY only from an acknowledge seen before the core reset, and SLVERR otherwise, with the word wholly old or new.
     - ``core_reset`` (reset at each ``clk`` offset 0 to 8 from a window write, word read back wholly old or new and consistent with the response)
   * - R2
     - A configuration reset cleared the slave's request fields one ``clk`` cycle before the core saw the request fall, so a write granted in that cycle went to word 0.
     - moderate
     - The core copies the request fields into ``clk`` registers when it takes the request and uses only the copy.
     - ``cfg_reset`` (reset between lanes of a weight write and at each offset of a window write, whole image read back)
   * - R3
     - A port's handshake flip-flop cleared one edge after the registered reset rose, so one beat or record could complete while the logic behind it was already in reset.
     - moderate
     - The handshake flip-flops of ``ctu_in_ready``, ``split_out_valid`` and the AXI ready and valid outputs are also cleared by the unregistered reset input.
     - the four-state reset check (``make xcheck``), and every bench run, which fails on a handshake from the edge that samples a reset low; ``core_reset``, ``cfg_reset`` and ``both_resets`` with an access in the first cycle after
   * - R4
     - The fixed bands need a core 184.6 um wide, which a 3:2 outline at 54% reaches only with at least 5,250 um2 of standard cells.
     - moderate
     - The array channel takes the remaining width, the window channel is at least 16 um, and the floor on the cell area is stated.
     - floorplan stage and the CI floorplan check
   * - R5
     - No skew between ``clk`` and ``cfg_clk`` at the ports was budgeted, so a block closed at zero skew could fail hold at the top on every single-cycle crossing.
     - moderate
     - The top delivers ``cfg_clk`` within 20 ps of ``clk``, and the constraints add 20 ps to the uncertainty between the two clocks.
     - sign-off timing of the paths between ``clk`` and ``cfg_clk`` in ``func``
   * - R6
     - A STATUS write clearing FRAME_ERROR spanned two ``clk`` edges, so a CTU dropped at the first could be cleared at the second and vanish from STATUS.
     - minor
     - The clear acts on one ``clk`` edge and a set at that edge wins.
     - ``framing`` (clear written while errors are arriving)
   * - R7
     - Two columns could write to the two banks of one side in one cycle, but the head unit takes one word a cycle.
     - minor
     - One activation write a cycle in all.
     - ``workload`` at ``MAC_COLUMNS`` = 3 and 5 against the model
   * - R8
     - The effect of clearing ENABLE and of writing COST_SHIFT on a beat 0 in flight was not bounded.
     - minor
     - A beat 0 accepted at edge ``t`` uses the values held at ``t-1``, and the registers are written at the edge that raises ``s_axi_bvalid``.
     - ``enable`` (COST_SHIFT and ENABLE written around beat 0)
   * - R9
     - The interface manual said the CTU store frees when the previous CTU's first layer has read it, which is always true in steady state.
     - minor
     - It frees when the stored CTU's own first layer has read it.
     - ``stalls`` (ready low while the store is full)
   * - R10
     - The four-cycle read latency was stated as a count of cycles, while footprint words wait in the store for their slot.
     - minor
     - The latency is stated as four register stages from R0 to R4, with the footprint store as R3.
     - not a behaviour, a wording fix
   * - R11
     - ENABLE cleared on the cycle in which beat 0 was accepted, and the engine counts a CTU as arriving only two cycles later. A window write decided in between was granted, so a CTU whose beat 0 had been accepted could be processed with weights written after it began to arrive.
     - moderate
     - A window access is granted only after ENABLE has been clear for three ``clk`` cycles.
     - ``enable_race`` (beat 0 offered at nine offsets around the write that clears ENABLE, with a window write and a window read in flight; seen to fail on a copy without the three-cycle rule)

Review of the release 1.1 plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis infers clock gates with the test enable tied low, and the scan swap replaces flip-flops only. In ``shift`` such a gate follows its functional enable, which the chains drive with shifted data, so it closes at random and the registers behind it drop chain data. Equivalence is proved with ``scan_en`` at 0 and cannot see it.
     - serious
     - The flow connects the test enable of every clock gate to ``scan_en``. The floorplan and scan check fails on a gate whose test enable is unconnected or on any other net.
     - the scan shift simulation through every chain of the final netlist (``make scan-sim``), the gate check of ``make layout-check``. Planted fault ``gate_test_enable_off`` moves one gate's test enable to another net and fails the floorplan and scan check.
   * - G2
     - A clock tree 30 ps shorter than release 1.0's passed the plan's first rule, insertion delay and skew of 1.0 or better. The top balances its registers to the insertion delay published in the integration notes (Clocks), 202 to 239 ps for ``clk`` at SS, so the top's share of the ``split_out_ready`` budget would shrink by 30 ps and the zero minimum delays at the ports would no longer cover hold.
     - serious
     - Each clock's insertion delay at the reference register stays within 5 ps of release 1.0's at SS, TT and FF, and the root is padded if the tree comes out short. The clock skew stays at or below 1.0's 20.8 ps. Release 1.1 pads the ``cfg_clk`` root, but its ``clk`` tree came out about 20 ps long and its skew 29.9 ps, and both stand open (runs record, runs 14 and 15).
     - the clock figures of the views read-back (``make views-check``), which fail on an insertion delay more than 5 ps from the published one
   * - G3
     - The port budgets count from a reference register near the clock's mean arrival. Gated branches move that mean and with it the reference register's clock, and the ungated east port registers, already 43 ps early in release 1.0, lose the difference from the split output's +11.5 ps.
     - serious
     - Each port register's clock arrival against the reference register stays at release 1.0's offset or better. In release 1.1 the east, west, scan and reset registers do, and the AXI registers lie 3.9 ps early against 0.9 ps, which stands open (runs record, run 15).
     - the port-register offsets of ``make paths``, which fail on an offset worse than release 1.0's, and sign-off's port-register skew
   * - G4
     - The planted read-stage fault found the ``operand_q`` registers by the ``$_DFFE_PP_`` suffix of their 1.0 synthesized names. The suffix names the cell that synthesis chose for the register, which clock gating may change, and a fault that finds no cell plants nothing, so the faults check of the release would fail.
     - minor
     - Fault scripts find cells by their register names, whatever suffix synthesis gives them.
     - the faults check of ``signoff run --release``, over every ``[[fault]]`` entry
   * - G5
     - The plan left out the accumulators (576 bits at three columns, each word loaded about one cycle in eight while its column runs), the array's banks that load least often. It also named the accumulate loop as near its limit, although at +57.5 ps in release 1.0 it is not among the tightest paths.
     - minor
     - The accumulators are among the banks to gate, with their one-cycle update kept. The paths named near the limit are the east port, the head unit, the requantizer and the multipliers.
     - the gated flip-flop table by unit (``flow/power_report.py``, ``make power-report``) and the power by unit before and after in the runs record of release 1.1, ``make latency-check``

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With ideal drivers on the ports, ``scan_in[0]`` read -9.5 ps of hold at SS in ``func`` through the netlist (runs record, run 12, Views). Sign-off passed it only with its own port driver, so the block depended on the driver that the top chooses.
     - moderate
     - Every input meets hold in both modes with no driving cell.
     - the views read-back (``make views-check``), which times hold at every input with no driving cell in ``func`` and ``shift`` at SS, TT and FF and fails on a negative slack
   * - H2
     - The DRC of release 1.0's GDS covered the default draw alone, 59 of the die's 294 windows. The further draws were made on run 10's layout, not on the released one.
     - moderate
     - The default draw and three seeded draws (``--seed``) of the sign-off DRC check run on release 1.1's layout, each into its own output folder, and the windows covered in all are recorded.
     - the runs record of release 1.1

Plan review of release 1.2
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bench checks revision 0x01 in three places and expects CTRL to read 0x1 after all ones are written. On the change's netlist ID reads 0x4350_02NN and CTRL 0x3, so the bench and the gate simulation fail in the change's sign-off, and the plan let the author of the RTL change edit the bench freely.
     - serious
     - The base keeps the bench as it is. The change's patch alters the bench only where the new function changes an expected value, and adds the HALT_ON_ERROR runs ``halt`` and ``halt_resets``, written from the interface manual apart from the RTL change.
     - the bench and gate simulation of the change's sign-off (``signoff/cpc_eco.toml``), the bench diff in the runs record, run 17. Planted fault ``halt_ignored`` fails ``halt``.
   * - S2
     - Spare flip-flops kept from resizing and removal stop the tree builder, which must move their clock pins onto leaf nets, so the base never reaches routing.
     - moderate
     - Only the spare gates and their tie cells are kept. The spare flip-flops are left free.
     - the base flow through routing, the spare check (every spare flip-flop on a chain of its domain) and the scan shift simulation through every chain, runs record, run 16
   * - S3
     - Destroying the touched wires and routing the routed database also moves neighbouring wires and the clock trunks. The frozen check's clock tree and base layers compare no wires, so a moved trunk passes while the insertion delay and skew shift, and no cell is left to pad the root.
     - moderate
     - The changed nets are routed in a scratch session from the patched DEF with every other net held as special wiring, and spliced into it. The frozen layers are M5 to M9 with their vias, and the rerouted nets must equal the change's own list.
     - the change's ``frozen`` check, ``make change-nets-check`` (planted fault ``change_net_outside_list``), and the views read-back's clock figures of the change against the base's within 1 ps
   * - S4
     - The plan called the base signed off while release 1.1's clock items stay listed and its views read-back fails on them, which the requirements do not allow together.
     - moderate
     - The base gives SIGNOFF PASS with release 1.1's rows still listed against release 1.0. It is also held to release 1.1's published insertion delays within 5 ps, its skew of 29.9 ps and its port-register offsets, and the README says what is not closed.
     - the base's sign-off run, ``make views-check insertion-check`` and ``make paths``, the README's status, and the release history (Release 1.2)
   * - S5
     - The new path from the ``cfg_clk`` spare flip-flop to the ``clk`` ready register needs about 45 ps of delay at FF (17 ps earlier ``cfg_clk`` arrival, 20 ps added uncertainty between the clocks, 8 ps hold uncertainty), and a metal-only change gets no repair buffers.
     - moderate
     - The change's paths are timed at SS and FF on extracted wires before the change is committed (``make change-timing``). Spare modules hold buffers and inverters for a hold fix. None was needed, because the wire from the register unit's rows to ingest gives the delay.
     - sign-off hold at FF on the change's layout, the worst hold path of the change's nets in the runs record, run 17

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The DRC of release 1.1's GDS covered 139 of the die's 294 windows in four draws, so 155 windows were in no draw.
     - moderate
     - The default draw and four seeded draws of the sign-off DRC check run on release 1.2's layout side by side, and the runs record names the windows that hold the change's nets and whether a draw covered them.
     - the runs record of release 1.2, run 17

Plan review of release 1.3
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With one design file for both grades, the bench ran the workload at 889 ps while the 1.25 GHz constraints give 800 ps. The power check needs the two periods within 1%, so it would fail at 1.25 GHz, and its figure would rest on the activity of the slower clock.
     - serious
     - The 1.25 GHz grade has its own design file with the same RTL, bench and runs and clocks of 0.800 and 1.600 ns, written from ``design.json`` by ``flow/grade_design.py``.
     - ``signoff run signoff/cpc_1g25.toml --only design,bench,power`` with the workload at 800 ps. Run 18 read 43.17 mW at 1.25 GHz (estimate).
   * - T2
     - The plan let the accumulate loop or the read-to-operand path take another cycle with a written reason, but the specification fixes both latencies. The accumulate loop reads about -60 ps at 800 ps (+28.9 ps at 889 ps in release 1.1), so a stage there is the obvious fix, and it is forbidden and would break the 1.125 GHz grade as well.
     - serious
     - Both latencies stay. The two paths close by structure, cell choice and placement, or stay listed as misses.
     - ``make latency-check`` on the 800 ps layout, and setup at SS at 800 ps into ``sum_q`` and ``operand_q``. Run 18 read +27.6 ps into the accumulators and +125.1 ps into the operand registers with no stage added.
   * - T3
     - The 1.125 GHz grade was to keep every target of release 1.2, which include release 1.0's and 1.1's insertion delays, skew and port-register offsets. A tree built for 800 ps, in a floorplan that may move, fails them, so ``make release`` would exit 1 and close nothing new.
     - serious
     - Release 1.3 has its own clock targets: the clock skew at most 30.2 ps and the port registers' skew at most 12.6 ps (release 1.2's), and insertion delays published from its record run, to which the views read-back, the insertion check and the port-offset baseline are held. The older rows retire for release 1.3 with that reason and stay listed for release 1.2. The integration notes tell the top of either grade to re-time.
     - ``make release`` on a fresh clone, and the views read-back and ``make paths`` against release 1.3's record run (run 20)
   * - T4
     - Release 1.2 reads 39.01 mW of its 40.0 mW goal, which leaves the speed work about 1 mW, and an ungated 432-bit product stage alone costs about 0.5 mW. The first 1.25 GHz goal, 44.4 mW, was also 0.07 mW below the same energy per cycle with the macros at the limits' rounded figures.
     - serious
     - A new register stage sits behind an existing column or bank gate with an enable qualified by valid data. Power at both clocks is measured on the first placed 800 ps run, before the RTL is frozen. The 1.25 GHz goal is 44.5 mW.
     - the ``power`` check at both levels, and ``make power-report`` by unit against release 1.2's. Run 18 read 38.92 mW at 1.125 GHz and 43.17 mW at 1.25 GHz (estimates).
   * - T5
     - The HALT_ON_ERROR term into ``ctu_in_ready`` runs from the register unit under the north edge to the ingest unit on the west edge. It read +35.0 ps at 889 ps in release 1.2's change and about -54 ps at 800 ps, and a register on it would move the halt by one edge and fail the locked ``halt`` runs, which fix those edges.
     - serious
     - No register on the term. It is formed in the ingest unit next to the ready register, from CTRL.HALT_ON_ERROR and the ingest unit's own frame-error flag, whose timing the interface manual already fixes.
     - ``halt`` and ``halt_resets`` of the locked bench, and setup at SS at 800 ps into ``ctu_in_ready`` (run 19). Planted fault ``halt_ignored`` fails ``halt``.
   * - T6
     - The new lock (release 1.2's bench and the 1.25 GHz limits) fails the lock check of the commits of earlier releases, so release 1.2 would no longer pass its own sign-off when rebuilt.
     - moderate
     - Each release was signed off against the lock of its time, which its runs record shows, and a rebuild of it compares its figures with its own record.
     - the release history, which gives each release's commit and rebuild
   * - T7
     - The planted faults patch ``cpc_head.sv``, ``cpc_mac_column.sv`` and the change copy's ``cpc_regs.sv``, the files that the speed work and the folding of the change touch. A patch that no longer applies is a crash, not a catch, so the faults check would fail under ``--release``.
     - moderate
     - The fault patches are rebased on release 1.3's RTL in the commit that changes it, and the HALT_ON_ERROR fault moves into both configurations.
     - ``signoff run --only faults --release`` for both configurations, with ``halt_ignored`` now patching ``rtl/cpc_ingest.sv`` in both

The review also had the views carry the ``func`` constraints of each grade with a read-back of each grade's port budgets, the revision name the function that the registers show rather than the mask set, and the specification restate its single-cycle path and reset figures for each grade.

Plan review of release 1.4
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan's first outline for the derivative, a 24,000 um2 die, has a core of 185.42 x 122.17 um (22,653 um2), which release 1.2's 889 ps netlist with its spares and macros (13,759 um2) fills to 60.7%, against the hand-off sheet's 54% starting utilization and the plan's own 55% ceiling.
     - serious
     - The derivative's outline is sized at 54% of its own scan-inserted netlist, spares and macros counted, and the utilization check holds it at 55% at most. The locked goal holds the die at 27,000 um2 at most and at 3:2.
     - ``make LEVEL=cpc_compact utilization-check``, which prints the outline that the areas size (200.880 x 133.920 um, 53.98%, run 21), and sign-off ``goals`` (die area and aspect) of ``signoff/cpc_compact.toml``
   * - C2
     - The five macro columns take 90.3 um of the core's width with their keep-outs and gaps, not 83.6 um. In a 185.4 um core the ingest strip (16 um, or its rows lose their taps and are blocked), the window channel (20 um) and the array channel (40 um) leave the head strip 19.15 um, so the head unit's region (3,019 um2) would hold its 2,703 um2 of cells at 89.5% density, against the placer's 0.62 and release 1.3's 0.49.
     - serious
     - The bands, with the columns, sum to the core's width at the placer's density, which needs at least about 198.5 x 132.3 um; the 54% outline gives the head strip 31.02 um. The macro columns stay as in the full-size layout.
     - the derivative's floorplan run with the band widths printed, ``make LEVEL=cpc_compact unit-check`` (run 21: every unit 87.9% to 100% inside its bands, the head unit at 0.49 of its region), and ``make LEVEL=cpc_compact head-wire`` against release 1.3's
   * - C3
     - The derivative's band sizes and pin spread change scripts that the full-size layout also runs, so keeping the settings apart does not protect the full-size layout, and CI stopped at detailed placement and compared nothing with release 1.3: a moved full-size cell would be found only by ``make release``.
     - moderate
     - Each new behaviour depends on a setting that the full-size layout leaves unset: the derivative's settings file, read only at ``LEVEL=cpc_compact``, and the pin table. CI compares the full-size netlist and detailed-placement DEF with checksums of release 1.3's build (``make full-size-check``) and runs the derivative's flow beside it.
     - ``make full-size-check`` in CI, seen to fail once with the spare grid's pitch changed in the shared settings (run 21), and ``make full-size-routed-check`` in the release run
   * - C4
     - A derivative released with a listed miss would leave "one run gives SIGNOFF PASS at every level" false for the repository, while the README could still call the design signed off.
     - moderate
     - The README gives each level's sign-off state. A derivative with a listed miss is released with the README saying that it is not signed off, and the full-size layout's state is its own.
     - the README's sign-off state table, and ``make release``, which prints the verdict of each configuration and names a configuration that is not signed off


Plan review of release 1.5
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The design file already lists twelve bench runs, the sign-off command's limit. A thirteenth run for a mutant's counterexample would fail the ``design`` check in CI and at the release.
     - serious
     - A new case is a sequence inside the existing run of its area, within the 40 s that all runs share.
     - No counterexample reached a port, so no case was added and the bench is unchanged. ``signoff run --only lock,design,bench,mutants`` with the default draw and seeds 1 and 2 on the release commit (run 25)
   * - V2
     - A miter of the whole design with its outputs held equal fails the induction step at every depth: two copies that differ in one FIFO entry or one weight word keep equal outputs while ``split_out_ready`` is low or ENABLE is clear, and each copy holds 163,840 SRAM bits, so the failing trace starts in an unreachable state.
     - serious
     - Each survivor gets the invariant that makes its mutated term redundant, proved on its unit, with the unit's input assumptions proved on the units that drive them. Only a bounded trace from reset counts as a counterexample.
     - ``make formal``: the proofs of mutants 8, 91, 92 and 98, each seen to fail on a broken copy (run 25)
   * - V3
     - The DRC draws favour windows with signal wires, and the seeds already used repeat their windows, so a loop run until no new window appears would need about 130 more draws a layout, and ``cpc_1g25`` draws the same windows as ``cpc``.
     - serious
     - At least twelve new seeds for each layout, on ``cpc`` and ``cpc_compact``, then the windows never read listed by what lies in them. A level rebuilt for a marker starts its count again.
     - Seeds 7 to 18 on both layouts, the window maps and the lists of windows never read (run 24)
   * - V4
     - In shift, ``scan_en`` enables the macros and the chains drive their pins, so the netlist reads and writes every macro while an RTL loaded directly keeps its own contents, and its 640 read-data flip-flops would differ or be unknown. The chain map has no RTL names, and the spare flip-flops are in no register table.
     - serious
     - The macro models' contents and outputs are copied from the netlist simulation into the RTL's at the end of the shift, with behavioural models in both and an unknown at a read-data register failing. The chain map is joined with synthesis's register table, and spare flip-flops are expected to capture 0. The planted faults are ones that only capture can catch.
     - ``make scan-capture`` on both layouts and ``make scan-capture-faults`` with a tied data input and a clock gate's enable held on (run 26)
   * - V5
     - The window script placed each clip by the extent of its front-end layer. A window over a macro has almost none, so it was reported in a neighbouring column, two windows of one draw could land in one cell, and windows over macros would be listed as never read.
     - moderate
     - Each clip is assigned to the command's 21 x 14 grid by the cell that holds most of its via shapes, and a draw that does not give 59 different windows fails the script.
     - ``flow/drc_windows.py``, seen to fail on a draw with one clip moved onto another's window, and the tables of runs 20 and 23 redone with it (run 24)


Plan review of release 1.6
--------------------------

The plan for release 1.6, the level ``cpc_w256`` with both weight memories in one 256 x 256 macro in the compact derivative's outline, was reviewed against the requirements, the released specification, RTL, constraints and flow settings, and the kit's views of the new macro. The row map, the read schedule, the window merge under resets, the starting utilization, the stated macro power and the longer window broadcast were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The constraints of both modes give the 10% macro derate to ``fakeram_256x128`` and ``fakeram_256x64`` alone. The new macro has only a typical view, so the ``sdc`` check of ``cpc_w256`` would fail on ``u_weight_ram``, and every stage would time its 218 ps clock-to-output 10.9 ps short for setup and long for hold. Naming the macro in the shared constraints instead would leave a constraint that matches nothing at the released levels.
     - moderate
     - The new macro takes the same derate in both modes and at every stage of the flow, under ``CPC_WEIGHT_MEMORY``, which only this level sets, so the released levels' constraints act as before.
     - sign-off ``sdc`` and ``timing`` on ``cpc_w256``, and the released levels' checksums (``make full-size-check``, ``make compact-check`` and their routed checks)
   * - W2
     - Checksums held only the full-size layout. The grid, settings, synthesis and slice scripts that release 1.6 changes are also run by the compact derivative, so a compact cell moved by them would pass CI and ``make release`` unseen.
     - moderate
     - Each new behaviour depends on a setting that the released levels leave unset. The compact derivative's synthesized netlist, detailed-placement DEF and routed DEF are compared with checksums of release 1.5's build.
     - ``make compact-check`` in CI and in the release run, and ``make compact-routed-check`` in the release run, each seen to fail once on a changed input
   * - W3
     - The released slice offset of 6.0 um leaves 4.92 um of rows between the keep-out and the slots, 180.8 um2 along the 36.7 um of read-data pins. R2 (256 bits) and R3 (216 bits at three columns) alone take 172 um2 of scan flip-flops, 95% of those rows before any multiplexer, against the placer's 0.62, so they would spill into the slice columns.
     - moderate
     - The level's slice offset is derived from the area of R2, R3 and the write-data register at the placer's density (specification, Derivative with one weight memory), and the array channel is checked for room after it.
     - the slice check after detailed placement and in the routed database, and the array band's density in the derivative's first placed record

Review of the sign-off targets for release 1.8
----------------------------------------------

Release 1.8 changes no RTL, constraint, layout script or setting. The Makefile's ``signoff`` and ``release`` targets, ``flow/level.mk`` and the tools' make includes were read against the requirements' definition of sign-off (one ``make signoff`` run from a clean checkout, SIGNOFF PASS at every level, the project's own scripts passing) and against their rule that everything naming the four tools lives in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``make signoff`` and ``make release`` each held their own list of levels, configurations and checks. The form of ``make signoff`` with no ``LEVEL`` had never run in full, so a check added to one target and not the other, or a configuration dropped from one, would go unseen, and the release run would not show that ``make signoff`` passes.
     - moderate
     - ``make release`` runs ``make signoff`` with no ``LEVEL`` under the release bars (``SIGNOFF_FLAGS=--release``) after its clean-checkout guard and ``make clean``, and adds only the DRC windows and ``make formal``. The levels (``LEVELS``), each level's configurations (``SIGNOFF_CONFIGS_<level>``) and checks (``LEVEL_CHECKS``) stand once, in the Makefile; ``make paths`` reads its folders from the configurations.
     - the release run of release 1.8, which is also its ``make signoff`` run, and ``make -n`` of both targets on a fresh clone and on a built checkout
   * - S2
     - A miss inside ``make -k`` of a level's checks was reported only as "own checks of the level failed", so the end of the run did not say which check had missed.
     - minor
     - Each check of a level runs as a make of its own; the level prints the checks and configurations that it missed, and ``make signoff`` ends by listing every level with its misses.
     - a ``make signoff`` with an unknown check, an unknown configuration and a missing sign-off folder, which listed all three under ``cpc_w256`` and exited with 2
   * - S3
     - The recipes of ``make signoff`` called ``signoff run`` on the same shell line as a recursive make. make runs such a line even under ``-n``, so a dry run of ``make signoff`` or ``make release`` would have started real sign-off runs.
     - moderate
     - Every step of both recipes is a make of its own (``signoff-config`` runs one configuration), so that ``make -n`` runs only makes, which print their commands, and shell control.
     - ``make -n release`` on a fresh clone with an empty build folder and ``make -n signoff`` on a built checkout, neither of which started a tool
   * - S4
     - ``flow/level.mk`` named the derivatives' equivalence and simulation folders after the tools that fill them.
     - minor
     - The folders are set by level in the tools' make includes, beside their defaults; the folder names are unchanged.
     - a case-insensitive ``git grep`` for the four tools' names outside ``tools/``, which finds nothing

Review of the port edges and hold margin for release 1.9
--------------------------------------------------------

The ingest unit and the register unit were read against the edges that the interface manual gives for ENABLE, COST_SHIFT, FRAME_ERROR and its clear, and the sign-off configurations against the specification's hold margin. The full-size layout was then built again from the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The ingest unit registered COST_SHIFT at the edge that took beat 0, one edge after ENABLE had reached the ready register. A COST_SHIFT write whose ``s_axi_bvalid`` rose at ``cfg_clk`` edge ``c`` reached a beat 0 taken at ``c+1``, and a configuration reset that cleared the register at ``s+2`` reached a CTU whose beat 0 was taken at ``s+3``, which ENABLE had still admitted.
     - major
     - A second register holds COST_SHIFT for one more edge, so beat 0 at edge ``t`` uses the value held at ``t-1``, as for ENABLE.
     - the bench's COST_SHIFT races at a register write (run ``enable``) and at a configuration reset (run ``cfg_reset``), which failed on the old RTL
   * - P8
     - Built from the RTL that mends P7, the compact derivative's tree read 33.4 ps of clock skew at sign-off against its target of 30.2 ps, from the head unit's skid registers, the earliest, to a column's accumulators, the latest. Its settings had turned the ECO's leaf balancing off, since the tree builder's 20 ps bound had met the target alone.
     - moderate
     - The compact derivative's ECO balances the early leaves towards a window of 24 ps below the latest, as the full-size layout's does.
     - ``make paths`` on ``cpc_compact``
   * - P9
     - On the same netlist ``cpc_w256``'s port registers' skew read 13.2 ps at sign-off against 12.6 ps: the last register of a scan chain, on a leaf that the ECO had delayed, lay 13.2 ps after the reference register, and with P6's bound of 12 ps on the ECO's estimate no leaf driver was resized.
     - moderate
     - The bound is 10 ps, which resizes nine leaf drivers.
     - ``make paths`` on ``cpc_w256``
   * - P2
     - The register unit's STATUS sample was forced to 0 on a W1C clear, although a drop whose set lands on the clear's ``clk`` edge keeps the core's flag set. A STATUS read accepted after the write read FRAME_ERROR 0 while the flag was 1.
     - moderate
     - The ingest unit sends the drop term that sets the flag one edge later, and the sample takes it on the clear.
     - the bench's clearing read (run ``framing``), with the flag set and clear before the write, which failed on the old RTL
   * - P3
     - The specification promises 6 ps of hold slack at FF for flat timing at the top, but no check held the block to it: sign-off's bar was 0 ps, and the flow's own repair margins only aimed at it.
     - moderate
     - Each level's sign-off configuration has a goal of 0.006 ns on ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``.
     - sign-off's ``goals`` check in every sign-off run of every level
   * - P4
     - The full-size layout's pins came from the pin placer, which follows the netlist. Built from the repaired RTL, they moved on three edges away from release 1.3's places, which the integration notes give.
     - major
     - The pin stage of every layout places the pins from release 1.3's table, which the derivatives already spread over their outline.
     - ``make pin-check`` at every level, in CI and in ``make signoff``
   * - P5
     - The full-size tree met its skew target of 30.2 ps by 0.1 ps in release 1.3. Built from the repaired RTL, it read 33.3 ps, with the window unit's CTU data registers at its early end.
     - moderate
     - The ECO delays the early leaves towards a window of 24 ps below the latest, as on ``cpc_w256`` since run 31.
     - ``make paths`` at every level
   * - P6
     - ``cpc_w256``'s port registers' skew read 13.0 ps against 12.6 ps on the repaired RTL. Its latest port register ends a scan chain, and the leaves that the ECO had delayed lay with it at the late end of the tree, 15 ps after the mean arrival on the ECO's estimate.
     - moderate
     - The ECO sizes the drivers of the leaves whose latest register lies more than 12 ps after the mean towards that bound (``cpc_w256`` only).
     - ``make paths`` on ``cpc_w256``
   * - P7
     - P2's drop term was qualified by the registered core reset only. A core reset whose ``rst_n`` was first sampled low at the ``cfg_clk`` edge that raises the clearing write's ``s_axi_bvalid`` clears the flag at the clear's ``clk`` edge, where the drop's set never lands, but the registered reset rose only at that edge, so a STATUS read accepted at it read FRAME_ERROR 1, with the flag set or clear before the write.
     - moderate
     - The term is also qualified by the port's ``rst_n``, as the ingest unit's ready logic is; the path from the port to the ``cfg_clk`` sample is timed by the port's input delay (specification, Resets).
     - the bench's clearing read with ``rst_n`` first sampled low at that edge (run ``framing``), with the flag set and clear before the write, which failed on the old RTL
