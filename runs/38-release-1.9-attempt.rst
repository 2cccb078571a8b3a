Run 38: a make release of release 1.9's sources, stopped, and the derivatives signed off again under the release bars
===================================================================================================================

Release run of ``f3db11b``
--------------------------

``make release THREADS=4 SIGNOFF_CORES=8`` ran on a fresh clone of commit ``f3db11b`` with an empty build folder. It was stopped by hand after 130 minutes, during ``cpc_w256``'s sign-off, once two faults had shown; the DRC windows and ``make formal`` that ``make release`` adds had not started.

- Full-size layout: the netlist, placement and routed DEF were run 36's byte for byte (``full-size-check``, ``full-size-routed-check``; routed DEF ``98690d00a39fad3b``). Every check of the level passed, and ``signoff/cpc.toml`` and ``signoff/cpc_1g25.toml`` gave SIGNOFF PASS under the release bars, 30 checks each, with 24 of 24 and 1 of 1 planted faults caught and the record check 18 of 18 against run 36's records. ``make paths``: clock skew 28.1 ps, port registers' skew 11.4 ps. The level ended ``signoff: cpc passed``.
- Compact derivative: the layout was run 37's byte for byte (``compact-check``, ``compact-routed-check``), and every check of the level and ``make paths`` passed (24.3 ps, 6.5 ps). Sign-off failed on ``faults`` alone:

  .. code-block:: text

     ERROR faults       12 of 13 items passed, 39 s
             error scan_chain_cut: the fault's build failed, which is no catch (...): cut scan chain: chain 7 has no flip-flop at position 300
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF FAIL cpc_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

  The planted fault cuts chain 7 at position 300, but chain 7 of the compact netlist built from release 1.9's RTL is its short chain, with 268 flip-flops (every other chain holds 523). Run 36 ran with ``--record`` and run 37 without the release bars, and faults are planted only at a release, so neither had met this.
- ``cpc_w256``: ``flow/variant_w256.tcl`` reads the compact derivative's settings first, so commit ``4e4546f``'s leaves of 32 pins and ``clk`` root target of 283.0 ps reached this level too. Its netlist and placement were run 36's (``w256-check``), but its routed DEF differed (``w256-routed-check`` FAIL), and its views read ``clk`` later than its published figures:

  .. code-block:: text

     slow     clk        249.8 to   295.7 ps, published 242.2 to 283.7 ps (+7.6, +12.0)
     typical  clk        189.2 to   223.7 ps, published 184.8 to 215.4 ps (+4.4, +8.3)
     fast     clk        155.6 to   183.6 ps, published 152.8 to 177.3 ps (+2.8, +6.3)
     clock insertion: 4 faults

Run 37 had built the compact derivative alone, so it did not show the second fault.

The mend
--------

Commit ``1c04f51`` sets ``cpc_w256``'s leaves back to 24 pins and its ``clk`` target back to 264.2 ps after it reads the compact settings, the values with which its release 1.9 layout was built and signed off in run 36, and gives the compact fault ``--position 134``, the middle of chain 7. Neither file is read by the full-size layout's build or its two configurations.

Sign-off of the derivatives on ``1c04f51``
------------------------------------------

On a fresh clone of ``1c04f51`` with an empty build folder:

- ``make signoff LEVEL=cpc_compact THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` took 36.7 minutes and ended ``signoff: cpc_compact passed``, with exit 0. The layout was run 37's byte for byte, every check of the level passed, and ``signoff/cpc_compact.toml`` gave ``SIGNOFF PASS cpc_compact: 30 passed``, with 13 of 13 planted faults caught (``scan_chain_cut`` among them) and the record check 18 of 18 against run 37's records. Its figures are run 37's: 39.772 mW, setup +30.9 ps, hold +10.9 ps at FF, clock skew 24.3 ps and port registers' skew 6.5 ps.
- ``cpc_w256``'s layout, built beside it with ``make route LEVEL=cpc_w256 THREADS=4``, gave run 36's routed DEF byte for byte (``5a07af89b26177b7``) and passed the placed checksums. ``make signoff LEVEL=cpc_w256 THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` then ran in the same clone: it took 41.0 minutes and ended ``signoff: cpc_w256 passed``, with exit 0. Every check of the level passed, ``w256-routed-check`` among them, and ``signoff/cpc_w256.toml`` gave ``SIGNOFF PASS cpc_w256: 30 passed``, with 27 of 27 planted faults caught and the record check 18 of 18 against run 36's records. ``make paths``: clock skew 24.2 ps, port registers' skew 11.7 ps.

DRC windows and proofs
----------------------

The window check of each level's default drc draw (``make drc-windows`` with ``DRC_DRAWS=default=build/signoff/LEVEL``) ran on the full-size layout from run 38's sign-off of ``f3db11b``, and on the derivatives from the sign-off runs of ``1c04f51``:

.. code-block:: text

   default: 59 windows, 0 judged and 47386 stock markers, 47332 in its windows and 54 in their margins
   default: 59 windows, 0 judged and 41388 stock markers, 41176 in its windows and 212 in their margins
   default: 59 windows, 0 judged and 43844 stock markers, 43653 in its windows and 191 in their margins

``make formal`` on the clone of ``f3db11b`` (whose proofs and RTL ``1c04f51`` leaves as they are) took 9.0 minutes and exited 0: 48 targets, 27 proofs and covers that passed and 21 broken copies that failed as they must.

What this run is not
--------------------

Release 1.9 has not been made: no single ``make release`` has run from empty folders on one commit to its end. The full-size layout's sign-off under the release bars is of ``f3db11b``; ``1c04f51`` differs from it only in ``flow/variant_w256.tcl`` and ``signoff/cpc_compact.toml``, which that layout's build and configurations do not read.

``make target-figures`` read the logs of these runs, joined in level order (the full-size part of the release run, then the two derivatives' runs), with their sign-off reports, against the README's targets table: 92 cells agree, 0 differ, 0 missing.
