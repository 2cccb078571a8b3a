Run 05: whole sign-off after the address-bit entry
==================================================

The sign-off command ran again, whole, on run 04's layout (flow of commit ``eb503d8``, RTL of ``542fd37``) with the configuration of commit ``7f18bb5``. That configuration lists the ignored AXI address bits 1:0 under ``[[allow]]`` and keeps one list of open items, ``signoff/pending``, which is empty. The first attempt stopped at once with ``SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one``, which the removal of ``tb/pending`` mended.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 1205 s
           note: not a full proof: 1018 of 32565 compare points rest on 20000 random cycles (u_head.fifo_entry[0][33], ...)
   PASS  gatesim      20 of 20 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1477 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 24.9 minutes at ``-j 8``. Its figures lie within 2% of ``runs/signoff.csv``, which run 04 wrote, so the main figures of run 04 stand for this run too.

What the command left unproved or estimated, by its own notes: 1,018 of 32,565 compare points of the RTL check (bits of the head unit's output FIFO) rest on 20,000 random cycles rather than a proof; the DRC deck ran on 59 of the die's 294 windows; scan mode was compared only with ``scan_en`` at 0, and the chains are covered by the project's scan shift simulation instead; power and IR drop rest on the macros' typical views and the specification's per-macro power, so they are estimates.

The project's own checks passed on the same layout: the four-state reset check, the scan shift simulation of all 21 chains, slice displacement (0.000 um on 1,440 registers), SLVT share (0.54%), starting utilization (53.99%) and the fixed latencies (4 register stages, one-cycle accumulators).
