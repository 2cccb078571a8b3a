Run 29: record run of the derivative with one weight memory, and its clock skew
===============================================================================

Run 28's routed layout of ``cpc_w256`` (flow of commit ``883f97b``, routed DEF beginning ``f2f087ad8176ffef``) was signed off with ``signoff run signoff/cpc_w256.toml --record -j 8`` (28 minutes), which wrote the level's rows of ``runs/signoff.csv``. ``make LEVEL=cpc_w256 views`` wrote its views, and ``make LEVEL=cpc_w256 publish-clocks`` published its insertion delays and port-register offsets (``runs/clock-insertion-1.6-w256.tsv``, ``runs/port-offsets-1.6-w256.tsv``) from that run and the views read-back. ``make LEVEL=cpc_w256 views-check insertion-check`` then passed against them, and ``make LEVEL=cpc_w256 paths`` failed on the two clock targets below.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cpc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_ctu_cycles=13273 bench_mac_columns=3 synth_cells=35145 die_area_um2=26902 core_area_um2=25474
     cell_area_um2=8106.9 wire_length_um=3.2662e+05 power_mw=37.578 period_ns=0.889 setup_slack_ns=0.016554
     hold_slack_ns=0.009889 timed_endpoints=45576 exceptions=2 excepted_endpoints=0 ctu_column_cycles=39819

The function faults were added to the configuration after this run started; ``signoff run signoff/cpc_w256.toml --only lock,design,faults`` then caught all 14, and its 13 layout faults are planted only in a release run.

.. list-table:: ``cpc_w256`` against the compact derivative's release 1.4 record (run 23)
   :header-rows: 1

   * - Figure
     - ``cpc_w256``
     - ``cpc_compact``
   * - Setup at SS (``func``), worst kind
     - +16.6 ps, ``split_out_ready`` to the east skid register
     - +25.7 ps, the same path
   * - Hold at SS / TT / FF
     - +27.1 / +17.3 / +9.9 ps
     - +31.3 / +17.6 / +10.4 ps
   * - Input hold without a driving cell (views read-back)
     - +9.1 ps at FF (``cfg_rst_n``)
     - +9.5 ps at FF
   * - Power on the workload at TT (estimate)
     - 37.58 mW, of the 40.0 mW goal
     - 39.69 mW
   * - Static IR drop (estimate)
     - 0.72% (5.1 mV)
     - 0.76% (5.3 mV)
   * - SLVT share
     - 0.85% (426 of 50,052 cells)
     - 0.93% (464 of 49,653)
   * - Placed cells (spare cells; synthesized)
     - 50,052 (1,984; 35,145)
     - 49,653 (1,856; 34,707)
   * - Cell area and utilization at sign-off
     - 8,106.9 um2, 59.7%
     - 8,069.8 um2, 59.7%
   * - Routed wire
     - 326,624 um
     - 322,082 um
   * - Clock skew, port registers' skew (``make paths``)
     - 33.0 ps, 14.4 ps: both over the bars of 30.2 and 12.6 ps
     - 23.0 ps, 9.6 ps
   * - Insertion delay of ``clk`` at its reference register, SS
     - 245.6 to 285.8 ps
     - 236.2 to 274.9 ps

Power by unit and by macro
--------------------------

``make LEVEL=cpc_w256 power-report`` and ``make LEVEL=cpc_compact power-report`` split each sign-off's power outside the macros' stated figures, in mW. The macros' column is their Liberty power, and sign-off adds the stated figures on top: 21.0 mW here (4.0 for the CTU memory, 2.5 for each activation memory, 7.0 for the weight memory) against 22.0 mW.

