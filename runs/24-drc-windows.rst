Run 24: DRC windows on both released layouts
============================================

The ``drc`` check reads the deck on 59 of the die's 294 windows in each draw, weighted towards windows with signal wires, and ``--seed`` draws other windows. Before release 1.5 the default draw and seeds 3 to 6 had read 149 windows of the full-size layout (run 20) and 161 of the derivative (run 23). Release 1.5 adds seeds 7 to 18 on each layout, on the released databases (full-size routed DEF SHA-256 beginning ``d5ed7785550275f9``, derivative ``b30f8a42a4388457``), each into its own folder:

.. code-block:: text

   signoff run signoff/cpc.toml --only drc --seed N -j 1 --out build/signoff/drc15-cpc-seedN
   signoff run signoff/cpc_compact.toml --only drc --seed N -j 1 --out build/signoff/drc15-compact-seedN

Twelve ran side by side at a time, in two batches, and each took 53 to 84 minutes of the check's time (the second batch shared the machine with the release run). ``cpc_1g25`` draws the same windows as ``cpc`` on the same GDS, so it had no draws of its own. No draw found a marker that the check judges, so neither layout changed and neither count started again.

Window assignment
-----------------

``flow/drc_windows.py`` used to place a clip by the extent of its first front-end layer (1/0). A clip over a macro has almost none, so it was reported beside the macro, and two clips of one draw could land in one window (design review, V5). The script now assigns each clip to the check's grid, the die cut into 21 x 14 windows (9.818 x 9.816 um on the full-size die, 9.566 um square on the derivative's), by the cell that holds most of the clip's via shapes (V0 to V9). In every clip of the 34 draws that cell holds at least 46% of the clip's vias, and no clip had a tie. A draw that does not give its 59 different windows fails, and so do a missing report, a window count that differs from the grid, a clip without vias, a tie, and a marker list that does not add up to the report's judged and stock counts. ``tests/faults/move_drc_clip.py`` moves one clip onto another's window, and the script then fails:

.. code-block:: text

   clip 0 moved by (0.000, 39.264) um onto clip 1's window
   drc windows: FAIL, moved: 58 different windows for 59 clips, repeated [(12, 6)]

Redone for runs 20 and 23, the old script had put 10 of the full-size layout's 295 clips and 3 of the derivative's in another window than their vias show, and repeated a window within a draw four times and once. The five draws of each layout read 149 windows of the full-size layout and 161 of the derivative, the counts that runs 20 and 23 gave, but 8 and 3 of those windows differ from the old lists. The redone lists of runs 20 and 23 are below, and every clip's window is in ``runs/drc-windows-cpc.tsv`` and ``runs/drc-windows-cpc_compact.tsv`` (written by ``make drc-windows``).

The full-size layout's default draw was read from the ``cpc_1g25`` folder of release 1.4's release run, whose clips are those of the ``cpc`` default draw on the same GDS. The ``cpc`` folder of that run had been overwritten by an unintended sign-off run before its clips were read.

Draws
-----

.. list-table:: Full-size layout (``signoff/cpc.toml``)
   :header-rows: 1

   * - Draw
     - Windows
     - New windows
     - Windows read so far
     - Judged markers
     - Stock markers
   * - default
     - 59
     - 59
     - 59
     - 0
     - 46,990
   * - seed 3
     - 59
     - 38
     - 97
     - 0
     - 45,693
   * - seed 4
     - 59
     - 21
     - 118
     - 0
     - 46,657
   * - seed 5
     - 59
     - 19
     - 137
     - 0
     - 46,326
   * - seed 6
     - 59
     - 12
     - 149
     - 0
     - 47,164
   * - seed 7
     - 59
     - 13
     - 162
     - 0
     - 46,561
   * - seed 8
     - 59
     - 3
     - 165
     - 0
     - 46,676
   * - seed 9
     - 59
     - 5
     - 170
     - 0
     - 45,235
   * - seed 10
     - 59
     - 7
     - 177
     - 0
     - 45,708
   * - seed 11
     - 59
     - 4
     - 181
     - 0
     - 48,184
   * - seed 12
     - 59
     - 5
     - 186
     - 0
     - 47,161
   * - seed 13
     - 59
     - 2
     - 188
     - 0
     - 44,516
   * - seed 14
     - 59
     - 5
     - 193
     - 0
     - 47,530
   * - seed 15
     - 59
     - 4
     - 197
     - 0
     - 46,097
   * - seed 16
     - 59
     - 4
     - 201
     - 0
     - 47,173
   * - seed 17
     - 59
     - 3
     - 204
     - 0
     - 45,541
   * - seed 18
     - 59
     - 0
     - 204
     - 0
     - 47,944

