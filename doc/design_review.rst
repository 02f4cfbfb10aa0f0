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

Clock tree of release 1.1
-------------------------

The clock tree of release 1.1 changes the clocking architecture, so its plan (specification, Floorplan and clocking, Clocks) was reviewed before it was built, against the requirements and the plan alone. The review built the planned tree on a placement drawn from the plan's region table and sink counts, routed its nets as Steiner trees at the M5 resistance and capacitance of the platform, and timed it with OpenSTA at SS, TT and FF with 5% OCV. Its figures depend on that placement where the row says so. The rows below give each finding and what the plan does now. The trials and runs that cover them are recorded in runs/clock_tree_levels.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT-1
     - A register in the south-west corner and one beside the clock pin both pass 7 cells, and both paths run to a top driver near the middle of the die and back, with at least 490 um of wire. The register beside the pin is the later one (403.9 against 375.8 ps at SS). Insertion spread over 310 to 417 ps at SS, against the plan's 300 ps within 30 ps, because a 170 um wire adds 42 ps, not 10 to 25 ps.
     - serious
     - Every gate is cloned down to the leaves, so that the levels above hold buffers only. Spans are bounded up to level 4, and the few drivers of the upper levels are grouped by distance to their group's centre. The expected insertion is taken from the trials on the placed design, not from the estimate.
     - Clock arrival at every register and SRAM clock pin after the tree is built, at SS and FF, in each trial on the placement, and the port clock report of the final layout.
   * - CT-2
     - 79 pins of the tree exceed 60 ps of slew at SS, up to 180 ps, mostly inputs of level 3 and 4 drivers fed by nets of 100 to 445 um. A BUFx16f into one load reaches 81 ps at 125 um.
     - serious
     - Level 2 groups at most 8 drivers within 45 um, level 3 6 within 90 um and level 4 4 within 180 um, a driver of several clock gates is a BUFx24, and each level from 5 up whose longest wire exceeds 100 um gets a BUFx24 halfway along the wire to each of its loads. On the placed design one pin of the tree stays over 60 ps at SS, the top driver's input (68 ps), listed as open.
     - Slew at every pin of the clk tree after the tree is built, in each trial.
   * - CT-3
     - The plan gave the clock pin slew limit for TT only, while the specification's clock checks apply at every corner and mode.
     - minor
     - The plan builds for 60 ps at SS, the slowest corner, on the clock pins.
     - The sign-off clocks check on the final layout.
   * - CT-4
     - A register file entry (gate at level 1) feeds a lane operand register (gate at level 3) in one cycle without an exception. Their clocks part at the top driver, launch 432.6 ps and capture 302.2 ps at SS, so 119 ps of the cycle is lost.
     - serious
     - Each gate is cloned, one clone for each cluster of its flip-flops, so every gate drives flip-flops directly and the entries and the operand registers stand at the same level.
     - Setup after the tree and after the global route, on the placed design; the sign-off slack check on the final layout.
   * - CT-5
     - The SRAM holds its inputs for 50 ps, more than the 46.3 ps clock to output of a request register at FF, so hold fails by 12.2 ps with the 8 ps uncertainty even at zero skew, and 459 of 468 SRAM inputs fail at FF.
     - serious
     - Each SRAM gate stands at level 2, beside its macro's clock pin, so the macro is clocked one level ahead of its request registers (about 15 to 30 ps at SS in the trials).
     - SRAM clock arrival against the registers in each trial; hold at FF after the global route and on the final layout.
   * - CT-6
     - The SRAM model is typical only, and the plan did not mark the SRAM figures as estimates.
     - minor
     - The plan marks them as estimates.
     - The specification.
   * - CT-7
     - The clock pins of gates above level 1 see the clock 120 to 255 ps before the registers, which their enable paths lose.
     - minor
     - Gates are cloned down to level 1, as for CT-4.
     - Clock gating setup in the timing of each run.
   * - CT-8
     - The tone registers are 52 ps early against the mean and most llr registers up to 38 ps late. The ECO adds cells in front of registers only, so late registers cannot be brought back.
     - minor
     - Port registers stand at level 1 like every other register. The ECO and hold stage move late port registers to nets near the mean, as for release 1.0.
     - The port clock report and the sign-off port skew check on the final layout.
   * - CT-9
     - Scan shift at FF: 3,586 chain links between flip-flops under different leaf drivers fail hold, up to -93 ps.
     - serious
     - Hold is repaired with scan enable free, after the tree, after the global route and in the ECO, as for release 1.0. No lockup latch is added.
     - Hold buffer counts of each run and the sign-off hold check in shift mode.
   * - CT-10
     - Functional neighbours under different leaf drivers: 4,457 of 14,428 direct paths fail hold at FF, up to -91 ps.
     - serious
     - Tighter spread (CT-1) and hold repair, as for CT-9.
     - Hold buffer counts after the tree and the global route, against release 1.0's 22,467 and 5,574.
   * - CT-11
     - The clock input of ICGx8DC is 6.1 fF against 2.4 fF for BUFx16f, so a driver of gates carries 2.5 times the load, with 62 ps of slew at 40 fF.
     - minor
     - A driver whose loads weigh more than its group limit, counting a gate as 2.5 buffers, is a BUFx24.
     - Slew at every pin of the tree, as for CT-2.
   * - CT-12
     - The planned tree draws 19.5 mW at TT with every gate enabled. Leaf drivers sized to their load would save a third, and median bisection left 11.7 flip-flops per leaf.
     - minor
     - Bisection cuts at multiples of the cluster size, 15.3 flip-flops per leaf buffer in the trials. Leaf drivers are not sized to their load yet, listed as open.
     - Clock network power at TT on the workload's activity, by the same script for release 1.0 and 1.1.
   * - CT-13
     - The north pin list names one ``scan_in`` and one ``scan_out`` for eight chains.
     - minor
     - None needed. The list names ports, and each scan port is eight bits wide (interface, Ports).
     - The CI floorplan and scan check.
   * - CT-14
     - The centre of mass of upper-level groups falls on the macro row, so legalization moves their drivers up to 21 um into a channel.
     - minor
     - A driver's point is moved sideways off a macro and its halo to the nearer edge. Level 2 groups drivers of one placement region only, and a driver joins the region of most of its loads.
     - Placement check after the tree in each run.

