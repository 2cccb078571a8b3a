Run 07: floorplan sized from the units' area
============================================

Three floorplans were taken to a routed layout on the same netlist: synthesis at commit ``f9f2514``, which names every cell by its unit, 45,033 cells at three columns. The outline was the fixed 206.172 x 137.430 um in each. All three ran the flow with eight threads from the floorplan on.

- Before: the plan's bands (18 um strips, the array channel taking the spare 57.1 um), flow scripts of ``f9f2514``.
- Revision A: bands from the units' area (head strip 30 um, window channel 22 um, array channel 47.9 um) and a placement region for the head unit made of its strip and the rows north and south of W1, flow scripts of ``8beb3a8``.
- Revision B: as A, with a 24 um head strip and the region's north rows reaching 30 um further west over the array channel, to make the head unit's region squarer (the setting ``head_north_arm`` of ``336a352``).

Cause
-----

The unit report of the before layout shows the head unit, 37% of the cell area, with 18.1% of it inside its 18 um strip. Its cells covered the north half of the core from the window channel to the east edge (``07-placement-before.png``). The strip holds about 1,500 um2 at the placement density, against the 2,785 um2 of the head unit. Its 230 nets to the array's write words and the window unit pulled the rest west.

A first try at revision A placed the region's group, but the scan swap replaces every flip-flop, and the new ones joined no group. The head's 4,250 flip-flops were then spread through the array channel while its logic stayed in the region, and global routing overflowed on 21% of the die. Members now join the group at global placement, after the swap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Revision A
     - Revision B
   * - Setup WNS / TNS at global placement, ideal clocks, SS (ps)
     - +4.9 / 0
     - -20.0 / -43.4
     - -14.8 / -22.6
   * - Setup WNS / TNS at detailed placement, ideal clocks, SS (ps)
     - -9.0 / -19.6
     - -62.9 / -2,919.2
     - -45.4 / -1,146.4
   * - Setup WNS after the clock tree, SS (ps)
     - +17.7
     - +22.5
     - +18.0
   * - Setup WNS at global route, SS (ps)
     - +10.6
     - +15.3
     - +10.3
   * - Overflow after global route, worst gcell
     - 0, 115% at (142.5, 52.4)
     - 0, 109% at (126.5, 26.2)
     - 0, 119% at (172.1, 96.9)
   * - Global-route wire length (um)
     - 424,615
     - 454,287
     - 454,678
   * - Routed setup WNS at SS / hold WNS at FF, flow's extraction (ps)
     - +13.9 / +9.0
     - +19.9 / +9.3
     - +11.8 / +9.5
   * - Routed wire length (um)
     - 319,210
     - 347,484
     - 349,529
   * - Router DRC violations
     - 0
     - 0
     - 0
   * - Power, sign-off's workload (mW, estimate)
     - 47.92
     - 48.43
     - not run

.. list-table:: Each unit's cell area inside its bands, and the box that holds 90% of its cells, after detailed placement
   :header-rows: 1

   * - Unit
     - Bands
     - Before
     - Revision A
     - Revision B
   * - Ingest
     - ingest strip, rows of the CTU memory
     - 95.6%, (4.0, 71.7) to (29.3, 120.8)
     - 95.7%, (4.5, 82.8) to (30.4, 130.5)
     - 95.8%
   * - Window
     - window channel, rows of the activation memories, array channel
     - 88.1%, (30.2, 12.3) to (155.9, 97.3)
     - 97.1%, (43.3, 9.6) to (150.8, 99.8)
     - 97.5%
   * - Sequencer
     - north rows, window channel
     - 87.4%, (74.2, 65.2) to (127.2, 118.7)
     - 85.4%, (92.9, 90.0) to (116.9, 124.1)
     - 78.1%
   * - MAC array
     - array channel, rows of W0
     - 89.1%, (68.8, 9.6) to (162.6, 74.7)
     - 95.9%, (90.0, 10.7) to (150.5, 107.9)
     - 93.7%
   * - Head unit
     - head strip (before), head region (A, B)
     - 18.1%, (56.0, 74.1) to (198.4, 128.9)
     - 100.0%, (161.3, 6.9) to (201.9, 130.0)
     - 100.0%
   * - Registers
     - north rows
     - 100.0%, (115.8, 118.1) to (131.6, 133.8)
     - 100.0%, (102.3, 119.5) to (117.7, 134.1)
     - 99.7%

Reading
-------

Revision A loses at placement. With ideal clocks its worst paths are the split output's port paths, such as ``u_head.split_out_data[48]`` through an unsized inverter to its port buffer (-62.9 ps), which the repair after the clock tree mends, and column 0's accumulate loop (``partial_q[0][17]``, -51.8 ps). The before layout's worst were the column products (``product_q[8][14]``, -9.0 ps). Revision A also costs 7% of global-route wire and 9% of routed wire, and 0.5 mW (1.1%) of estimated power. Its head unit's own nets take 73,643 um of half-perimeter wire at detailed placement against 60,383 um when it spread over the north half, so the region's tall shape costs wire inside the unit.

Revision A wins from the clock tree on: +4.8 ps at the tree, +4.7 ps at global route and +6.0 ps of routed setup, with the worst gcell at 109%. Every unit then lies at least 85% inside its bands, and the head unit wholly in its region, so the layout can be read against the band table. Revision B made the region squarer but did not shorten the head unit's wire (73,426 um), and lost 8.1 ps of routed setup against A.

Revision A was carried through routing and sign-off. The placement picture of the final layout is ``placement.png``, that of the before layout ``07-placement-before.png``.

Not checked here: the before layout and revision B had no sign-off run, and their setup and hold are the flow's own figures on its extraction. Revisions A and B kept the head unit's group through every stage, and the legalizer then kept all port and clock buffers out of the head region. Run 11 found that and removed the group after global placement, which also takes back most of the wire that revision A cost.
