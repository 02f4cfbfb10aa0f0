Clock tree of equal depth for release 1.1
=========================================

Release 1.0 used the tree builder's ``clk`` tree. The builder takes the clock gates as macro sinks, builds one tree for them and one for the ungated registers, and balances the two with chains of delay buffers::

    [INFO CTS-0011]  Clock net "clk_input" for macros has 174 sinks.
    [INFO CTS-0011]  Clock net "clk_input_regs" for registers has 6806 sinks.
    clock delay buffers: 20 removed over branches late on 732 ps

The flow of release 1.0 was rebuilt on this machine up to the detailed route (clone of 47e7ce3, ``make route NUM_CORES=8``), and its clock tree and global route stages gave the figures of the release build line for line (20, 2 and 0 delay buffers removed, 22,467 hold buffers at the clock tree, 5,574 at the global route, -89.996 ps and 1,044,419 um after the global route). Its tree, read after the clock tree stage with placement parasitics, clocks the registers from 617 to 949 ps at SS, with 2,137 buffers and 134 delay buffers.

The plan for release 1.1 (specification, Floorplan and clocking, Clocks) replaces that tree with one that the flow builds itself before the tree builder runs, level by level from the clock pins up, with every gate in place of a buffer of its level. Three trees were built on the placement of 47e7ce3, which the flow changes of this record leave as it was. Each was first read outside the flow, on a scratch copy of the placed database, with the clock tree built, the ring tree built by the tree builder, the cells legalized and placement parasitics estimated, before any timing repair. The first and third then ran through the clock tree and global route stages of the flow.

Trees
-----

Tree 1 is the plan as first written. Its levels are grouped by bisection at the median, a gate stands at the level that its own subtree reaches, and the SRAM gates share the clock net of their wrapper's request gate. Its levels carry no span limit from level 4 up.

Tree 2 answers the review's first finding with a wire-balanced top: an H-tree from the core centre to one tap in each of 16 tiles, two levels of local drivers under each tap, and every gate cloned down to the leaves. The H-tree was balanced (taps reached at 267 to 313 ps) but took 290 ps to reach them, six BUFx24 stages of about 45 ps, and one tile of the north strip held 46 local drivers under its tap, with 212 ps of slew. It was not run further.

Tree 3 keeps the bottom-up levels of tree 1 with the review's fixes: every gate is cloned so that one gate drives each cluster of its flip-flops, the spans of levels 2 to 4 are bounded (45, 90 and 180 um), bisection cuts at multiples of the group size, the few drivers from level 4 up are regrouped around the nearest group centre, a driver of several gates is a BUFx24, each SRAM gate stands at level 2, and a driver whose loads all lie in placement regions joins the region of most of them. Before that last step the legalizer pushed a driver of register file and lane gates past the edge of both regions, 40 um from its loads, with 127 ps of slew at its loads.

Readings on the placed design
-----------------------------

Clock arrival at the register clock pins with placement parasitics, late (SS) and early (FF), slew at SS on every pin of the clock network, and the worst hold slack before repair. The release 1.0 row is read after its clock tree stage, the others before any repair.

