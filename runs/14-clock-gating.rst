Run 14: register clock gating, trial layouts
=============================================

Release 1.0 spends most of its power outside the SRAMs on clocks: its 8,906 enable flip-flops, built as a flip-flop with a feedback multiplexer, took 11.33 mW of the 26.06 mW that sign-off's per-instance table gives at TT (``make power-report`` on run 12's sign-off folder). These trials gate those registers by bank and carry the result through layout. Every trial started from commit ``0108ec7`` with the changes named below, in a folder of its own. The layouts ran the whole flow to the ECO; power and timing come from ``signoff run --only power,timing``, and the tree latencies are the tree builder's own report (CTS-0901) on estimated wires.

Bank width and gate cell
------------------------

Synthesis without gates shows 239 enable groups, from 4 bits to one of 800, most of them 8 to 72 bits wide (8 bits: 60 groups, 24: 27, 64: 22, 72: 11, 128: 13). Two ways of gating them were laid out:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates
     - Flip-flops gated
     - Power (mW)
     - Clock tree (mW)
     - Setup at SS (ps)
   * - a: ICGx1, 4 bits and up, drive decides (about 7 a gate)
     - 1,399
     - 9,491
     - 39.39
     - 5.13
     - +13.2 (flow)
   * - b: ICGx4, 8 to 32 bits a gate
     - 386
     - 9,456
     - 36.15
     - 2.51
     - +7.8
   * - release 1.0
     - 17
     - 3,102
     - 48.06
     - 5.54
     - +11.5

An ICG loads the clock with 2.27 fF, about as much as five flip-flops' clock pins, and ICGx4 does so at four times ICGx1's drive. The small banks of trial a cost their tree as much as the gates saved, so the release uses ICGx4 with 8 to 32 flip-flops behind each. Groups under 8 bits (145 bits in all) keep their multiplexers.

Trial b then left ungated the registers at the ends of the paths that ran within 40 ps of the clock in release 1.0: the east port registers that ``split_out_ready`` steers, the head unit's weight operands, and the columns' operand, product, scale and scaled-high registers (1,040 bits). That leaves 329 inferred gates on 7,681 bits. The accumulators stay gated.

Placement
---------

In trial b the sequencer drifted south into the array channel (28.0% of its cell area in its bands, against the unit check's 80%), and global placement put gates between their enable's driver and their bank, a median of 24 um from the farthest flip-flop behind them and up to 80 um. The flow now:

- holds the sequencer in a region over the rows north of W0 through global placement (100% in its bands; a first region over the whole north band pushed the register unit out of its band, 27.7%),
- cuts every bank into clusters no wider than 24 um, copies the gate for each further cluster and puts each gate in the middle of its cluster (269 copies in the release flow). With 24 um, 466 of 749 gates drove their flip-flops without a leaf buffer of their own; with 40 um, 119 of 414.

Clock tree
----------

The gates sit at the leaves of the tree, so a gated flip-flop's clock passes one cell more than in release 1.0, and the tree builder balances the other registers to it. On the same placement (trial d: trial b's netlist with the exceptions above and the copies), the builder's own figures were:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Skew (ps)
   * - BUFx12 and BUFx8, skew bound 30 ps (release 1.0's settings)
     - 268.8 to 306.9
     - 38.1
   * - the same, skew bound 20 ps
     - 319.5 to 345.6
     - 26.1
   * - the same, skew bound 45 ps
     - 267.4 to 310.7
     - 43.3
   * - sink clusters of 32
     - 301.8 to 328.6
     - 26.8
   * - sink clusters of 16
     - 256.6 to 290.9
     - 34.3
   * - BUFx16f and BUFx12
     - 251.7 to 275.8
     - 24.1
   * - BUFx16f alone
     - 284.4 to 322.9
     - 38.5
   * - release 1.0 on its own placement
     - 241.6 to 271.5
     - 29.9

BUFx16f and BUFx12 are the release's tree cells. On a placement with the release's floorplan and gate copies, BUFx24 at the root and in the tree (266.9 to 296.3 ps), clusters up to 60 um wide (255.7 to 281.1), a tree built without the data paths (306.9 to 333.1) and banks of up to 64 or 128 bits behind each gate (295.2 to 322.9 and 264.9 to 290.2) were no shorter. A tree that ignores the delay behind the gates came out with ungated registers at 226 ps and registers behind two gates at 345 ps (estimated), so the gates' delay cannot be left to the top of the tree. On run 15's placement, moving the 72 inferred gates that sit behind a column gate onto the column gate's own clock, each with the AND of both enables, left the tree builder at 204.1 to 274.9 ps with 70.8 ps of skew (estimated), so the column gates' own branches still set the latest arrival. Splitting every bank to at most 24 flip-flops as well (379 copies) gave 216.5 to 277.1 ps with 60.7 ps of skew: where gates drive their flip-flops directly, the builder no longer evened the branches out. Neither trial went further than the tree.

The builder also delays the cfg_clk tree to meet the core clock's, and on extracted wires that left cfg_clk's mean register arrival 16 ps later than clk's (261.0 against 245.3 ps at SS). It now builds the cfg_clk tree as short as it goes (about 100 ps), and the flow pads its root, on estimated wires after the tree and again on extracted wires in the ECO, to the arrival that it read on release 1.0's layout. The release flow's tree then read, at each clock's reference register, late at SS with the constraints' port driver (flow timing):

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.0
     - Release 1.1 flow
   * - ``clk``
     - 254.4 ps
     - 277.8 ps (+23.4)
   * - ``cfg_clk``
     - 255.2 ps
     - 253.0 ps (-2.2), after 6 root buffers

``clk`` stays later than release 1.0's by the gate's delay at the leaves, and no tree that these trials built recovered it. It is listed as open.

Equivalence
-----------

The equivalence check proves the placed netlist. With the gate copies made in detailed placement, it ended without an answer after 12 minutes (exit 2), also with ``cloned_gates: allow``, and named the copies as registers without a partner. The gated netlist without copies was proved in 2 minutes. The copies are now made at the clock tree stage, after the netlist that the check proves, and sign-off's own equivalence check proved the final netlist with them.

Not run here: the views, DRC, LVS and the whole sign-off, which ran on the release flow (run 15).
