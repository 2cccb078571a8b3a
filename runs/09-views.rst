Run 09: hand-off views read back
================================

This run built the hand-off views of run 06's layout and read each of them back in the tools of an integrator. The layout, its synthesis and its scan and slice maps were copied from run 06's build folder, so no stage of the flow ran again. ``make views`` then wrote the views with the scripts of this commit, and ``make views-check`` read them. The final floorplan will change the layout, and the run is to be repeated on it.

Run 06's views had three faults against the specification and the hand-off sheet. The abstract obstructed M8 and M9 over the whole die, so the top's grid could not pass over the block. There was one SDC view, for ``func`` only. The three SPEF files were copies of one extraction. The abstract now obstructs M1 to M7 over the die, gives the block's own M8 straps as M8 obstructions and leaves M9 to the supply pins. An SDC view is written for each mode from the final database, with every port budget resolved to its reference register, so it no longer needs the sign-off helper that ``constraints/func.sdc`` sources. One SPEF is written, because the kit's extraction rules hold one corner.

The timing views were already written one corner to a session and without the driving cell, and they came out byte-identical to run 06's. A fast view written with the driving cell left in the constraints was byte-identical too, so the installed layout tool keeps the port driver out of the model either way.

.. list-table::
   :header-rows: 1

   * - View
     - Run 06
     - Run 09
   * - LEF obstructions
     - M1 to M9 over the die
     - M1 to M7 over the die, M8 on the block's 25 M8 straps, none on M9
   * - SDC
     - ``cpc.sdc``, ``func``
     - ``cpc_func.sdc`` (identical to run 06's ``cpc.sdc``) and ``cpc_shift.sdc``
   * - SPEF
     - three identical copies
     - ``cpc.spef``
   * - Slice placement
     - ``slices.tsv``
     - ``slices.tsv``, its scripts in ``slice_placement/`` and ``make slices``
   * - Read-back
     - none
     - ``make views-check``, PASS

Read-back
---------

``make views-check`` (``flow/check_views.py``) loads the LEF and each Liberty view in OpenROAD with a top that holds the Liberty cell and the extracted netlist side by side under the ``func`` view SDC, with ideal port drivers. At every corner the model must meet every port budget, and its slack at each port may be at most 5 ps better in setup, 15 ps better in hold and 30 ps worse than the netlist's. Each SDC view is read on the netlist in OpenROAD and must read without a message and, in ``func``, leave nothing unconstrained. Its port delays must equal the budgets of the limits, each counted from a register of its port's clock. The GDS is read in KLayout and must match the abstract's outline, pins and M8 obstructions. The whole check took 2.5 minutes with three sessions at a time.

.. code-block:: text

   lef: cpc 206.172 x 137.43 um, 356 pins, obstructions on M1, M2, M3, M4, M5, M6, M7, M8, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
   view sdc func: setup wns 15.5 ps, hold wns 21.8 ps at the slow corner
   view sdc shift: Warning: There are 5415 unconstrained endpoints.
   sdc func: 2 clocks, 351 port budgets as the limits give them, 1 ports held by case analysis
   sdc shift: 2 clocks, 351 port budgets as the limits give them, 1 ports held by case analysis
   clock slow: clk reaches its reference register at 215.97 to 247.37 ps
   liberty slow: worst setup port slack through the model 34.2 ps (split_out_ready), through the netlist 34.3 ps (split_out_ready), largest lead of the model +0.3 ps (s_axi_awaddr[8])
   liberty slow: worst hold port slack through the model 19.2 ps (scan_in[13]), through the netlist 11.2 ps (scan_in[17]), largest lead of the model +13.2 ps (scan_out[9])
   liberty fast: worst hold port slack through the model 4.2 ps (scan_in[13]), through the netlist -3.3 ps (scan_in[13]), largest lead of the model +8.8 ps (scan_out[9])
   gds: top cell cpc, die 206.172 x 137.430 um, 217 cells below it (fakeram_256x128, fakeram_256x64 empty), 356 pins drawn and labelled, 25 M8 shapes inside the abstract's obstructions
   views check: PASS

The tightest port through the model is ``split_out_ready`` at SS:

.. code-block:: text

    247.4  247.4   clock network delay (propagated)
    580.0  827.4 v input external delay
      0.0  827.4 v u_model/split_out_ready (cpc)
    -25.0  864.0   clock uncertainty
     -2.4  861.6   library setup time
           34.2   slack (MET)

The model's hold at ``scan_out`` reads up to 13.2 ps better than the netlist's, because OpenROAD takes the model's late clock-to-output arc for early paths too. On the functional ports the lead is at most 3.7 ps. The ``func`` view's setup and hold figures come from the flow's own extraction and differ from sign-off's (+20.0 ps and +24.8 ps at SS in run 06). With ideal drivers, ``scan_in[13]`` reads -3.3 ps of hold at FF in ``func`` through the netlist. The port carries no data in that mode, and sign-off, with its port driver, passed it. The integration notes state both.

Seen failing
------------

Each check was run once on views made wrong by hand, in copies of the view folder.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - LEF with ``split_out_valid`` moved to the west edge, and a ``func`` SDC that sources the sign-off helper and gives ``split_out_data[7]`` 500 ps
     - FAIL, 4 faults: the pin off the east edge, the same pin missing from the GDS, the sourced file, the budget
   * - Slow Liberty with 100 ps more setup at ``split_out_ready``
     - FAIL, 2 faults: budget missed by 65.8 ps through the model, 100.1 ps worse than the netlist
   * - Fast Liberty with 25 ps more on every clock-to-output arc, as a clock driver counted into the model would give
     - FAIL, 137 faults: hold at 128 outputs 24.8 to 25.4 ps better than the netlist, and 9 setup faults

.. code-block:: text

   FAIL lef: pin split_out_valid at [0.0, 124.224, 0.084, 124.248] is not on the east edge
   FAIL sdc func: line 7 reaches outside the views: source /opt/signoff/sdc.tcl
   FAIL sdc func: split_out_data[7] has a max output delay of 500.0 ps, its budget (split_out_*) is 580.0 ps
   FAIL liberty slow: split_out_ready misses its budget by 65.8 ps in setup through the model
   FAIL liberty fast: split_out_valid hold slack is 25.1 ps better through the model than through the netlist

Not checked
-----------

The views are those of run 06's layout, not of the final floorplan. ``check_setup`` was not held clean in ``shift``, where OpenSTA passes no edge through a clock gate whose test enable is held at 1 and reads 5,415 gated endpoints as unconstrained. The GDS was not run through DRC or LVS here, and the two fakeram cells in it are empty, because the kit has no layout for them. ``make slices LAYOUT_DIR=build/slices_rerun`` repeated the floorplan through the slice placement on run 06's synthesized netlist in 16 seconds, placed 1,440 registers and wrote a plan identical to run 06's. It was not run on a netlist of another synthesis. No flat timing of the block inside a top was run.