.. list-table:: Compact derivative (``signoff/cpc_compact.toml``)
   :header-rows: 1

   * - Draw
     - Windows
     - New windows
     - Windows read so far
     - Judged markers
     - Stock markers
   * - default
     - 59
     - 59
     - 59
     - 0
     - 41,429
   * - seed 3
     - 59
     - 44
     - 103
     - 0
     - 40,974
   * - seed 4
     - 59
     - 25
     - 128
     - 0
     - 42,613
   * - seed 5
     - 59
     - 24
     - 152
     - 0
     - 39,422
   * - seed 6
     - 59
     - 9
     - 161
     - 0
     - 42,877
   * - seed 7
     - 59
     - 11
     - 172
     - 0
     - 43,820
   * - seed 8
     - 59
     - 2
     - 174
     - 0
     - 42,077
   * - seed 9
     - 59
     - 5
     - 179
     - 0
     - 42,182
   * - seed 10
     - 59
     - 4
     - 183
     - 0
     - 41,313
   * - seed 11
     - 59
     - 4
     - 187
     - 0
     - 41,855
   * - seed 12
     - 59
     - 3
     - 190
     - 0
     - 40,975
   * - seed 13
     - 59
     - 3
     - 193
     - 0
     - 41,805
   * - seed 14
     - 59
     - 5
     - 198
     - 0
     - 41,783
   * - seed 15
     - 59
     - 5
     - 203
     - 0
     - 40,528
   * - seed 16
     - 59
     - 3
     - 206
     - 0
     - 41,229
   * - seed 17
     - 59
     - 2
     - 208
     - 0
     - 41,187
   * - seed 18
     - 59
     - 1
     - 209
     - 0
     - 42,324

The windows that each seed adds fall from 38 to between 0 and 5 after seed 7, since every draw favours the same busy windows: seed 18 added none on the full-size layout and one on the derivative. Seventeen draws read 204 of the full-size layout's windows and 209 of the derivative's. Every window read held stock markers, mostly the via enclosure rules (V2 to V7 ``AUX.2``), ``M1.S.2`` and ``LIG.S.4-5``, which the check counts and does not judge. Markers are placed in the window that holds their centre. Between 36 and 314 markers a draw lie in a clip's margin, outside its window.

Window maps
-----------

``make drc-map`` draws each layout's windows from its table, with the macros outlined, and lists the windows never read by what lies in them: over a macro (90% of the window or more, the rest being the macro's halo or the gap between two macros), at the die edge (the outer ring of windows) or in a band.

.. image:: drc-map-cpc.png
   :alt: Windows of the full-size layout, never read, read with a marker or read without one
   :width: 520

.. image:: drc-map-cpc_compact.png
   :alt: Windows of the compact derivative
   :width: 508

.. list-table:: Full-size layout: windows never read, as (column, row)
   :header-rows: 1

   * - What lies in them
     - Count
     - Windows
   * - over a macro (90% or more of the window)
     - 44
     - ``u_act_ram0``: (4, 8) (4, 9) (4, 10); ``u_act_ram1``: (4, 3) (4, 4) (4, 6) (4, 7); ``u_act_ram2``: (8, 8) (8, 9) (8, 10) (9, 10); ``u_act_ram3``: (8, 3) (9, 3) (8, 4) (9, 4) (8, 5) (9, 5) (8, 6) (9, 6) (8, 7) (9, 7); ``u_ctu_ram``: (3, 3) (3, 4) (2, 5) (3, 5) (2, 6) (3, 6) (3, 7) (2, 8) (3, 9) (2, 10) (3, 10); ``u_weight_ram0``: (10, 3) (10, 4) (10, 5) (10, 6) (10, 7) (10, 9) (10, 10); ``u_weight_ram1``: (16, 4) (16, 5) (16, 6) (16, 7) (16, 8)
   * - in a band
     - 22
     - rows of the activation memories: (4, 2) (4, 11) (8, 11) (4, 12) (8, 12); array channel: (12, 11) (14, 12); rows of the CTU memory: (2, 1) (3, 2) (3, 11) (3, 12); ingest strip: (1, 1) (1, 2) (1, 3) (1, 5) (1, 6); partly over ``u_weight_ram1``: (17, 9) (17, 10); window channel: (6, 7) (5, 8) (6, 8) (7, 12)
   * - at the die edge, no macro
     - 24
     - (0, 0) (1, 0) (2, 0) (3, 0) (4, 0) (5, 0) (7, 0) (9, 0) (11, 0) (12, 0) (17, 0) (0, 3) (0, 5) (0, 6) (2, 13) (3, 13) (4, 13) (5, 13) (6, 13) (7, 13) (8, 13) (9, 13) (14, 13) (15, 13)

