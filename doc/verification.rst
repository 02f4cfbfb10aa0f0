mudet verification
==================

The self-checking testbench ``mudet_tb`` (``tb/``) drives mudet at its ports only. It is written from the specification and the interface document, not from the RTL, and it holds the block once as ``dut`` with its default parameters. Stimulus and expected LLRs come from the reference model in ``model/``, which writes them to ``tests/cases/`` with ``python3 model/gen_cases.py``. The generator is deterministic, since every case has its own fixed seed. The generated files are committed and must be regenerated whenever the model changes.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tone_driver``
     - plays a case file on the west port, one tone per slot, with the gaps, off-slot tones, out-of-order tones and ``rst_n`` pulses that the case holds; drives random values on the bus while ``tone_valid`` is low
   * - ``ring_host``
     - sends header and data flits, retries every request until it is served, checks read data, plays the ring requests of a case at the tone events they are tied to
   * - ``ring_checker``
     - compares every flit that leaves the node with the flit that entered it one ``ring_clk`` cycle earlier
   * - ``llr_monitor``
     - checks the east port in every cycle
   * - ``llr_scoreboard``
     - compares every LLR word with the model, measures L and D, counts words per user and symbol
   * - ``mudet_tb``
     - clocks, resets, ``scan_mode``, the directed ring and reset sequences, the watchdog and the verdict

The ``clk`` period is taken from ``+period_ns`` (0.893 ns in sign-off), and ``ring_clk`` runs at 10 ns. Both resets are applied at their minimum length at the start of every run. ``ring_id`` is strapped to 9, so that a data word decoded by mistake as a header for node 0 cannot be served. ``scan_en`` is tied low, and ``scan_mode`` is low except in the scan reset check of the ``ring`` run.

The configuration writes that a case makes before its first packet finish one ``ring_clk`` cycle before the first tone is driven. A write is part of a packet only when its data flit leaves the node at least 5 ns before the packet's first tone (mudet interface, Configuration timing), so a write that ends closer to the tone may or may not be included.

Build and run
-------------

``tests/run_bench.sh`` builds the bench once with Verilator and makes every run listed in ``design.json``, or only the runs named on its command line. It prints the last line of each run and a final count of passed and failed runs, and it exits non-zero when a run fails. All twelve runs take about 37 s at 0.893 ns. ``tests/run_lanes.sh`` builds the RTL with ``+define+MUDET_LANES=4`` and makes the ``workload`` run, then builds it with 6 and makes ``workload``, ``lost_tones``, ``pilot_errors`` and ``reset_port``, and it fails unless every run ends with ``BENCH PASS``. The bench itself never overrides a parameter. Build output goes to ``build/bench/``, or to the directory named by ``BENCH_OUT``.

Two simulation models are written there from the platform at every build. The SRAM model is a copy of ``fakeram7_2048x39`` whose write replaces the addressed word, because the platform's model ORs the new word into the old one and so corrupts every later symbol in the tone buffer. The clock gate is ``ICGx1_ASAP7_75t_R`` with its ``altos_latch`` primitive, renamed to the ``_L`` cell that ``clock_gate`` instantiates.

Checks in every run
-------------------

The east port is checked in every cycle, and during the power-up reset from the edge at which the reset takes hold. ``llr_data`` and ``llr_bin`` must be zero when ``llr_valid`` is zero, in reset cycles as in any other, the LLRs of a user whose valid is low must be zero, no LLR may take the value -32, and ``llr_valid`` must stay low while the clk domain is in reset.

Every LLR word must match the next word that the model expects, in valid bits, bin and all 120 data bits, and no word may be missing or added. A word that arrives before the next expected word is due, at another bin, is reported as unexpected and is not matched, so that the words after it are still compared. For every word the scoreboard forms L as the cycle of the word at the east port minus the cycle of the tone of its bin at the west port, and D = L - 7 (b_last - b_first). D must be 41 cycles for every word, the value of the specification (Latency). The first word of each data symbol must leave exactly 41 + 7 n cycles after the unit's last tone was at the west port, where n is the number of bins at the start of the unit that give no LLRs, and never more than 48 cycles after it unless a bin of the unit below that word, other than a pilot, gives no LLRs. The words of a symbol that a reset cuts short are dropped from the comparison once the reset has taken hold, but every word that leaves before that must still match.

The ring checker applies the following rules to every flit that leaves the node.

