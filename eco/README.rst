Release 1.2's metal-only change
===============================

Release 1.2 added CTRL.HALT_ON_ERROR and revision 0x02 to release 1.1's base layout by rewiring spare cells. From release 1.3 on, the base layout carries that function in its RTL, so no layout built today needs these files, and neither the build nor CI runs them.

The files are those of release 1.2, commit ``408dc9d``, and they run at that commit in the places that they had there. This folder keeps them in the tree only, gathered in one place.

.. list-table::
   :header-rows: 1

   * - File here
     - Place at ``408dc9d``
     - Contents
   * - ``halt_on_error.tcl``
     - ``eco/halt_on_error.tcl``
     - the change script on the base's routed database
   * - ``halt_on_error_rtl.patch``, ``halt_on_error_model.patch``, ``halt_on_error_bench.patch``
     - ``eco/``
     - the change's RTL, model and bench, as patches that make applies to a copy of the sources
   * - ``eco_design.py``
     - ``flow/eco_design.py``
     - the design description of the patched copy
   * - ``cpc_eco.toml``
     - ``signoff/cpc_eco.toml``
     - the change's sign-off configuration, with its ``[frozen]`` table
   * - ``change_other_net.py``
     - ``tests/faults/change_other_net.py``
     - the change's planted fault

To run the change, check out ``408dc9d`` and follow the release history (Release 1.2). The metal-only change rules of the flow today (``make eco CHANGE_SCRIPT=FILE``) take a script of the same kind on the current base layout.
