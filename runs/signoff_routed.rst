Sign-off of the routed layout
=============================

The routed database of commit 359eab3 (162,555 cells after global route, no routing
violation) went through a whole ``signoff run`` for the first time, at 6 threads in about
50 minutes. Its two clock input buffers had been renamed by a one-off script, because their
old names clashed with the nets of the clock ports when Yosys read the final netlist. The
flow of commit 10fced2 names them itself.

First run
---------

Twenty-four checks passed, among them DRC (0 markers), LVS, routing, clocks (clock-pin
slew at most 40.9 ps at TT, port skew 37.7 ps at SS against 44.65) and power (54.7 mW at
TT on the workload). Five missed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, func setup
     - -5.5 ps at SS, 2 endpoints
     - lane operand registers, within the change from global-route to extracted parasitics
   * - slack, func hold
     - -46.6 ps at SS, -28.8 at TT, -23.0 at FF, 51 endpoints at SS
     - hold was repaired to +10 ps on global-route parasitics; the routed clock and data
       wires differ from the estimate
   * - slack, shift
     - setup -5.02 ns, hold -82 ps, both from ``rst_n``
     - shift.sdc gave ``rst_n`` the 5 ns input delay of the other clk inputs, and no bound
       of its own
   * - electrical
     - 35 pins over 320 ps, worst 345 ps at SS
     - the net of ``u_seq/train_line[21]``, driven by the SDFHx1's own QN output and repaired
       only to the limit on global-route parasitics
   * - ir
     - 4.18% on VDD, 4.12% on VSS
     - the east 41 um of the core had no M7 strap (see below)
   * - rtl
     - 786 registers differ
     - flip-flops of four unpacked arrays named by synthesis after their place in a
       regrouped word (see below)

