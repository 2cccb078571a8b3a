Run 11: buffers kept out of the head region
===========================================

The first release run, a fresh clone of commit ``3f86a80`` with ``make release``, stopped after 345 s at the views read-back, before sign-off. The layout was run 10's. ``make views-check`` found 61 faults, all at the split output, in the slow view:

.. code-block:: text

   liberty slow: split_out_data[30] setup slack is 33.1 ps worse through the model than through the netlist
   liberty slow: split_out_data[30] hold slack is 23.5 ps better through the model than through the netlist
   views check: FAIL, 61 faults, see /work/release/build/cpc/views_check/report.txt

Cause
-----

The timing model of ``split_out_data[30]`` gave its output pin 8.8 fF of capacitance, the wire from the port buffer to the pin. The port buffer stood at (153.5, 114.8) um, west of W1, about 50 um from its pin on the east edge. In run 10's routed layout none of the 336 port buffers and none of the 530 clock buffers lay inside the head region, and only group members (hold, repair and remapped cells that global placement added to the group) did. The legalizer keeps every cell outside a group out of the group's region. A test in OpenROAD on run 10's placement confirmed it: a port buffer moved onto the east edge stopped legalization with DPL-0036 while the group existed, and stayed at the edge once the group or the region was removed.

Writing the timing views without on-chip variation derates was tried first, on the same layout, and was not the cause: the split output kept its 20 to 33 ps lead, and the inputs lost their agreement instead (924 faults).

Fix
---

The detailed placement stage now removes the head unit's group before it adds the port buffers and legalizes (commit ``11d833d``). Global placement has put every head cell inside the region by then, and the region's boxes stay in the database as its record. The floorplan check now fails if a group is left after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10's layout
     - With the group removed
   * - Setup WNS / TNS at detailed placement, ideal clocks (ps)
     - -62.9 / -2,919.2
     - -54.8 / -229.1
   * - Setup WNS after the clock tree / at global route, SS (ps)
     - +22.5 / +15.3
     - +13.4 / +6.8
   * - Global-route wire length, worst gcell
     - 454,287 um, 109%
     - 434,043 um, 109%
   * - Routed wire length
     - 347,484 um
     - 327,842 um
   * - Port buffers / clock buffers inside the head region
     - 0 of 336 / 0 of 530
     - 74 of 336 / 196 of 534
   * - Sign-off setup at SS / hold at FF in ``func``
     - +24.3 / +8.5 ps
     - +11.5 / +11.0 ps
   * - Clock latency, clock skew, port-register skew at SS
     - 245 ps, 18.0 ps, 8.2 ps
     - 238 ps, 20.8 ps, 8.1 ps
   * - Views read-back
     - FAIL, 61 faults
     - PASS
   * - Head unit inside its region
     - 100%
     - 100%

The sign-off figures with the group removed come from ``signoff run --only slack,clocks,sdc,placement`` on the build in the working tree, the others from the flow's own reports. The layout lost 12.8 ps of setup. Its worst path runs from ``split_out_ready``, 580 ps into the cycle by its budget, to ``u_head.split_out_data[56]``, whose clock now arrives 43 ps before the register that the port budgets count from (217 against 260 ps in the flow's report). The head unit's registers are clocked from buffers inside the strip, and the tree now reaches them earlier than the mean. The slack stays positive, and hold at FF gained 2.5 ps.

The release run was started again on ``11d833d`` (run 12).
