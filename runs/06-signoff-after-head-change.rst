Run 06: rebuild and sign-off after the head-unit change
=======================================================

Run 04's placement-stage worst path ran from the head unit's single weight operand register through one of eight multipliers (-75.1 ps with ideal clocks). Commit ``693aa70`` gives each pair of multipliers its own copy of that register. The bench passed at 3, 4 and 5 columns before the flow ran.

The whole flow and the sign-off ran from a fresh clone of commit ``693aa70`` with an empty build folder: ``make route views picture own-checks THREADS=8``, then ``signoff run signoff/cpc.toml -j 10 --record``, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Global placement (ideal clocks)
     - -3.9
     -
     -
     -
     -
     -
   * - Scan stitching (ideal clocks)
     - -15.6
     -
     -
     -
     -
     -
   * - Detailed placement (ideal clocks)
     - -19.8 (TNS -163.7)
     - +29.4
     -
     - 47,729
     - 7,735
     - 55.4%
   * - Clock tree and repair
     - +2.5
     - +20.7
     - +10.0
     - 51,377
     - 8,090
     - 56.7%
   * - Global route
     - +9.6
     - +25.0
     - +10.1
     - 52,161
     - 8,168
     - 57.0%
   * - Detailed route, extracted
     - +14.6
     - +15.7
     - +7.6
     - 52,161
     - 8,168
     - 57.0%
   * - ECO, extracted
     - +14.6
     - +21.8
     - +9.9
     - 52,237
     - 8,174
     - 57.0%

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - clk WNS at detailed placement, ideal clocks
     - -75.1 ps
     - -19.8 ps
   * - Sign-off setup slack, func, SS
     - +27.0 ps
     - +20.0 ps
   * - Sign-off hold slack, func, FF
     - +9.0 ps
     - +9.6 ps
   * - Placed cells
     - 53,111
     - 52,237
   * - Flip-flops on the scan chains
     - 10,583
     - 10,607

Global routing ended with no overflow, and detailed routing and the ECO with no violations.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1233 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1273 s
           note: survivor 92 (control): rtl/cpc_sequencer.sv:395: the case match for '2'd0: begin' stuck at 1, in the logic of u_sequencer.footprint_valid
   SIGNOFF PASS cpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures. The project's own checks passed in the same build: the four-state reset check, the scan shift simulation (21 chains, 10,607 flip-flops, 2,959 bits checked at the outputs), slice displacement (0.000 um on 1,440 registers in the routed layout), SLVT share (0.39%), starting utilization (54.02%) and the fixed latencies (4 register stages on 432 operand bits, one cycle on 576 accumulator bits).

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +20.0 / +104.6 / +148.7 ps
   * - Hold slack, func, SS / TT / FF
     - +24.8 / +16.6 / +9.6 ps
   * - Setup slack, shift, SS
     - +2.126 ns
   * - Clock latency, skew, port skew, clock slew
     - 247 ps, 24.4 ps, 7.7 ps, 28.8 ps
   * - Placed cells, synthesized cells
     - 52,237, 45,033
   * - Power (estimate), of which macros
     - 48.0 mW, 26.7 mW
   * - Static IR drop (estimate)
     - 0.63% (4.4 mV)
   * - DRC
     - 0 violations (42,433 markers in rules that stock blocks also break; 59 of 294 windows)
   * - Coverage, lines and branches
     - 99.9%, 99.8%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
