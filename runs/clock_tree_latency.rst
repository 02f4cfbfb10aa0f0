Clock tree latency of the placement of 4a77df7
==============================================

The global route of 4a77df7 started its hold repair at -180.3 ps and ended its setup repair
at -90.2 ps (43 endpoints), against -130.0 ps and +0.03 ps for the layout before. The worst
setup path, into ``u_det/rotate_re[16]``, has 788 ps of launch clock latency at SS, and
the launch branch passes 11 delay buffers (``delaybuf_143_clk`` to ``delaybuf_153_clk``)
in front of the register tree. The capture branch, behind a clock gate of ``u_det``,
passes 8 more. With 5% OCV on that much clock path, the latency itself costs setup and
hold.

Trials
------

Trials outside the flow built the tree on the placed database of 4a77df7, in scratch
copies, and read the register clock latencies, slack and clock pin slew with placement
parasitics before any timing repair, both corners loaded:

.. list-table::
   :header-rows: 1

   * - tree
     - latency p5 / p50 / p95 / max (ps)
     - u_rf p50 (ps)
     - hold WNS / TNS
     - setup WNS
     - clock pins over 60 ps at SS
   * - the flow's (repeaters over 45 um added after the tree)
     - 691 / 731 / 854 / 1026
     - 857
     - -256.8 ps / -328 ns
     - -157.2 ps
     - 0
   * - CTS_BUF_DISTANCE = 45, no repeaters after the tree
     - 631 / 669 / 708 / 809
     - 726
     - -161.1 ps / -134 ns
     - -182.7 ps
     - 525 (164 ps at worst)
   * - CTS_BUF_DISTANCE = 45, repeaters after the tree
     - 692 / 739 / 806 / 1003
     - not read
     - -279.4 ps / -264 ns
     - -180.2 ps
     - 0
   * - the flow's, with ``-no_insertion_delay``
     - 424 / 529 / 676 / 824
     - not read
     - -353.8 ps / -428 ns
     - -246.2 ps
     - 0

Two more trials of the flow's tree with ``-balance_levels`` or with
``-delay_buffer_derate 0.5`` added to the tree builder's arguments gave the same tree to the
picosecond. A branch to a register file entry shows where its latency comes from (the trial without
repeaters after the tree, FF): 13 delay buffers in front of the entry's clock gate, 235 ps
of them. At SS the median latency of the register file is 726 ps there, and that of every
other unit 640 to 702 ps.

The tree builder splits the root net into a tree for the clock gates, which it counts as
macro sinks, and one for the registers, and balances the two with chains of delay
buffers::

    [INFO CTS-0011]  Clock net "clk_input" for macros has 174 sinks.
    [INFO CTS-0011]  Clock net "clk_input_regs" for registers has 6806 sinks.

The repeaters that ``repair_clock_nets`` adds after the tree is balanced make most of the
spread, and the register file entries, each behind its own clock gate, are the latest
sinks in every trial. Without the repeaters the leaf nets of several gated trees (for
example ``u_det/record_clk``, ``u_train/first_clk`` and the ``u_rf`` entries) reach 140 to
164 ps of slew at SS. A smaller sink cluster (CTS_CLUSTER_DIAMETER 25 or 35 um) left those
slews as they were.

Not done
--------

No trial is part of the flow, and the run from 4a77df7 goes on with the flow's tree. The
next step is a tree whose builder buffers the long leaf nets of the gated trees itself, so
that they are balanced, with the register file entries no later than the other sinks.

The clean checkout run of 8131aaf traced part of the register file's lateness to its leaf
buffers, which legalization put outside the region, and commit 78ed66a keeps them inside
(*make signoff from a clean checkout of 8131aaf*).