.. list-table:: Compact derivative: windows never read, as (column, row)
   :header-rows: 1

   * - What lies in them
     - Count
     - Windows
   * - over a macro (90% or more of the window)
     - 45
     - ``u_act_ram0``: (4, 7) (4, 8) (4, 9) (4, 10); ``u_act_ram1``: (4, 3) (4, 4) (4, 6); ``u_act_ram2``: (8, 7) (9, 7) (8, 8) (8, 9) (9, 9) (8, 10) (9, 10); ``u_act_ram3``: (8, 3) (9, 3) (8, 4) (9, 4) (9, 5) (8, 6) (9, 6); ``u_ctu_ram``: (3, 3) (3, 4) (2, 5) (3, 5) (2, 6) (3, 6) (2, 7) (3, 7) (2, 8) (3, 9) (2, 10) (3, 10); ``u_weight_ram0``: (10, 3) (10, 4) (10, 5) (10, 6) (10, 7) (10, 9) (10, 10); ``u_weight_ram1``: (16, 4) (16, 5) (16, 6) (16, 7) (16, 8)
   * - in a band
     - 22
     - rows of the activation memories: (8, 1) (4, 11) (8, 11) (4, 12) (8, 12); array channel: (15, 4) (12, 11) (14, 11) (14, 12); rows of the CTU memory: (2, 1) (3, 11) (3, 12); ingest strip: (1, 1) (1, 3) (1, 5); partly over ``u_act_ram0``: (5, 8); partly over ``u_act_ram3``: (8, 2); partly over ``u_weight_ram1``: (17, 9) (17, 10); window channel: (6, 7) (6, 8) (7, 12)
   * - at the die edge, no macro
     - 18
     - (0, 0) (1, 0) (2, 0) (3, 0) (4, 0) (7, 0) (14, 0) (0, 3) (0, 5) (0, 6) (2, 13) (3, 13) (4, 13) (5, 13) (6, 13) (8, 13) (9, 13) (14, 13)

About half of the windows never read lie over the macros, which carry no wires below M5 and so are seldom drawn. The windows at the die edge hold the pins and the outer rows, and most of those in a band are the rows north and south of the macro columns and the ingest strip beside the CTU memory, where the cells are sparse.

Runs 20 and 23 redone
---------------------

