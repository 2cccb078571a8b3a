Run 23: release 1.4, the compact derivative's record run and the release run
=============================================================================

The record run built the compact derivative from empty folders (``build/synth_compact``, ``build/cpc_compact``) with ``make LEVEL=cpc_compact route views picture THREADS=8`` from commit ``f149214``, which carries run 22's clock tree bound. Its routed DEF equals attempt B's of run 22 byte for byte (SHA-256 beginning ``b30f8a42a4388457``). Global routing left no overflow after rerouting (1,066 tracks on 834 gcell edges in the first routes), and detailed routing ended with 0 violations. Its own checks (``make -k LEVEL=cpc_compact check own-checks head-wire``, and ``make LEVEL=cpc_compact equivalence``) passed, and ``signoff run signoff/cpc_compact.toml --record`` gave SIGNOFF PASS with 28 checks passed and wrote the derivative's rows of ``runs/signoff.csv``. ``make LEVEL=cpc_compact publish-clocks`` then wrote its insertion delays and port-register offsets from that run and its views read-back, and ``make LEVEL=cpc_compact views-check insertion-check paths`` passed against them.

The derivative beside release 1.3 at 1.125 GHz
----------------------------------------------

Release 1.3's figures are run 20's sign-off of ``signoff/cpc.toml``, on the full-size layout built at 800 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (this run)
     - Full-size, release 1.3 at 1.125 GHz (run 20)
   * - Setup at SS, 889 ps
     - +25.7 ps (``split_out_ready`` into the head unit)
     - +40.6 ps (the same path)
   * - Hold at SS / TT / FF
     - +31.3 / +17.6 / +10.4 ps
     - +30.0 / +16.9 / +9.9 ps
   * - Input hold without a driving cell (views read-back)
     - +9.5 ps at FF (``s_axi_araddr[4]``)
     - +11.1 ps at FF
   * - Power on the workload at TT (estimate)
     - 39.69 mW
     - 38.92 mW
   * - SLVT share
     - 0.93% (464 of 49,653 cells)
     - 1.20%
   * - Placed cells (spare cells; synthesized)
     - 49,653 (1,856; 34,707)
     - 50,037 (1,984; 35,333)
   * - Cell area after routing
     - 8,069.8 um2
     - 8,108.4 um2
   * - Starting utilization
     - 53.98%
     - 51.46%
   * - Die
     - 200.880 x 133.920 um, 26,902 um2
     - 206.172 x 137.430 um, 28,334 um2
   * - Routed wire (sign-off)
     - 322,082 um
     - 308,654 um
   * - Head unit's own nets (``make head-wire``)
     - 29,442 um routed, 27,965 um half-perimeter, 8,154 nets
     - 29,145 um, 27,508 um, 8,500 nets
   * - Static IR drop (estimate)
     - 0.76% (5.3 mV)
     - 0.86% (6.0 mV)
   * - Clock skew
     - 23.0 ps
     - 30.1 ps
   * - Port registers' skew
     - 9.6 ps
     - 11.0 ps
   * - Insertion delay of ``clk`` at SS / TT / FF
     - 236.2 to 274.9 / 180.3 to 209.1 / 148.8 to 172.0 ps
     - 219.2 to 256.1 / 165.8 to 193.2 / 136.1 to 158.2 ps
   * - Insertion delay of ``cfg_clk`` at SS / TT / FF
     - 211.5 to 241.6 / 156.8 to 178.5 / 125.1 to 142.1 ps
     - 211.8 to 244.2 / 157.7 to 181.4 / 126.4 to 145.0 ps
   * - Spare modules
     - 116, 2.90%, farthest register 12.2 um
     - 124, 3.07%, 12.8 um
   * - Units in their bands
     - 87.9% (array) to 100%
     - 94.2% to 100%

The derivative is smaller in cells, but its wire is 4% longer and its clock tree costs more. Its setup margin at 1.125 GHz is lower than the full-size layout's because it was repaired at 889 ps and the full-size layout at 800 ps; it is higher than run 21's +9.5 ps because run 22's tree spreads less.

Power by unit
-------------

``make LEVEL=cpc_compact power-report`` and ``make power-report`` split each sign-off's power outside the macros' stated figures by unit, in mW (macros here are their Liberty power only):

.. list-table::
   :header-rows: 1

   * - Unit
     - Derivative
     - Release 1.3 at 1.125 GHz
   * - Ingest
     - 1.03
     - 1.03
   * - Window
     - 2.46
     - 2.44
   * - Sequencer
     - 0.31
     - 0.31
   * - Array
     - 6.47
     - 6.41
   * - Head
     - 1.30
     - 1.30
   * - Registers
     - 0.10
     - 0.10
   * - Top level (clock tree 4.80 and 4.10)
     - 6.02
     - 5.33
   * - All
     - 17.69
     - 16.92

The units match within 0.06 mW. The difference is the clock tree at the top level, 0.70 mW, which run 22's tighter bound adds with its 77 buffers; the sign-off total, 39.69 mW against 38.92 mW, differs by 0.77 mW.

