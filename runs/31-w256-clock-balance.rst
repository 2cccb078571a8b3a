Run 31: balancing the early leaves of cpc_w256's clock tree
===========================================================

Run 29 left ``cpc_w256`` 2.8 ps over the clock skew bar and 1.8 ps over the port registers' skew bar. The ECO (``flow/eco.tcl``) now balances the tree's early leaves on extracted wires, before it pads the roots, wherever a level sets ``clock_balance_window``; only ``flow/variant_w256.tcl`` does (24 ps, with the leaf sizes and a slew limit of 60 ps at SS). The released levels leave it unset, and the compact derivative's ECO, run again with the script of commit ``1ddf282`` from release 1.5's routed stage, gave its routed DEF byte for byte (``make LEVEL=cpc_compact compact-routed-check`` passed). The slew limit that ``f8e9ce1`` adds acts inside the same step only.

Method
------

On the ECO's own timing of the extracted wires, the ``clk`` registers reached their clock at 298.0 to 335.7 ps (37.7 ps apart; this estimate carries the late derate). The step:

1. puts one buffer after the driver of each leaf net whose registers all lie more than 24 ps ahead of the latest register, and takes it out again where the leaf would then be within 1 ps of the latest: 32 leaves kept their buffer and 32 did not, since a buffer added 25 to 37 ps;
2. gives each leaf that is still early the size of its driver, a buffer or a clock gate, that brings it nearest the latest without passing it, within 60 ps of slew at SS at its registers: 40 drivers changed size.

.. code-block:: text

   clk: 10425 registers reach their clock at 298.0 to 335.7 ps, 37.7 ps apart
   clk: 32 leaf nets delayed by one buffer, 32 left as they were; registers at 304.8 to 335.7 ps, 30.8 ps apart
   clk: 40 leaf drivers resized; registers at 301.5 to 335.7 ps, 34.2 ps apart

The second pass moves branches beside the resized leaves too, so the ECO's own spread rises again, but sign-off's reading after routing is what counts.

Trials
------

Each ran the ECO from run 28's routed stage in a clone of its own, and was read by ``signoff run --only clocks,slack``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock skew (ps)
     - Port registers' skew (ps)
     - Largest clock slew at TT (ps)
   * - Run 29, no balancing
     - 33.0
     - 14.4
     - 26.1
   * - Buffers only, 1 ps from the latest
     - 29.2
     - 14.7
     -
   * - Buffers, then weaker buffer sizes for leaves still early, then a buffer of its own for each register still early
     - 35.4
     - 12.1
     -
   * - Driver sizes alone, early and late leaves
     - 35.9 on the ECO's estimate
     -
     -
   * - Buffers, then driver sizes without a slew limit
     - 30.1
     - 11.6
     - 61.8, over sign-off's 60 ps on 16 pins
   * - Buffers, then driver sizes within 60 ps at SS (committed)
     - 30.4
     - 11.4
     - 39.2
   * - The same with a window of 22 ps
     - 30.4
     -
     -

Record run
----------

The committed settings (commit ``f8e9ce1``) were built from run 28's routed stage with ``make LEVEL=cpc_w256 THREADS=6 route views picture`` and signed off with ``signoff run signoff/cpc_w256.toml --record -j 6``:

.. code-block:: text

   SIGNOFF PASS cpc_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... cell_area_um2=8113.7 wire_length_um=3.2674e+05 power_mw=37.571 period_ns=0.889
     setup_slack_ns=0.01082 hold_slack_ns=0.009888 ...

Its routed DEF's SHA-256 begins ``ef52aaca1b1ef903``. ``make LEVEL=cpc_w256 publish-clocks`` wrote its insertion delays and port-register offsets, and ``make -k LEVEL=cpc_w256 views-check insertion-check check own-checks head-wire`` passed. ``make LEVEL=cpc_w256 paths`` fails on the clock skew alone:

.. code-block:: text

   clock skew 30.4 ps, port registers' skew 11.4 ps, release 1.2's bars 30.2 ps and 12.6 ps
   FAIL clock skew 30.4 ps is over release 1.2's 30.2 ps

.. list-table:: Run 31 against run 29
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 29
   * - Setup at SS
     - +10.8 ps
     - +16.6 ps
   * - Hold at SS / TT / FF
     - +27.1 / +17.7 / +9.9 ps
     - +27.1 / +17.3 / +9.9 ps
   * - Clock skew, port registers' skew
     - 30.4 ps, 11.4 ps
     - 33.0 ps, 14.4 ps
   * - Insertion delay of ``clk``, SS and FF
     - 245.5 to 286.7 ps, 149.7 to 173.6 ps
     - 245.6 to 285.8 ps, 155.7 to 180.1 ps
   * - Placed cells, cell area
     - 50,156, 8,113.7 um2
     - 50,052, 8,106.9 um2
   * - Power (estimate)
     - 37.57 mW
     - 37.58 mW
   * - Static IR drop (estimate)
     - 0.72%
     - 0.72%

The port registers' skew meets its bar, and the clock skew misses by 0.2 ps. The earliest registers are now the CTU memory's write-data register (277.1 ps), behind that memory's port gate: their leaf would pass the latest register with a buffer, and no size of its driver lifts it further. The latest are the spare flip-flop ``spare_r02_c09`` and ``u_window.ctu_data_q`` (307.5 ps). The clock skew stays in ``signoff/pending`` with this figure.

This layout is the one that the checkout after release 1.6 builds; release 1.6's own layout of ``cpc_w256`` is run 29's. Its DRC was read only in this run's record sign-off (the default draw), not in seeded draws.
