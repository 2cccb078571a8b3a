Run 19: HALT_ON_ERROR term in the ingest unit
=============================================

Release 1.2's change formed the stream enable, ENABLE and not (HALT_ON_ERROR and the frame-error flag), in spare gates, and the register unit's RTL patch put the term in ``cpc_regs``. The path from the CTRL register under the north edge to the ``ctu_in_ready`` register in the ingest strip then read +35.0 ps at SS at 889 ps, about -54 ps at 800 ps. The plan's review asks for the term to be formed in the ingest unit beside the ready register, with no register on it, because a register would move every edge of the halt (design review, Plan review of release 1.3).

Commit ``7265b66`` moves the gate into ``cpc_ingest``: the register unit sends HALT_ON_ERROR out as a register output, and the ingest unit forms the stream enable from it, ENABLE and its own frame-error flag. The edges at the ports are unchanged, and the locked ``halt`` and ``halt_resets`` runs pass at both grades (``signoff run --only lock,design,bench``). The planted fault ``halt_ignored`` now patches the ingest unit, and it fails both runs:

.. code-block:: text

   fail run/test=halt,seed=10: BENCH FAIL beats 3 and 4 of workload CTU 2 accepted in consecutive cycles while the stream was halted
   fail run/test=halt_resets,seed=11: BENCH FAIL beat 0 of workload CTU 1 accepted while HALT_ON_ERROR and FRAME_ERROR were set, 7 clk cycles after the beat that decided the drop

Synthesis optimises across unit borders, and in run 18 it had already put the gate in the ingest unit (``u_ingest._3199_``, an OA21 beside the ready register). The layout built from ``7265b66`` with ``make route THREADS=8`` reported the same figures as run 18 after detailed placement and after the final repair on extracted wires, apart from run times. Its routed DEF is byte for byte the one that the record run of release 1.3 rebuilt (run 20).

.. list-table:: Path from ``u_regs.halt_on_error`` to ``u_ingest.ctu_in_ready``, setup at SS (ps)
   :header-rows: 1

   * - Layout
     - Clock
     - Slack
   * - Release 1.2's change, spare gates by the ingest strip
     - 889
     - +35.0
   * - Run 18, term in ``cpc_regs``
     - 800
     - +345.9
   * - This run, term in ``cpc_ingest``
     - 800
     - +345.9

The two 800 ps figures are the flow's own timing on its extracted wires (``flow/paths.tcl`` on the final stage), not sign-off's. The path leaves the ``cfg_clk`` register at 253.8 ps, passes the OA21 in the ingest unit, a repair buffer, two hold buffers and the AO32 of the ready logic, and arrives at 630.9 ps against 976.9 ps required.