* A flit leaves one ``ring_clk`` cycle after the node took it, with the same head marker.
* A header leaves unchanged except for the served bit, which is never cleared. It is set only for a request addressed to this node, and never while ``rst_n`` is asserted.
* A data flit leaves only directly after its header. It leaves unchanged, unless its header is a read that this node served.
* No flit leaves while ``ring_rst_n`` is asserted.
* Outside a reset, every header and the data flit that directly follows it are passed on, and a data flit that does not follow a header is dropped.

Reset effects are checked at the edges that the interface document gives for a simulation without delays, which always sees the early synchronizer outcome.

The host fails a run when a request is never served, when the first pass of a read is served (the holding register must be invalid by then), when an unserved read changes its data flit, or when a register reads other than expected.

Runs
----

Each run is started with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - The 2x996 unit with 32 pilots, HE-LTF 1, HE-LTF 2 and four data symbols at the 15,232-cycle period, both users at 1024-QAM. Exactly 1,960 LLR words per user in each data symbol. Prints the figures below.
     - DR-1, DR-8, SR-1, WV-5
   * - ``modulations``
     - Three packets of two data symbols on small units of one and two ranges, with the modulation pairs (off, QPSK), (BPSK, 16-QAM) and (256-QAM, off). The stronger user alternates between packets. Pilot signs, mapping signs and polarity offsets change per packet, so pilot values change from symbol to symbol. The next packet's configuration is written while the current packet runs, and must take effect only at the next packet start. Then 36 short packets, one for every ordered pair of modulations from BPSK to 1024-QAM, each with two data symbols of bins 0 to 48 (see `Short packets`_). Their units inside bins 8 to 40 lie on range 0, 1, 2 or 3 alone, on ranges 0 and 2, on ranges 1 and 3, and on all four. LLR_SCALE runs from 0x0010, which leaves most LLRs below 31, to 0xFFFF, which saturates the row weight. Polarity offsets of 126 make the polarity index wrap, and user phases of up to 1.4 rad turn both phasors and their difference through every quadrant. Two packets carry exact channels whose norms and Gram determinants cover every base-4 digit of the reciprocal square root input, with determinants from 256 to 200,000 for a weak column of norm 1 or 0, so that the determinant's low bits reach the r22 field. Two packets receive the weaker user's data 32 dB above its HE-LTF, which saturates its normalized row and its derotated row. A last packet has 130 data symbols of four tones on a unit of bins 2 and 3 with its pilot at bin 2, so that the symbol count of the pilot values wraps, and loop gains of 255, outside the stable range, so that the frequency term saturates.
     - SR-1
   * - ``pilot_last``
     - A unit of two ranges whose first and last tones are pilots, two data symbols. The first word of each symbol leaves 48 cycles after the last tone.
     - DR-8
   * - ``degenerate``
     - Tones whose weak or strong column is exactly zero, both columns zero, exactly collinear columns (zero Gram determinant with n1 nonzero), near-collinear columns and a very weak second column, for both column orders, in one data symbol.
     - SR-3
   * - ``tone_errors``
     - A tone out of order before the grid is set, tones with tag 0 off the slot (no effect), tones off the slot, a tone with the wrong bin and a tone with the wrong tag on the slot. The status flags are read and cleared between the symbols. Tones are lost: bin 77 of data symbol 0, whose neighbour 78 must not be detected from its HE-LTF 1 word; bin 300, the unit's last tone, in data symbol 1, which must be neither tracked nor detected, and whose pilot errors must not reach the next loop update; bin 208 of data symbol 3, so that pilot 210 is accepted without its QR word and sends no pilot record. In data symbol 2 the tone of bin 200 carries bin 205 and the tone of bin 250 carries tag 2. Neither starts a symbol, so each is dropped with the tone after it, bins 200 to 202 and 250 to 252 give no LLRs, and data symbol 3 keeps its number for its pilot values. The first tone accepted after each lost or misordered tone gives no LLRs, because its QR word was not fetched ahead. The rest is compared bit-exactly.
     - tone input and data path rules, WV-2, WV-3
   * - ``ring``
     - Reset values of every register, every configuration register written and read back with three patterns, unmapped and read-only addresses, a repeated read of one address after its value changed (configuration and status), both status flags set and cleared one at a time, a clear of the slot flag swept in one-cycle steps across a new slot error, requests to a busy node, requests for another node, requests already served, orphan data flits and a header whose data flit comes late. A retry of a read 5, 17, 29 and 41 ``ring_clk`` edges after the data flit of its first pass must be served at once with the fetched value. Then the scan reset check: with ``scan_mode`` high, a ``rst_n`` pulse of two ``clk`` cycles must return the written registers to their reset values, and a ``ring_rst_n`` pulse of one ``ring_clk`` cycle must invalidate a fetched read, whose next pass then goes unserved.
     - DR-3, DR-6, SR-2
   * - ``ring_reset``
     - ``ring_rst_n`` alone at its minimum length in the middle of a data symbol, with a request in the first cycle in which the node must pass it again, while a packet runs and is compared bit-exactly. Then ``ring_rst_n`` asserted, and released, in each cycle around a two-flit write whose data word reads as a write header for another register. After each trial the target register holds the new value exactly when the header came back served and directly followed by its data flit, and the old value otherwise. The other register is unchanged, and a new write and two reads follow.
     - DR-4
   * - ``core_reset``
     - ``rst_n`` alone at its minimum length in mid-traffic, with ring writes in every cycle around its assertion and release, and a new packet whose first tone is in the first cycle after the reset ends. Afterwards the written register holds its reset value or the last write served after the reset. Then ``rst_n`` asserted in each ``clk`` cycle across a served read, which must return the held value whole or pass on unserved and unchanged.
     - DR-5, SR-4
   * - ``reset_min``
     - ``rst_n``, ``ring_rst_n`` and both together at their minimum length, each from a random start state (random tones and a random pilot table write), around a configuration write. ``rst_n`` alone and both together are asserted in every ``clk`` cycle from 4 cycles before to 80 cycles after the header is taken, and ``ring_rst_n`` alone, which only ``ring_clk`` samples, once in every ``ring_clk`` cycle of that span. After ``rst_n`` every register read holds its reset value and STATUS is clear. After ``ring_rst_n`` alone the written register holds the new value exactly when the write came back served with its data flit. Every trial ends with a write and two reads, so that a stale handshake shows. A packet through the whole block follows.
     - DR-4, DR-5, SR-4
   * - ``lost_tones``
     - Six parts, played one after another, the first three with both users at 256-QAM. Each part draws from its own seed, and its configuration is written during the last packet of the part before.

       * Symbol and packet start. Bins 41 to 141 with twelve pilots, and HE-LTF 1, HE-LTF 2 and four data symbols of bins 0 to 149, on a channel whose phase walks by 0.7 degree per symbol and steps by 3.6 degrees in data symbol 3. In data symbol 1 the tone of bin 101 carries bin 1500. It does not start a symbol, so bins 101 to 103 give no LLRs and the later data symbols keep their numbers. Bin 0 of data symbol 2 is not sent, so bin 1 starts the symbol and is dropped for its order, and bin 41 gives LLRs after bins 2 to 40 outside the unit. A second packet with the same configuration and one data symbol loses bin 0 of HE-LTF 1, so bin 1 starts the packet. Every other word of the unit must leave, with the pilot values, loop state and configuration of its own symbol and packet.
       * Word validity. Units without pilots. On bins 89 to 289, bin 274 is lost in data symbol 0, so bin 276 is written without being computed, and bin 276 is lost in data symbol 1. On bins 56 to 156, the tone of bin 100 in data symbol 1 comes one slot late, in the slot of bin 101, which is not sent, and bin 122 is lost in data symbols 2 and 3. The late tone is out of order, so bins 100 to 103 give no LLRs. On bins 42 to 142, a packet with a new channel loses bin 117 of HE-LTF 1 and bin 56 of HE-LTF 2, and the packet after it loses bin 136 in HE-LTF 1 and again in data symbol 0. No bin may give LLRs from a record of another symbol or packet, from a record that was not computed, or from a channel that was not measured in its packet, and every other word must leave.
       * Untracked symbol. Bins 44 to 144 with twelve pilots and three data symbols. Both users' phase steps by 3.6 degrees in data symbol 1, and that symbol's last unit tone (bin 144) is not sent. The symbol gives no LLRs and leaves the loop and the weighted sums as they were, and data symbol 2 is tracked from its own pilots.
       * Wrong bin in HE-LTF 1. Bins 12 to 700 without pilots, both users at 64-QAM, and two data symbols of bins 0 to 700. In HE-LTF 1 the slot of bin 85 carries bin 600, far ahead of its own slot. That tone and bin 86 are dropped for order, and every other bin of the unit must give LLRs in both data symbols.
       * Runs of training tones ahead of their slots. Bins 12 to 1900 without pilots, both users at 64-QAM, and two packets of two data symbols of bins 0 to 1900, each with a new channel and started late enough after the data symbol before that its early HE-LTF 1 tones meet the second stream condition. In the first packet the slots of bins 85 and 86 of HE-LTF 1 carry the tones of bins 1430 and 1431, and the stream then returns to its slots, so that bin 1430 and bin 87 are dropped for order and only bins 85 to 87 lack an accepted HE-LTF 1 tone. In the second, HE-LTF 1 jumps three times, from the slots of bins 29, 51 and 73 to bins 364, 625 and 913, and carries on in order up to bin 1900, so that bins 29 to 364, 386 to 625 and 647 to 913 lack it. Every other bin of the unit must give LLRs in both data symbols of each packet. The part fails on the RTL of commit 7184dcd with 2,042 words missing, bins 454 to 1430 of the first packet and 914 to 957 of the second.
       * Lost training tones in every flag word. Bins 12 to 2036 without pilots, both users at 64-QAM. A packet of HE-LTF 1 and HE-LTF 2 measures every bin, and in the next packet the HE-LTF 1 and HE-LTF 2 tones of bin 128w + 70 are lost for w from 0 to 15, one bin in each word of 32 group flags. The slots of bins 5 and 6 of that HE-LTF 1 carry bins 1347 and 1348, so that group 337 is flagged before group 17. The lost bins and the bins after them must give no LLRs in its data symbol, although their words still hold the channel of the packet before, and every other bin must give LLRs. A flag word clocked by the notes of every word, built for words 0, 8 and 15, fails this part.
     - symbol and packet start, word validity, lost, late and wrong data tones, lost training tones, training tones ahead of their slots, weighted sums per data symbol, WV-2, WV-3
   * - ``pilot_errors``
     - Four parts, played one after another, each from its own seed.

       * Late pilot record. Bins 35 to 98 at 256-QAM with pilots on bin 56 and on the last bin, and three data symbols of bins 0 to 98 back to back, so that the next symbol starts one slot after the pilot on the last bin and before that pilot's record reaches the tracker. The pilot sequence changes the pilot values from symbol to symbol, and every pilot must take the value of its own symbol.
       * Tie of the weaker user's error. Bins 20 to 99 with both users at 1024-QAM, one pilot on bin 60 with phase and slope weights of 2047, and one data symbol. Data symbol 0 is derotated by phase 0, so the weaker user's error before its rounding by 2^19 is a multiple of 2048. Chain 0 of the pilot sample is moved by the smallest step (here one LSB in I and one in Q) that makes that error an exact tie below zero, which must round away from zero.
       * Weaker user's error. Bins 300 to 700 with twelve pilots of one sign for both users, and one data symbol. User 1's column is 0.9 times user 0's plus a quarter of its own, with user 0 at QPSK and user 1 at 256-QAM, and only user 0's phase is off, by 4.3 degrees. The weaker user's pilot error must not carry the stronger user's prediction error.
       * Phase index one below a rounding step. Bins 400 to 700 with twelve pilots, both users at 1024-QAM, and one data symbol of bins 0 to 709 on a channel with a timing slope. The detector's phase of user u at bin k is theta = 256 phase + slope (k - 1024), 2^24 to a turn, and its table index is theta rounded up from half a step of 2^14. Chain 0 of the sample of the first pilot (bin 402) is moved by the smallest step (here 6 LSB in Q) that puts theta of a data bin one LSB below a rounding step, which is user 1 at bin 603. Its index must not step there.
     - pilot values of a late record, pilot error of the weaker user and its rounding, rounding of the phase index
   * - ``reset_port``
     - A unit of bins 126 to 226 at 1024-QAM and two packets of one data symbol. In each, ``rst_n`` falls while the words of data symbol 0 leave, so that the reset takes hold at the edge that drives the word of bin 136 in the first packet and one edge earlier in the second. The unit is written again after each reset. ``llr_data`` and ``llr_bin`` must be zero in every cycle of the reset. One more data symbol follows the second reset with no packet start, so the reset configuration is active, with its 2x996 unit. It carries bins 0 to 226, whose QR words and records still hold the packet before, and then bins 2035 and 2036, so that the unit's last tone is accepted. No word may leave, and the run ends once the words of bins 126 to 226 would have left.
     - LLR port in reset, WV-4

