Run 39: the STATUS sample of a cleared FRAME_ERROR under a core reset, and the layouts of the mended RTL
=========================================================================================================

The fault
---------

A STATUS read accepted at the ``cfg_clk`` edge that raises the ``s_axi_bvalid`` of a write that clears FRAME_ERROR read FRAME_ERROR 1 when ``rst_n`` was first sampled low at that same edge, with a one-beat CTU dropped one edge earlier. The core reset clears the flag at the clear's ``clk`` edge and the drop's set never lands, so the flag is 0 at every edge around the clear; the read showed a value that the flag never had, with the flag set or clear before the write. On a W1C clear the register unit's sample loads the ingest unit's value of the flag after the clear's edge, which was the drop term qualified by the registered core reset alone, and the registered reset rises only at that edge.

Commit ``3489023`` qualifies the term with the port's ``rst_n`` as well, as the ingest unit's ready logic is. The path from the port to the ``cfg_clk`` sample is timed by ``rst_n``'s input delay. The bench's clearing read (run ``framing``, alone as ``+test=clear_read``) gains a second pass with ``rst_n`` first sampled low at the edge that raises ``bvalid``, for 4 and 8 ``clk`` cycles, and asserts that edge and FRAME_ERROR 0; the first pass, the case that release 1.9's RTL repaired, still reads FRAME_ERROR 1.

With the new bench on the RTL before the mend (``c6ebf4d``), the sign-off bench at ``cpc`` failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 22 s
           fail run/test=framing,seed=3: BENCH FAIL STATUS read accepted at clk edge 165625, after a write that
           clears FRAME_ERROR (set before: 1) at 165626, a drop that would set it there and a core reset first
           sampled at 165625, reads 00000003, expected FRAME_ERROR 0

``+test=clear_read`` with the two sub-cases in the other order failed on the flag clear before the write in the same way (reads 00000003). With the mend the sign-off bench passed at ``cpc``, ``cpc_1g25`` and ``cpc_w256``, 16 of 16 items each, 13,273 cycles a CTU at three columns.

Layouts
-------

On a fresh clone of ``3489023`` with an empty build folder, ``make LEVEL=... THREADS=4 route views picture`` built the three layouts side by side in 4.7 to 5.3 minutes each. Every synthesized netlist, placement and routed DEF is new. The figures of the flow's own reports after the ECO, at the layout's grade (800 ps for the full-size layout):

.. code-block:: text

   full-size  slow setup wns 1.1 ps, fast hold wns 10.7 ps, 50062 cells
   compact    slow setup wns 10.0 ps, fast hold wns 11.2 ps
   w256       slow setup wns 3.4 ps, fast hold wns 11.7 ps

The clock trees came out differently on the new placements: the tree builder gave the full-size layout 455 leaf buffers (530 in run 36), the compact derivative 577 (638) and ``cpc_w256`` 683 (653), with one more level on ``cpc_w256`` (path depth 8 to 10 against 7 to 9). The views read-back read the full-size layout within 5 ps of the published release 1.9 figures, but the compact derivative's ``clk`` up to 10.8 ps after release 1.4's (late end, SS) and ``cpc_w256``'s ``clk`` 8.2 to 12.6 ps and ``cfg_clk`` up to 6.3 ps after its release 1.9 figures. On the compact derivative the root trim's nearest root, BUFx12f, left the reference register 5.3 ps after its target on the ECO's estimate; on ``cpc_w256`` the deeper tree left it 43.4 ps after its target.

Record sign-off runs
--------------------

``make signoff LEVEL=... THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then ran in the same clone, one level at a time: ``cpc`` on ``3489023`` (66.0 minutes), ``cpc_compact`` and ``cpc_w256`` first on ``3489023`` (29.3 and 35.6 minutes), then again after their mends below, ``cpc_compact`` on ``ae9b1e1`` (32.4 minutes) and ``cpc_w256`` on ``baef686`` (38.1 minutes). Each of the last two rebuilt only its own layout in the clone, and its netlist, placement and routed DEF passed the checksum checks of its commit.