Word validity plan
------------------

The plan for word validity, symbol start and the LLR port in reset, the third change since the RTL freeze (mudet specification, introduction), changes the tone buffer record, the QR word and the detector. It was reviewed against the requirements and the plan alone, with every finding worked as a concrete case. The rows below give each finding and what the design and the documents do now. The runs are described in the verification section (mudet verification, Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - WV-1
     - A later symbol overwrites tone buffer bins before the detector has read them. On the 2x996 unit (L = 14,209) the detector reads bin 1002 of a full symbol 6,874 cycles after that symbol's bin 2047 arrives. A next symbol that sends bin 0 in the next slot and then bin 1000 writes its records from bin 1002 on long before that read. They join the first symbol's chain, so bin 1001 loses its LLRs and bins 1002 to 2036 leave flagged valid with the next symbol's data. At the 17,920-cycle period a jump to any bin from 536 up does the same, and so does a next symbol that starts at bin 2000 in the slot after, or an HE-LTF 1 of the next packet that jumps to bin 1500.
     - serious
     - No change to the block. The two conditions between a data symbol and the symbol after it are now requirements on the stream (interface, Tone stream, Grid and order), and every one of these inputs breaks the second. The block does not check them, and the outcome of a stream that breaks them is not specified. This stays a known limit.
     - No run, because the outcome is not specified. Every case meets both conditions, the four-tone symbols of ``modulations`` (49 cycles apart, L = 48) by one cycle.
   * - WV-2
     - Condition (b) of ``llr_valid`` excluded the first data tone accepted after an order drop, but it is the first tone of any kind accepted after the drop that misses its fetch. With bin 0 lost, bin 1 dropped and bins 2 to 11 accepted outside the unit, bin 12 was documented without LLRs, yet bin 11 fetched its channel and bin 12 is valid. The same holds for bin 43 after a pilot at bin 42 that follows a drop, and for bin 515 after a drop before the range gap.
     - serious (documents only)
     - Condition (b) names the first tone of any kind accepted after an order drop, and the interface says that this tone is not processed when it is a data tone and that a training tone needs no fetch. The RTL and the model already worked this way.
     - ``lost_tones``, symbol and packet start part: bin 0 of data symbol 2 is lost, and bin 41, the unit's first bin, must give LLRs after bins 2 to 40 outside the unit. ``tone_errors``: in data symbol 3 bin 208 is lost, pilot 210 follows the order drop of bin 209, and bin 211 must give LLRs.
   * - WV-3
     - One tone with a wrong bin split a symbol. Under the earlier rule (a start at bin 0, at a bin not above the previous one or at a new tag), bin 1500 in the slot of bin 101 made bin 102 start a symbol. That symbol was never detected, and every later data symbol of the packet was numbered one too high, so it took the wrong pilot values and gave valid but wrong LLRs.
     - serious
     - A tone on the grid starts a symbol when its bin is lower than the number of slots since the previous tone, that is, when bin 0 of its own symbol was due after that tone (interface, Tone stream, Symbol and packet start). Bin 0 always starts a symbol, the tag no longer decides a start, and the one-slot-late order rule uses the same count. The wrong bin now costs bins 101 to 103, and a lost bin 0 still starts the symbol at bin 1.
     - ``lost_tones``, symbol and packet start part: the tone of bin 101 of data symbol 1 carries bin 1500, bins 101 to 103 give no LLRs, and data symbols 1 to 3 keep their numbers and pilot values. The run fails on the RTL before the change. ``tone_errors``: a wrong bin in the slot of bin 200 and a wrong tag in the slot of bin 250 leave data symbol 2 whole. The ``tone_in`` unit test, with random wrong bins and tags.
   * - WV-4
     - The plan did not say what a reset of the ``clk`` domain does in mid-packet. The rest of the packet still arrives after the reset, and bins whose QR words and records the packet wrote before it would give LLRs if they were still taken as a channel. The model left the case open.
     - serious
     - A reset of the ``clk`` domain ends the packet and any detection in progress, and no LLRs leave until the next packet start (interface, Resets). ``rst`` clears the group flags of ``u_qr`` and stops the read sequence of ``u_det``, so every record written before the next packet start is invalid (specification, Configuration ring and resets, Resets). The model gives no LLRs there.
     - ``reset_port``: a reset in each of two packets cuts the detection of data symbol 0 short. After the second, a data symbol on the reset configuration's 2x996 unit passes bins 126 to 226, which still hold the QR words and records of the packet before, and no word may leave. With the group flags kept through ``rst`` the run fails with 101 words.
   * - WV-5
     - The plan said that full symbols at the shortest symbol period meet both short-symbol conditions, without giving the period or a minimum gap between data symbols. Back-to-back full symbols (14,336 cycles) on a unit of bins 1 to 2047 (L = 14,363) miss the first condition by 27 cycles.
     - minor
     - The shortest symbol period is given, 15,232 cycles with the 0.8 us guard interval, and both conditions are requirements on the stream, as for WV-1.
     - ``workload``: four full data symbols at the 15,232-cycle period.
   * - WV-6
     - The plan did not say how round(v_w (256 i_w - i_c), 19) takes a tie away from zero, since the rows carry the error plus 2^18, which takes a tie upwards.
     - minor
     - The tracker schedule gives the correction of cycle 3: the floor of the rows' sum over 2^19, less one where its lower 19 bits are zero and the floor is not above zero (specification, Pilot tracker and detector, Tracker schedule). The RTL already did this.
     - ``pilot_errors``, whose tie part moves one pilot sample so that the weaker user's error is an exact tie below zero (mudet verification, Runs).