To keep the runs short, two stimuli of the faults that ``lost_tones`` and ``pilot_errors`` cover are not played. A symbol that loses its last unit tone is played as data symbol 1 only, not as data symbol 2 or 3 of a packet. The weaker user's error is shown on one channel only, and not on a milder one with user 1's column half of user 0's plus half of its own (a correlation of about 0.7), user 0 2.2 degrees off and user 1 at 1024-QAM.

The ``workload`` run on RTL built with LANES = 4 and LANES = 6 (``tests/run_lanes.sh``) covers DR-2. The assertion in ``u_seq`` that no register file group is reallocated while live is active in every run, and in both LANES builds, which covers DR-7 together with the bit-exact comparison. DR-9 and DR-10 are covered by flow runs, not by the bench.

The 2x996 pilot bins of the ``workload`` run are the 996-tone pilot positions, at offsets of 24, 92, 158, 226, 266, 334, 400 and 468 on either side of each 80 MHz half centre (bins 512 and 1536). They are test values that software supplies through the pilot table, not a property of the design.

The clear of a status flag meeting a set in the same cycle cannot be told apart at the ports from a clear one cycle later. The ``ring`` run therefore checks that the flag reads clear for an error well before the clear and set for every error well after it, with at most one change between them and room for a one-cycle jitter of the crossing.

