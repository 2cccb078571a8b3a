Run 34: release 1.8, the release run that is also the make signoff run
======================================================================

Release 1.8 is commit ``a51175d``. It changes no RTL, constraint, layout script or setting, and all three routed DEFs stay release 1.7's byte for byte. It changes how the sign-off is run: ``make release`` now runs the body of ``make signoff`` with no ``LEVEL``, so that its run is the ``make signoff`` run from a clean checkout that the requirements define, and the folders named after the tools move into ``tools/``.

The tools' names
----------------

``flow/level.mk`` named the equivalence folders of the two derivatives and the simulation folder of ``cpc_w256`` after the tools that fill them. Commit ``4b04ce1``, which changes ``tools/`` alone, sets those folders by level beside their defaults in ``tools/tools.mk`` (``EQ_DIR``) and ``tools/sim.mk`` (``SIM_DIR``); commit ``3237e80`` drops the three lines from ``flow/level.mk``. The folder names, and so every build, are as before: ``make`` printed the same ``EQ_DIR`` and ``SIM_DIR`` for each level with the three lines in ``flow/level.mk`` and without them.

The search for the four tools' names outside ``tools/``, written here with bracket classes so that this record does not match itself, ran on ``a51175d`` and again on the commit that adds this record:

.. code-block:: text

   $ git grep -n -i -E 'gate[s]yn|lay[p]nr|pop[p]y|eq[c]heck' -- ':!tools'
   $ echo $?
   1

It printed nothing and exited with 1, git grep's status for no match.

One body for make signoff and make release
------------------------------------------

Commit ``cae83b2`` rewrites both targets in the Makefile:

- ``LEVELS`` (``cpc cpc_compact cpc_w256``), each level's configurations (``SIGNOFF_CONFIGS_<level>``) and each level's checks (``LEVEL_CHECKS``) stand once, in the Makefile. ``flow/level.mk`` no longer sets ``SIGNOFF_CONFIGS`` or ``PATHS_LEVELS``; ``make paths`` reads its sign-off folders from the level's configurations.
- ``make signoff`` with no ``LEVEL`` runs each level in turn. For a level it builds the layout to GDS with its views and pictures, runs each check of ``LEVEL_CHECKS`` as a make of its own, runs each configuration through ``make signoff-config`` with ``SIGNOFF_FLAGS``, and runs ``make paths``. It ends with ``signoff: LEVEL passed`` or ``signoff: LEVEL missed: ...``, and the whole run ends by listing every level with its misses.
- ``make release`` refuses a ``LEVEL`` and a checkout with changes, empties ``build/``, runs ``make signoff SIGNOFF_FLAGS=--release``, and adds the window check of each level's default drc draw and ``make formal``. The checksum checks are among the levels' checks, as they were in ``make signoff``.

No check left either target. Both ran before, and both run now, for each level: the views read-back, ``make insertion-check``, the six checks of ``make check`` and the nine of ``make own-checks`` (two of them shared, so 13 in all), and the level's own checks. For ``cpc`` those are ``full-size-check`` and ``full-size-routed-check``, for ``cpc_compact`` ``compact-check`` and ``compact-routed-check``, and for ``cpc_w256`` ``weight-map-check``, ``w256-check`` and ``w256-routed-check``. That makes 17, 17 and 18 checks, which ``make`` printed from ``LEVEL_CHECKS`` for each level. The configurations are ``cpc`` and ``cpc_1g25`` on the full-size layout, then ``cpc_compact`` and ``cpc_w256``. The release run adds ``make paths`` of each layout, the DRC windows of each and ``make formal``, as ``make release`` did before.

The old recipes put ``signoff run`` on the same shell line as a recursive make, which make runs even under ``-n``, so a dry run would have started real sign-off runs. Every step is now a make of its own. The dry runs:

- ``make -n release THREADS=8 SIGNOFF_CORES=8`` on a fresh clone with an empty build folder printed 694 lines and started no tool. It printed synthesis and layout up to the views of each layout and stopped there, because ``scan_chains.tsv`` is written by a layout stage and has no rule of its own, so a dry run cannot plan past it. It then printed the DRC windows and every proof and broken copy of ``make formal``.
- ``make -n signoff`` on the built working checkout printed 590 lines and started no tool. For each level it printed every check's commands, ``signoff run`` for each configuration and ``make paths``.

The miss report was seen to fail once, on the built ``cpc_w256`` layout:

.. code-block:: text

   $ make signoff LEVELS=cpc_w256 LEVEL_CHECKS="w256-check no-such-check" SIGNOFF_CONFIGS_cpc_w256=signoff/no-such.toml
   w256-check: PASS
   SIGNOFF ERROR: signoff/no-such.toml: [Errno 2] No such file or directory: 'signoff/no-such.toml'
   path kinds: build/signoff/no-such/timing/func/SS/sta.tsv is missing
   signoff: cpc_w256 missed: no-such-check signoff/no-such.toml paths
   signoff: FAIL, missed by level:
     cpc_w256: no-such-check signoff/no-such.toml paths