.. list-table::
   :header-rows: 1

   * - tree
     - registers, SS: min, 5%, mean, 95%, max (ps)
     - registers, FF: min, mean, max (ps)
     - SRAM clock pins, SS (ps)
     - ``tone_*`` / ``llr_*`` registers, SS mean (ps)
     - pins over 60 ps at SS (worst)
     - cells
   * - release 1.0
     - 617, 695, 744, 801, 949
     - 325, 392, 493
     - 617 to 723
     - 725 / 716
     - 209 (139.5 ps)
     - 2,137 buffers, 134 delay buffers, 185 gates
   * - tree 1, first build
     - 301, 314, 359, 392, 430
     - 162, 202, 254
     - 382 to 421
     - 370 / 383
     - 176 (348 ps on the unbuffered ring gate nets)
     - 1,902 BUFx16f, 183 gates
   * - tree 1, SRAM gates on the request gates' nets (run in the flow)
     - 289, 317, 369, 428, 435
     - 154, 207, 250
     - 313 to 369
     - 378 / 400
     - 140 (175 ps)
     - 1,691 BUFx16f, 183 gates
   * - tree 2, H-tree
     - 360, 400, 442, 486, 514
     - 204, 255, 310
     - 395 to 431
     - 425 / 408
     - 231 (212 ps)
     - 645 BUFx16f, 31 BUFx24, 948 gates and clones
   * - tree 3, first build, SRAM gates on the input net of their request gate's driver
     - 323, 351, 372, 408, 464
     - 190, 216, 276
     - 368 to 430
     - 365 / 379
     - 71 (181 ps at an SRAM gate)
     - 703 BUFx16f, 16 BUFx24, 948 gates and clones
   * - tree 3, SRAM gates at level 2
     - 329, 342, 378, 443, 474
     - 188, 221, 293
     - 345 to 370
     - 375 / 385
     - 57 (128 ps)
     - as above
   * - tree 3, upper levels regrouped around their centres
     - 326, 341, 372, 405, 425
     - 189, 216, 251
     - 339 to 372
     - 362 / 382
     - 54 (128 ps at register file gates)
     - as above
   * - tree 3, drivers of gates BUFx24 and joined to their loads' region (run in the flow)
     - 326, 342, 372, 406, 427
     - 191, 217, 254
     - 342 to 373
     - 362 / 382
     - 22 (112 ps at a level 5 input)
     - 548 BUFx16f, 168 BUFx24, 948 gates and clones
   * - tree 3, gate clusters up to 45 um
     - 313, 346, 380, 413, 430
     - 179, 222, 260
     - 313 to 360
     - 382 / 388
     - 27 (128 ps at a level 4 input)
     - 567 BUFx16f, 128 BUFx24, 632 gates and clones
   * - tree 3, gate clusters up to 45 um, level 2 within one region, equal repeaters on levels 5 and 6 and no wire repair by the tree builder
     - 349, 375, 394, 422, 436
     - 199, 225, 259
     - 349 to 389
     - 390 / 398
     - 16 (100 ps at the loads of a lane 2 driver pushed 40 um west of them)
     - 558 BUFx16f, 141 BUFx24, 632 gates and clones
   * - tree 3 as the flow builds it: a driver also joins the region of most of its loads
     - 349, 375, 394, 421, 433
     - 199, 224, 249
     - 349 to 389
     - 390 / 398
     - 1 (68 ps at the top driver's input, 100 um from the root buffer)
     - 558 BUFx16f, 141 BUFx24, 632 gates and clones

The last three rows answer the slew that remained. The tree builder's wire repair, which runs on every clock net when it builds the ring tree, had put a BUFx12f or BUFx16f on four top-level nets of the clk tree, so those branches were a level deeper (one level 3 input at 316 ps against 265 ps for the earliest) and SLVT. The repair is left out, and instead each load of levels 5 and 6, whose longest wires exceed 100 um, gets a BUFx24 halfway along its wire. A level 2 driver that mixed register file gates with drivers outside the region was placed inside the region and left 124 ps at its loads, so level 2 groups drivers of one region only. A lane 2 driver, whose loads were mostly inside the lane 2 region and partly beside it, joined no region and was pushed 40 um west of the run of regions, so a driver now joins the region of most of its loads.

Two variants of tree 3 were dropped. Counting a gate as 2.5 loads in the grouping itself and adding BUFx24 repeaters on the top levels, the same number on every branch, cut the pins over 60 ps to 22 (102 ps at worst) but added a level and moved the registers to 343 to 495 ps. Without the tree builder's wire repair, which put two buffers on one top-level net of the clk tree, a level 4 input reached 188 ps.

Gate clusters of 30 um split each 24-bit register file entry, whose flip-flops run along the 100 um height of its region, into four to seven clones, and gave 765 clones in all. Clusters of up to 45 um give 449 clones and the same spread, with 27 pins over 60 ps. Up to 60 um gave 329 clones and 157 clock pins of flip-flops between 60 and 70 ps at SS. Every clone adds a gate's clock power, so the flow takes 45 um.

The tree as the flow builds it has nine cells on every path: the root buffer, six levels and two levels of repeaters. Its registers are clocked within 84 ps of each other at SS and 90% of them within 46 ps, and the mean clock of the ``tone_*`` and ``llr_*`` registers is 390 and 398 ps at SS, against about 660 ps for release 1.0's port registers after its ECO. It has 720 buffers (20 of them in the ``ring_clk`` tree and the two clock port buffers) and 634 clock gates, against 2,271 buffers and 185 gates.

Clock tree and global route stages
----------------------------------

Tree 1, tree 3 with 30 um gate clusters, and tree 3 with 45 um gate clusters and the tie cells of the flow (constant inverters folded, constant nets split) ran through ``make grt`` with ``NUM_CORES=8``, each in a build folder of its own on the same placement, beside the flow of release 1.0. That one is the tree of the flow but for its last three changes (region-bound level 2, equal top repeaters, majority region). The tree as the flow builds it then ran the same way, at commit 4480ac5, in the checkout's own build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - tree 1
     - tree 3
     - tree 3, 45 um gate clusters, tie cells
     - tree 3 as the flow builds it, tie cells
   * - clock tree stage, setup after repair (ps)
     - -65.8
     - -15.5
     - -15.5
     - +0.0
     - +0.2
   * - clock tree stage, hold after repair (ps)
     - -95.8
     - +10.0
     - +10.0
     - +10.0
     - +10.0
   * - hold buffers at the clock tree
     - 22,467
     - 13,891
     - 7,026
     - 7,594
     - 6,399
   * - clock tree stage time
     - 25.1 min
     - 19.6 min
     - 11.4 min
     - 12.9 min
     - 9.6 min
   * - global route, setup (ps) and TNS (ns) after repair
     - -90.0, -1.45 (43 endpoints)
     - -37.6, -0.10 (5)
     - -30.3, -0.15 (7)
     - -5.8, -0.02 (4)
     - -10.0, -0.05 (4)
   * - global route, hold (ps)
     - +10.0
     - +10.0
     - +10.0
     - +10.0
     - +10.0
   * - hold buffers at the global route
     - 5,574
     - 1,062
     - 863
     - 861
     - 796
   * - global route wire
     - 1,044,419 um
     - 1,000,920 um
     - 984,089 um
     - 981,149 um
     - 976,754 um
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - global route stage time
     - 114 min (68 min on the release machine)
     - 36.6 min
     - 32.1 min
     - 34.2 min
     - 28.1 min

The worst setup path after both stages of trees 1 and 3 ends at ``u_det/cancel_grid_im[17]`` and is a data path of the detector, where release 1.0's ends at ``u_det/rotate_re[16]`` between the gate tree and the register tree. With 45 um gate clusters the clock tree stage met setup, and the global route ended at -5.8 ps on four endpoints, the worst again at ``u_det/rotate_re[16]``. The flow's tree also met setup at the clock tree stage, with 6,399 hold buffers, and its global route ended at -10.0 ps on four endpoints, the worst at ``u_det/rotated_low[19]``, with 796 hold buffers. Its clock tree stage database clocks the registers exactly as the reading outside the flow gave (349 to 433 ps at SS, one pin over 60 ps). The stage times ran beside other jobs on the machine, the release flow's global route most of all.

What was not done
-----------------

No tree of this record has been routed in detail, and none has been through the ECO, the hold stage or sign-off, so the targets on the final layout (insertion, setup, hold, slew, port skew, clock and total power) are not measured. The clock power of the trees was read only with a default switching activity, which is not the workload's, and is not given here. With that activity OpenSTA put the clock group of tree 3 with 30 um gate clusters 4% above release 1.0's tree, from the internal power of its 948 gates and clones, which led to the 45 um clusters. Leaf drivers are not sized to their load.