.. list-table:: Full-size layout, run 20: windows as (column, row) of the 21 x 14 grid, from the south-west corner
   :header-rows: 1

   * - Draw
     - Windows
   * - default
     - (8, 0) (16, 0) (11, 1) (14, 1) (15, 1) (16, 1) (17, 1) (18, 1) (6, 2) (7, 2) (11, 2) (12, 2) (16, 2) (17, 2) (5, 3) (7, 3) (11, 3) (12, 3) (13, 3) (15, 3) (18, 3) (20, 3) (12, 4) (13, 4) (14, 4) (17, 4) (19, 4) (20, 4) (7, 5) (12, 5) (14, 5) (15, 5) (7, 6) (12, 6) (12, 7) (15, 7) (18, 7) (19, 7) (20, 7) (14, 8) (15, 8) (17, 8) (18, 8) (0, 9) (5, 9) (9, 9) (11, 9) (14, 9) (18, 9) (1, 10) (5, 10) (14, 10) (18, 10) (2, 12) (10, 12) (11, 12) (13, 12) (18, 12) (10, 13)
   * - seed 3
     - (13, 0) (15, 0) (18, 0) (12, 1) (14, 1) (15, 1) (16, 1) (6, 2) (7, 2) (11, 2) (12, 2) (13, 2) (14, 2) (16, 2) (17, 2) (18, 2) (6, 3) (13, 3) (5, 4) (6, 4) (7, 4) (14, 4) (15, 4) (18, 4) (19, 4) (11, 5) (14, 5) (18, 5) (20, 5) (6, 6) (12, 6) (13, 6) (14, 6) (12, 7) (13, 7) (14, 7) (19, 7) (20, 7) (1, 8) (10, 8) (11, 8) (14, 8) (6, 9) (12, 9) (18, 9) (20, 9) (16, 10) (7, 11) (13, 11) (16, 11) (17, 11) (0, 12) (2, 12) (9, 12) (13, 12) (16, 12) (12, 13) (13, 13) (19, 13)
   * - seed 4
     - (15, 0) (0, 1) (3, 1) (7, 1) (12, 1) (15, 1) (17, 1) (18, 1) (5, 2) (6, 2) (7, 2) (9, 2) (11, 2) (12, 2) (13, 2) (17, 2) (18, 2) (6, 3) (11, 3) (12, 3) (15, 3) (19, 3) (20, 3) (5, 4) (6, 4) (12, 4) (14, 4) (20, 4) (14, 5) (5, 6) (11, 6) (12, 6) (14, 6) (18, 6) (5, 7) (11, 7) (12, 7) (13, 7) (14, 7) (0, 8) (11, 8) (12, 8) (13, 8) (14, 8) (15, 8) (19, 8) (0, 9) (13, 9) (14, 9) (15, 9) (18, 9) (11, 10) (18, 10) (19, 10) (17, 11) (18, 11) (12, 12) (18, 12) (13, 13)
   * - seed 5
     - (18, 0) (19, 0) (7, 1) (11, 1) (14, 1) (16, 1) (20, 1) (5, 2) (6, 2) (11, 2) (12, 2) (13, 2) (14, 2) (15, 2) (16, 2) (17, 2) (20, 2) (12, 3) (14, 3) (15, 3) (20, 3) (2, 4) (6, 4) (11, 4) (12, 4) (14, 4) (20, 4) (5, 5) (11, 5) (12, 5) (14, 5) (19, 5) (20, 5) (11, 6) (19, 6) (2, 7) (12, 7) (15, 7) (1, 8) (12, 8) (13, 8) (15, 8) (20, 8) (0, 9) (11, 9) (12, 9) (19, 9) (1, 10) (13, 10) (14, 10) (18, 10) (19, 10) (11, 11) (16, 12) (17, 12) (19, 12) (1, 13) (11, 13) (13, 13)
   * - seed 6
     - (18, 0) (19, 0) (6, 1) (7, 1) (8, 1) (12, 1) (13, 1) (14, 1) (17, 1) (19, 1) (5, 2) (6, 2) (7, 2) (10, 2) (11, 2) (12, 2) (16, 2) (19, 2) (6, 3) (12, 3) (13, 3) (15, 3) (12, 4) (14, 4) (17, 4) (18, 4) (7, 5) (11, 5) (12, 5) (14, 5) (15, 5) (20, 5) (11, 6) (12, 6) (18, 6) (19, 6) (1, 7) (11, 7) (12, 7) (13, 7) (14, 7) (17, 7) (19, 7) (11, 8) (14, 8) (17, 8) (11, 9) (13, 9) (14, 9) (18, 9) (0, 10) (7, 10) (18, 10) (19, 10) (14, 11) (19, 11) (10, 12) (19, 12) (12, 13)

