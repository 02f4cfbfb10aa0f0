Constant flip-flops and the east lane region
============================================

The random runs of the rtl comparison found 104 differences in cycle 0 on every routed
layout so far::

    fail random 104 differences from the RTL in 64 random runs of 20000 cycles: u_tbuf.g_macro[2].u_mem.u_ram/wd_in[37] in cycle 0, u_tbuf.g_macro[2].u_mem.u_ram/wd_in[38] in cycle 0, u_qr.g_macro[5].u_mem.u_ram/wd_in[38] in cycle 0, u_det.u_grid_im.carry[10] in cycle 0, u_det.u_grid_im.carry[11] in cycle 0 and 99 more

The flow synthesizes with every module kept, so a constant that enters a module through a
port never reaches the flip-flops behind it. 57 flip-flops without reset whose D input is
such a constant stayed in the netlist and start at a random value there, while the
comparison reads the RTL flat and makes them constant. Commit 77c5ad4 masks or narrows
these bits where they are registered (mudet specification, opening paragraphs), and the function checks passed on
it: the nine bench runs, 99.5% of lines and 98.8% of branches, and 28 of 30 and 20 of 20
mutants, as before. Synthesis gave 147,542 cells, against 148,944 before.

Placement
---------

The first ``make signoff`` from a clean clone of 77c5ad4 stopped in the floorplan check
after placement::

    rf-lanes       FAIL  lanes within 5 um of the region: west 2, east none

With the smaller netlist the placer put all three lanes west of the register file. In the
layout before, lane 2 had cells on both sides of it, and lanes 0 and 1 lay about 20 um
further west. Commit 4a77df7 gives the upper half of the lanes (lane 2) an inclusive
region against the east edge of the register file region, at the same 40% density
(32.7 x 99.9 um). Its first placement failed in legalization on one sequencer cell that
the global placer had left inside the two regions::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_seq/_16778_
    [ERROR DPL-0036] Detailed placement failed.

The legalization hook now pushes every cell of no group out of the regions to the nearer
edge of the run of abutting regions that holds it (149 cells in this run), and the rerun
passed every item of the floorplan check, among them::

    utilization    pass  51.8% synthesized against 52% planned (18099 um2 cells, 30483 um2 macros, 93803 um2 core), 53.0% placed
    rf-lanes       pass  lanes within 5 um of the region: west 0, east 2

The half-perimeter wire length after detailed placement was 577,280 um, against 585,678
um for the placement of 4a0f401. ``make ci`` then passed from a clean clone of 4a77df7 in 30 minutes
on 4 threads.

Clock tree
----------

Hold at the start of the clock tree stage's repair read -256.8 ps (TNS -328 ns), against
-203.4 ps (TNS -178 ns) for the layout before. At the start of the repair at global route
the worst was -180.3 ps (TNS -40.6 ns), against -130.0 ps (TNS -24.4 ns). The worst
endpoint there, ``u_det/cancel_rotated[28]`` on its scan input, is clocked 236 ps after its
chain neighbour ``u_det/u_term_im/u_rows/sum[16]`` at SS with placement parasitics (849.7
against 613.6 ps). Its gated branch passes 10 delay buffers and 8 wire repeaters before its
clock gate, while the launch branch passes 11 delay buffers, so the tree's balancing of gated against free branches, and not the data path,
sets this hold miss.

The global route ended with no overflow, its hold repair at +10.0 ps with 7,040 buffers
(5,846 before) in 76 minutes, and its setup repair at -90.2 ps on 43 endpoints (*Clock tree
latency of the placement of 4a77df7*).

Detailed routing took 60 minutes on 8 threads (38.6 GB) and ended with no violation and
819,068 um of wire (771,185 um before). The ECO read the routed database on its extracted
parasitics as::

    routed: setup -71.2 ps, tns -3244.4 ps, hold -32.8 ps, tns -1670.8 ps

against -30.8 ps of setup on the routed database before. Its port clock fix then made 14
tree buffers SLVT, among them buffers of levels 2 to 4 of the register tree, because the
late port registers now share those branches with registers that are not port registers.

The ECO then stopped in its first setup repair, at iteration 660 with -29.3 ps left, and
``make signoff`` with it::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 85 GRT-0703

The message names no net. A rerun of the ECO's repair in a scratch variant, without the
port clock swaps, stopped the same way in its first setup repair::

    routed: setup -71.2 ps, tns -3244.4 ps, hold -32.8 ps, tns -1670.8 ps
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 47 GRT-0703

So a move of the repair itself, not the swaps, leaves a pin off its global route. The
only buffer that the setup repair had removed (the Removed column read 1 from iteration 90
on) was the suspect, and a second scratch rerun, with the swaps and with buffer removal
skipped, passed the whole repair::

    routed: setup -71.2 ps, tns -3244.4 ps, hold -32.8 ps, tns -1670.8 ps
    repaired: setup -27.6 ps, tns -64.8 ps, hold 7.0 ps, tns 0.0 ps

The ECO now skips buffer removal. Its detailed route, the hold stage and everything after
them were not run with it. The setup left after the repair (-27.6 ps, against +13.5 ps on
the layout before) comes with the clock tree described in *Clock tree latency of the
placement of 4a77df7*.

Not done
--------

The ECO, the hold stage, the final stages, the sign-off and the project's own scripts have
not been run on a layout of this RTL. ``make signoff`` from a clean checkout has not yet
reached its end. The rtl
comparison, the sign-off and the project's own scripts have not been run on a layout of
this RTL.