Figures
-------

Every run that carries LLRs prints D and these two figures, and ``first_llr_cycles`` leaves out a symbol whose first word comes after a bin of the unit, other than a pilot, that gives no LLRs. Sign-off reads them from the ``workload`` run and takes the maximum over all runs. ``first_llr_cycles`` is 41 in every run except ``pilot_last`` and ``modulations``, where a pilot on the first tone of a unit makes it 48. In ``reset_port`` the resets cut both packets' data symbols short and the data symbol after the second reset gives no words, so ``tone_cycles`` has no symbol to measure and is printed as 0.00.

Sign-off's gate-level check runs every bench run on the synthesized and on the final netlist, each from three random start states and from all ones, with the same scoreboard. In the sign-off run of the layout of commit c5c4f05 (RTL of 77c5ad4), and again in the release run of commit 690e2ce, every one of the nine runs of that RTL passed and printed the same figures as on RTL: D of 41 cycles, ``tone_cycles`` of 7.00, and ``first_llr_cycles`` of 41, or 48 in ``pilot_last`` and ``modulations``. The latency bound therefore holds on both netlists of that layout. The present RTL has not yet been run on a netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``tone_cycles``
     - the largest ratio, over the data symbols, of the cycles between the first and the last LLR word of a symbol to the bins between them
     - 7
   * - ``first_llr_cycles``
     - the largest number of cycles from the unit's last tone at the west port to the symbol's first LLR word at the east port
     - 48