.. list-table:: Compact derivative, run 23: windows as (column, row) of the 21 x 14 grid, from the south-west corner
   :header-rows: 1

   * - Draw
     - Windows
   * - default
     - (5, 0) (8, 0) (10, 0) (13, 0) (16, 0) (17, 0) (20, 0) (6, 1) (9, 1) (11, 1) (14, 1) (18, 1) (1, 2) (6, 2) (7, 2) (11, 2) (12, 2) (17, 2) (7, 3) (11, 3) (12, 3) (13, 3) (15, 3) (18, 3) (20, 3) (12, 4) (13, 4) (14, 4) (17, 4) (19, 4) (20, 4) (7, 5) (14, 5) (15, 5) (7, 6) (12, 6) (12, 7) (15, 7) (17, 7) (18, 7) (19, 7) (20, 7) (12, 8) (14, 8) (15, 8) (17, 8) (18, 8) (0, 9) (5, 9) (11, 9) (18, 9) (1, 10) (18, 10) (2, 12) (10, 12) (11, 12) (18, 12) (10, 13) (17, 13)
   * - seed 3
     - (12, 0) (13, 0) (18, 0) (6, 1) (9, 1) (12, 1) (13, 1) (15, 1) (16, 1) (6, 2) (7, 2) (11, 2) (12, 2) (13, 2) (14, 2) (18, 2) (6, 3) (13, 3) (5, 4) (6, 4) (7, 4) (14, 4) (18, 4) (19, 4) (6, 5) (11, 5) (18, 5) (20, 5) (1, 6) (6, 6) (12, 6) (13, 6) (14, 6) (19, 6) (12, 7) (14, 7) (19, 7) (20, 7) (1, 8) (10, 8) (11, 8) (1, 9) (6, 9) (12, 9) (15, 9) (18, 9) (20, 9) (16, 10) (7, 11) (13, 11) (16, 11) (17, 11) (0, 12) (9, 12) (13, 12) (16, 12) (12, 13) (13, 13) (19, 13)
   * - seed 4
     - (5, 0) (9, 0) (10, 0) (12, 0) (13, 0) (15, 0) (0, 1) (3, 1) (6, 1) (7, 1) (10, 1) (12, 1) (17, 1) (18, 1) (5, 2) (6, 2) (7, 2) (9, 2) (11, 2) (12, 2) (13, 2) (17, 2) (18, 2) (6, 3) (11, 3) (12, 3) (19, 3) (5, 4) (12, 4) (14, 5) (5, 6) (12, 6) (14, 6) (18, 6) (5, 7) (11, 7) (12, 7) (13, 7) (14, 7) (0, 8) (7, 8) (11, 8) (12, 8) (14, 8) (15, 8) (19, 8) (0, 9) (7, 9) (13, 9) (14, 9) (15, 9) (18, 9) (11, 10) (18, 10) (19, 10) (17, 11) (18, 11) (12, 12) (13, 13)
   * - seed 5
     - (12, 0) (18, 0) (19, 0) (5, 1) (7, 1) (11, 1) (12, 1) (13, 1) (16, 1) (20, 1) (4, 2) (5, 2) (6, 2) (12, 2) (13, 2) (14, 2) (15, 2) (16, 2) (20, 2) (12, 3) (14, 3) (15, 3) (17, 3) (20, 3) (2, 4) (6, 4) (11, 4) (12, 4) (14, 4) (20, 4) (5, 5) (11, 5) (12, 5) (14, 5) (19, 5) (20, 5) (11, 6) (19, 6) (12, 7) (1, 8) (12, 8) (13, 8) (15, 8) (0, 9) (1, 9) (12, 9) (19, 9) (1, 10) (13, 10) (18, 10) (19, 10) (12, 12) (15, 12) (16, 12) (17, 12) (19, 12) (1, 13) (11, 13) (15, 13)
   * - seed 6
     - (5, 0) (18, 0) (19, 0) (5, 1) (6, 1) (7, 1) (10, 1) (12, 1) (13, 1) (14, 1) (17, 1) (19, 1) (6, 2) (7, 2) (10, 2) (11, 2) (12, 2) (15, 2) (19, 2) (6, 3) (12, 3) (13, 3) (15, 3) (17, 3) (12, 4) (14, 4) (17, 4) (7, 5) (12, 5) (15, 5) (20, 5) (11, 6) (12, 6) (18, 6) (19, 6) (1, 7) (7, 7) (12, 7) (13, 7) (14, 7) (17, 7) (7, 8) (11, 8) (14, 8) (17, 8) (11, 9) (12, 9) (13, 9) (14, 9) (18, 9) (0, 10) (7, 10) (12, 10) (18, 10) (19, 10) (19, 11) (10, 12) (19, 12) (12, 13)


Not covered
-----------

After 17 draws, 90 windows of the full-size layout and 85 of the derivative were never read by the deck. The last draws added few windows, so more seeds would cost about an hour of a core each for one or two windows.