Paths by kind
-------------

``make LEVEL=cpc_compact paths``, worst setup at SS and hold at FF of each kind in ``func``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Setup (ps)
     - Hold (ps)
     - Release 1.3 at 889 ps, setup (ps)
   * - East input ``split_out_ready``
     - +25.7
     - +22.9
     - +40.6
   * - Multiplier and adder tree
     - +28.6
     - +24.6
     - +116.5
   * - Accumulate loop
     - +48.9
     - +21.9
     - +116.6
   * - Column requantizer and write queue
     - +36.4
     - +18.9
     - +113.3
   * - Head unit
     - +34.7
     - +13.3
     - +117.5
   * - Ingest
     - +37.4
     - +16.6
     - +61.7
   * - Sequencer
     - +55.6
     - +18.3
     - +159.7
   * - Window unit
     - +58.5
     - +17.3
     - +217.2
   * - Operand register
     - +132.6
     - +17.1
     - +214.1
   * - Clock gate enables
     - +157.7
     - +30.9
     - +228.9
   * - Scan shift input
     - +174.1
     - +10.4
     - +187.8
   * - AXI
     - +640.1
     - +11.4
     - +642.9

The port registers' offsets from their reference register at SS are within -4.8 to +2.9 ps for the stream, split output, AXI and reset ports, and -7.6 to +9.6 ps for the scan ports; ``runs/port-offsets-1.4-compact.tsv`` holds them as the derivative's baseline.

DRC draws
---------

The ``drc`` check reads the deck on 59 of the die's 294 windows, and ``--seed`` draws others. Besides the default draw of the record run, four seeded draws ran on the derivative side by side, each into its own folder (``signoff run signoff/cpc_compact.toml --only drc --seed N -j 1 --out build/signoff/drc-compact-seedN`` for N = 3, 4, 5 and 6, 55 to 57 minutes each). No draw found a violation that it judges. Together the five draws covered 161 distinct windows, and 133 of the 294 were in no draw. ``flow/drc_windows.py`` read each window from the extent of the first front-end layer (1/0) of its clip:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows (centre of each, um)
     - Judged markers
     - Stock markers
   * - default
     - (7, 91) (13, 100) (14, 24) (24, 120) (53, 6) (56, 91) (60, 14) (61, 24) (70, 33) (70, 53) (70, 62) (71, 24) (82, 6) (94, 14) (100, 6) (100, 120) (101, 128) (109, 14) (109, 120) (110, 24) (113, 33) (113, 91) (118, 33) (118, 43) (118, 62) (118, 72) (118, 81) (120, 24) (129, 6) (129, 33) (129, 43) (138, 16) (138, 53) (139, 43) (139, 81) (146, 33) (146, 53) (146, 72) (146, 81) (158, 6) (168, 24) (169, 6) (169, 128) (171, 43) (171, 72) (171, 81) (176, 33) (176, 72) (176, 81) (176, 91) (176, 100) (177, 14) (177, 120) (187, 43) (187, 72) (194, 6) (194, 33) (194, 43) (194, 72)
     - 0
     - 41,429
   * - seed 3
     - (7, 120) (13, 62) (13, 81) (13, 91) (57, 43) (60, 14) (61, 24) (61, 33) (61, 43) (61, 53) (61, 62) (61, 91) (70, 43) (71, 24) (72, 110) (94, 14) (94, 120) (110, 24) (110, 81) (113, 53) (113, 81) (118, 62) (118, 72) (118, 91) (120, 6) (120, 14) (120, 24) (120, 128) (129, 6) (129, 33) (129, 62) (129, 110) (129, 120) (129, 128) (130, 14) (130, 24) (138, 24) (139, 43) (139, 62) (139, 72) (146, 91) (148, 14) (150, 100) (158, 14) (158, 112) (158, 120) (168, 110) (176, 43) (176, 53) (176, 91) (177, 6) (177, 24) (185, 128) (187, 43) (187, 62) (187, 72) (194, 53) (194, 72) (194, 91)
     - 0
     - 40,974
   * - seed 4
     - (6, 14) (7, 81) (7, 91) (33, 14) (53, 6) (53, 24) (56, 72) (57, 43) (57, 62) (60, 14) (61, 24) (61, 33) (70, 81) (70, 91) (71, 14) (71, 24) (94, 6) (94, 21) (100, 6) (101, 14) (110, 24) (113, 33) (113, 72) (113, 81) (113, 100) (118, 33) (118, 43) (118, 62) (118, 72) (118, 81) (120, 6) (120, 14) (120, 24) (120, 120) (129, 6) (129, 72) (129, 91) (129, 128) (130, 24) (138, 53) (139, 62) (139, 72) (139, 81) (139, 91) (146, 81) (146, 91) (149, 6) (167, 16) (168, 24) (168, 110) (176, 62) (176, 91) (176, 100) (177, 14) (177, 24) (177, 110) (187, 33) (187, 81) (187, 100)
     - 0
     - 42,613
   * - seed 5
     - (7, 91) (11, 128) (13, 81) (13, 91) (13, 100) (18, 43) (44, 21) (53, 14) (53, 24) (57, 53) (61, 24) (61, 43) (71, 14) (109, 14) (109, 128) (113, 43) (113, 53) (113, 62) (118, 33) (118, 43) (118, 53) (118, 72) (118, 81) (118, 91) (120, 6) (120, 14) (120, 24) (120, 120) (129, 81) (130, 14) (130, 24) (130, 100) (138, 24) (138, 53) (139, 33) (139, 43) (146, 33) (146, 81) (148, 24) (149, 120) (149, 128) (158, 14) (158, 21) (158, 120) (169, 120) (171, 33) (176, 100) (177, 6) (185, 6) (185, 120) (187, 53) (187, 62) (187, 91) (187, 100) (194, 14) (194, 24) (194, 33) (194, 43) (194, 53)
     - 0
     - 39,422
   * - seed 6
     - (7, 100) (13, 72) (53, 6) (53, 14) (60, 14) (61, 24) (61, 33) (70, 53) (70, 72) (70, 81) (70, 100) (71, 14) (71, 24) (100, 21) (100, 120) (101, 14) (110, 24) (113, 62) (113, 81) (113, 91) (118, 33) (118, 43) (118, 53) (118, 62) (118, 72) (118, 91) (118, 100) (120, 14) (120, 24) (120, 128) (129, 33) (129, 72) (129, 91) (130, 14) (138, 16) (139, 43) (139, 72) (139, 81) (139, 91) (146, 33) (146, 53) (148, 24) (167, 16) (171, 33) (171, 43) (171, 72) (171, 81) (176, 62) (176, 91) (176, 100) (177, 6) (185, 6) (185, 14) (185, 120) (187, 24) (187, 62) (187, 100) (187, 110) (194, 53)
     - 0
     - 42,877

