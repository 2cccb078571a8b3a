Run 28: first placed derivative with one weight memory
======================================================

The first runs of release 1.6 build the level ``cpc_w256``: release 1.5's function with both weight memories in one fakeram7_256x256, in the compact derivative's outline (specification, Derivative with one weight memory). The level was synthesized and placed with ``make LEVEL=cpc_w256 THREADS=8 place`` and routed with ``make LEVEL=cpc_w256 THREADS=8 route``, from the RTL of commit ``163ae76`` and the flow of commit ``883f97b``. It was judged at detailed placement with ``make LEVEL=cpc_w256 check stage-paths broadcast-paths congestion placement-picture`` and compared with the compact derivative's release 1.5 build, judged the same way. Two placements came before this one, and each decided something (below).

Netlist
-------

Synthesis at 889 ps gave 35,145 cells, 10,576 flip-flops, 334 clock gates and 5,811.0 um2, with 2,573 SLVT cells (7.3%). The compact derivative has 34,707 cells, 10,608 flip-flops, 346 clock gates and 5,753.6 um2 (run 21). By synthesis's register table, the 32 fewer flip-flops are the sequencer's two 8-bit tap-address counters, the second memory's address, request and write registers in its wrapper and in the sequencer (19), and one read tag (2), against five new half tags. R2 is one 256-bit register, and R3 keeps its 216 bits.

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpc_w256``, this run
     - ``cpc_compact``, release 1.5
   * - Die and core
     - 200.880 x 133.920 um, core 196.560 x 129.600 um
     - the same
   * - Macros
     - 6, 7,006.4 um2
     - 7, 7,022.4 um2
   * - Utilization at the floorplan (cells as scan twins, and macros)
     - 53.34%
     - 53.19%
   * - Starting utilization with spares (``make utilization-check``)
     - 54.19%
     - 53.98%
   * - Spare modules (``make spare-check``)
     - 124, 3.06% of the cell area, farthest register 10.9 um
     - 116, 2.90%, 12.2 um

The starting utilization lies within 53 to 55%, so the level keeps the compact derivative's outline and pin places. ``make pin-check`` passed against the compact derivative's pin table (354 pins in order).

Bands and unit density
----------------------

The floorplan printed a window channel of 22.21 um, an array channel of 44.94 um and a head strip of 28.51 um. The head strip comes from the head unit's 2,287.0 um2 of scan-inserted cells at the placement density of 0.62 over the core's height. The compact derivative's array channel is 42.25 um and its head strip 31.02 um, with the rows north and south of W1 added to the head region.

.. list-table:: Units after detailed placement (``make unit-check``), and the density of each band (standard-cell area centred in the band over its row area)
   :header-rows: 1

   * - Unit or band
     - Area (um2), ``cpc_w256``
     - Inside its bands
     - Band density, ``cpc_w256``
     - Band density, ``cpc_compact``
   * - Ingest: ingest strip
     - 534.4
     - 95.4%
     - 27.4%
     - 27.3%
   * - Window: window channel
     - 906.9
     - 93.5%
     - 32.8%
     - 32.5%
   * - Array: array channel
     - 2,522.7
     - 90.1%
     - 45.6% of 5,730 um2
     - 50.4% of 5,287 um2
   * - Array: rows north and south of the weight memory
     -
     -
     - 28.3% of 1,436 um2
     - 39.8% of 722 um2 (W0)
   * - Head: head region
     - 2,287.9
     - 100.0%
     - 64.7% of 3,695 um2
     - 51.7% of 4,694 um2
   * - Sequencer and registers: north rows
     - 166.9 and 121.9
     - 100.0%
     - 27.1%
     - 25.7%

The array channel is wider and less dense than the compact derivative's. The head region is now sized to the head unit alone, so it is the densest band at 64.7%, with every head cell inside it.

Slices
------

The slice plan derived the offset from the registers at the weight memory's pin edge (``flow/slice_plan.py``):

.. code-block:: text

   slice plan: 728 registers and 328 data-input cells, 304.8 um2, need 13.39 um of rows over 36.72 um at density 0.62, slice offset 14.472 um
   slice plan: 1440 of 1440 registers in 3 columns, lanes [(0, 6), (6, 5), (11, 5)], pitch 1.674 um, groups at [14.472, 23.168, 31.864] um from the pin edge

The 728 registers are R2 (256), R3 (216) and the write-data register (256), and the 328 cells drive their data inputs. The compact derivative's groups stand at 6.0, 14.696 and 23.392 um. The last group ends 38.6 um from the macro's edge, 6.4 um short of the head strip. ``make slice-check`` and ``make routed-check`` read the largest displacement as 0.000 um across and 0.0 rows, after detailed placement and in the routed DEF.

Congestion at the weight memory's pin edge
------------------------------------------

``make congestion`` routes the stage globally in the viewer and reads its routing heat map, each gcell's use of its tracks. The pin edge is the strip from the macro's edge to the first slice group, along the macro's height.

.. list-table:: Routing heat map after the clock tree (``make congestion CONGESTION_STAGE=10_clock_tree``)
   :header-rows: 1

   * - Area
     - ``cpc_w256``: mean, 95th percentile, largest
     - ``cpc_compact``: mean, 95th percentile, largest
   * - Weight memory's pin edge
     - 56.3%, 86.5%, 97.1% (14.5 um strip)
     - 53.7%, 72.2%, 88.9% (6.0 um strip at W0)
   * - Array channel
     - 39.3%, 80.6%, 97.1%
     - 40.0%, 69.4%, 100.0%
   * - Head region
     - 33.1%, 54.1%, 78.8%
     - 31.3%, 51.4%, 80.6%
   * - Core
     - 44.9%, 86.1%, 100.0%
     - 44.8%, 85.7%, 100.0%

