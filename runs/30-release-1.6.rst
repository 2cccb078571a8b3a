Run 30: release 1.6
===================

Release 1.6 is commit ``1e8a932``. It adds the level ``cpc_w256``, the derivative with one weight memory, beside the full-size layout and the compact derivative, which stay as released.

Release run
-----------

``make release THREADS=8 SIGNOFF_CORES=8`` ran on a fresh clone of ``1e8a932`` with an empty build folder. It took 185 minutes, with CI, the four seeded DRC draws below and run 31's trials running beside it for part of the time, and ended with exit 2 (make's code for the failed recipe).

It built the three layouts once:

.. list-table:: SHA-256 of the release run's results
   :header-rows: 1

   * - Result
     - Begins
     - Equal to
   * - Full-size routed DEF
     - ``d5ed7785550275f9``
     - release 1.3's, 1.4's and 1.5's (``make full-size-routed-check``)
   * - Compact synthesized netlist and detailed-placement DEF
     - ``31b92334ca681a7`` and ``7c2bc631bba0e21e``
     - release 1.5's (``make compact-check``)
   * - Compact routed DEF
     - ``b30f8a42a4388457``
     - releases 1.4's and 1.5's (``make compact-routed-check``)
   * - ``cpc_w256`` synthesized netlist, detailed-placement DEF and routed DEF
     - ``67c43ca120fd03b2``, ``85daab3641f2bfa3`` and ``f2f087ad8176ffef``
     - the record run's (runs 28 and 29)

Sign-off under the release bars:

.. code-block:: text

   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     PASS  faults       24 of 24 items passed
     PASS  record       18 of 18 items passed
   SIGNOFF PASS cpc_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     PASS  faults       1 of 1 items passed
     PASS  record       18 of 18 items passed
   SIGNOFF PASS cpc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     PASS  faults       13 of 13 items passed
     PASS  record       18 of 18 items passed
   SIGNOFF PASS cpc_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     PASS  faults       27 of 27 items passed
     PASS  record       18 of 18 items passed

Every own check of the three layouts passed in the same run: the floorplan, pin, slice, unit, spare and utilization checks, the four-state reset check, scan shift, scan capture and its two planted faults, the routed slice check, the SLVT share, four read stages and the one-cycle accumulate loop, the views read-backs and ``make insertion-check`` against each level's published figures, ``make full-size-routed-check``, ``make compact-check``, ``make compact-routed-check`` and ``make weight-map-check``. ``make paths`` passed for the full-size layout and the compact derivative, and failed for ``cpc_w256`` on the two clock targets of run 29:

.. code-block:: text

   clock skew 33.0 ps, port registers' skew 14.4 ps, release 1.2's bars 30.2 ps and 12.6 ps
   FAIL clock skew 33.0 ps is over release 1.2's 30.2 ps
   FAIL port registers' skew 14.4 ps is over release 1.2's 12.6 ps
   release: make paths of the derivative with one weight memory failed

The window check of each sign-off's default drc draw passed on the three layouts (59 windows each, 0 judged markers), and ``make formal`` passed with its 48 targets: the released 31, the read-schedule proof of ``cpc_w256``'s sequencer (6) and the head-unit and select rules on it (11). The run's only failure was ``make paths`` of ``cpc_w256``, so ``make release`` ended on it.

Figures of ``cpc_w256`` beside the compact derivative's are in run 29 (sign-off, power by unit and by macro, IR, SLVT, cells, utilization, wire, skew, insertion delay, port registers) and run 28 (head wire, bands, slices, congestion, paths by kind, window broadcast); the release run reproduced them with the same routed DEF.

CI
--

``.ci/run`` on a fresh clone of ``1e8a932`` with an empty HOME passed in 966 s (16.1 minutes), with the release run beside it. Its third part ran ``cpc_w256``'s bench, mutants and coverage, the row map check, the flow through detailed placement with its checks, scan capture of the placed netlist, early sign-off and the equivalence proof, and the compact part held the compact derivative to release 1.5's checksums. CI on a fresh clone of ``20ba7c8`` (the records and README of this run), with nothing else running, passed in 643 s (10.7 minutes).

DRC windows
-----------

Besides the default draw of the record run (run 29), four seeded draws ran on ``cpc_w256``'s routed layout, each into its own folder (``signoff run signoff/cpc_w256.toml --only drc --seed N -j 1 --out build/signoff/drc-w256-seedN`` for N = 3 to 6, 66 to 71 minutes each, side by side). No draw found a marker that the check judges. ``make LEVEL=cpc_w256 drc-windows`` read each clip's window:

.. code-block:: text

   default: 59 windows, 0 judged and 42908 stock markers, 42742 in its windows and 166 in their margins
   seed3: 59 windows, 0 judged and 44185 stock markers, 44041 in its windows and 144 in their margins
   seed4: 59 windows, 0 judged and 44429 stock markers, 44289 in its windows and 140 in their margins
   seed5: 59 windows, 0 judged and 43347 stock markers, 43147 in its windows and 200 in their margins
   seed6: 59 windows, 0 judged and 47110 stock markers, 46964 in its windows and 146 in their margins
   windows read by the 5 draws together: 156 of 294, never read: 138

``make LEVEL=cpc_w256 drc-map`` drew ``runs/drc-map-cpc_w256.png`` from ``runs/drc-windows-cpc_w256.tsv``. Of the 138 windows never read, 58 lie over macros (20 wholly over the weight memory), 45 in bands and 35 at the die edge. The compact derivative's first five draws read 161 windows (run 23).

Checksums
---------

``make compact-check`` and ``make compact-routed-check`` were each seen to fail once on a changed input, in a clone whose build held release 1.5's files with the x coordinate of the first placed component changed:

.. code-block:: text

   build/cpc_compact/9_detail_place.def: FAILED
   compact-check: FAIL, the compact build differs from release 1.5's
   build/cpc_compact/final.def: FAILED
   compact-routed-check: FAIL, the compact routed DEF differs from release 1.5's

Not run
-------

The layout of run 31, which the checkout builds after this release, had no release run and no seeded DRC draws. Flat timing in the SoC was not run.
