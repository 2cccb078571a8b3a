Run 01: first synthesis and the column count
============================================

The first full synthesis was run at each allowed column count on the RTL of commit ``a0baa46``, with the ingest and register units as they stood just before commit ``b3a7c07``. Synthesis used the slow-corner libraries with registers kept, and placement ran the committed flow of ``828a7d4`` through detailed placement with ideal clocks. Placed counts leave out tap cells and come before the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - MAC_COLUMNS
     - Synthesized cells
     - Flip-flops
     - Cell area (um2, macros excluded)
     - Placed cells
     - clk WNS after detailed placement (ps)
   * - 3
     - 44,925
     - 10,580
     - 6,704
     - 47,162
     - -1.0
   * - 4
     - 50,181
     - 11,454
     - 7,460
     - 52,570
     - -9.6
   * - 5
     - 55,353
     - 12,332
     - 8,225
     - 58,284
     - -7.6

At detailed placement 3 and 4 columns lie about equally far from 50,000 placed cells (2,838 below and 2,570 above). Taps, the clock trees and hold repair on the SRAM inputs add cells to both, so 3 columns ends nearest 50,000 in the finished layout, and it was chosen. It costs throughput, which stays well inside the limits: the testbench's workload run measured 13,273 cycles a CTU at 3 columns against 8,969 at 4 and 8,921 at 5, where the limit is 108,000 / N (36,000 at 3 columns) and 4K60 allows 36,760.

The scan chain count followed from the flip-flops at 3 columns: 10,580 at about 500 a chain gives 21 chains.

Note that the head unit alone took about 16,800 cells, because each of its 4,226 register bits costs a flip-flop, an inverter on the flop's inverted output and an enable multiplexer. This was not changed for the trial netlist.
