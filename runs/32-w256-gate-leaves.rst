Run 32: the leaves behind one clock gate of cpc_w256 take one size
==================================================================

Run 31 left ``cpc_w256``'s clock skew at 30.4 ps, 0.2 ps over the bar of 30.2 ps. This run read its arrivals, tried one change of where early registers join the tree, which made the skew worse, and then gave the leaves behind each early clock gate one size, which met the bar. The second layout is release 1.7's.

Arrival report
--------------

Sign-off's ``clk`` arrivals at SS in run 31 (``timing/func/SS/sta.tsv`` of its record run) begin with three groups below 280 ps, and the next register comes at 281.8 ps:

.. code-block:: text

   277.1 to 277.6 ps   17 of u_ctu_ram.write_data_q      leaf clkbuf_leaf_1_u_ctu_ram__140__copy1
   277.5 to 277.9 ps   18 of u_act_ram1.write_data_q     leaf clkbuf_leaf_1_u_act_ram1__076_
   279.5 to 279.9 ps   18 of u_act_ram3.write_data_q     leaf clkbuf_leaf_1_u_act_ram3__076_
   281.8 ps            u_mac_array.g_column[2].u_column.scaled_high_q[29], the next register
   307.5 ps            spare_r02_c09_flop, the latest (u_window.ctu_data_q at 307.4 ps)

Each of the three early leaves hangs on the port gate (an ICGx1) of its memory's write-data register, beside one sibling leaf with the other half of that register, 10 to 12 ps later. The tree builder had given the two leaves of each gate a BUFx16f and a BUFx12; run 31's ECO gave the sibling a BUFx4, and left the early leaf a BUFx12.

To judge changes before routing them, the ECO's own timing of run 31's extracted database was compared with sign-off, register by register: sign-off's arrival is 20.93 ps + 0.856 times the ECO's, with a residual of 1.08 ps (standard deviation) and at most 3.0 ps over the 10,425 ``clk`` registers. Changes below were tried on a copy of that database in memory, and sign-off's arrival predicted from the ECO's change.

Trial: early leaves joined to their sibling (commit ``ff5d460``)
----------------------------------------------------------------

The report suggested taking the early registers from a later node of their branch: the sibling leaf behind the same gate. The ECO moved the registers of every leaf more than 24 ps ahead of the latest onto the latest sibling leaf on the same node, removed the early leaf's buffer, and sized the sibling for the joined registers within the slew limit. Six leaves were joined, the three above among them, each sibling taking a BUFx8 for 34 to 36 registers.

