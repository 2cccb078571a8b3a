Runs
====

One row for each run that decided something. Setup and hold are the worst slack in ps at SS (setup) and at FF (hold), with ideal clocks up to detailed placement. Overflow is global-route overflow after rerouting, and DRC counts the router's violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Columns
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01, first synthesis at 3, 4, 5 columns (``01-column-count.rst``)
     - ``a0baa46``
     - 3, 4, 5
     - detailed placement
     - -1.0, -9.6, -7.6
     -
     -
     -
     -
     - 6,704, 7,460, 8,225
   * - 02, first placement (``02-first-placement.rst``)
     - before ``a0baa46``
     - 4
     - detailed placement
     - -42.2
     - -273.3
     -
     - 0
     -
     - 8,533
   * - 03, first routed layout (``03-first-route.rst``)
     - ``542fd37``
     - 3
     - ECO, GDS, views
     - +18.0
     - 0
     - +9.3
     - 0
     - 0
     - 8,163
   * - 04, first whole sign-off (``04-first-signoff.rst``)
     - ``eb503d8``
     - 3
     - ECO, GDS, views, sign-off
     - +27.0
     - 0
     - +9.0
     - 0
     - 0
     - 8,259
   * - 05, whole sign-off, SIGNOFF PASS (``05-signoff-pass.rst``)
     - ``7f18bb5`` on run 04's layout
     - 3
     - sign-off
     - +27.0
     - 0
     - +9.0
     - 0
     - 0
     - 8,259
   * - 06, rebuild after the head-unit change, SIGNOFF PASS (``06-signoff-after-head-change.rst``)
     - ``693aa70``
     - 3
     - ECO, GDS, views, sign-off
     - +20.0
     - 0
     - +9.6
     - 0
     - 0
     - 8,174
   * - 07, floorplan before the revision, same netlist (``07-floorplan-revision.rst``)
     - ``f9f2514``
     - 3
     - ECO, GDS, power
     - -9.0 placed, +13.9 routed
     - -19.6 placed, 0 routed
     - +9.0
     - 0
     - 0
     - 8,196
   * - 07, revision A: bands from unit area, head region, carried on (``07-floorplan-revision.rst``)
     - ``8beb3a8``
     - 3
     - ECO, GDS, power
     - -62.9 placed, +19.9 routed
     - -2,919.2 placed, 0 routed
     - +9.3
     - 0
     - 0
     - 8,201
   * - 07, revision B: squarer head region (``07-floorplan-revision.rst``)
     - ``336a352``
     - 3
     - ECO, GDS
     - -45.4 placed, +11.8 routed
     - -1,146.4 placed, 0 routed
     - +9.5
     - 0
     - 0
     - 8,329
   * - 08, further mutant draws, RTL only (``08-further-draws.rst``)
     - ``1bef0b5``
     - 3
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - 09, hand-off views of run 06's layout read back (``09-views.rst``)
     - ``7bf9c14``
     - 3
     - views
     -
     -
     -
     -
     -
     -
   * - 10, sign-off on the final floorplan, SIGNOFF PASS (``10-final-floorplan-signoff.rst``)
     - ``336a352``
     - 3
     - ECO, GDS, sign-off
     - +24.3
     - 0
     - +8.5
     - 0
     - 0
     - 8,246
   * - 11, head group removed before legalization (``11-head-region-buffers.rst``)
     - ``11d833d``
     - 3
     - ECO, GDS, views, sign-off slack and clocks
     - -54.8 placed, +11.5 routed
     - -229.1 placed, 0 routed
     - +11.0
     - 0
     - 0
     - 8,254
   * - 12, release 1.0, SIGNOFF PASS under the release bars (``12-release-1.0.rst``)
     - ``0d7d0a3``
     - 3
     - ECO, GDS, views, sign-off
     - +11.5
     - 0
     - +11.0
     - 0
     - 0
     - 8,254
   * - 13, input hold without a driving cell, ECO on run 12's routed layout (``13-input-hold.rst``)
     - ``08a4c58`` on run 12's routed layout
     - 3
     - ECO, GDS, views, sign-off slack, electrical and clocks
     - +11.6
     - 0
     - +11.0
     -
     - 0
     - 8,255
   * - 14, register clock gating, trial layouts (``14-clock-gating.rst``)
     - ``0108ec7`` with each trial's changes
     - 3
     - ECO, sign-off power and timing
     - +7.8 to +27.8
     - 0
     - +10.0 to +10.7
     - 0
     - 0
     - 7,415 to 7,812
   * - 15, release 1.1 (``15-release-1.1.rst``)
     - ``d6f613b``
     - 3
     - ECO, GDS, views, sign-off
     - +21.0
     - 0
     - +10.5
     - 0
     - 0
     - 7,653
   * - 16, base of release 1.2, spare cells (``16-base-spares.rst``)
     - ``c761950``
     - 3
     - ECO, GDS, views, sign-off
     - +13.1
     - 0
     - +10.8
     - 0
     - 0
     - 7,942
   * - 17, release 1.2, metal-only change (``17-release-1.2.rst``)
     - ``c761950``
     - 3
     - change, GDS, views, sign-off
     - +13.1
     - 0
     - +10.8
     - 0
     - 0
     - 7,942
   * - 17, release run on a fresh clone (``17-release-1.2.rst``)
     - ``408dc9d``
     - 3
     - base and change, GDS, views, sign-off under the release bars
     - +13.1
     - 0
     - +10.8
     - 0
     - 0
     - 7,942
   * - 18, first layout at 800 ps, release 1.2's function (``18-first-800ps.rst``)
     - ``2b20071``
     - 3
     - routing, sign-off slack, clocks and power at both grades
     - +11.6 at 800 ps, +40.6 at 889 ps
     - 0
     - +9.9
     - 1
     - 0
     - 8,108
   * - 19, HALT_ON_ERROR term in the ingest unit (``19-halt-term-in-ingest.rst``)
     - ``7265b66``
     - 3
     - routing
     - +5.4 in the flow at 800 ps
     - 0
     - +10.8 in the flow
     - 1
     - 0
     - 8,108
   * - 20, release 1.3 record run, both grades (``20-release-1.3.rst``)
     - ``2e6ccc3``
     - 3
     - GDS, views, sign-off at both grades
     - +11.6 at 800 ps, +40.6 at 889 ps
     - 0
     - +9.9
     - 1
     - 0
     - 8,108
   * - 20, release run on a fresh clone (``20-release-1.3.rst``)
     - ``3ffa3e1``
     - 3
     - GDS, views, sign-off at both grades under the release bars
     - +11.6 at 800 ps, +40.6 at 889 ps
     - 0
     - +9.9
     - 1
     - 0
     - 8,108
   * - 21, first placed compact derivative (``21-first-compact.rst``)
     - ``12536aa``
     - 3
     - routing, sign-off slack and electrical, then whole sign-off
     - -13.3 placed; +9.5 at 889 ps
     - -41.1 placed; 0
     - +9.7
     - 1
     - 0
     - 7,977
   * - 22, the derivative's clock tree, three attempts (``22-compact-clock-tree.rst``)
     - ``f149214``
     - 3
     - routing, sign-off slack and clocks
     - +28.8, +25.7, +18.6 at 889 ps
     - 0
     - +9.1, +10.4, +10.0
     - 0
     - 0
     -
   * - 23, release 1.4 record run of the compact derivative (``23-release-1.4.rst``)
     - ``f149214``
     - 3
     - GDS, views, sign-off
     - +25.7 at 889 ps
     - 0
     - +10.4
     - 0
     - 0
     - 8,070
   * - 23, release 1.4 release run on a fresh clone, both layouts (``23-release-1.4.rst``)
     - ``d6ec666``
     - 3
     - GDS, views, sign-off of three configurations under the release bars
     - +11.6 at 800 ps and +40.6 at 889 ps (full-size); +25.7 at 889 ps (derivative)
     - 0
     - +9.9; +10.4
     - 1; 0
     - 0
     - 8,108; 8,070
   * - 24, seeds 7 to 18 of the drc check on both released layouts (``24-drc-windows.rst``)
     - ``c0e6eb7``
     - 3
     - DRC draws on release 1.4's GDS of both layouts
     -
     -
     -
     -
     - 0 judged in 24 draws
     -
   * - 25, proofs for mutants 92, 98, 8 and 91 (``25-mutant-proofs.rst``)
     - ``b17f5fa``
     - 3
     - RTL proofs
     -
     -
     -
     -
     -
     -
   * - 26, scan capture on both routed netlists (``26-scan-capture.rst``)
     - ``9bb13a8``
     - 3
     - simulation of release 1.4's routed netlists
     -
     -
     -
     -
     -
     -
   * - 27, release 1.5 release run on a fresh clone, both layouts (``27-release-1.5.rst``)
     - ``a17120e``
     - 3
     - GDS, views, sign-off of three configurations under the release bars, DRC windows, proofs
     - +11.6 at 800 ps and +40.6 at 889 ps (full-size); +25.7 at 889 ps (derivative)
     - 0
     - +9.9; +10.4
     - 1; 0
     - 0
     - 8,108; 8,070
   * - 28, first placed and routed derivative with one weight memory, ``cpc_w256`` (``28-first-w256.rst``)
     - ``883f97b``
     - 3
     - routed, own checks
     - +15.2 at 889 ps (ECO on extracted wires)
     - 0
     - +10.4
     - 0
     - 0
     - 8,107
   * - 29, record run of ``cpc_w256`` and three attempts at its clock skew (``29-w256-record.rst``)
     - ``883f97b``
     - 3
     - GDS, views, sign-off
     - +16.6 at 889 ps
     - 0
     - +9.9
     - 0
     - 0
     - 8,107
   * - 30, release 1.6 release run on a fresh clone, three layouts (``30-release-1.6.rst``)
     - ``1e8a932``
     - 3
     - GDS, views, sign-off of four configurations under the release bars, DRC windows, proofs
     - +40.6 at 889 ps, +11.6 at 800 ps (full-size); +25.7 (compact); +16.6 (``cpc_w256``)
     - 0
     - +9.9; +10.4; +9.9
     - 0
     - 0
     - 8,108; 8,070; 8,107
   * - 31, balancing the early leaves of ``cpc_w256``'s clock tree (``31-w256-clock-balance.rst``)
     - ``f8e9ce1``
     - 3
     - GDS, views, sign-off
     - +10.8 at 889 ps
     - 0
     - +9.9
     - 0
     - 0
     - 8,114
   * - 32, the leaves behind one clock gate of ``cpc_w256`` take one size; record run (``32-w256-gate-leaves.rst``)
     - ``a65333f``
     - 3
     - GDS, views, sign-off
     - +9.6 at 889 ps
     - 0
     - +9.9
     - 0
     - 0
     - 8,114
   * - 33, release 1.7 release run on a fresh clone, three layouts (``33-release-1.7.rst``)
     - ``604d631``
     - 3
     - GDS, views, sign-off of four configurations under the release bars, DRC windows, proofs
     - +40.6 at 889 ps, +11.6 at 800 ps (full-size); +25.7 (compact); +9.6 (``cpc_w256``)
     - 0
     - +9.9; +10.4; +9.9
     - 0
     - 0
     - 8,108; 8,070; 8,114
   * - 34, release 1.8 release run on a fresh clone, which is also its ``make signoff`` run; targets table compared row by row (``34-release-1.8.rst``)
     - ``a51175d``
     - 3
     - GDS, views, sign-off of four configurations under the release bars, DRC windows, proofs
     - +40.6 at 889 ps, +11.6 at 800 ps (full-size); +25.7 (compact); +9.6 (``cpc_w256``)
     - 0
     - +9.9; +10.4; +9.9
     - 0
     - 0
     - 8,108; 8,070; 8,114
   * - 35, COST_SHIFT and STATUS repaired; the three layouts built again, with the pin table for every layout, the full-size tree balanced and ``cpc_w256``'s late leaves sized (``35-port-edges-repair.rst``)
     - ``2cabfc1`` to ``7eeb950``
     - 3
     - GDS, views, own checks, sign-off of ``cpc`` and clocks checks
     - +40.8 at 889 ps (full-size, before balancing); +8.6 (compact); +11.7 (``cpc_w256``, first layout)
     - 0
     - +10.5; +11.0; +7.9
     - 0
     - 0
     - 8,038; 8,103; -
   * - 36, ``make signoff`` with ``--record`` on a fresh clone, the layouts of the repaired RTL (``36-signoff-1.9-layouts.rst``)
     - ``69c1ee6``
     - 3
     - GDS, views, own checks, sign-off of four configurations, ``make paths``
     - +31.3 at 889 ps, +2.3 at 800 ps (full-size); +8.6 (compact); +13.7 (``cpc_w256``)
     - 0
     - +9.6; +11.0; +7.9
     - 0
     - 0
     - 8,041; 8,103; 8,075
   * - 37, the compact derivative's clock leaves, and its ``make signoff`` with ``--record`` (``37-compact-clock-leaves.rst``)
     - ``4e4546f``
     - 3
     - GDS, views, own checks, sign-off of ``cpc_compact``, ``make paths``
     - +30.9 (compact)
     - 0
     - +10.9
     - 0
     - 0
     - 8,020 (compact)
   * - 38, ``make release`` of ``f3db11b`` stopped on two faults, and the derivatives signed off under the release bars on ``1c04f51`` (``38-release-1.9-attempt.rst``)
     - ``f3db11b``, ``1c04f51``
     - 3
     - GDS, views, own checks, sign-off of four configurations under the release bars, ``make paths``, DRC windows, ``make formal``
     - +31.3 at 889 ps, +2.3 at 800 ps (full-size); +30.9 (compact); +13.7 (``cpc_w256``)
     - 0
     - +9.6; +10.9; +7.9
     - 0
     - 0
     - 8,041; 8,020; 8,075
   * - 39, the STATUS sample under a core reset at the clear's edge, and the record builds and sign-offs of its layouts (``39-status-sample-reset.rst``)
     - ``3489023``, ``ae9b1e1``, ``baef686``, ``00703fc``
     - 3
     - GDS, views, own checks, sign-off of four configurations with ``--record``, ``make paths``
     - +31.5 at 889 ps, +2.5 at 800 ps (full-size); +8.5 (compact); +7.5 (``cpc_w256``)
     - 0
     - +10.4; +10.7; +11.2
     - 0
     - 0
     - 8,106; 7,987; 8,129