.. list-table::
   :header-rows: 1

   * - Unit or macro
     - ``cpc_w256``
     - ``cpc_compact`` (release 1.5 build)
   * - Ingest
     - 1.02
     - 1.03
   * - Window
     - 2.48
     - 2.46
   * - Sequencer
     - 0.28
     - 0.31
   * - Array (with the weight memories)
     - 5.42
     - 6.47
   * - Head
     - 1.36
     - 1.30
   * - Registers
     - 0.10
     - 0.10
   * - Top level (clock tree 4.49 and 4.80)
     - 5.92
     - 6.02
   * - All, outside the stated figures
     - 16.58
     - 17.69
   * - Weight memories' Liberty power
     - 1.63 (``u_weight_ram``)
     - 1.42 and 1.34 (W0 and W1)
   * - Sign-off total
     - 37.58
     - 39.69

The weight accesses fall from nine word reads to five row reads an input channel, and the two 256x128 macros' 2.76 mW of Liberty power become 1.63 mW, with one macro's leakage (0.13 mW) gone. The stated figures fall by 1.0 mW. The clock tree takes 0.31 mW less, with 69 fewer clock buffers. The sign-off total is 2.11 mW lower, an estimate like every figure that rests on the macros.

Paths by kind
-------------

``make LEVEL=cpc_w256 paths``, worst setup at SS in ``func``: east input ``split_out_ready`` +16.6 ps, multiplier and adder tree +26.2 ps, column requantizer +28.8 ps, sequencer +31.5 ps (the window word through the row map to the weight memory's address register), head unit +33.9 ps, accumulate loop +54.9 ps, operand register +100.6 ps, window unit +103.5 ps. Hold at FF is +9.9 ps at the worst, on a scan shift path. The window broadcast is given in run 28: +348.0 ps from the footprint store and +575.8 ps from the next-weight register to the operand registers.

Clock skew
----------

Sign-off's clock skew is the spread of the ``clk`` arrivals at the registers' clock pins at SS. Here they run from 274.7 ps (``u_mac_array.g_column[2].u_column.pending_q``) to 307.7 ps (``spare_r02_c09_flop``), 33.0 ps, against 23.0 ps in the compact derivative. The latest registers lie south of and beside the weight memory's pins, where R2, the write-data register, R3, the slices and spare modules make the densest cluster of clock pins; their leaves sit below up to four levels of leaf buffers. The earliest lie behind the head unit's small gated banks (``head_bias``, ``head_shift``, ``head_scale``) and behind copies of column 2's gate, two levels of leaf buffers deep. The port registers' skew, 14.4 ps, is the scan-out register of column 2's chain, ``scaled_high_q[21]``, behind gate copy 19, 14.4 ps before the port registers' mean. The tree builder estimated 28.5 ps for its own tree (21.5 ps in the compact derivative).

Three attempts, each from this run's detailed placement in a clone of its own:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - A
     - the tree builder's skew bound at 10 ps instead of 20 ps
     - the same tree: the builder keeps back 42 ps for what routing may add, which already takes the whole bound (CTS-0911), so it spends no skew on purpose at either bound
   * - B
     - sink clusters of 32 and of 48 registers instead of 24
     - the builder's own estimate 27.3 ps and 34.8 ps, against 28.5 ps; not carried further
   * - C
     - in the ECO on extracted wires, a buffer after the driver of each leaf whose registers all lie more than 24 ps ahead of the latest, taken out again where it would make its leaf the latest; then weaker drivers for leaves still early, and a buffer of its own for each register still early
     - leaves alone: 29.2 ps of clock skew after extraction, but 14.7 ps of port registers' skew; with the register buffers, 35.4 ps and 12.1 ps, because a buffer adds 25 to 37 ps on the ECO's estimate and more than the room that the estimate left once routed; with driver sizes alone instead of buffers, 35.9 ps on the ECO's own estimate, because each new size moves the branches around it

No attempt met both bars, so both targets stand in ``signoff/pending`` with run 29's figures, and ``make paths`` fails on this level. Sign-off's own ``clocks`` check passes (port registers within 5% of the period), and setup and hold hold at every corner. The ECO script of attempt C was not committed.
