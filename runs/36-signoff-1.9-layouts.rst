Run 36: make signoff on the layouts of the repaired RTL
======================================================

``make signoff THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ``69c1ee6`` with an empty build folder. It built each layout from the repaired RTL to GDS, ran each of the level's checks as a make of its own, each sign-off configuration with ``--record``, and ``make paths``. It took 152.5 minutes and ended with exit 2, because the compact derivative missed its power goal:

.. code-block:: text

   signoff: cpc passed
   signoff: cpc_compact missed: signoff/cpc_compact.toml
   signoff: cpc_w256 passed
   signoff: FAIL, missed by level:
     cpc_compact: signoff/cpc_compact.toml

Layouts and checksums
---------------------

Each layout was byte for byte the record build's (run 35). Every checksum check passed: ``full-size-check`` and ``full-size-routed-check``, ``compact-check`` and ``compact-routed-check``, ``w256-check`` and ``w256-routed-check``. The routed DEFs begin ``98690d00a39fad3b`` (full-size), ``b42f288cfd486a31`` (compact) and ``5a07af89b26177b7`` (``cpc_w256``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (ps)
     - Hold at SS, TT, FF (ps)
     - Power at TT (mW, estimate)
     - Clock skew, port registers' skew (ps)
   * - ``signoff/cpc.toml``
     - SIGNOFF PASS, 29 checks
     - +31.3
     - +28.2, +17.0, +9.6
     - 38.91
     - 28.1, 11.4
   * - ``signoff/cpc_1g25.toml``
     - SIGNOFF PASS, 29 checks
     - +2.3 at 800 ps
     - +28.2, +17.0, +9.6
     - 43.16
     - 28.1, 11.4
   * - ``signoff/cpc_compact.toml``
     - SIGNOFF FAIL, 27 checks passed, ``goals`` failed on ``power_mw``
     - +8.6
     - +26.6, +18.0, +11.0
     - 40.05, over 40.0
     - 22.7, 8.3
   * - ``signoff/cpc_w256.toml``
     - SIGNOFF PASS, 29 checks
     - +13.7
     - +24.9, +15.0, +7.9
     - 37.87
     - 24.2, 11.7

The hold goal of 6 ps at FF in ``func`` and ``shift`` passed in every configuration (``goals``). ``--record`` wrote each configuration's figures to ``runs/signoff.csv``, so the record check compared nothing, and the release bars were not applied. Sign-off's RTL check proved 9,687 of the full-size netlist's 10,718 registers' next states, 9,691 of 10,717 in the compact derivative's and 9,662 of 10,685 in ``cpc_w256``'s, and left the rest to 64 random runs of 20,000 cycles, with no difference. Mutant 92 (the case match in ``footprint_valid``) survived at every level, as in earlier draws (run 25), and every other drawn mutant was caught or proved equivalent.

Own checks
----------

Every own check of each level passed: the views read-back, ``insertion-check`` against the published figures (release 1.9's for the full-size layout and ``cpc_w256``, release 1.4's for the compact derivative), the placed layout's checks, ``xcheck``, ``scan-sim``, ``scan-capture`` and ``scan-capture-faults``, ``routed-check``, ``slvt-check``, ``utilization-check``, ``unit-check``, ``latency-check``, ``weight-map-check`` for ``cpc_w256``, and the checksum checks. ``make paths`` passed at each level:

.. code-block:: text

   clock skew 28.1 ps, port registers' skew 11.4 ps, release 1.2's bars 30.2 ps and 12.6 ps
   clock skew 22.7 ps, port registers' skew 8.3 ps, release 1.2's bars 30.2 ps and 12.6 ps
   clock skew 24.2 ps, port registers' skew 11.7 ps, release 1.2's bars 30.2 ps and 12.6 ps

Compact derivative's power
--------------------------

The compact derivative read 40.046 mW against its goal of 40.0 mW, where release 1.4's layout of the earlier RTL read 39.69 mW. Release 1.8's compact layout, rebuilt from its commit for the comparison (routed DEF ``b30f8a42a4388457``, release 1.8's), has 634 fewer cells: the new build adds 389 hold buffers, 264 repair buffers and 71 clock-tree cells, and synthesis mapped the logic differently (OA222x2 516 to 126 cells, AND2x2 904 to 1,231). Sign-off's power check on that rebuild (``--only power``) read 39.687 mW, release 1.4's figure, and puts the difference in the clock network:

.. list-table:: Compact derivative's power at TT by group (mW, estimate)
   :header-rows: 1

   * - Layout
     - Total
     - Clock network
     - Combinational
     - Sequential
     - Macros
   * - Release 1.8's, rebuilt
     - 39.69
     - 5.39
     - 2.71
     - 4.88
     - 26.70
   * - Run 36
     - 40.05
     - 5.78
     - 2.69
     - 4.89
     - 26.68
   * - Hold margin of 8 ps on estimated wires (trial)
     - 40.02
     - 5.78
     - 2.65
     - 4.90
     - 26.68

The trial lowered the hold margin of the tree and global-route stages from 10 ps to 8 ps for the compact derivative in a scratch checkout: it removed 873 hold buffers and 197 repair buffers, left hold at +9.7 ps at FF and setup at +20.7 ps (``--only power,slack,goals``), and saved 0.03 mW, because the buffers' power is small beside the clock network's. It was not kept. The miss stands in ``signoff/pending``; the clock tree's extra cells were not read further.
