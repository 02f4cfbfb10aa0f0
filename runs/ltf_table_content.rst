LTF sign table against its content
==================================

The specification (Factorization and data path, Despreading) stated that replacing the stand-in content of the LTF sign table changes neither the size nor the timing of the table. Synthesis reduces a constant table by its content, so ``mudet_ltf_table`` was synthesized on its own, once with the stand-in sequence and once each with three random tables of 2,048 signs (Python ``random`` with seeds 1, 2 and 3). The random tables are copies of the module with only the ``SIGNS`` literal replaced, written under ``build/ltf_table/``. ``runs/ltf_table_content/run.sh`` makes every run and the table below in about 75 seconds on one thread; it ran on the RTL of commit 77c5ad4, which the table's module has not changed since. The flow keeps every module as its own netlist (``SYNTH_MINIMUM_KEEP_SIZE`` is 0), so the table is optimized alone in the full synthesis as well.

The synthesis follows the flow's Yosys script: the slang frontend, coarse and fine synthesis without ABC, then ABC with the flow's speed script, a delay target of 893 ps, BUFx2 as driver, 3.898 fF of load and the dont-use list ``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*``. The libraries are the ASAP7 LVT set at SS. Each content was also mapped to LVT and SLVT together, as the flow maps, and there the stand-in reproduced the module's entry in the synthesis report of the signed-off build exactly::

    548   57.722 cells
    Chip area for module '\mudet_ltf_table': 57.722220

Every netlist was proven equal to the table that it was synthesized from by a SAT miter in Yosys (``SAT proof finished - no model found: SUCCESS!``). The seed 1 netlist checked against the stand-in table fails as expected.

Depth is the longest topological path in cells from ``bin`` to ``negative`` (Yosys ``ltp``). Arrival is from OpenSTA at SS on the mapped netlist. The module has no clock, so a virtual clock of 893 ps stands for ``clk``, which launches ``tone.bin`` and captures ``negative_q`` in ``u_train``. Inputs are driven by BUFx2 and the output carries 3.898 fF, the same as in ABC. The worst path of seed 3 at LVT reads::

     5.8    5.8 v bin[4] (in)
    23.6   29.4 v _0608_/Y (BUFx12f_ASAP7_75t_L)
    ...
    48.6  302.6 ^ _1206_/Y (AND4x2_ASAP7_75t_L)
         302.6   data arrival time

.. list-table::
   :header-rows: 1

   * - LVT at SS unless noted
     - stand-in
     - seed 1
     - seed 2
     - seed 3
   * - signs of -1
     - 1,032
     - 1,005
     - 1,042
     - 1,006
   * - cells
     - 549
     - 566
     - 575
     - 604
   * - inverters and buffers
     - 89
     - 91
     - 94
     - 102
   * - AND, OR, NAND, NOR
     - 191
     - 205
     - 190
     - 201
   * - AO, OA, AOI, OAI
     - 257
     - 264
     - 282
     - 291
   * - XOR, XNOR, MAJ
     - 12
     - 6
     - 9
     - 10
   * - cell area (um2)
     - 56.51
     - 57.45
     - 57.68
     - 63.07
   * - depth (cells)
     - 11
     - 11
     - 11
     - 11
   * - worst arrival (ps)
     - 310.5
     - 325.3
     - 317.7
     - 302.6
   * - cells on the worst path
     - 9
     - 9
     - 10
     - 10
   * - cells, LVT and SLVT
     - 548
     - 566
     - 574
     - 604
   * - cell area, LVT and SLVT (um2)
     - 57.72
     - 57.39
     - 58.79
     - 64.36
   * - worst arrival, LVT and SLVT (ps)
     - 258.0
     - 270.4
     - 260.7
     - 251.4

The depth is 11 cells for every content, and the worst arrival stays within -2.5% and +4.8% of the stand-in's, at about a third of the period. The size does depend on the content. The random tables take 3% to 10% more cells and 2% to 12% more area than the stand-in. The stand-in repeats every 127 bins, yet it ends at the low end of the random spread and not well below it. The largest difference, 6.6 um2, is 0.04% of the 18,099 um2 of standard cells in the block's synthesis and does not move its utilization.

The sentence in the specification was therefore not exact. The content leaves the depth and the timing of the table unchanged for practical purposes, but its size changes by up to about a tenth of the table. The specification and the docstring of ``model/ltf.py`` now say so, and that a new table needs synthesis and sign-off again.

Not checked
-----------

The HE-LTF 4x sequence itself was not synthesized, because the project holds no copy of it. Random tables stand for a sequence with no structure that the mapper can use, and the real sequence can land outside their spread. Only the SS corner was timed, without placement or wires, and the path was not timed in its context (the register that drives ``bin``, its other loads and the clock gate of ``negative_q``). Hold at FF was not checked. Three seeds do not bound the spread of the size.
