Run 18: first layout at 800 ps
==============================

The first run of release 1.3 builds release 1.2's function, with CTRL.HALT_ON_ERROR and revision 0x02 in the RTL, with the 1.25 GHz grade's constraints from synthesis to routing (specification, Speed grades). Nothing else changed: the floorplan, bands, spare modules, clock settings and repair margins are release 1.2's. It was built from an empty layout folder with ``make route THREADS=8`` from the sources of commits ``701973e`` and ``2b20071``, and judged with ``signoff run --only slack,clocks,electrical,power`` at both grades, each into its own folder.

Synthesis at 800 ps mapped more of the logic to SLVT and gave a slightly larger netlist than at 889 ps:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.2, 889 ps
     - This run, 800 ps
   * - Cells (macros aside)
     - 34,513
     - 35,333
   * - SLVT cells
     - 2,574 (7.5%)
     - 2,907 (8.2%)
   * - Cell area
     - 5,747.6 um2
     - 5,816.6 um2

Layout repairs only with LVT and RVT cells, so most of the SLVT cells went back to LVT in repair: the routed layout has 600 SLVT cells (1.2%).

Paths by kind
-------------

``make stage-paths`` sorts the worst setup path of every endpoint of a saved stage by kind. At detailed placement, with ideal clocks and wires estimated from placement, the flow read -19.6 ps (16 endpoints failing). The head unit's product registers, the multiplier and adder tree and the scan outputs from the head unit's logit sums were short, and every other kind had room. The tree stage read +1.9 ps, global routing -10.6 ps (8 endpoints), detailed routing -0.2 ps and the final repair on extracted wires +5.4 ps, each in the flow's own timing at SS.

.. list-table:: Worst setup slack at SS by kind of path (ps)
   :header-rows: 1

   * - Kind
     - Release 1.2, sign-off at 889 ps
     - This run, placed, ideal clocks, 800 ps
     - This run, sign-off at 800 ps
     - This run, sign-off at 889 ps
   * - East input ``split_out_ready`` into the head unit
     - +13.1
     - +47.0
     - +11.5
     - +40.6
   * - Multiplier and adder tree
     - +24.0
     - -8.3
     - +27.5
     - +116.5
   * - Accumulate loop (into ``sum_q``)
     - +17.4
     - +18.7
     - +27.6
     - +116.6
   * - Column requantizer and write queue
     - +20.7
     - +3.7
     - +24.3
     - +113.3
   * - Head unit (logit sums, products)
     - +18.7
     - -19.6
     - +28.5
     - +117.5
   * - Ingest (``rst_n`` into ``ctu_in_ready``)
     - +50.6
     - +40.6
     - +17.2
     - +61.7
   * - Operand register (read address to operand, fourth stage)
     - +127.9
     - +85.2
     - +125.1
     - +214.1
   * - Sequencer
     - +71.9
     - +42.6
     - +70.7
     - +159.7
   * - Scan outputs and other
     - +164.7
     - -17.6
     - +54.8
     - +103.8
   * - Clock gate enables
     - +163.4
     -
     - +139.9
     - +228.9

The placed figures have ideal clocks and estimated wires, so they read differently from sign-off, which times the built tree on extracted wires. Every kind closed in the flow's repair, and no kind called for an RTL change: the accumulate loop and the read-to-operand path kept their cycles and closed by cell choice. The HALT_ON_ERROR term into ``ctu_in_ready`` read +345.9 ps at SS on the flow's extracted wires, because synthesis, which optimises across unit borders, put its gate (``u_ingest._3199_``) in the ingest unit beside the ready register.

The placement picture showed the units in their release 1.2 bands and the spare modules on their grid. Global routing left 1 track of overflow on one gcell edge after rerouting (1,401 tracks on 718 edges after the first routes), and detailed routing ended with 0 violations.

Sign-off at both grades
-----------------------

.. code-block:: text

   cpc:      PASS electrical, slack, power; figures: power_mw=38.924 period_ns=0.889 setup_slack_ns=0.04055 hold_slack_ns=0.009949
   cpc_1g25: PASS electrical, slack, power; figures: power_mw=43.171 period_ns=0.8 setup_slack_ns=0.01155 hold_slack_ns=0.009949

At 1.25 GHz the worst setup path runs from ``split_out_ready`` into the head unit's output registers (+11.5 ps). Hold is +30.0, +16.9 and +9.9 ps at SS, TT and FF, the same at both grades. The clock skew is 30.1 ps and the port registers' skew 11.0 ps, within release 1.3's targets of 30.2 and 12.6 ps. The clock slew is 29.8 ps.

Power at both clocks
--------------------

The workload drew 38.92 mW at 1.125 GHz and 43.17 mW at 1.25 GHz at TT (estimates: the SRAMs' power is their models' and the limits' stated figures), against goals of 40.0 and 44.5 mW. The energy of the workload is 2,917 nJ at 1.125 GHz and 2,911 nJ at 1.25 GHz. ``flow/power_report.py`` split the 1.125 GHz figure by unit against release 1.2's sign-off (the macros' stated power, which is not in the tables below, makes up the rest):

.. list-table:: Power by unit at 1.125 GHz, TT, without the macros' stated power (mW)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - This run
   * - Ingest
     - 1.03
     - 1.03
   * - Window
     - 2.48
     - 2.44
   * - Sequencer
     - 0.31
     - 0.31
   * - Array
     - 6.30
     - 6.41
   * - Head
     - 1.34
     - 1.30
   * - Register unit
     - 0.10
     - 0.10
   * - Top level (clock tree buffers 4.28 and 4.10)
     - 5.45
     - 5.33
   * - All
     - 17.01
     - 16.92

The array's logic rose by 0.08 mW and its clock gates by 0.03 mW with the faster mapping, and the clock tree fell by 0.18 mW. No register stage was added, so nothing of the 1 mW that the power goals leave was spent.

Not run
-------

This run was not taken through the views, the DRC draws or a whole sign-off. The equivalence, bench and function checks ran on the same RTL in the record run of release 1.3 (run 20).

The 1.125 GHz constraints of this run set the AXI4-Lite budget to half of ``cfg_clk``, 889 ps, 1 ps under the locked limit of 890 ps. Sign-off's ``sdc`` check, which would have failed it, was not part of this run. Commit ``9eb020d`` writes out 890 ps for that grade, which leaves the layout built at the 1.25 GHz grade unchanged, and the 1.125 GHz sign-off of run 20 read the same slack and power as this run.
