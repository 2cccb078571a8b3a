Run 04: first whole sign-off
============================

The flow was rebuilt from a clean build folder on commit ``eb503d8`` (RTL as of ``542fd37``) with ``make route views picture own-checks THREADS=8``, in about five minutes, and ``signoff run signoff/cpc.toml -j 10 --record`` then ran every check on it in 20.5 minutes. The figures are in ``runs/signoff.csv``.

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
     - -75.1 (TNS -938.0)
     - +28.7
     -
     - 47,530
     - 7,727
     - 55.3%
   * - Clock tree and repair
     - +15.2
     - +25.2
     - +9.9
     - 52,006
     - 8,159
     - 56.9%
   * - Global route
     - +14.2
     - +27.2
     - +10.0
     - 52,945
     - 8,246
     - 57.3%
   * - Detailed route, extracted
     - +16.0
     - +21.9
     - +8.8
     - 52,945
     - 8,246
     - 57.3%
   * - ECO, extracted
     - +16.0
     - +24.2
     - +9.2
     - 53,111
     - 8,259
     - 57.3%

Global routing ended with no overflow (first routes 258 tracks over, then 0 after rerouting; worst gcell 113%) and 11.8% of tracks in use. Detailed routing and the ECO left no violations.

The sign-off command passed every check except one:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 65 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   PASS  slack        36 of 36 items passed, 247 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 1217 s
           note: survivor 92 (control): rtl/cpc_sequencer.sv:395: the case match for '2'd0: begin' stuck at 1, in the logic of u_sequencer.footprint_valid
   SIGNOFF FAIL cpc (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record

The interface manual says that bits 1:0 of the AXI addresses are ignored, so synthesis leaves them unread. They are now listed under ``[[allow]]`` with that reason, and ``--only structure`` passed on the same layout (7 of 7 items). The whole command has not been run again since.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +27.0 / +116.0 / +154.1 ps
   * - Hold slack, func, SS / TT / FF
     - +25.3 / +16.0 / +9.0 ps
   * - Setup slack, shift, SS
     - +2.127 ns
   * - Clock latency, skew, port skew, clock slew
     - 226 ps, 24.9 ps, 12.5 ps, 26.6 ps
   * - Placed cells, synthesized cells
     - 53,111, 44,915
   * - Die, core
     - 206.172 x 137.430 um, 201.852 x 133.110 um
   * - Power (estimate), of which macros
     - 47.9 mW, 26.7 mW
   * - Static IR drop (estimate)
     - 0.54% (3.8 mV), fed at the block's M9 pins
   * - DRC
     - 0 violations (42,452 markers in 12 rules that stock blocks also break; 59 of 294 windows checked)
   * - Coverage, lines and branches
     - 99.9%, 99.8%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20

The power and IR figures rest on the fakeram macros' typical-only views and on the 4 mW and 2.5 mW per macro that the specification gives, so they are estimates. Setup and hold on paths that touch the macros are estimates for the same reason.

The surviving mutant moves L4's two footprint reads from slot cycles 0 and 1 to cycles 1 and 2. A comparison of every port in every cycle of all ten bench runs, with and without it, showed no difference: the later reads still reach the store before the slot that uses them.

The placement-stage figure (-75.1 ps with ideal clocks) is worse than in runs 02 and 03 (-42.2 and -27.6 ps) on nearly the same RTL. A timing report read on the placed database afterwards shows the worst path in the head unit, from a weight operand register through one of the eight multipliers to a product register:

.. code-block:: text

   Startpoint: u_head.weight_operand[7]$_DFFE_PP_
   Endpoint: u_head.product[5][15]$_DFF_P_
        14  118.8  233.4 v rebuffer852/Y (INVx2_ASAP7_75t_L)
                   910.1   data arrival time
                   835.0   data required time
                   -75.1   slack (VIOLATED)

The weight operand drives all eight multipliers, and its buffering before repair costs about 120 ps. The path closes once the tree is built and repair runs, and the routed design has +16.0 ps at SS. The placement figure still misses the trial netlist's aim of -45 ps. Splitting the weight operand register into one copy for each pair of multipliers would cut that fan-out, and is left for a later RTL revision because the routed design meets timing.