It exited with 2. ``make release LEVEL=cpc`` and ``make release`` on a checkout with an untracked file each stopped at their guard, before ``make clean``.

Release run
-----------

``make release THREADS=8 SIGNOFF_CORES=8`` ran on a fresh clone of ``a51175d`` with an empty build folder. It took 159.6 minutes, with CI beside it for its first 11 minutes, and ended with exit 0 and ``release: every level signed off under the release bars; drc windows and proofs passed``. Its ``make signoff`` part ended with ``signoff: every level of cpc cpc_compact cpc_w256 passed with --release``.

.. list-table:: SHA-256 of the release run's results
   :header-rows: 1

   * - Layout
     - Synthesized netlist, detailed-placement DEF
     - Routed DEF
     - Equal to
   * - full-size
     - ``cd41265eee132eb8``, ``e00a8ddeebc6b67d``
     - ``d5ed7785550275f9``
     - release 1.3's (``make full-size-check``, ``make full-size-routed-check``)
   * - compact
     - ``31b92334ca681a78``, ``7c2bc631bba0e21e``
     - ``b30f8a42a4388457``
     - release 1.5's (``make compact-check``, ``make compact-routed-check``)
   * - ``cpc_w256``
     - ``67c43ca120fd03b2``, ``85daab3641f2bfa3``
     - ``f2fe6e169aed150b``
     - release 1.7's (``make w256-check``, ``make w256-routed-check``)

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

Every check of the three levels passed, each as a make of its own, and ``make paths`` passed for each:

.. code-block:: text

   clock skew 30.1 ps, port registers' skew 11.0 ps, release 1.2's bars 30.2 ps and 12.6 ps
   clock skew 23.0 ps, port registers' skew 9.6 ps, release 1.2's bars 30.2 ps and 12.6 ps
   clock skew 25.7 ps, port registers' skew 11.6 ps, release 1.2's bars 30.2 ps and 12.6 ps

The window check of each sign-off's default drc draw passed on the three layouts: 59 of 294 windows each, 0 judged markers, and 46,990, 41,429 and 42,911 markers in the rules that stock blocks break too. ``make formal`` passed its 48 targets (27 proofs and covers, 21 broken copies that must fail). ``signoff/pending`` is empty, so all four levels are signed off, and this run is also the ``make signoff`` run from a clean checkout.

The targets table, row by row
-----------------------------

``flow/target_figures.py`` (``make target-figures``, commit ``ab2f21c``, after the release commit) reads a run's log, cut into levels at make signoff's ``signoff: LEVEL passed`` lines, and each configuration's sign-off report. For each of the README's 23 rows it writes the run's figure for each level in the README's wording, and compares the numbers at the README's precision, rounding half up. It fails on a figure that differs and on one that it cannot find. It was seen to fail on the release 1.7 run's log with the README's power of ``cpc`` changed to 38.93 mW (``DIFFERS``), and with the SLVT share lines taken out of the log (``MISSING``). On that log it first read ``cpc_1g25``'s setup slack of 0.01155 ns as +11.5 ps, through the binary rounding of the product by 1000. It now reads the report's figure as a decimal, and gives +11.6 ps, as the README has it.

On run 34's log and reports, against the README of ``a51175d``, 88 of the 92 cells agreed and 4 differed:

.. list-table::
   :header-rows: 1

   * - Row
     - Level
     - Run 34
     - README
     - Cause
   * - DRC judged markers, LVS
     - all four
     - 0 in the default draw, LVS pass
     - 0 in 17 draws (``cpc_w256``: 5 draws), pass
     - The release run makes each sign-off run's default draw only, 59 of 294 windows. The README counted the seeded draws of runs 24 and 32, which this run does not make.

The README's row now gives the default draw's judged markers, which every release run reproduces. The seeded draws are named beside the table and in its open items with their runs. Against that README, all 92 cells agree: 0 differ, 0 missing. Every other figure of the table, namely power, setup, hold, input hold, port budgets, both skews, the insertion delays, cycles, utilization, bands, cells, spares, SLVT share, IR drop, slices, read stages, layers, scan chains, coverage and mutants, agreed for all four levels as the table gives them. The insertion delays, port budgets and input hold come from the run's views read-back. Power and IR drop rest on the SRAMs' typical-only models and are estimates.

CI
--

``.ci/run`` on a fresh clone of ``a51175d`` with an empty HOME passed in 652 s (10.9 minutes), with the release run beside it. On a fresh clone of ``1ddbe24``, which adds this record and the README's changes, with an empty HOME and nothing else running, it passed in 816 s (13.6 minutes).
