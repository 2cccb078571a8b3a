Run 02: first placement on the designed floorplan
=================================================

The first pass of the placement flow ran at four columns on the RTL of the working tree just before commit ``a0baa46``, with the flow scripts as committed in ``828a7d4``. Clocks were ideal and the slow corner was loaded.

The floorplan script derived the outline from the synthesized area: 8,390.9 um2 of cells, each flip-flop counted as its scan twin, plus 7,022.4 um2 of macros, over 0.54. That gave a core of 207.9 x 137.2 um (54.05%), wider than the 185 um first expected because the synthesized area was above the early estimate. The array channel took the spare width (63.3 um). The narrowest row segment beside a macro was 16.9 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk WNS (ps)
     - clk TNS (ps)
     - Failing endpoints
     - cfg_clk WNS (ps)
   * - Global placement
     - +2.4
     - 0
     - 0
     - +644.5
   * - Scan stitching
     - -15.5
     - -26.7
     - 4
     - +224.9
   * - Detailed placement
     - -42.2
     - -273.3
     - 22
     - +225.1

The worst paths ran from column operand registers to product registers and from products into the adder tree. About 27 ps was lost in legalization, where cells moved up to 17.6 um. Global routing showed 12.6% of tracks in use, no overflow and a worst gcell of 115% in the array channel.

All 1,920 slotted registers sat on their slots (0.000 um). The slice check failed as intended on a copy with one register moved by 1.35 um, and the floorplan and scan check failed on a copy with W0 turned, a cell inside a keep-out and one chain broken.

Two findings changed the flow. The functional constraints hold ``scan_en`` at 0, so repair did not buffer it: the stitching stage now lifts that case analysis for repair and restores it afterwards, and ``scan_en`` reaches every scan pin through a buffer tree. M6 and M8 both run east to west, so the grid needed M7 straps to join them, which the specification now states. The head unit's 4,300 flip-flops spilled out of the 18 um head strip around W1, which is left for a later floorplan revision.
