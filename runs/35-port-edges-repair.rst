Run 35: COST_SHIFT and STATUS repaired at the ports, and the three layouts built again
=====================================================================================

Two faults at the ports lay in RTL that every level shares. The ingest unit registered COST_SHIFT at the edge that took beat 0, one edge after ENABLE had reached the ready register, so a write that raised ``s_axi_bvalid`` at ``cfg_clk`` edge ``c`` reached a beat 0 taken at ``c+1``, and a configuration reset reached a CTU that ENABLE had still admitted. The register unit forced its STATUS sample to 0 on a W1C clear, although a drop whose set lands on the clear's ``clk`` edge keeps the core's flag set. Commit ``2cabfc1`` holds COST_SHIFT one edge longer and gives the sample the drop term that sets the flag one edge later. Every layout was then built again from the repaired RTL with ``THREADS=4`` (the record build of release 1.9), and each fault that the builds showed was mended before the ``make signoff`` run (run 36).

Bench
-----

The bench gained three checks inside its runs of their areas, because the sign-off bench takes twelve runs at most (commit ``15af2e5``). On the RTL before the repair, sign-off's bench failed at three and five columns:

.. code-block:: text

   fail run/test=enable,seed=4: BENCH FAIL shifts CTU 0 record 0: got 001d95fd36020d87, expected 001d95fdf5011e0b (node 21, depth 3, last 0, sequence 7)
   fail run/test=cfg_reset,seed=6: BENCH FAIL shifts CTU 1 record 0: got 001195f8ff009200, expected 001195fd36020d87 (node 21, depth 3, last 0, sequence 4)
   fail run/test=framing,seed=3: BENCH FAIL STATUS read accepted at clk edge 165439, after a write that clears FRAME_ERROR (set before: 1) at 165440 and a drop that sets it there, reads 00000001, expected 00000003

In the first line the record is the model's record at the new shift. With the repair, ``signoff run --only lock,design,bench`` passed all twelve runs at ``cpc``, ``cpc_1g25`` and ``cpc_w256``, with 13,273 cycles a CTU at three columns. The records of the races come from the shifts case, whose CTUs use shifts 2 and 5; no case holds a CTU whose records tell shift 0 from 6, the values of the written cases.

Pins
----

The full-size layout placed its pins with the pin placer, which follows the netlist. The first build from the repaired RTL moved them on three edges, and ``make pin-check`` failed:

.. code-block:: text

   FAIL pin order west: pin 0 is ctu_in_data[64], the table has ctu_in_data[29] there
   FAIL pin order east: pin 0 is split_out_data[63], the table has split_out_data[41] there
   FAIL pin order north: pin 5 is rst_n, the table has s_axi_araddr[6] there

Commit ``4c08e6d`` gives every layout release 1.3's pin table, which the derivatives already spread over their outline. On the full-size outline it places each pin at the table's place, and ``make pin-check`` passed with 354 pins. The compact derivative and ``cpc_w256`` rebuilt byte for byte from the changed scripts.

Clock skew of the full-size layout
----------------------------------

With its pins back, the full-size layout gave SIGNOFF PASS for ``signoff/cpc.toml`` (29 checks passed, setup +40.8 ps, hold +10.5 ps at FF, 39.00 mW), but sign-off's clock skew read 33.3 ps at SS against the target of 30.2 ps. Sign-off's ``clk`` arrivals (``timing/func/SS/sta.tsv``) ran from 239.4 ps at ``u_window.ctu_data_q[125]`` to 272.7 ps at a column's ``scaled_high_q``. Release 1.3's layout had met the target by 0.1 ps.

The ECO step that delays early leaves towards a window of 24 ps below the latest register has balanced ``cpc_w256`` since run 31. Run on the full-size layout (commit ``4838006``), it delayed 14 leaves by one buffer and sized the rest:

.. list-table:: Full-size ``clk`` tree (ps)
   :header-rows: 1

   * - Layout
     - Spread, ECO's estimate
     - Clock skew, sign-off
     - Port registers' skew, sign-off
   * - Repaired RTL, no balancing
     - 37.3
     - 33.3
     - 12.1
   * - Early leaves balanced, leaves behind one gate given one size
     - 30.9
     - not run
     - not run
   * - Early leaves balanced
     - 28.5
     - 28.1
     - 11.4

The second step, which gives the leaves behind one clock gate one size, sized 22 gates' leaves up and moved the latest register 5 ps later on the estimate, so it was not kept for this layout. The sign-off figures of the last row come from ``signoff run signoff/cpc.toml --only clocks`` on the balanced layout.