Mutants and branches that no legal input reaches
------------------------------------------------

Before the short packets and the scan reset check were added, the sign-off mutant draw left nine survivors. Five are caught now: the low bit of the Gram determinant in ``u_seq`` and the leading base-4 digit 6 of ``u_rsqrt`` by the exact channels of ``modulations``, the first bin of a unit that starts on range 2 by its range 2 packet, and the ``scan_mode`` selection of ``rst`` and the invalidation of the holding register by the ``ring`` run. Each was checked by building the mutated design and making the run fail, with every run passing without a mutant. The other four cannot be shown by any input that the interface document allows.

The draws at commits 6cb3452 and 77c5ad4 leave two survivors, the first two rows of the table below. The sign-off names a mutant by the Yosys cell that it changes, and for these two the name can mislead. The ``in_unit`` survivor is printed as ``ranges[r]`` but is the copy for r = 0. The same change built for r = 1, 2 or 3 makes ``workload``, ``modulations`` and ``core_reset`` fail. The gain survivor is printed as bit 9 of the constant ``14'd13371`` at line 15 of ``mudet_scale.sv``, which is only the source line of the first case of its ``$pmux``. The change is on pin A, the default arm. Yosys drops gain bit 8, which is zero for every code, and ties bits 10 and 13 to bits 1 and 3, so bit 9 of the 11-bit pin is gain bit 11 and the mutant gives user 0 a gain of 2048 for codes 0 and 7. Built as a source change, that mutant passes all nine runs. A flip of bit 9 of 13371 itself (13883) makes ``workload``, ``modulations``, ``tone_errors`` and ``core_reset`` fail.

The draw at commit 6fc00b5 leaves these two and two more. One is printed as bit 4 of a constant inverted in the last row of ``u_track.weak_rows``. That pin of the ``$or`` is ``weak_negate[6]`` at bit 13 over constant zeros, so the mutant adds 16 to the rows in both cycles of a pilot, and 32 to the weaker user's error before its rounding by 2^19. It does not depend on ``weak_negate[6]`` or on the sign of c. The rounded error changes only when the error lies less than 32 below a rounding step or at a tie below zero. Of the other 656 pilot errors in the cases, one in ``modulations`` meets this, and its change of one LSB reaches no LLR. The tie part of ``pilot_errors`` catches it. The mutated netlist of the sign-off and the same change made in the source both change nine LLR words of its data symbol, the first at bin 29, and every run passes without the mutant. The other is the fifth row of the table below.

