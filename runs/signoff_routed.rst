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
