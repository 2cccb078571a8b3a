Run 03: first routed layout
===========================

The back end (clock trees, repair, routing, ECO, GDS and views) first ran at three columns on the RTL of commit ``542fd37`` with the flow scripts that were committed in ``eb503d8``. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on its final DEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Detailed placement (ideal clocks)
     - -27.6
     - +29.2
     -
     - 47,661
     - 7,741
     - 55.4%
   * - Clock tree and repair
     - +20.6
     - +22.0
     - +10.0
     - 51,086
     - 8,083
     - 56.6%
   * - Global route
     - +15.7
     - +25.9
     - +10.1
     - 51,933
     - 8,159
     - 56.9%
   * - Detailed route, extracted
     - +18.0
     - +22.5
     - +6.2
     - 51,933
     - 8,159
     - 56.9%
   * - ECO, extracted
     - +18.0
     - +22.5
     - +9.3
     - 51,988
     - 8,163
     - 56.9%

Three trials decided the flow.

SRAM clock pins on the register tree
  With the macros' clock pins taken off the tree, as is often done, each macro hung on its bare ICGx1 gate, which took 153 ps with a 319 ps slew at the pin. The macros were then clocked at 397 ps against registers at 194 to 233 ps, hold into the macros missed by 144 ps, and repair needed 6,765 hold buffers. Each macro already sits behind its own gate, so with the pins left connected the tree builder buffers that gate and balances the macros with the registers. The pins stay on the tree.

Macro spacing
  The first detailed route left six M4 spacing violations where macros touched: one macro's obstruction against the other's, and a pin at A0's bottom edge against A1's top. Macros that stand back to back or stacked are now 0.096 um apart, which removed them.

ECO hold margin
  With a 10 ps hold margin the ECO added 1,234 buffers to mend four endpoints short by less than 1 ps. A 3 ps margin mends them with a few dozen.

Global routing ended with no overflow, and detailed routing and the ECO with no violations. The clock tree of ``clk`` had 218 to 253 ps of latency and 35 ps of skew, and ``cfg_clk`` 191 ps. The clock-tree stage inserted 2,194 hold buffers, mostly on scan inputs and macro inputs. Sign-off measured +26.5 ps setup at SS, +9.6 ps hold at FF, 20.7 ps of skew, 8.0 ps of skew at the port registers and 25.7 ps of clock slew. DRC, IR drop and power were not run on this layout.
