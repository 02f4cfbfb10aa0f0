Release 1.0 rebuilt on other machines
=====================================

Release 1.0 was built on one machine (A), where two clean clones gave the same databases at every stage but the global route, whose bytes differed while its DEF and route guides were equal (runs/clean_checkout_reproduction.rst). A clean clone of a7aac14, which changes no flow input of 690e2ce, then ran ``make signoff NUM_CORES=8`` on a second machine of the same kind (B, AMD EPYC, 15 cores), from an empty build folder, with a new user and home folder. It did not rebuild the layout. A third machine (C, the one of this record, AMD EPYC family 25 model 1 with AVX2 and FMA and without AVX-512) rebuilt the flow of 47e7ce3, which changes no flow input either, up to the detailed route, with ``make route NUM_CORES=8`` in a clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - machine A (release)
     - machine B
     - machine C
   * - synthesized cells
     - 147,533
     - 147,533
     - 147,533
   * - SLVT share and utilization after placement
     - 20.2%, 53.0%
     - 20.2%, 53.0%
     - 20.2%, 53.0% (floorplan check)
   * - clock delay buffers removed after the tree
     - 20, 2, 0
     - 20, 2, 0
     - 20, 2, 0
   * - hold buffers at the clock tree and the global route
     - 22,467 and 5,574
     - 22,467 and 5,574
     - 22,467 and 5,574
   * - global route, setup after repair and first wire
     - -90.0 ps, 1,044,419 um
     - 1,044,419 um
     - -89.996 ps (TNS -1,450.5 ps), 1,044,419 um
   * - detailed route wire
     - 805,701 um
     - 805,665 um, 1,513,959 vias
     - 805,701 um, 1,514,220 vias, 0 violations
   * - ECO, cells added and changed
     - 6,805 and 71
     - 6,760 and 67
     - 6,805 and 71 (repair of the ECO stage, from the detailed route above)
   * - hold stage, hold buffers and SLVT swaps
     - 242 and 16
     - 62 and 0
     - not run
   * - final cells, SLVT
     - 180,705, 30,145
     - 180,482, 30,116
     - not run
   * - sign-off
     - ``SIGNOFF PASS``, setup +6.2 ps, hold +9.5 ps at FF
     - ``SIGNOFF FAIL``, rebuilt failed on both Liberty views (267 entries at SS and 231 at FF differ), setup +5.5 ps, hold +4.7 ps at FF
     - not run

The first stage whose figures differ is the detailed route, and machine C routed the release flow to the same wire length as machine A, so machine B is the one that routed differently. The logs and databases of machines A and B were not kept, so the global route databases of the two could not be compared beyond the figures above, and the figures of that stage do not show every choice of its repair: equal counts allow different cells and places.

Checks of the flow
------------------

Every stage runs OpenROAD with ``-no_init``, so no start-up file of the user is read, and with the thread count of the command line (8 on all three machines), which is part of every stage key. The hooks of the global route and of the detailed route read no environment variable but the reports folder, and no file date, file list or random number. The options of the detailed router that ORFS takes from the environment (``OR_SEED``, ``OR_K``, ``DETAILED_ROUTE_ARGS`` and the via settings) are set neither by the project nor by ORFS's defaults. A user's own environment could set them, and the environment of machine B is not known.

The global route stage of tree 1 (runs/clock_tree_levels.rst) was run a second time on machine C from the same clock tree database, in a clone on a longer path, with a new empty home folder and a 20,000-byte variable added to the environment. Its log equals the first run's line for line apart from run times and the database hash, and the DEF and the route guides written from the two databases are equal. The database bytes differ, as they did on machine A.

Checks of the tool on a small design
------------------------------------

A design of 24 chained copies of the platform's ``gcd`` example (8,343 cells) was routed on machine C at 4 threads or fewer. From one global route database the detailed route gave the same DEF and database bytes in every case tried: repeated, at 1, 2, 3 and 4 threads, with an empty home folder on a longer path, with ``LC_ALL=C``, pinned to other cores, with address space randomization off, with larger environments, and with the FMA and AVX2 paths of glibc switched off. The global route database's bytes changed with the environment and the thread count while its log, DEF and guides stayed equal, and detailed routes from databases whose bytes differ were equal. With FMA and AVX2 hidden, glibc's ``exp``, ``pow``, ``sin`` and ``cos`` changed in the last bit for about 140 of 200,000 arguments. The OpenROAD binary itself holds no AVX or FMA instruction.

The issue trackers of OpenROAD and OpenROAD-flow-scripts report global route databases that differ between runs, a timing repair during incremental global routing that diverged between two sites, resizer and router sets ordered by memory address, and global route results that differ between two server sites. None reports the detailed router diverging on equal input.

Cause
-----

No input of the flow was found to differ between the machines, and no stage was found to read anything but its committed inputs and its thread count. Machines A and C gave the same detailed route, from clones under the same kind of path and by the same user. The most likely cause lies in the tool, with something particular to machine B's host or process environment that these checks did not vary: a repair step of the global route stage whose choices depend on the order of objects in memory, which a different process environment or library path can change while the counts stay the same. A host dependence of the detailed router at 8 threads on a design of this size could not be ruled out, because the probes ran at 4 threads on a small design. Neither could be fixed in the flow.

What the project does about it
------------------------------

Machine B rebuilt the LEF and the pin table equal to the committed ones, and differed only in the Liberty views, whose timing follows the routed wires. From release 1.1 on only the LEF and the pin table are committed as views and held equal by the rebuilt check. The Liberty views stay build outputs of ``make views``, checked against the layout's own timing by the project's view check, and the hand-off takes them from the build. The margins of release 1.1 are set to cover the spread between the two builds of release 1.0, 0.7 ps of setup and 4.8 ps of hold at FF.