Clock figures
-------------

The balanced full-size layout's views read ``clk`` 5.1 to 5.6 ps later than release 1.3's published insertion delays, late at every corner, and its port registers' offsets differ from release 1.3's record by up to 8.3 ps (``s_axi_rdata[5]``). ``cpc_w256``'s views read ``clk`` 5.6 ps later at FF than release 1.7's figures (152.9 to 177.4 ps against 147.3 to 171.8 ps) while 4.9 ps earlier at SS (late 283.2 ps against 288.1 ps), so no size of the root buffer would bring both corners within 5 ps. Each layout therefore publishes its own figures, as every new layout has: ``runs/clock-insertion-1.9.tsv`` and ``runs/port-offsets-1.9.tsv`` for the full-size layout (commit ``0f4d0b1``), and ``runs/clock-insertion-1.9-w256.tsv`` and ``runs/port-offsets-1.9-w256.tsv`` for ``cpc_w256``, from its final layout below (commit ``d32c021``), all written by ``make publish-clocks`` from the views read-back and sign-off's clocks check. The final ``cpc_w256`` layout reads within 0.5 ps of its first one's insertion delays. The compact derivative read within 5 ps of release 1.4's insertion delays and within its port-offset allowances, and keeps them.

Port registers' skew of ``cpc_w256``
------------------------------------

``cpc_w256``'s first layout passed the clocks check with 24.8 ps of clock skew and 13.0 ps of port registers' skew, over the target of 12.6 ps (release 1.7's layout of the earlier RTL read 11.6 ps). The latest port register is ``u_window.footprint_q[0][404]``, the last flip-flop of a scan chain, whose ``scan_out`` budget in ``func`` makes it a port register. It reaches its clock at 300.1 ps against the mean arrival of 287.1 ps, among the latest registers of the tree (301.5 ps).

.. list-table:: ``cpc_w256``'s ``clk`` tree, sign-off's clocks check (ps)
   :header-rows: 1

   * - Attempt
     - Clock skew
     - Port registers' skew
   * - ECO window 24 ps, tree builder's bound 20 ps (the level's settings)
     - 24.8
     - 13.0
   * - ECO window 20 ps
     - 26.1
     - 13.3
   * - Tree builder's bound 15 ps
     - the same routed DEF byte for byte
     -
   * - Late leaves sized towards 12 ps after the mean (kept)
     - 24.2
     - 11.7

The narrower window delayed the same 94 leaves and sized more, which moved the mean and the late registers together. The tree builder reported the tree balanced within its margin at either bound. Both were undone.

The ECO's own arrivals on the routed database then showed the cause: the mean lay at 308.1 ps on its estimate and the latest register at 323.3 ps, and of the 89 leaves with a register more than 10 ps after the mean, most were early leaves that the balancing had delayed by a BUFx4 to just below the latest. A new ECO step (``pull_late_leaves``, set by ``clock_late_window`` in ``flow/variant_w256.tcl`` alone) gives each leaf whose latest register lies more than 12 ps after the mean the driver size, a buffer or clock gate of the balancing's lists, that brings that register nearest the bound, without any of its registers passing the earliest of all and within the slew limit. It resized 28 drivers, and sign-off's clocks check on the result read 24.2 ps of clock skew and 11.7 ps of port registers' skew, with ``u_window.footprint_q[0][404]`` at 298.8 ps against the mean of 287.1 ps.

Compact derivative
------------------

The first build of the compact derivative was kept: its routed DEF did not change through this run. Its early sign-off passed with the hold goals of 6 ps in its configuration, which an early run does not judge. Its clocks and slack checks read setup +8.6 ps at SS, hold +11.0 ps at FF, 22.7 ps of clock skew and 8.3 ps of port registers' skew.

Own checks
----------

Every own check passed at every level on these layouts except the two clock figures above, before the tables were published: ``make xcheck``, ``scan-sim``, ``scan-capture`` (0 differences in each capture mode) and ``scan-capture-faults`` (each planted fault caught), the placed layout's checks, ``routed-check``, ``slvt-check`` and ``latency-check``. ``cpc_w256``'s tied-data capture fault, which run 28 caught with 5 differences, was caught with 348 (9 in the ``clk`` mode). Checksums of release 1.9's build replace those of releases 1.3, 1.5 and 1.7 (commits ``b17cac8`` and ``4838006``).