Run 24 redoes this table with each clip assigned to the check's window grid by its via shapes. Three of the 295 clips lie in other windows than the centres above show.

CI
--

``.ci/run`` on a fresh clone of ``8292114`` with an empty HOME passed in 471 s (7.9 minutes), with the four DRC draws below and the release run's first stage running beside it. Its derivative part synthesized the derivative's own netlist and placed it: the netlist and the detailed-placement DEF equal the record run's byte for byte (at THREADS=4 against 8), and ``make full-size-check`` passed on the full-size part.

An earlier CI run, on ``84bbe11``, had passed in 617 s, but its derivative part placed the full-size netlist: ``make ci`` calls the derivative's make from the full-size one, which exports ``LAYOUT_NETLIST``, and the exported value won over the level's. The floorplan log of that run shows 6,589.9 um2 of scan-inserted cells, the full-size netlist's, where the derivative's is 6,527.0 um2. The first release run on ``61465c4`` built its derivative from the same wrong netlist (its routed DEF differed from the record run's) and was stopped during its views read-back. Commit ``8292114`` sets the derivative's netlist in its level; the record run was not affected, because it called the derivative's make directly.

Release runs
------------

``make release THREADS=8 SIGNOFF_CORES=8`` ran on a fresh clone with an empty build folder three times:

* On ``61465c4`` it built the derivative from the full-size netlist (CI above) and was stopped.
* On ``8292114`` it built both layouts as the record runs had: the full-size routed DEF's SHA-256 began ``d5ed7785550275f9``, release 1.3's, and the derivative's ``b30f8a42a4388457``, the record run's. The full-size views read-back, the insertion check, ``make full-size-routed-check`` and every own check of both layouts passed. ``signoff run signoff/cpc.toml --release`` then failed one item: the planted fault ``die_edge_moved`` reported that its command fails without the fault, because the utilization check could not open ``build/cpc/7_spares.def``. With both layouts in ``build/`` the project is over 3 GB, and sign-off's copies for the faults leave out built files over 1 MB unless the fault lists them under ``needs``; release 1.3, with one layout, was under the limit. The run was stopped during the next sign-off. Commit ``d6ec666`` lists the spare stage's DEF for that fault in both configurations that have it.
* On ``d6ec666``, the release commit, it took 104 minutes (6,218 s) and ended with exit 0. It built both layouts once: the full-size routed DEF's SHA-256 began ``d5ed7785550275f9``, release 1.3's (run 20), and ``make full-size-routed-check`` passed; the derivative's began ``b30f8a42a4388457``, this run's record layout. Both views read-backs and ``make insertion-check`` against each level's published figures, every own check of both layouts and ``make paths`` of both passed (clock skew 30.1 and 23.0 ps, port registers' skew 11.0 and 9.6 ps). Sign-off under the release bars:

.. code-block:: text

   PASS  faults       24 of 24 items passed, 304 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       1 of 1 items passed, 127 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       13 of 13 items passed, 27 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpc_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.4 is commit ``d6ec666``.