The draw at commit 5a9d478, whose QR store has group flags in place of the packet-start sweep, leaves the first two and the fifth row and two more, both in ``u_qr``. One clocks a word of 32 group flags (word 8) with every note, so that a note in another word flags a group there before its own first note and its words are never cleared. The part of ``lost_tones`` on lost training tones in every flag word catches it for words 0, 8 and 15, each built as a source change. The other is the last row of the table below.

An offset of one in the rounding constant of theta in ``u_det`` (8193 for 8192 in ``phase_row``) is caught only by the phase index part of ``pilot_errors``. For a unit whose first bin is even, the low bit of the slope's product with the first bin's offset is zero, so that theta is one above the model's at every bin, and the index changes only where theta lies one LSB below a rounding step. No data bin of the other runs has such a theta. Built as a source change, the offset fails that run with one error, the word of bin 603, and every run passes without it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - reason
   * - ``u_det.in_unit``, ``read_bin >= ranges[0].first`` stuck at 1
     - The read sequence starts at the first bin of the lowest enabled range and only counts up to b_last. The enabled ranges must be in ascending order, so an enabled range 0 is the lowest, and every bin read is at or above its first bin. A range 0 enabled above another enabled range is forbidden.
   * - ``u_det.u_scale.gain``, the default arm of user 0 set to 2048 (printed as bit 9 of ``14'd13371``)
     - The default arm is taken for modulation 0 (off) and 7 (reserved, must not be written). Both codes give the slicer a width of 0, so its limit is 0 and the point of a stronger user is 0 for every sample. The LLR field of such a user is left at zero, and for code 0 its valid is low as well. Its gain therefore reaches no output. The gain is held with the modulation of the symbol, and a new modulation takes effect only at a packet start, two symbols before the next detection.
   * - ``u_lane[0].low_p1``, carry into bit 29 at level 1 of the low sum of product 2
     - Lane 0 carries an addend in product 2 only for the projection of chain 2 (h2 in Q, shifted by s1 + 1). A model of the low sum shows that the carry differs only for a shift of 13 or more with h2 above about 1,100, that is s1 = 12 and n1 of at least 2^24. One despread component pair holds at most 2048^2 + 1 in a^2 + b^2, and at most 4,190,213 when one part is above 1,000, so n1 + n2 stays below 2^25 and n1 of 2^24 with n2 >= n1 and such an h2 cannot occur.
   * - ``u_lane[2].mode_p2[0]`` stuck at 1
     - Lane 2 is never given the accumulate mode, and its ``out_valid`` is not used. The mutant only writes lane 2's accumulator after each rounded operation. The only read of that accumulator is the scaling of chain 0 in cycle 29, which takes the projection written at the end of cycle 28, and no operation ends in that cycle (LANES = 4).
   * - ``u_tone_in.accept``, ``grid_start`` stuck at 0
     - The tone that sets the grid has bin 0, which no enabled range may hold, so dropping it has one effect only: the QR read of bin 1 that its acceptance starts in cycle 3 is not made. That tone is the first tone after a reset, so no packet has started and no fetched word is a channel. A training tone needs no fetch, and a data tone before the first packet start is never detected, so the fetched word reaches no output.
   * - ``u_qr.clear_write``, ``!read`` stuck at 1
     - The group clears follow an HE-LTF 1 note and end within its slot. The only read in that slot is the fetch of the next bin in cycle 3, which the mutant turns into a clear when one is pending, so the clears are the same and end earlier. The fetch of an HE-LTF 1 tone is never used: the next accepted tone is an HE-LTF 1 tone, which needs no fetch, and a tone with another tag after it is dropped for its order or starts a symbol at a bin that was not fetched.

All nine runs together reach 99.5 % of the lines and 98.8 % of the branches (963 of 975), in the sign-off coverage check of commit 77c5ad4. The branches below are not reached.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - branch
     - reason
   * - ``mudet_det``, both saturation arms of the strong user's derotated sample
     - Not reached by the present cases. Whether a legal channel and sample can reach them has not been analysed.
   * - ``mudet_lane``, ``out_shift > 32`` clamp
     - Unreachable. The largest output shift is 21, for q2 (e2 + 9, with e2 at most 12 as shown for the stored exponent). The others are s1 + 7 (at most 19) and the 4-bit exponents of the stored reciprocals.
   * - ``mudet_lane``, both saturation arms of the bypass
     - Not reached. The bypass carries z short (four times Q^H y) and the residual w (four times the projected column). With unit columns of Q and samples within 12 bits both stay below about 23,200 (4 sqrt(8) 2047). Only a q2 column that saturates at 10 bits, from a nearly singular channel, could exceed 32,767 together with samples near full scale. It is left for review rather than excluded.
   * - ``mudet_round_shift``, ``shifted < LOW``
     - Unreachable. Despreading halves the difference of two 12-bit samples, at least -4,095, which rounds to -2048. The r11 rounding takes a positive product.
   * - ``mudet_seq``, negative arm of ``round_second``
     - Unreachable. p_s = round(2p, s1) is at most 4 sqrt(n2), about 23,200, because 2^s1 > sqrt(n1) / 2. The r11 and r22 fields are never negative.
   * - ``mudet_seq``, r11 field above 4095
     - Unreachable. n1 <= n2 and n1 + n2 < 2^25 + 8, so the r11 field is at most about 2048.
   * - ``mudet_seq``, r22 field above 4095
     - Unreachable. The r22 field is sqrt(G / n1) / 2 <= sqrt(n2) / 2, at most about 2897.
   * - ``mudet_seq``, stored 1/r22 exponent above 15
     - Unreachable. e2 = 11 - w - s1 + sg with sg <= s1 + 13. When sg = s1 + 13 the product V lies in about [2^23.5, 2^24], so w >= 12, and otherwise w >= 11. e2 is at most 12 and the stored exponent at most 15.
   * - ``mudet_track``, saturation of the slope S
     - Not reached. S saturates at 2^19, 1/32 turn per bin. The slope weights of ``pilot_weights()`` do not fit 12 bits for pilots close enough to bin 1024 to need such a slope, so only weights written outside that rule could reach it.
   * - ``mudet_sine``, table index 139
     - Reachable (a phase near 0.136 turn in any quadrant), not hit by the phases of the present cases.

Short packets
-------------

A short packet is cut after bin 48 (symbols of 343 cycles) or after bin 3 (symbols of 49 cycles), and the generator keeps the orderings that a full symbol gives by its length. The detector of a symbol emits its last word 7 (b_last - b_first) + 37 cycles after the unit's last tone, at most 261 cycles, before the next symbol's unit ends. It reads a bin before the next symbol writes it. The first data symbol of the four-tone packet starts 12 slots after its HE-LTF 2, after the QR word of bin 3 is written. The first short packet follows the last long one after 300 idle slots, because the detector is still emitting the long symbol's words.

Case files
----------

Each case has three files in ``tests/cases/``, all in hexadecimal with one word per line.

.. list-table::
   :header-rows: 1

   * - file
     - word
   * - ``NAME_tones.hex``
     - bits 126:125 kind (tone, ``rst_n`` pulse, wait, end), 124:109 cycles since the previous event, 108:107 tag, 106:96 bin, 95:0 tone data or the pulse length
   * - ``NAME_llr.hex``
     - bits 207:192 for the first word of a symbol 7 (bin - b_first), 191:176 event of the bin's tone, 175:160 event of the unit's last tone, 159:144 7 (b_last - b_first), 141 first word of a symbol after a bin without LLRs that is not a pilot, 140 first word of a symbol, 139:138 user valids, 130:120 bin, 119:0 LLR data
   * - ``NAME_ring.hex``
     - bits 95:80 the tone event after which the request is issued, 79:72 operation (write, read, ``ring_rst_n`` pulse, write burst, wait, end), 71:64 address, 63:32 data, 31:0 expected value

The stimulus is built from a 4x2 channel per tone, smooth across bins and random per packet, user symbols from random bits with the 802.11 Gray mapping on normalized constellations, noise, a carrier phase drift per user across the data symbols and a timing slope per user. Samples are quantized to 12 bits. The generator also decides the outcome of every tone by the acceptance rules of the tone input, so that a case can drop tones on purpose.

Reference model
---------------

``model/mudet.py`` applies the acceptance rules of the tone input and the rules of the front end, the tracker and the detector to every tone of a case, and uses ``model/front.py`` and ``model/back.py`` for the arithmetic. It keeps an image of the tone buffer across symbols and packets, and it follows these rules in particular:

* a tone on the grid starts a symbol when its bin is lower than the number of slots since the previous tone, whether it is accepted or dropped, and a symbol that starts with tag 1 starts a packet, which loads the configuration, restarts the tracker and leaves every bin without a channel,
* the tone that starts a packet is classified by the configuration that was active before it,
* a bin has a channel only when its HE-LTF 1 tone and its HE-LTF 2 tone in the symbol right after were both accepted in this packet,
* a data tone inside the unit whose bin is not the bin after the last accepted tone, or whose bin has no channel, is written as not computed and sends no pilot record,
* a word gives LLRs only when its record was written in the data symbol being detected, from a computed tone,
* a symbol is tracked and detected when the last tone of its unit is accepted, and the weighted sums start at zero at every data symbol start, so a symbol that is not tracked leaves nothing for the next update,
* the weighted sums are exact and saturated to 24 bits only at the loop update,
* the symbol count of the pilot values advances at every data symbol start, and a pilot takes the value of the symbol in which its tone arrived,
* tones up to 41 cycles after ``rst_n`` falls are still accepted, and the reset ends the packet, so that no bin has a channel and no data symbol gives LLRs until the next packet start, while the memories keep their contents.

The model raises an error, and so no case contains the stimulus, where the outcome is not fully specified: a bin of the unit whose tone buffer word was never written after power-up, and an HE-LTF 2 tone accepted in any symbol other than the one right after HE-LTF 1. It does not check the two conditions on the stream between a data symbol and the symbol after it (mudet interface, Tone stream, Grid and order), and every case meets them as it is built. Where a weighted sum passes 24 bits, the per-addition saturation of ``u_track`` and the exact sum of the model can differ. In the present cases a sum passes 24 bits only with the last pilot of a symbol (in ``modulations``), where both give the same value.

Unit tests
----------

``make test-unit`` runs the unit tests of ``tests/unit``. Each builds the units under test with Verilator, drives them at their own ports and compares them with the reference model or with a model in the test. The four-state check of ``ring_run.py`` runs on Icarus.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - test
     - units
     - stimulus and checks
   * - ``front_run.py`` (``front_tb``), LANES = 3 to 6
     - ``u_train``, ``u_seq``, ``u_rf``, lanes, ``u_rsqrt``, ``u_qr``, ``u_tbuf``
     - Tones as ``u_tone_in`` presents them in slot 0, with their symbol starts and order errors, for two packets of HE-LTF 1, HE-LTF 2 and two data symbols on the 2x996 unit with 13 pilots, full-scale samples and zero and collinear columns. The second packet has a new channel and loses bins 100, 508 and 1020 of HE-LTF 1, bin 300 of HE-LTF 2, bins 42 and 700 of data symbol 0, and bins 0, 10 and 2035 of data symbol 1. Every QR word, record, pilot record and marker must match ``model/front.py`` in number, order and content. Bit 233 must be set exactly in the QR words of bins with both training tones, and a record that was not computed is compared in its valid, next, marker and pilot bits only.
   * - ``rsqrt_run.py`` (``rsqrt_tb``)
     - ``u_rsqrt``
     - The committed table against ``model/rsqrt_table.py`` and the error bound of ``model/rsqrt.py``, then the edge values (powers of two, segment starts, fraction steps) and 50,000 random values with idle cycles and resets, each result against ``model/rsqrt.py``.
   * - ``run_wrappers.sh`` (``wrappers_tb``)
     - ``mem_2048x39``, ``sync_2ff``
     - 3,000 cycles of random reads and writes, a read in the cycle after its write and resets, against a model of the SRAM word and of the two synchronizer stages.
   * - ``ring_run.py``, seeds 1 to 3
     - ``u_tone_in`` (``tone_in_tb``); ``u_ring``, ``u_cfg`` and ``u_reset`` of two copies on one ring (``ring_tb``); the same units and ``u_tone_in`` in four states (``reset_x_tb``)
     - ``tone_in_tb`` checks the grid, the order, the symbol and packet starts and the classification of every tone against a model in the test, over clean packets, lost first tones, short symbols followed by a symbol that starts at bin 0 or, with its leading tones lost, at a lower bin, at the same bin or at the bin after the last one, random faults (lost tones, tones off the slot, wrong bins and wrong tags), a small unit and a reset in mid-traffic. ``ring_tb`` makes random requests and resets of both domains with a synchronizer whose first stage resolves a change one cycle late at random. ``reset_x_tb`` applies both resets at their minimum lengths from an unknown state and fails on any unknown value that control reads afterwards.
   * - ``run_back.sh`` (``back_tb``), seed 1
     - ``u_track``, ``u_det``, ``u_llr_out``
     - Tones, pilot records, records and markers from ``back_cases.py``, written into a model of the tone buffer with the read timing of ``u_tbuf``, and every LLR word at the east port against ``model/back.py``. The packets cover the 2x996 unit at 1024-QAM, small units with every modulation pair and pilots on the first and last bins, adjacent pilots with a steep timing slope, lost and uncomputed tones, lost first tones of HE-LTF 1 and of data symbols, untracked symbols, short symbols whose next symbol starts before the last pilot record arrives, and a clk reset at the edge that drives a word and one edge before it.