The worst hold path ran from a port register of the tone input to the scan input of a
register file entry. Its capture clock passes the entry's clock gate, 147 ps later than the
launch clock at SS with the 5% derate::

    0.5876 ^ u_tone_in/port_data[87]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6949 v u_rf/g_entry[24].value[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.7345 ^ u_rf/g_entry[24].value[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0466   slack (VIOLATED)

The static drop, read from the command's voltage file in 20 um columns, was 12 to 16 mV over
most of the core and rose from 18 mV at x = 280 um to 28 mV at the east edge. The last M7
and M9 straps stood at x = 310 um, 41 um from the core's east edge, so the east strip was fed
sideways through the M6 straps.

Fixes
-----

* ``flow/pdn.tcl``: M7, M8 and M9 straps every 21.12 um in place of 43.2 um, so that the
  last one lies 5.9 um inside the east edge of the core and no cell is more than 10.6 um
  from an M7 strap. This reruns the flow from the floorplan.
* ``flow/layout.mk``: ``SLEW_MARGIN`` = 20, so that repair aims 20% under the slew limit.
* ``flow/eco.tcl``, run by ``make eco`` after detailed routing: extraction of the routed
  database, slew, setup and hold repair on the extracted parasitics, placement of the new
  cells with every other cell locked, and detailed routing of the changed nets only. The
  final stages run on its result (flow variant ``eco``).
* ``constraints/shift.sdc``: ``rst_n`` and ``ring_rst_n`` take the bound of func mode, one
  clk period from the pin, and no hold check, because the tester holds them still during
  shift.

* ``rtl/mudet_lane.sv``, ``rtl/mudet_train.sv``: ``sum_p1``, ``carry_p1``, ``difference`` and
  ``total`` are packed arrays (see below). This reruns the flow from synthesis.

The rtl comparison
------------------

The registers that differed were ``carry_p1`` of each lane, ``product_p2``, and
``difference`` and ``total`` of the training front end. The four arrays were unpacked, and
the SystemVerilog front end of synthesis turned them into memories. Synthesis then removed
the constant-zero low bit of each ``carry_p1`` word, tied the next bit to 0, packed four
``difference`` and ``total`` words into one, and named each flip-flop by its place in the
new word. Netlist ``carry_p1[i][k]`` held RTL ``carry_p1[i][k+1]``. A Verilator run of the RTL
lane against lane 0 of the synthesized netlist over 20,000 random cycles showed 927,216
bit-cycles of difference between equal names and none between ``[k]`` and ``[k+1]``, and no
difference in ``sum_p1`` or ``product_p2``. ``product_p2`` only followed from the wrong
pairing. Packed arrays give plain flip-flops named by their bit of the array, as the RTL
names them, and the patched modules matched the original ones over 100,000 random cycles
each. The sign-off function checks (lock, design, bench, coverage, mutants, goals) pass on
the change.

The ECO stage
-------------

The ECO was first tried on the routed database of commit 10fced2. Its extraction gave the
same figures as the command's first run::

    routed: setup -5.5 ps, tns -7.5 ps, hold -46.6 ps, tns -644.5 ps

Slew repair inserted 18 buffers on 12 nets, setup repair swapped the flavour of 2 cells,
and hold repair inserted 2,177 buffers to reach +10 ps on both corners. The first trial
removed the wires of the 4,271 nets whose pins had changed or moved and routed in place.
Its first pass met 926,696 violations at 20% and 1,364,828 at 30%, against 3,833 at 20% in
the flow's own routing, and grew to 45 GB before it was stopped. The stage now removes
every signal wire and routes again along the guides, whose first pass then matched the
flow's (3,843 violations at 20%).

The change to shift.sdc was checked with the command's slack check alone on the routed
database of 10fced2: shift setup passes at SS, TT and FF (+749 ps at SS, on the request
synchronizer), and shift hold misses only on the scan input paths that also miss in func
mode.

Second run
----------

The flow was run again from synthesis on the packed arrays, with the denser grid, the slew
margin and the ECO stage (layout of commit 9a3ead6, 8 threads). Global route had no
overflow (12.2% of the resources used) and repaired setup to +0.03 ps and hold to +10 ps
with 5,846 buffers. The ECO then read the routed database::

    routed: setup -3.6 ps, tns -5.5 ps, hold -46.3 ps, tns -1203.4 ps

At a hold margin of 25 ps, 16,327 endpoints were short, and the repair inserted 19,856
buffers (+2.8% of cell area). One endpoint, the tone input register ``port_bin[3]``, stayed
at -20.3 ps, because its input path has no setup slack to give. Legalizing the new cells
lengthened the wires by 5%. The second routing took 80 minutes, against 55 for the first,
and ended with no violation::

    after eco: setup -30.8 ps, tns -78.4 ps, hold -0.9 ps, tns -1.6 ps

The command's whole run with ``--record`` then gave:

.. list-table::
   :header-rows: 1

   * - check
     - first run (359eab3)
     - second run (9a3ead6)
   * - func setup at SS
     - -5.5 ps, 2 endpoints
     - -30.8 ps, 3 endpoints (``u_seq/sample_hold``)
   * - hold
     - -46.6 ps at SS, -23.0 ps at FF
     - met at SS and TT, -0.7 ps at FF on one scan input
   * - shift setup
     - -5.02 ns from ``rst_n``
     - met
   * - slew
     - 35 pins, worst 345 ps
     - 45 pins, worst 364 ps, on one net of ``u_seq/u_r11_round``
   * - port skew at SS
     - 37.7 ps
     - 53.7 ps against 44.65, 23 of 257 port registers over
   * - rtl
     - 786 registers differ
     - every register proved; 104 differences in cycle 0 of the random runs
   * - IR drop
     - 4.18%
     - 1.90% on VDD, 1.87% on VSS

Routing had no violation, open or short (189,763 signal nets, 808,694 um of wire), DRC and
LVS passed, and power was 55.7 mW at TT on the workload, an estimate because the SRAMs have
only a typical model. The run's figures are in ``runs/signoff.csv``. Its verdict was FAIL
only through rows of the pending list that no longer applied (IR drop and the record) and
the port skew, which was not yet listed; all three rows are now as the run found them.

The hold buffers of the ECO closed hold but cost the setup and slew that the first run had
nearly met: the 25 ps margin was too wide for a design in which most scan paths lie within
25 ps of their hold limit. The port skew grew with the new clock tree: the tone port
registers spread over 93 ps at SS (``make report-port-clocks``), against 71 ps on the tree
of 8147997. The random differences of the rtl check all appear in cycle 0, at SRAM write
data and adder nets of the detector, which points to registers that synthesis removed as
constant but that start random in the RTL. That has not been shown.

The project's own checks on this layout: the scan flush passes on all eight chains, the
four-state reset check passes, and the floorplan check passes except for the register file
region, from which the ECO's legalization left 2 of 6,399 ``u_rf`` cells outside, because it
did not join new cells to the region's group as the flow's own legalization does.

Not done in this run: a second ECO round with a narrower hold margin and setup repair after
it, and a clock tree that keeps the port registers within the skew limit. The ECO now
sources the region hook of the flow (``flow/legalize.tcl``), which has not yet been run.
