Release 1.0: sign-off rebuilt from a clean checkout of 690e2ce
=============================================================

The layout of c5c4f05 passed sign-off with synthesis to the ECO taken from the build cache. This run rebuilt every stage from a clean clone of commit 690e2ce, with an empty build folder linked to a folder on the cache disk, by ``make signoff NUM_CORES=8``, and then ran ``signoff run signoff/mudet.toml --release -j 8 --out build/signoff/release`` on the same build. Commit 690e2ce changes no flow input of c5c4f05; it adds the hand-off views, the die-area goal and the locked limits.

.. code-block:: text

   SIGNOFF PASS mudet: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS mudet: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check of the first run had nothing to compare, because the clone's parent folder held no copy of the locked limits. The copy was linked in before the release run, whose lock check passed. The clone's ``signoff/mudet.limits.toml`` is equal to the locked file. The release run also passed its goals (throughput, latency and die area) and compared its 17 figures with runs/signoff.csv, which the first run had written unchanged.

The project's own scripts passed in the same ``make signoff``: the four-state reset simulation (``XRESET PASS``), the scan flush through all eight chains on the final netlist (``SCAN PASS``, 0 errors), the check of the final layout (``0 failed``, SLVT 30,145 of 180,705 cells), the clock arrival at the port registers at SS, TT and FF, and the four stand-alone SDC views against the sign-off figures. The Liberty views passed their own check as ``make views`` wrote them. signoff/pending is empty.

Stages and sittings
-------------------

The run took two sittings on the same clone and build folder, both from commit 690e2ce. A stage whose key file exists is skipped, and a key is written only when its stage ends, so the stopped stage ran again from its start.

.. list-table::
   :header-rows: 1

   * - sitting
     - stages
   * - first, 26 December 04:47 to 08:35
     - synthesis, floorplan, placement, clock tree, global route, detailed route, the ECO's repair; stopped in the ECO's detailed route
   * - second, 26 December 08:57 to 14:04
     - synthesis to the detailed route skipped by their keys; the ECO from its start (repair and route), hold stage, final stages and GDS, views, own scripts, ``signoff run``, then ``signoff run --release``

Every database of the rebuild is equal byte for byte to the cached one of c5c4f05, except the global route's, which differs in its bytes but writes the same DEF and route guides, and the GDS and SPEF differ only in the dates that their writers stamp (runs/clean_checkout_reproduction.rst). The views equal the cached ones, the GDS and SPEF apart from their dates, and the committed LEF, Liberty views and pin table equal the rebuilt ones, which the rebuilt check confirmed. So the committed files alone give the signed-off layout, and no cause of a difference was left to find.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - c5c4f05, cached stages
     - 690e2ce, clean clone
   * - setup WNS, SS, function mode
     - +6.2 ps
     - +6.2 ps
   * - hold, SS / TT / FF
     - +7.3 / +9.5 / +9.5 ps
     - +7.3 / +9.5 / +9.5 ps
   * - data slew, SS (``u_seq/u_r11_round/_1379_/C``)
     - 319.4 ps (at most 320)
     - 319.4 ps
   * - clock-pin slew, TT
     - 50.6 ps (at most 60)
     - 50.6 ps
   * - port register skew, SS
     - 38.0 ps (at most 44.65)
     - 38.0 ps
   * - static IR drop, VDD / VSS (estimate)
     - 1.64 / 1.59%
     - 1.64 / 1.59%
   * - power on the workload (estimate)
     - 55.8 mW
     - 55.8 mW
   * - final cells
     - 180,705
     - 180,705
   * - SLVT share
     - 16.7%
     - 16.7%
   * - wire length
     - 828,581 um
     - 828,581 um
   * - DRC markers beyond the stock classes
     - 0
     - 0
   * - die area
     - 96,576.2 um2
     - 96,576.2 um2

Power and IR drop rest on the SRAM's typical-only model and are estimates, as are the timing figures of paths through an SRAM.

What was not done
-----------------

The data slew keeps its margin of 0.6 ps, on constant nets of ``u_seq/u_r11_round``. The rebuild passed, so no flow change was needed, and the fix described in the README's open items was not made, because it would change the layout after sign-off. The antenna check does not apply, because the kit has no antenna rules. The run was not repeated at another thread count. The stage keys of 690e2ce leave the thread count out, so the README then asked for one ``NUM_CORES`` per build folder. Later commits put it into the keys.
