Lane count from the first synthesis
===================================

The first synthesis of the whole RTL with four lanes (the plan's count), through the flow's own Yosys script at the slow corner, gave far more cells than the plan's 50,000 placed cells::

    247034 5.91E+04 cells
    Chip area for top module '\mudet': 59081.966820

The units were then reduced (shared multipliers over the 7-cycle tone period, narrower rounders, one sliced multiplier for the Gram determinant), which brought the same synthesis to 162,106 cells with four lanes. A lane is about 8,300 cells in a plain mapping, so the lane count is the largest single lever that the plan leaves.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells after synthesis
     - multiplier slots per tone
     - factorization load
   * - 4
     - 162,106
     - 112
     - about 70 (63%)
   * - 3
     - 149,954
     - 84
     - about 70 (83%)

LANES is set to 3, the count that comes nearest the planned size and still the floor at which the factorization fits the 7-cycle tone period. Every bench run passes at LANES = 3, and the workload also passes at 4 and 6 (``make test-lanes``). Both counts are still three times the plan's estimate: the plan's per-unit estimates did not allow for the pipelining that the 0.893 ns clock needs at the slow corner, nor for the double-buffered configuration and the exact max-log LLR unit. The locked planned size of 100,000 cells (1.5 times that for the synthesized netlist) is met.

The counts come from the flow's synthesis of the RTL of commits 0359eee (four lanes) and d2205ad (three lanes), with 8 threads. The first count is from the RTL as it first elaborated, before commit b6f82ab.
