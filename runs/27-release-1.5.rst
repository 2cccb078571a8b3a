Run 27: release 1.5
===================

Release 1.5 changes neither layout. It adds the DRC draws of run 24, the proofs of run 25 and the scan capture of run 26, with the window check of each sign-off's draw, ``make formal`` and ``make scan-capture`` in ``make release``, and the proofs and the capture of each placed netlist in CI.

CI
--

``.ci/run`` on a fresh clone of ``a17120e`` with an empty HOME passed in 700 s (11.7 minutes), while the release run below and the last six DRC draws of run 24 ran beside it. Both scan captures of the placed netlists passed, and ``make formal`` ran all its targets in the derivative's part. After the release commit, CI was changed twice, in files that ``make release`` does not read. ``.ci/run`` now installs z3, which the proofs need, and CI on ``82d026d`` passed in 971 s on an otherwise idle machine, with ``make formal`` still run after the derivative's flow. ``make ci`` then ran ``make formal`` beside the two layouts' parts, and CI on ``c7092d7`` passed in 740 s.

Release run
-----------

``make release THREADS=8 SIGNOFF_CORES=8`` ran on a fresh clone of ``a17120e``, the release commit, with an empty build folder. It took 108 minutes (6,503 s) and ended with exit 0. It built both layouts once, ran the views read-backs, ``make insertion-check``, every own check of both layouts (scan capture and its planted faults among them), ``make full-size-routed-check``, the sign-off of the three configurations under the release bars, ``make paths`` of both layouts, the window check of each sign-off's drc draw and ``make formal``. Every figure of the three sign-offs equals release 1.4's (run 23): setup at SS +40.6 ps and hold at FF +9.9 ps at 1.125 GHz on the full-size layout, power 38.92 mW (estimate), clock skew 30.1 ps and 23.0 ps with port-register skew 11.0 ps and 9.6 ps.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1418 s
           note: survivor 92 (control): rtl/cpc_sequencer.sv:395: the case match for '2'd0: begin' stuck at 1, in the logic of u_sequencer.footprint_valid
   PASS  faults       24 of 24 items passed, 319 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cpc_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       13 of 13 items passed, 38 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both routed DEFs equal release 1.4's byte for byte:

.. code-block:: text

   d5ed7785550275f956619493b4dee34a3d27eeaa4ba9135db8c6d98911ecb7c0  build/cpc/final.def
   b30f8a42a4388457ef41eb77b8730250d686b5ca04153a79ae224dff65e6a837  build/cpc_compact/final.def

The own checks of both layouts passed, with the new ones:

.. code-block:: text

   scan capture: mode clk, 24 patterns, 257568 flip-flop captures, 40728 changed from the load, 0 differences, 0 unknowns
   scan capture: mode cfg_clk, 24 patterns, 257568 flip-flop captures, 1718 changed from the load, 0 differences, 0 unknowns
   scan capture: mode both, 24 patterns, 257568 flip-flop captures, 50026 changed from the load, 0 differences, 0 unknowns
   scan capture: PASS
   scan-capture-faults: tied_data caught
   scan-capture-faults: gate_enable_on caught
   full-size-routed-check: PASS
   scan capture: mode clk, 24 patterns, 257376 flip-flop captures, 40156 changed from the load, 0 differences, 0 unknowns
   scan capture: mode cfg_clk, 24 patterns, 257376 flip-flop captures, 1666 changed from the load, 0 differences, 0 unknowns
   scan capture: mode both, 24 patterns, 257376 flip-flop captures, 49215 changed from the load, 0 differences, 0 unknowns
   scan capture: PASS

The window check placed each sign-off's default draw in 59 different windows, with no judged marker:

.. code-block:: text

   default: 59 windows, 0 judged and 46990 stock markers, 46912 in its windows and 78 in their margins
   grid 21 x 14 windows of 9.818 x 9.816 um
   default: 59 windows, 0 judged and 41429 stock markers, 41227 in its windows and 202 in their margins
   grid 21 x 14 windows of 9.566 x 9.566 um

``make formal`` ran its 31 targets in about four minutes, with the results of run 25:

.. code-block:: text

   head_busy: head_busy prove PASS at depth 3 in 17 s (sby exit 0)
   mutant98: head_busy prove PASS at depth 3 in 13 s (sby exit 0)
   break_head_busy: head_busy prove FAIL at depth 3 in 2 s (sby exit 2)
   [schedule_prove] summary: successful proof by k-induction.

Release 1.5 is commit ``a17120e``.

An unintended sign-off run
--------------------------

While the release commit was prepared, ``make -n release`` was run to read its commands. Make runs a recipe line that holds ``$(MAKE)`` even under ``-n``, and the release recipe's loop of sign-off runs stands on such a line, so ``signoff run signoff/cpc.toml --release`` started for real in the working copy's build folder. It was stopped after about 30 minutes. It had emptied that folder's ``signoff/cpc`` results of release 1.4's release run, so run 24 took the full-size default draw's clips from the ``cpc_1g25`` folder of the same run, which holds the same windows on the same GDS. Nothing else was written: the layouts and the other folders were untouched, and the release run itself ran from a fresh clone.