``signoff run signoff/cpc_w256.toml --only clocks,slack`` on the result read a clock skew of 31.9 ps (port registers' skew 12.0 ps, setup +11.6 ps, hold +6.0 ps at FF). The joined registers reached their clock at 275.6 to 279.9 ps, earlier than before: a leaf of 34 registers needs a BUFx8 to stay within 60 ps of slew, and the gate, with one buffer's input fewer, drove it earlier. The step was dropped.

Cause
-----

The trial showed that the weak output of a clock gate sets the arrival of every leaf behind it by the buffers' input load. Sizing the leaves of one gate together, on run 31's database:

.. list-table:: Predicted sign-off arrival of the two leaves' registers, by the leaves' sizes (leaf 0, leaf 1)
   :header-rows: 1

   * - Gate
     - BUFx4, BUFx12 (run 31)
     - BUFx12, BUFx12
     - BUFx16f, BUFx16f
   * - ``u_ctu_ram.u_port_gate.u_icg_copy1``
     - 287.9 and 277.6 ps
     - 282.6 and 282.4 ps
     - 290.5 and 290.4 ps
   * - ``u_act_ram1.u_port_gate.u_icg``
     - 288.8 and 278.8 ps
     - 283.3 and 283.4 ps
     - 291.1 and 291.1 ps
   * - ``u_act_ram3.u_port_gate.u_icg``
     - 291.2 and 280.6 ps
     - 285.3 and 285.1 ps
     - 293.1 and 292.9 ps

So the earliest registers of the tree were made by the ECO's own second pass: it sized each leaf alone, and the BUFx4 that made one leaf of a gate later lightened the gate and made its sibling earlier. Larger buffers on both leaves load the gate more and move both later, with their slew at 18 ps.

Attempt: the leaves of a gate take one size (commit ``a65333f``)
-----------------------------------------------------------------

After the two balancing passes, the ECO finds each clock gate whose leaf buffers drive only registers and whose earliest register lies more than ``clock_gate_leaf_window`` (24 ps, set in ``flow/variant_w256.tcl`` only) ahead of the latest, and gives all its leaf buffers the one size, of the same list as the second pass, that brings that register nearest the latest without any register passing it and within the slew limit:

.. code-block:: text

   clk: the 2 leaves of u_act_ram1.u_port_gate.u_icg, BUFx12_ASAP7_75t_L/BUFx4_ASAP7_75t_L, take BUFx16f_ASAP7_75t_L; its registers from 302.5 to 317.1 ps
   clk: the 2 leaves of u_act_ram2.u_port_gate.u_icg, BUFx4_ASAP7_75t_L, take BUFx16f_ASAP7_75t_L; its registers from 312.6 to 320.5 ps
   clk: the 2 leaves of u_act_ram3.u_port_gate.u_icg, BUFx12_ASAP7_75t_L/BUFx4_ASAP7_75t_L, take BUFx16f_ASAP7_75t_L; its registers from 303.0 to 317.7 ps
   clk: the 2 leaves of u_head.clockgate$_48, BUFx12_ASAP7_75t_L, take BUFx4_ASAP7_75t_L; its registers from 312.5 to 319.6 ps
   clk: the 2 leaves of u_window.clockgate$_58, BUFx12_ASAP7_75t_L, take BUFx2_ASAP7_75t_L; its registers from 312.7 to 321.9 ps
   clk: the 2 leaves of u_ctu_ram.u_port_gate.u_icg_copy1, BUFx12_ASAP7_75t_L/BUFx4_ASAP7_75t_L, take BUFx16f_ASAP7_75t_L; its registers from 301.5 to 316.4 ps
   clk: the 2 leaves of u_weight_ram.u_port_gate.u_icg_copy4, BUFx12_ASAP7_75t_L/BUFx16f_ASAP7_75t_L, take BUFx16f_ASAP7_75t_L; its registers from 311.7 to 319.6 ps
   clk: leaves of 7 clock gates matched; registers at 308.7 to 337.1 ps, 28.4 ps apart

These are the ECO's estimates before its repair and routing, which carry the late derate. On the routed and extracted result the predictor gave 283.8 to 308.0 ps, and sign-off (clocks and slack only) read a clock skew of 25.7 ps, port registers' skew 11.6 ps, setup +9.6 ps and hold +9.9 ps at FF. The released levels leave the setting unset.

Record run
----------

Commit ``a65333f`` was built with ``make LEVEL=cpc_w256 THREADS=8 route views picture``: the stages up to routing equal run 31's (routed stage SHA-256 ``27b6c6baf30e3202``), and the ECO gave the routed DEF that the trial gave, byte for byte (``f2fe6e169aed150b``). ``signoff run signoff/cpc_w256.toml --record -j 8`` (32 minutes, with four seeded DRC draws of this layout running beside it) wrote the level's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cpc_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
     PASS  faults       14 of 14 items passed
     PASS  clocks       16 of 16 items passed
   figures: ... cell_area_um2=8113.6 wire_length_um=3.2664e+05 power_mw=37.575 period_ns=0.889
     setup_slack_ns=0.009606 hold_slack_ns=0.009875 ...

``make LEVEL=cpc_w256 publish-clocks`` published its insertion delays and port-register offsets in ``runs/clock-insertion-1.7-w256.tsv`` and ``runs/port-offsets-1.7-w256.tsv``. ``make -k LEVEL=cpc_w256 views-check check own-checks weight-map-check w256-check w256-routed-check head-wire`` passed, and ``make LEVEL=cpc_w256 insertion-check paths`` passed:

.. code-block:: text

   clock insertion: within 5 ps of runs/clock-insertion-1.7-w256.tsv
   clock skew 25.7 ps, port registers' skew 11.6 ps, release 1.2's bars 30.2 ps and 12.6 ps

.. list-table:: Run 32 against run 31
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 31
   * - Setup at SS, ``func`` and ``shift``
     - +9.6 ps, +2.135 ns
     - +10.8 ps
   * - Hold at SS / TT / FF
     - +27.1 / +17.7 / +9.9 ps
     - +27.1 / +17.7 / +9.9 ps
   * - Input hold with no driving cell, FF
     - +9.1 ps
     - +9.1 ps (run 29)
   * - Clock skew, port registers' skew
     - 25.7 ps, 11.6 ps
     - 30.4 ps, 11.4 ps
   * - Earliest and latest ``clk`` register at SS
     - 281.8 ps (``u_mac_array.g_column[2].u_column.scaled_high_q[29]``), 307.5 ps (``spare_r02_c09_flop``)
     - 277.1 ps (``u_ctu_ram.write_data_q[76]``), 307.5 ps (``spare_r02_c09_flop``)
   * - Largest clock slew at TT
     - 39.2 ps (sign-off's limit 60 ps)
     - 39.2 ps
   * - Insertion delay of ``clk``, SS and FF
     - 244.4 to 288.1 ps, 147.3 to 171.8 ps
     - 245.5 to 286.7 ps, 149.7 to 173.6 ps
   * - ``split_out_ready`` at SS in the views, through the model and the netlist
     - +22.4 ps, +20.9 ps
     - +28.3 ps through the netlist (run 29)
   * - Placed cells, cell area
     - 50,144, 8,113.6 um2
     - 50,156, 8,113.7 um2
   * - Power (estimate)
     - 37.58 mW
     - 37.57 mW
   * - Static IR drop (estimate)
     - 0.71%
     - 0.72%
   * - SLVT share
     - 0.85% (426 of 50,144 cells)
     - 0.85%
   * - Head unit's own nets
     - 26,424 um routed, 24,963 um half-perimeter (7,851 nets)
     - 26,631 um, 25,152 um (run 28)

The default DRC draw of the record run found no judged marker (42,911 stock markers). ``signoff/pending`` is empty: every target of the level is met.

Checksums
---------

``flow/w256_1.7.sha256`` holds the level's synthesized netlist and detailed-placement DEF (SHA-256 beginning ``67c43ca120fd03b2`` and ``85daab3641f2bfa3``, equal to runs 28 to 31 and to release 1.6's build), and ``flow/w256_routed_1.7.sha256`` its routed DEF (``f2fe6e169aed150b``). ``make LEVEL=cpc_w256 w256-check`` runs in CI and in ``make release``, and ``make LEVEL=cpc_w256 w256-routed-check`` in ``make release``. Each was seen to fail once on a changed input, a comment line appended to the DEF that it reads (in the build, restored afterwards, and in the trial's clone), and to pass on the build:

.. code-block:: text

   build/synth_w256/synth.v: OK
   build/cpc_w256/9_detail_place.def: FAILED
   w256-check: FAIL, the build of cpc_w256 differs from release 1.7's

   build/cpc_w256/final.def: FAILED
   w256-routed-check: FAIL, the routed DEF of cpc_w256 differs from release 1.7's

DRC windows
-----------

Besides the record run's default draw, four seeded draws ran on this layout, each into its own folder (``signoff run signoff/cpc_w256.toml --only drc --seed N -j 1 --out build/signoff/drc-w256-seedN`` for N = 3 to 6, 57 to 61 minutes each, side by side with the record run and the release run). No draw found a marker that the check judges. ``make LEVEL=cpc_w256 drc-windows`` read each clip's window from the five draws:

.. code-block:: text

   default: 59 windows, 0 judged and 42911 stock markers, 42745 in its windows and 166 in their margins
   seed3: 59 windows, 0 judged and 44192 stock markers, 44048 in its windows and 144 in their margins
   seed4: 59 windows, 0 judged and 44368 stock markers, 44229 in its windows and 139 in their margins
   seed5: 59 windows, 0 judged and 43343 stock markers, 43143 in its windows and 200 in their margins
   seed6: 59 windows, 0 judged and 47122 stock markers, 46976 in its windows and 146 in their margins
   grid 21 x 14 windows of 9.566 x 9.566 um
   windows read by the 5 draws together: 155 of 294, never read: 139

``make LEVEL=cpc_w256 drc-map`` drew ``runs/drc-map-cpc_w256.png`` from ``runs/drc-windows-cpc_w256.tsv``, both now of this layout. Of the 139 windows never read, 58 lie over macros, 45 in bands and 36 at the die edge. The draws of release 1.6's layout (run 30) read 156 windows with the same seeds; they do not count for this layout.
