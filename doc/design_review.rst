Design review
=============

The plan was reviewed against the requirements before design work began, by reading, with every finding worked as a concrete case. A second review of the plan followed with four more cases. Each finding below changed the plan or the specification, and each is covered by a run of the testbench or a flow run. The runs are described in the verification section (mudet verification, Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The 2x996 unit is four runs of 498 tones. Two bin ranges leave out only one gap, so the null bins 510 to 514 and 1534 to 1538 became data, giving 1,970 LLR tones per user and symbol instead of 1,960.
     - serious
     - Up to four bin ranges, and L counts from the outer bounds.
     - ``test=workload``: exactly 1,960 data LLR words per user and symbol, bit-exact.
   * - DR-2
     - A lane with one product per cycle needs 26 issues per HE-LTF 2 tone, and three lanes give 21 slots in 7 cycles, so tones are lost.
     - serious
     - Each lane's four real multipliers form two real-by-complex or squared-magnitude products per cycle (about 70 real multiplies against 84 slots at 3 lanes).
     - Cycle table per LANES in the specification; every run at the signed-off LANES = 3, and the workload built with LANES = 4 and LANES = 6 (``make test-lanes``).
   * - DR-3
     - A read's data flit leaves the node before the clk-domain value can return through the synchronizers, so every read returned the host's placeholder.
     - serious
     - Split reads: the first pass fetches into a holding register tagged with its address, and the retry is served from it.
     - ``test=ring``: every configuration register written and read back, every status flag read.
   * - DR-4
     - A ring reset of one copy that ends between a header and its data flit made that copy decode the data word as a request and corrupt the other copy's configuration.
     - serious
     - A head marker on the ring, and a node drops a data flit that does not directly follow a header.
     - ``test=ring_reset``: ring_rst_n asserted and released in each cycle of a two-flit request, with the flits seen downstream checked.
   * - DR-5
     - A ring write during rst_n was taken by the idle node and performed after reset release, so a transfer was accepted while the registers were in reset.
     - serious
     - rst_n reaches the ring_clk domain, and while it is asserted the node passes every request unserved and drops the one it holds.
     - ``test=core_reset``: rst_n alone in mid-traffic with ring writes in every cycle around assertion and release, and an access in the first cycle after release.
   * - DR-6
     - A status clear that waited for the next HE-LTF 1 hid a later error.
     - minor
     - Status flags are write-one-to-clear at once, and a set in the same cycle wins.
     - ``test=ring``: a clear in the cycle an error sets the flag.
   * - DR-7
     - The textbook Gram-Schmidt chain keeps register file entries live for about 41 cycles, so six tones (48 entries) are in flight against 32 entries.
     - serious
     - Both reciprocal square roots start together from r11 and the exact Gram determinant, and one final pass forms q1 and q2 without a write-back, about 25 cycles.
     - Cycle table in the specification; the register file's assertion that no entry is reallocated while live, in every run; Q and R bit-exact through the LLRs.
   * - DR-8
     - Recounted, the latency window was 45 cycles, not 38.
     - minor
     - Accumulator bypass to the lane operands; the specification keeps the window per stage.
     - ``test=pilot_last``: a pilot on the unit's last tone; every data run measures D.
   * - DR-9
     - A free-running SRAM clock draws about 3 mW per macro, against the 1.5 mW of the power plan.
     - minor
     - Each SRAM clock is gated by its access enable inside ``mem_2048x39``.
     - Sign-off power and IR drop on the final layout.
   * - DR-10
     - Only M6 runs east-west over the macro row, so the wide buses and the straps compete for it.
     - minor
     - M6 is the crossing layer, with sparse M6 straps over the macro row.
     - The M6 congestion map over the macro row from the first global route (runs, clock tree and routing of the first full placement).
   * - SR-1
     - Pilot values were constant across symbols, but Wi-Fi 6 pilots change sign every data symbol, so the tracker would move the wrong way on real stations.
     - serious
     - Each pilot's value follows the per-symbol polarity and mapping rule of the specification, counted from the first data symbol of the packet.
     - ``test=workload``, ``test=modulations`` and ``test=tone_errors``: pilot values that change from symbol to symbol, with polarity offsets that wrap.
   * - SR-2
     - A repeated read of one address returned the old holding-register value, so polling a status flag never saw it set.
     - serious
     - The holding register is invalidated when it serves a read, when a write is accepted and on either reset.
     - ``test=ring``: a repeated read after the value changed, and retries served late.
   * - SR-3
     - A zero weak column made G zero and 1/r22 undefined, and destroyed the stronger user's result.
     - serious
     - n1 = 0 is taken as 1, so G = n2, and G = 0 with n1 nonzero gives 1/r22 = 0.
     - ``test=degenerate``: zero, collinear and near-collinear columns, bit-exact; ``test=modulations``: Gram determinants over every magnitude.
   * - SR-4
     - An asynchronous assertion of rst_n into the ring_clk domain let the node's output flops sample an untimed signal and send a mixed served word.
     - serious
     - The assertion is synchronized in the ring_clk domain and applied between request pairs, and the clk-domain reset waits a fixed count that is part of rst_n's minimum length.
     - ``test=core_reset`` and ``test=reset_min``: rst_n asserted in each cycle of a served read, and the resets at their minimum length.
