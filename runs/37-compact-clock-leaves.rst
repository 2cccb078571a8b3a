Run 37: the compact derivative's clock leaves, for its power goal
=================================================================

The compact derivative built from release 1.9's RTL drew 40.046 mW at TT on the bench's workload against its goal of 40.0 mW (run 36), 5.78 mW of it in the clock network. Sign-off's power table of run 36 put the excess against release 1.8's rebuilt layout in the clock-tree buffers: 463 BUFx12 and 356 BUFx16f cells (2.56 and 2.67 mW) against 395 and 353 (2.18 and 2.61 mW). The tree builder had made 774 buffers on ``clk``, 685 of them leaves, at a depth of 7 to 9, where release 1.8's build had 709, 643 and 7 to 8. Of the leaves that drive ungated registers, 179 (2.90 mW) stood against 151 (2.71 mW).

Every trial below started from run 36's netlist and detailed-placement DEF, which each trial rebuilt byte for byte (``compact-check``), and changed one setting of ``flow/variant_compact.tcl`` in a scratch checkout, with ``THREADS=4``. The compact tree is built with the full-size layout's leaves of at most 24 register clock pins within 40 um, a skew bound of 20 ps and clock-gate copies for banks wider than 24 um.

Trials
------

.. list-table:: Trials on the compact derivative (sign-off's ``--only`` checks; power is an estimate)
   :header-rows: 1

   * - Setting
     - ``clk`` tree buffers, leaves
     - Power (mW)
     - Setup at SS, hold at FF (ps)
     - Clock skew, port registers' skew (ps)
     - Outcome
   * - Run 36 (leaves of 24)
     - 774, 685
     - 40.046
     - +8.6, +11.0
     - 22.7, 8.3
     - over the power goal
   * - Skew bound 25 ps
     - 774, 685
     - not run
     - not run
     - not run
     - the routed DEF was run 36's byte for byte: the bound of 20 ps did not bind
   * - Clock-gate copies for banks wider than 32 um
     - 804, 738
     - not run
     - not run
     - not run
     - 174 gate copies instead of 322 and more buffers, dropped before sign-off
   * - Leaves of 32
     - 719, 638
     - 39.774
     - +30.9, +10.2
     - 24.3, 6.5
     - views check failed on ``clk`` insertion (below)
   * - Leaves of 40
     - 644, 598
     - 39.782
     - +27.7, +9.9
     - 26.9, 9.0
     - more power and skew than leaves of 32
   * - Leaves of 32 within 50 um
     - 704, 632
     - 39.650
     - +23.0, +10.8
     - 24.0, 6.2
     - ``make paths`` would fail: ``core_reset_q`` at +5.3 ps from its reference, over the resets group's 4.7 ps
   * - Leaves of 32, ``clk`` root target 283.0 ps (the record run)
     - 719, 638
     - 39.772
     - +30.9, +10.9
     - 24.3, 6.5
     - views check PASS, kept
   * - Leaves of 32, ``clk`` root target 287.0 ps
     - 719, 638
     - not run
     - not run
     - not run
     - views check failed at SS: 242.74 and 280.60 ps against 236.2 and 274.9 ps

With leaves of 32, the layout held 49,011 cells against run 36's 50,294 by the DEF's instance names: 1,252 fewer hold buffers, 316 fewer repair buffers and 55 fewer clock cells. Sign-off's power table put the saving in the clock-tree buffers (BUFx16f 2.67 to 2.48 mW, BUFx12 2.56 to 2.53 mW) and the repair buffers (0.44 to 0.40 mW).

Insertion delay
---------------

The compact derivative keeps release 1.4's published insertion delays (``runs/clock-insertion-1.4-compact.tsv``), and the views check holds the register at the mean arrival within 5 ps of them. With leaves of 32 the tree is shallower, and the ECO, aiming the root at the full-size layout's ``clk`` target of 264.2 ps, trimmed the root to BUFx12f and still read its reference 12.3 ps after that target. The views then read ``clk`` early:

.. code-block:: text

   clock slow: clk reaches its reference register at 227.68 to 270.77 ps, published 236.2 to 274.9 ps
   clock typical: clk reaches its reference register at 171.33 to 202.93 ps, published 180.3 to 209.1 ps
   clock fast: clk reaches its reference register at 139.97 to 164.97 ps, published 148.8 to 172.0 ps
   views check: FAIL, 5 faults

The root's sizes move the arrival in steps: with a target of 283.0 ps the ECO chose BUFx10 and read its reference 0.8 ps before the target, and with 287.0 ps BUFx8, 0.2 ps before it. The first put every corner within 4 ps of the published figures:

.. code-block:: text

   clock slow: clk reaches its reference register at 235.43 to 277.30 ps, published 236.2 to 274.9 ps
   clock typical: clk reaches its reference register at 177.01 to 207.90 ps, published 180.3 to 209.1 ps
   clock fast: clk reaches its reference register at 145.01 to 169.77 ps, published 148.8 to 172.0 ps
   views check: PASS

The second read 242.74 to 280.60 ps at SS and failed. ``cfg_clk`` did not move in any trial. The nearest figure to its bound is the early arrival at FF, 3.8 ps under the published 148.8 ps.

Commit ``4e4546f`` sets leaves of 32 and the ``clk`` target of 283.0 ps for the compact derivative alone, and the compact routed checksum to the new build's routed DEF.

Record run
----------

``make signoff LEVEL=cpc_compact THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of ``4e4546f`` with an empty build folder. It took 35.8 minutes and ended with exit 2:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row cpc_compact:goals:power_mw: remove the row
   SIGNOFF FAIL cpc_compact (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: cpc_compact missed: signoff/cpc_compact.toml

The power goal passed, so the pending row that listed its miss failed the goals check, as a stale row must; commit ``f3db11b`` empties ``signoff/pending``. Every other check of the configuration passed, and ``--record`` wrote its 16 figures to ``runs/signoff.csv`` (same commit). The synthesized netlist and the detailed-placement DEF were run 36's byte for byte (``compact-check``), and the routed DEF matched the new checksum (``compact-routed-check``, ``c02bf0fbe957aa3f``). The views read-back, ``insertion-check`` against release 1.4's figures, the placed layout's checks, the own checks and ``make paths`` passed:

.. code-block:: text

   clock skew 24.3 ps, port registers' skew 6.5 ps, release 1.2's bars 30.2 ps and 12.6 ps

.. list-table:: The compact derivative in run 36 and in the record run (power is an estimate)
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - Power at TT (mW): total, clock network, sequential, combinational, macros
     - 40.05, 5.78, 4.89, 2.69, 26.68
     - 39.77, 5.55, 4.89, 2.65, 26.68
   * - Setup at SS, ``func`` and ``shift``
     - +8.6 ps, +2.116 ns
     - +30.9 ps, +2.134 ns
   * - Hold at SS, TT, FF
     - +26.6, +18.0, +11.0 ps
     - +28.7, +16.7, +10.9 ps
   * - Input hold without a driving cell, FF
     - +12.6 ps
     - +9.8 ps
   * - Placed cells, cell area
     - 50,287, 8,103 um2
     - 49,017, 8,020 um2
   * - SLVT cells
     - 550 (1.1%)
     - 680 (1.4%)
   * - Static IR drop
     - 0.56%
     - 0.82%
   * - ``clk`` insertion at SS, FF (views)
     - 236.8 to 273.0, 148.3 to 170.5 ps
     - 235.4 to 277.3, 145.0 to 169.8 ps
   * - ``cfg_clk`` insertion at SS (views)
     - 208.4 to 241.4 ps
     - 208.4 to 241.4 ps
   * - Port registers' offsets, farthest of each group (ps)
     - within release 1.4's bounds
     - east +3.8, west -4.4, AXI -1.0, scan -6.5, resets -2.2, within release 1.4's bounds

The port budget through the views at SS is +36.2 ps through the model and +38.2 ps through the netlist (``split_out_ready``). Mutant 92 survived, as at every level before. Sign-off's RTL check left 1,036 of 32,755 compare points to 20,000 random cycles.

The full-size layout and ``cpc_w256`` were not built in this run: no file that they read changed.