.. list-table::
   :header-rows: 1

   * - Configuration, commit
     - Verdict
     - Setup at SS (ps)
     - Hold at SS, TT, FF (ps)
     - Power at TT (mW, estimate)
     - Clock skew, port registers' skew (ps)
   * - ``signoff/cpc.toml``, ``3489023``
     - SIGNOFF PASS, 29 checks
     - +31.5
     - +25.3, +17.3, +10.4
     - 38.88
     - 24.2, 9.8
   * - ``signoff/cpc_1g25.toml``, ``3489023``
     - SIGNOFF PASS, 29 checks
     - +2.5 at 800 ps
     - +25.3, +17.3, +10.4
     - 43.12
     - 24.2, 9.8
   * - ``signoff/cpc_compact.toml``, ``3489023``
     - SIGNOFF PASS, 28 checks
     - +10.5
     - +11.0 at FF
     - 39.49
     - 33.4, 10.3
   * - ``signoff/cpc_w256.toml``, ``3489023``
     - SIGNOFF PASS, 29 checks
     - +8.1
     - +11.2 at FF
     - 38.32
     - 26.5, 13.2
   * - ``signoff/cpc_compact.toml``, ``ae9b1e1``
     - SIGNOFF PASS, 28 checks
     - +8.5
     - +28.9, +17.1, +10.7
     - 39.42
     - 28.2, 9.6
   * - ``signoff/cpc_w256.toml``, ``baef686``
     - SIGNOFF PASS, 29 checks
     - +7.5
     - +28.3, +17.6, +11.2
     - 38.32
     - 25.0, 9.6

The hold goal of 6 ps at FF passed in every configuration. The new path from ``rst_n`` to the STATUS sample (``u_regs.frame_error_seen``) is timed in ``func`` at every level, with no exception:

.. code-block:: text

   level        setup at SS   hold at FF (ps)
   cpc          +146.7        +29.6
   cpc_1g25     +102.2        +29.6
   cpc_compact  +188.4        +25.8
   cpc_w256     +152.8        +35.6
 ``--record`` wrote each configuration's figures to ``runs/signoff.csv``, so the record check compared nothing, and the release bars and planted faults were not applied. Mutant 92 (the case match in ``footprint_valid``) survived at every level, as before; every other drawn mutant was caught or proved equivalent (30 of 30, 19 of 20). Sign-off's RTL check proved 9,683 of the full-size netlist's 10,721 registers' next states, 9,711 of 10,720 in the compact derivative's and 9,661 of 10,681 in ``cpc_w256``'s, and left the rest to 64 random runs of 20,000 cycles, with no difference.

Two clock targets missed on the first builds:

- Compact derivative: ``make paths`` read clock skew 33.4 ps against 30.2 ps. The earliest registers were the head unit's skid registers at 255.9 ps and the latest a column's accumulators at 289.3 ps, at SS. Its settings had turned the ECO's early-leaf balancing off, because until then the tree builder's 20 ps bound had met the target alone. Commit ``ae9b1e1`` turns it on with the full-size layout's window of 24 ps: the ECO delays 32 leaf nets by a buffer and resizes 161 leaf drivers (29.8 ps on its estimate), and inserts 1,420 hold buffers against 1,125. Sign-off's ``clocks`` and ``slack`` checks alone (``--only clocks,slack`` in a scratch clone) then read 28.2 ps and 9.6 ps. The netlist and placement are unchanged.
- ``cpc_w256``: port registers' skew 13.2 ps against 12.6 ps. The farthest port register, ``u_mac_array.g_column[1].u_column.partial_valid_q``, ends a scan chain and sits alone behind a clock gate copy and a buffer that the early-leaf balancing had inserted; with the bound of 12 ps after the mean the ECO resized no late leaf driver (latest register 13.7 ps after the mean on its estimate). Commit ``baef686`` sets the bound to 10 ps, which resizes nine leaf drivers; ``--only clocks,slack`` then read 25.0 ps and 9.6 ps. A rebuild of ``cpc_w256`` with ``ae9b1e1``'s compact settings gave the first build's routed DEF byte for byte, so the compact change does not reach it.

Published clock figures
-----------------------

Release 1.9 has not been made, and each layout of it is now the one built here, so its insertion delays and port-register offsets are published from this run with ``make publish-clocks``: ``runs/clock-insertion-1.9.tsv`` and ``runs/port-offsets-1.9.tsv`` for the full-size layout, ``runs/clock-insertion-1.9-compact.tsv`` and ``runs/port-offsets-1.9-compact.tsv`` for the compact derivative, which until now kept release 1.4's figures, and ``runs/clock-insertion-1.9-w256.tsv`` and ``runs/port-offsets-1.9-w256.tsv`` for ``cpc_w256``. Against the earlier tables:

.. code-block:: text

   full-size  clk SS 219.5 to 261.0 ps (run 35: 222.4 to 261.2), cfg_clk SS 217.3 to 250.0 (214.8 to 245.8)
   compact    clk SS 243.2 to 289.2 ps (release 1.4: 236.2 to 274.9), cfg_clk SS 208.8 to 241.3 (211.5 to 241.6)
   w256       clk SS 253.6 to 297.4 ps (run 35: 242.2 to 283.7), cfg_clk SS 216.3 to 248.9 (212.8 to 244.7)

Before the tables were published, ``make paths`` of the full-size layout had failed on one port offset against run 35's baseline (``u_ingest.beat_data[15]`` of the west ports at -5.5 ps, over 4.7 ps) and the compact derivative's on one against release 1.4's (``u_head.ctu_count[14]`` of the resets ports at -5.1 ps, over 4.7 ps).

Checks on the published tables
------------------------------

Commit ``00703fc`` holds the checksums, ``runs/signoff.csv`` and the published tables of this run. In the same clone, pulled to it, each level's views read-back, ``insertion-check``, checksum checks and ``make paths`` ran again on the same builds and sign-off folders, each as a make of its own, and all passed:

.. code-block:: text

   clock skew 24.2 ps, port registers' skew 9.8 ps, release 1.2's bars 30.2 ps and 12.6 ps
   own checks rerun: cpc passed
   clock skew 28.2 ps, port registers' skew 9.6 ps, release 1.2's bars 30.2 ps and 12.6 ps
   own checks rerun: cpc_compact passed
   clock skew 25.0 ps, port registers' skew 9.6 ps, release 1.2's bars 30.2 ps and 12.6 ps
   own checks rerun: cpc_w256 passed

The other own checks of each level (the placed layout's checks, ``xcheck``, ``scan-sim``, ``scan-capture`` and its planted faults, ``routed-check``, ``slvt-check``, ``latency-check``, ``weight-map-check``) had passed in the record runs on the same builds, and their inputs did not change.

``make target-figures`` read the three record runs' logs, joined in level order, and their sign-off reports against the README's targets table: 92 cells agree, 0 differ, 0 missing. The window check of each record run's default drc draw:

.. code-block:: text

   default: 59 windows, 0 judged and 45972 stock markers, 45897 in its windows and 75 in their margins
   default: 59 windows, 0 judged and 41578 stock markers, 41411 in its windows and 167 in their margins
   default: 59 windows, 0 judged and 43627 stock markers, 43443 in its windows and 184 in their margins

Sign-off under the release bars
-------------------------------

Each configuration then ran under the release bars in the same clone on ``00703fc``, one at a time, as ``make signoff-config SIGNOFF_RUN_CONFIG=signoff/LEVEL.toml SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on the builds above, so that the record check compares each with its record run and the planted faults are made:

.. code-block:: text

   SIGNOFF PASS cpc_compact: 30 passed (faults 13 of 13, record 18 of 18), 28.6 minutes
   SIGNOFF PASS cpc_w256: 30 passed (faults 27 of 27, record 18 of 18), 33.0 minutes
   SIGNOFF PASS cpc: 30 passed (faults 24 of 24, record 18 of 18)

``signoff/cpc_1g25.toml`` was not run under the release bars: the chain was stopped before it, so that this work lands between runs. Its record run on the same routed DEF gave SIGNOFF PASS.

CI
--

``.ci/run`` on a fresh clone of ``00703fc`` with an empty HOME passed in 821 s, beside a sign-off run of ``cpc_compact`` under the release bars. It ran the model tests, the bench, mutants and coverage of each RTL, each layout through detailed placement with its checks, scan capture, early sign-off and equivalence proof, the netlist and placement checksums of all three layouts, and ``make formal``, whose proofs passed and whose broken copies failed as they must.

What this run is not
--------------------

Release 1.9 has not been made: no ``make release`` ran from empty folders on one commit. The record runs wrote the records that they would be compared with, so their record check compared nothing, and they planted no faults. ``make formal`` ran only inside CI (below); its proofs cover the head unit, the MAC array and the sequencer, whose RTL this run did not change. The seeded DRC draws of earlier runs were on earlier layouts.