No gcell is over 100% in either layout. The pin edge carries more demand than W0's did, because all 512 data pins and R2's fan-out to three columns meet there. The global router's first routes were short of 2,937 tracks on 1,979 gcell edges, against 1,066 on 834 for the compact derivative, and it cleared all of them. Detailed routing ended with 0 violations, and the antenna check found none.

Paths by kind
-------------

.. list-table:: Worst setup slack at SS by kind after detailed placement, clocks ideal (``make stage-paths``)
   :header-rows: 1

   * - Kind
     - ``cpc_w256`` (ps)
     - ``cpc_compact`` (ps)
   * - Operand register (select and window to R4)
     - +85.3
     - +81.7
   * - Multiplier and adder tree
     - +4.4
     - -7.8
   * - Accumulate loop
     - -6.1
     - +8.6
   * - Column requantizer and write queue
     - +20.5
     - +14.4
   * - Head unit
     - -2.4
     - -13.3
   * - Window unit
     - +219.1
     - +138.4
   * - Sequencer (window word through the row map to the address register)
     - +60.7
     - +79.8
   * - SRAM inputs
     - +594.6
     - +611.0
   * - East output
     - +69.1
     - +73.5
   * - West input
     - +187.6
     - +164.0

The window broadcast from R3 to the operand registers crosses A2, A3 and the weight memory. ``make broadcast-paths`` reports its worst paths:

.. list-table:: Window broadcast, worst setup slack at SS (ps)
   :header-rows: 1

   * - Path
     - ``cpc_w256``, placed
     - ``cpc_w256``, routed
     - ``cpc_compact``, placed
     - ``cpc_compact``, routed
   * - Footprint store to operand register
     - +346.7
     - +348.0
     - +347.2
     - +320.3
   * - Next-weight register to operand register
     - +613.8
     - +575.8
     - +616.4
     - +583.1

The longer crossing costs nothing that the reports show: the routed footprint paths have 27.7 ps more slack than the compact derivative's. The row map on the window address path, from the window word register to the weight memory's address register, has +60.7 ps at placement.

Through routing
---------------

.. list-table:: Worst slack by stage (ps), ``cpc_w256`` against ``cpc_compact`` of release 1.5
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
   * - Detailed placement (ideal clocks)
     - -6.1 (compact -13.3)
     - 
     - 39,501 (38,663)
   * - Clock tree, repaired
     - +4.8 (+32.1)
     - +10.0 (+9.9)
     - 47,451 (47,273)
   * - Global route
     - +11.8 (+18.2)
     - +10.0 (+10.0)
     - 48,832 (48,461)
   * - ECO on extracted wires
     - +15.2 (+20.1)
     - +10.4 (+10.6)
     - 50,052 (49,653)

The head unit's own nets (``make head-wire``) take 26,631 um of routed wire and 25,152 um of half-perimeter on 7,859 nets, 8.1% of the 327,035 um of signal and clock wire. Release 1.4's compact derivative had 29,442 um and 27,965 um on 8,154 nets (run 23), and release 1.3's full-size layout 29,145 um and 27,508 um on 8,500 nets (run 20's DEF, read in run 21), so the strip of the whole height shortens the head's wire by 9.5%.

Earlier placements
------------------

The first placement ran from a draft of the RTL with the spare grid of the compact derivative. The spare check read the farthest register 13.8 um from a spare module, over the compact derivative's 12.2 um: the registers were R2 and the write-data register beside the weight memory's east edge (x = 127.1 um), because the memory covers the grid column at 125.28 um that stood beside W0's pins. The settings now start the grid 7.83 um from the core's edge instead of 6.48 um, with the same pitch and module, and the farthest register came to 11.0 um (124 modules, 3.08%).

The second run, from the RTL as committed, placed and routed the level with the results above. The record run repeated it after the spare grid was moved and gave the same stage reports and cell counts from the clock tree on. Its routed DEF's SHA-256 begins ``f2f087ad8176ffef``.

Own checks
----------

``make -k LEVEL=cpc_w256 check own-checks weight-map-check head-wire`` passed: the floorplan, pin, slice, unit, spare and utilization checks, the four-state reset check, scan shift through 21 chains of 10,700 flip-flops, scan capture of 24 patterns in three clock modes with 0 differences and 0 unknowns, both planted capture faults (5 and 480 differences), the routed slice check, SLVT 0.85%, four read stages and a one-cycle accumulate loop, and the row map of all 512 words. ``make LEVEL=cpc_w256 early`` passed (lock, placement, exceptions, constrained and sdc). The tied-data capture fault is caught with 5 differences only, against 385 on the compact derivative. In this layout's chain order ``u_window.ctu_read_q[1]``, the source of the faulted ``ctu_read_q[2]``, follows the CTU memory's request register, and the patterns load it with 0 in every pattern so that the memory is read, so the fault shows only in the capture with both clocks.

.. image:: placement-w256.png
   :width: 600

.. image:: layout-w256.png
   :width: 600
