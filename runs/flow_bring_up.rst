Flow bring-up on a stand-in netlist
===================================

Before the RTL elaborated, the flow was brought up on a stand-in top with the port list of the
block, the nine SRAM wrappers and some registers between them (about 3,000 um2 of cells). It
was built under ``build/`` and is not part of the repository. The run settled three parts of
the flow.

Register file region
--------------------

The first placement stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 12 instances:
    [INFO DPL-0035]  u_rf/place3686
    ...
    [ERROR DPL-0036] Detailed placement failed.

The failing cells were buffers that the resizer had added under ``u_rf`` and one top-level
inverter, all placed by the global placer inside the region but not members of its group. The
detailed placer keeps every cell outside a group out of every region, whatever the region type
(exclusive, inclusive and suggested were tried). ``flow/legalize.tcl`` now wraps
``detailed_placement``: before each legalization every new cell whose name matches a group's
pattern (``u_rf/`` for the register file) joins that group, and afterwards new cells join the
supplies. Adding every cell that lay in the region to the group instead overfilled the region
on the full netlist, so cells of other units are left for the detailed placer to move out. A
second failure (``DPL-0017``) came from a region edge that was not on the row grid. Regions are
now snapped to rows and sites and sized for 40% cell density.

Supplies
--------

The first floorplan check found 3,230 repair buffers whose ``VDD`` and ``VSS`` pins were on no
net, because the grid's global connection ran only when the grid was built. The same wrapper
runs ``global_connect`` after each legalization.

Scan ports
----------

With the scan ports under a false path in function mode, ``check_setup`` reported the chain
ends as unconstrained endpoints (18 on the stand-in). They now carry half a clk period on either
side in ``constraints/func.sdc``, and the early sign-off run on the stand-in passed ``sdc`` and
``constrained`` once the configuration gave those ports a budget in function mode. The placer
left scan inputs with no load, and scan outputs driven by a tie cell, without a port buffer. The
stitch script now adds a ``BUFx2_ASAP7_75t_L`` beside each of those pins.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes
   * - detailed placement
     - 12 cells failed
     - legal
   * - unconnected supply pins
     - 3,230
     - 0
   * - unconstrained endpoints (func)
     - 18
     - 0
   * - early sign-off (lock, placement, constrained, sdc)
     - sdc failed
     - passed

The floorplan check was shown to fail on a bad input twice: with ``tone_data[0]`` moved to the
north edge it reported ``pins FAIL tone_data[0] is on the north edge on M5``, and with a port
name that does not exist added to the tone constraints it reported ``sdc FAIL get_ports
tone_strobe matches nothing`` and 302 unconstrained endpoints. Both runs exited with status 1.

Not checked here: routing, the power grid's drop, and the ``exceptions`` check, whose crossing
bounds matched no path on the stand-in because it had a crossing in one direction only.
