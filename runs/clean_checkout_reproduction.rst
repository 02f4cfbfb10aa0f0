Clean-checkout reproduction of the signed-off layout
====================================================

The signed-off layout of c5c4f05 took synthesis to the ECO from the build cache, and the stage keys hash only the content of each stage's inputs and of the stage before it, not the thread count or the checkout's path. To find out whether the committed files alone give the same databases, a clone of commit 10afec7 with an empty build folder ran ``make grt`` and then ``make route`` with ``NUM_CORES=8``, and each stage's database was compared byte for byte (SHA-256) with the one in the cache. Commit 10afec7 changes no flow input of c5c4f05. The clean clone of commit 690e2ce that ran ``make signoff`` afterwards was compared the same way through the final layout.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - clone of 10afec7
     - clone of 690e2ce
   * - synthesis
     - ``1_2_yosys.v``
     - equal
     - equal
   * - floorplan
     - ``2_floorplan.odb``
     - equal
     - equal
   * - placement
     - ``3_place.odb``
     - equal
     - equal
   * - clock tree
     - ``4_cts.odb``
     - equal
     - equal
   * - global route
     - ``5_1_grt.odb``
     - differs, see below
     - differs, same DEF and guides
   * - detailed route
     - ``5_2_route.odb``, ``5_route.odb``
     - equal
     - equal
   * - ECO repair
     - ``eco/5_4_eco.odb``
     - not run
     - equal
   * - ECO route
     - ``eco/5_route.odb``, ``eco/eco_after.spef``
     - not run
     - equal (the SPEF apart from its date line)
   * - hold stage
     - ``hold/5_route.odb``, ``hold/hold_after.spef``
     - not run
     - equal (the SPEF apart from its date line)
   * - final
     - ``hold/6_final.odb``, ``6_final.def``, ``6_final.v``
     - not run
     - equal
   * - GDS
     - ``hold/6_final.gds``
     - not run
     - equal apart from the dates in its library and cell headers

The global route database differs in its bytes, but its log is the same as the cached run's line for line, apart from run times and the checkout's path, and the DEF and the route guides written from both databases are equal. Neither database holds the checkout's path. The difference was not traced further, because the detailed route read from each gave the same bytes. The global route took 68 minutes here against 76 in the cache, at the same 200% of one core.

The clone of 10afec7 stopped after the detailed route. The clone of 690e2ce ran the rest as part of ``make signoff`` and gave the signed-off layout of c5c4f05 byte for byte, bar the dates that the SPEF and GDS writers stamp (runs/release_1_0.rst). The GDS files were compared record by record with the BGNLIB and BGNSTR records, which hold the dates, left out.
