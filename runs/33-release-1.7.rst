Run 33: release 1.7
===================

Release 1.7 is commit ``604d631``. It releases ``cpc_w256`` at the layout of run 32, whose ECO gives the leaf buffers behind each early clock gate one size, and rebuilds the full-size layout and the compact derivative byte for byte. It changes no RTL, no architecture and neither released layout.

Release run
-----------

``make release THREADS=8 SIGNOFF_CORES=8`` ran on a fresh clone of ``604d631`` with an empty build folder. It took 161.5 minutes, with CI, the seeded DRC draws of run 32 and a ``make signoff LEVEL=cpc_w256`` running beside it for part of the time, and ended with exit 0.

It built the three layouts once:

.. list-table:: SHA-256 of the release run's results
   :header-rows: 1

   * - Result
     - Begins
     - Equal to
   * - Full-size synthesized netlist and detailed-placement DEF
     - ``cd41265eee132eb8`` and ``e00a8ddeebc6b67d``
     - release 1.3's (``make full-size-check``, which ``make release`` now runs too)
   * - Full-size routed DEF
     - ``d5ed7785550275f9``
     - releases 1.3 to 1.6 (``make full-size-routed-check``)
   * - Compact synthesized netlist and detailed-placement DEF
     - ``31b92334ca681a7`` and ``7c2bc631bba0e21e``
     - release 1.5's and 1.6's (``make compact-check``)
   * - Compact routed DEF
     - ``b30f8a42a4388457``
     - releases 1.4 to 1.6 (``make compact-routed-check``)
   * - ``cpc_w256`` synthesized netlist and detailed-placement DEF
     - ``67c43ca120fd03b2`` and ``85daab3641f2bfa3``
     - runs 28 to 32 and release 1.6 (``make w256-check``)
   * - ``cpc_w256`` routed DEF
     - ``f2fe6e169aed150b``
     - run 32's record run (``make w256-routed-check``)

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

Every own check of the three layouts passed in the same run: the floorplan, pin, slice, unit, spare and utilization checks, the four-state reset check, scan shift, scan capture and its two planted faults, the routed slice check, the SLVT share, four read stages and the one-cycle accumulate loop, the views read-backs and ``make insertion-check`` against each level's published figures, ``make full-size-check``, ``make full-size-routed-check``, ``make compact-check``, ``make compact-routed-check``, ``make weight-map-check``, ``make w256-check`` and ``make w256-routed-check``. ``make paths`` passed for all three layouts, ``cpc_w256``'s now among them:

.. code-block:: text

   clock skew 30.1 ps, port registers' skew 11.0 ps, release 1.2's bars 30.2 ps and 12.6 ps
   clock skew 23.0 ps, port registers' skew 9.6 ps, release 1.2's bars 30.2 ps and 12.6 ps
   clock skew 25.7 ps, port registers' skew 11.6 ps, release 1.2's bars 30.2 ps and 12.6 ps

The window check of each sign-off's default drc draw passed on the three layouts (59 windows each, 0 judged markers), and ``make formal`` passed with its 48 targets. The release run reproduced the figures of runs 20, 23 and 32 (record 18 of 18 for each configuration), and ``signoff/pending`` is empty, so all four levels are signed off.

CI
--

``.ci/run`` on a fresh clone of ``604d631`` with an empty HOME passed in 1087 s (18.1 minutes), with the release run and the seeded DRC draws running beside it. Its third part now also holds ``cpc_w256``'s synthesized netlist and detailed-placement DEF to release 1.7's checksums (``w256-check: PASS``), beside ``compact-check`` and ``full-size-check``. CI on a fresh clone of ``5e2c6c7`` (this run's records), with nothing else running and an empty HOME, passed in 773 s (12.9 minutes).

``make signoff``
----------------

``make signoff`` with no ``LEVEL`` calls itself once for each layout. The narrowed form was run once on the record layout of run 32 in the working checkout, ``make signoff LEVEL=cpc_w256 THREADS=2 SIGNOFF_CORES=6``: in 48 minutes, with the release run beside it, it passed the level's own checks (the views read-back, ``make insertion-check``, ``make check``, ``make own-checks``, ``make weight-map-check``, ``make w256-check`` and ``make w256-routed-check``), gave ``SIGNOFF PASS cpc_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, and passed ``make paths`` (clock skew 25.7 ps, port registers' skew 11.6 ps), exiting with 0. The form with no ``LEVEL``, from a clean checkout, was not run in full in this release; ``make release`` covers the same layouts, checks and configurations under the release bars.
