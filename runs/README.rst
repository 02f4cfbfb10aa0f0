Runs
====

Each row is one run of the flow. Before the clock tree, timing is setup and hold at SS with
placement parasitics and ideal clocks, and overflow is the global placer's routing overflow.
From the clock tree on, clocks are propagated, hold is the worse of SS and FF, and overflow is
the global router's after its extra iterations. Area is the standard-cell area after
synthesis, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - flow bring-up on a stand-in netlist (see *Flow bring-up on a stand-in netlist*)
     - placement
     - not judged
     - not judged
     - not judged
     - not read
     - not routed
     - 3,015
   * - first placement of the full RTL (see *First placement of the full RTL*)
     - placement
     - -477.0
     - -450.4
     - +11.2
     - 0.36
     - not routed
     - 27,244
   * - lane regions beside the register file (see *First placement of the full RTL*)
     - placement, failed in legalization
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 27,244
   * - rerun on the current RTL, ``make place`` (see *First placement of the full RTL*)
     - placement
     - -270.5
     - -25.4
     - +11.1
     - not read
     - not routed
     - 19,370
   * - clock tree of d2205ad, setup repair on every endpoint (see *Clock tree and routing of the first full placement*)
     - clock tree, stopped in setup repair
     - -344.5
     - not read
     - not read
     - not routed
     - not routed
     - 18,017
   * - clock tree of d2205ad, setup repair on the worst 5% (see *Clock tree and routing of the first full placement*)
     - clock tree, stopped in setup repair
     - -344.5
     - not read
     - not read
     - not routed
     - not routed
     - 18,017
   * - clock tree of d2205ad, setup and hold repaired in turn (see *Clock tree and routing of the first full placement*)
     - clock tree
     - -346.7
     - -30.7
     - -14.6 (FF)
     - not routed
     - not routed
     - 18,017
   * - global route of d2205ad (see *Clock tree and routing of the first full placement*)
     - global route, stopped in the antenna check
     - not read
     - not read
     - not read
     - 0
     - not routed
     - 18,017
   * - global route of d2205ad, scan_en buffered (see *Clock tree and routing of the first full placement*)
     - global route, stopped in setup repair
     - -376.6
     - not read
     - not read
     - 0
     - not routed
     - 18,017
   * - clock tree of d2205ad, clock gates sized up and leaf wires repaired (see *Clock tree and routing of the first full placement*)
     - clock tree, stopped in hold repair
     - -452.7
     - not read
     - not read
     - not routed
     - not routed
     - 18,017
   * - global route of d2205ad, hold repair only (see *Clock tree and routing of the first full placement*)
     - global route, detailed routing started
     - -376.6
     - not read
     - +10.0
     - 0
     - not routed
     - 18,017
   * - placement of d2205ad at LANES = 3, ``make report-place`` (see *Placed timing at three lanes*)
     - placement
     - -307.8
     - -22.7
     - +11.0
     - not read
     - not routed
     - 18,017
   * - placement of d55bd21 at LANES = 3, ``make report-place`` (see *Placed timing at three lanes*)
     - placement
     - -126.8
     - -3.45
     - +11.0
     - not read
     - not routed
     - 17,943
   * - placement of c64fce5 at LANES = 3, ``make report-place`` (see *Placed timing at three lanes*)
     - placement
     - -98.4
     - -3.07
     - +11.3
     - not read
     - not routed
     - 18,348
   * - placement of 8fd4501 at LANES = 3, ``make report-place`` (see *Placed timing at three lanes*)
     - placement
     - -71.4
     - -0.18
     - +11.1
     - not read
     - not routed
     - 18,321
   * - placement of c9edc36 at LANES = 3, ``make report-place`` (see *Placed timing at three lanes*)
     - placement
     - -16.7
     - -0.017
     - +11.3
     - not read
     - not routed
     - 18,330
   * - placement of 8147997 (frozen RTL, fixed outline, chain ends beside their pins), ``make report-place``
     - placement
     - -1.3
     - -0.001
     - +11.2
     - not read
     - not routed
     - 18,330
   * - clock tree of 8147997, scan_mode freed for repair (see *Clock tree of the frozen RTL*)
     - clock tree, stopped in setup repair
     - -309.5
     - -11.8
     - not read
     - not routed
     - not routed
     - 18,330
   * - clock tree of 8147997, SRAM gates on the request_enable leaf (see *Clock tree of the frozen RTL*)
     - clock tree, stopped in hold repair
     - +0.015
     - 0.0
     - -142.6
     - not routed
     - not routed
     - 18,330
   * - clock tree of f2181b7 (see *Clock tree of the frozen RTL*)
     - clock tree
     - +0.015
     - 0.0
     - -84.7
     - not routed
     - not routed
     - 18,330
   * - global route of f2181b7, clock roots double-spaced (see *Clock tree of the frozen RTL*)
     - global route, stopped on GRT-0229
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 18,330
   * - global route of 359eab3 (see *Clock tree of the frozen RTL*)
     - global route
     - +0.064 (before hold repair)
     - 0.0
     - +10.0
     - 0
     - not routed
     - 18,330
   * - detailed route of 359eab3, first whole ``signoff run`` (see *Sign-off of the routed layout*)
     - GDS, sign-off
     - -5.5
     - -0.0075
     - -46.6 (SS)
     - 0
     - 0
     - 18,330
   * - ECO on the routed database of 10fced2, changed nets rerouted in place (see *Sign-off of the routed layout*)
     - ECO detailed route, stopped in its first pass
     - +2.8 (before routing)
     - 0.0
     - +10.0 (before routing)
     - not read
     - 1,364,828 at 30% of the first pass
     - 18,330
   * - ECO on the routed database of 10fced2, every signal wire removed and routed again (see *Sign-off of the routed layout*)
     - ECO, GDS
     - +3.5
     - 0.0
     - -7.2
     - not read
     - 0
     - 18,330
   * - flow of 9a3ead6 from synthesis with the ECO, second whole ``signoff run`` (see *Sign-off of the routed layout*)
     - GDS, sign-off
     - -30.8
     - -0.078
     - -0.7 (FF)
     - 0
     - 0
     - 18,264
   * - ECO of 5c3319b on the routed database of 9a3ead6, stopped after its repair to add the port clock and slew fixes (see *ECO on extracted parasitics*)
     - ECO repair
     - +13.5 (before routing)
     - 0.0
     - +15.0 (before routing)
     - not read
     - not routed
     - 18,264
   * - ECO of f48eb56 on the routed database of 9a3ead6, stopped at its first repair on EST-0104 (see *ECO on extracted parasitics*)
     - ECO repair, failed
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 18,264
   * - ECO of 96a99ba on the routed database of 9a3ead6, third whole ``signoff run`` (see *ECO on extracted parasitics*)
     - GDS, sign-off
     - +10.2
     - 0.0
     - -33.1 (SS)
     - 0
     - 0
     - 18,264
   * - hold trial on the ECO database of 96a99ba, 24 buffers routed in place, outside the flow (see *ECO on extracted parasitics*)
     - detailed route
     - +10.2
     - 0.0
     - +2.2
     - not read
     - 0
     - 18,264
   * - hold stage of 6cb3452 on the ECO database of 96a99ba, fourth whole ``signoff run`` (see *Hold stage after the ECO*)
     - GDS, sign-off
     - +10.2
     - 0.0
     - +9.1 (FF)
     - not read
     - 0
     - 18,264
   * - placement of 77c5ad4 (constant flip-flops masked), ``make signoff`` from a clean clone (see *Constant flip-flops and the east lane region*)
     - placement, failed in the floorplan check (rf-lanes)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 18,099
   * - placement of the east lane region, before the legalization fix (see *Constant flip-flops and the east lane region*)
     - placement, failed in legalization
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 18,099
   * - placement of 4a77df7 (see *Constant flip-flops and the east lane region*)
     - placement
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 18,099
   * - global route of 4a77df7, ``make signoff`` from a clean clone (see *Clock tree latency of the placement of 4a77df7*)
     - global route
     - -90.2 (before hold repair)
     - -1.46
     - +10.0
     - 0
     - not routed
     - 18,099
   * - clock tree trials on the placement of 4a77df7, outside the flow (see *Clock tree latency of the placement of 4a77df7*)
     - clock tree, before timing repair
     - -157.2 to -182.7
     - -16.1 to -21.3
     - -161.1 to -279.4
     - not routed
     - not routed
     - 18,099
   * - detailed route of 4a77df7, ``make signoff`` from a clean clone, read by the ECO on extracted parasitics (see *Constant flip-flops and the east lane region*)
     - detailed route
     - -71.2
     - -3.24
     - -32.8
     - 0
     - 0
     - 18,099
   * - ECO of 4a77df7 on that routed database (see *Constant flip-flops and the east lane region*)
     - ECO repair, failed on GRT-0703
     - -29.3 (in setup repair)
     - not read
     - not read
     - not read
     - not routed
     - 18,099
   * - ECO repair on that routed database with buffer removal skipped, scratch variant (see *Constant flip-flops and the east lane region*)
     - ECO repair
     - -27.6 (before routing)
     - -0.065
     - +7.0 (before routing)
     - not read
     - not routed
     - 18,099
   * - ECO of 8131aaf on the detailed route of 4a77df7, ``make signoff`` from a clean clone (see *make signoff from a clean checkout of 8131aaf*)
     - ECO, detailed route
     - -92.2
     - -4.16
     - -2.3
     - not read
     - 0
     - 18,099
   * - hold stage of 8131aaf, fifth whole ``signoff run`` (see *make signoff from a clean checkout of 8131aaf*)
     - GDS, sign-off
     - -92.3
     - -4.05
     - +6.0 (FF)
     - not read
     - 0
     - 18,099
   * - clock tree trials of 78ed66a on the placement of 4a77df7, outside the flow (see *make signoff from a clean checkout of 8131aaf*)
     - clock tree, before timing repair
     - -157.2
     - -15.6 to -16.4
     - -195.4 to -224.1
     - not routed
     - not routed
     - 18,099
   * - clock tree stage of 78ed66a, ``make route`` (see *make signoff from a clean checkout of 8131aaf*)
     - clock tree
     - -65.8
     - not read
     - -140.4
     - not routed
     - not routed
     - 18,099
   * - clock tree trials of the delay buffer step on the placement of 78ed66a, outside the flow (see *Late clock branches, port register clocks and SLVT swaps*)
     - clock tree
     - -65.8
     - not read
     - -95.8 to -97.6
     - not routed
     - not routed
     - 18,099
   * - clock tree stage of c6ab4da, ``make route`` (see *Late clock branches, port register clocks and SLVT swaps*)
     - clock tree
     - -65.8
     - not read
     - -95.8
     - not routed
     - not routed
     - 18,099
   * - global route of c6ab4da, ``make route`` (see *Late clock branches, port register clocks and SLVT swaps*)
     - global route
     - -90.0
     - -1.45
     - +10.0
     - 0
     - not routed
     - 18,099
   * - ECO routed in place on the detailed route of 4a77df7, scratch variant (see *Late clock branches, port register clocks and SLVT swaps*)
     - ECO detailed route, stopped
     - -27.6 (before routing)
     - -0.065
     - +7.0 (before routing)
     - not read
     - 939,808 at 20% of the first iteration
     - 18,099
   * - ECO repair of 667f5f2 on the detailed route of 4a77df7, scratch variant (see *Late clock branches, port register clocks and SLVT swaps*)
     - ECO repair
     - -52.0 (before routing)
     - -0.191
     - +6.9 (before routing)
     - not read
     - not routed
     - 18,099
   * - hold stage of 667f5f2 on the ECO database of 8131aaf, scratch variant (see *Late clock branches, port register clocks and SLVT swaps*)
     - hold stage, killed in detailed route
     - -14.1 (before routing)
     - not read
     - not read
     - not read
     - not routed
     - 18,099
   * - detailed route of c6ab4da, ``make route``, read by the ECO on extracted parasitics (see *Late clock branches, port register clocks and SLVT swaps*)
     - detailed route
     - -42.8
     - -0.84
     - -39.9
     - 0
     - 0
     - 18,099
   * - ECO of 667f5f2 on the detailed route of c6ab4da, ``make flow`` (see *Late clock branches, port register clocks and SLVT swaps*)
     - ECO, detailed route
     - -37.8
     - -0.41
     - -11.3
     - not read
     - 0
     - 18,099
   * - hold stage of 667f5f2 on the ECO database of c6ab4da, ``make signoff`` at 1b22ead, sixth whole ``signoff run`` (see *Sign-off of the layout of 1b22ead, capture clocks and early port registers*)
     - GDS, sign-off
     - -22.6
     - -0.064
     - +7.2
     - not read
     - 0
     - 18,099
   * - hold stage of c5c4f05 on the ECO database of c6ab4da, ``make signoff``, seventh whole ``signoff run``, ``SIGNOFF PASS`` (see *Sign-off of the layout of c5c4f05*)
     - GDS, sign-off
     - +6.2
     - 0.0
     - +7.3
     - not read
     - 0
     - 18,099
   * - detailed route of a clean clone of 10afec7, ``make route`` (see *Clean-checkout reproduction of the signed-off layout*); databases equal to the cached detailed route of c6ab4da
     - detailed route
     - -42.8
     - -0.84
     - -39.9
     - 0
     - 0
     - 18,099
   * - release 1.0: clean clone of 690e2ce, ``make signoff`` from an empty build folder, then ``signoff run --release``, both ``SIGNOFF PASS`` (see *Release 1.0: sign-off rebuilt from a clean checkout of 690e2ce*); every database equal to that of c5c4f05
     - GDS, sign-off, release
     - +6.2
     - 0.0
     - +7.3
     - not read
     - 0
     - 18,099
   * - flow of release 1.0 at 47e7ce3 on a third machine, ``make route``, clock tree stage (see *Release 1.0 rebuilt on other machines*)
     - clock tree
     - -65.8
     - -0.77
     - -95.8
     - not routed
     - not routed
     - 18,099
   * - the same, global route; the figures of the release build (see *Release 1.0 rebuilt on other machines*)
     - global route
     - -90.0
     - -1.45
     - +10.0
     - 0
     - not routed
     - 18,099
   * - tree 1 of release 1.1 on the placement of 47e7ce3, ``make grt`` (see *Clock tree of equal depth for release 1.1*)
     - clock tree
     - -15.5
     - -0.02
     - +10.0
     - not routed
     - not routed
     - 18,099
   * - the same, global route
     - global route
     - -37.6
     - -0.10
     - +10.0
     - 0
     - not routed
     - 18,099
   * - the same global route again, from the same clock tree database, in another checkout path with another home folder and a larger environment; DEF and guides equal (see *Release 1.0 rebuilt on other machines*)
     - global route
     - -37.6
     - -0.10
     - +10.0
     - 0
     - not routed
     - 18,099
   * - tree 3 of release 1.1, 30 um gate clusters, ``make grt`` (see *Clock tree of equal depth for release 1.1*)
     - clock tree
     - -15.5
     - -0.02
     - +10.0
     - not routed
     - not routed
     - 18,099
   * - the same, global route
     - global route
     - -30.3
     - -0.15
     - +10.0
     - 0
     - not routed
     - 18,099
   * - tree 3 of release 1.1, 45 um gate clusters and tie cells, ``make grt`` (see *Clock tree of equal depth for release 1.1*)
     - clock tree
     - +0.0
     - 0.0
     - +10.0
     - not routed
     - not routed
     - 18,099
   * - the same, global route
     - global route
     - -5.8
     - -0.02
     - +10.0
     - 0
     - not routed
     - 18,099
   * - tree 3 of release 1.1 as the flow builds it, commit 4480ac5, ``make grt`` (see *Clock tree of equal depth for release 1.1*)
     - clock tree
     - +0.2
     - 0.0
     - +10.0
     - not routed
     - not routed
     - 18,099
   * - the same, global route
     - global route
     - -10.0
     - -0.05
     - +10.0
     - 0
     - not routed
     - 18,099
   * - flow of release 1.0 at 47e7ce3 on a third machine, detailed route; 805,701 um of wire, as on the release machine (see *Release 1.0 rebuilt on other machines*)
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0
     - 18,099
   * - ECO routed in place on the routed database of release 1.0 at 47e7ce3, 166,193 nets kept and 165,625 of them with the same route (see *ECO routed in place*)
     - ECO
     - -38.6
     - -0.20
     - -11.8
     - not read
     - 0
     - 18,099
   * - flow's clk tree of 4480ac5, detailed route (see *Release 1.1 flow routed through the hold stage*)
     - detailed route
     - -6.3 (extracted, in the ECO)
     - -0.020
     - +0.9
     - 0
     - 0
     - 18,099
   * - the same, ECO at 25 ps setup and 20 ps hold margins, routed in place (see *Release 1.1 flow routed through the hold stage*)
     - ECO
     - -31.9
     - -0.315
     - +5.2
     - not read
     - 0
     - 18,099
   * - the same, hold stage, stopped in the router on DRT-1231 at a kept scan enable wire (see *Release 1.1 flow routed through the hold stage*)
     - hold stage, failed
     - +22.1 (before routing)
     - 0.0
     - not read
     - not read
     - not routed
     - 18,099
   * - the same, hold stage with the kept wires of two points in one pin shape rerouted, and the final stages; two slew violations at SRAM hold buffers (see *Release 1.1 flow routed through the hold stage*)
     - final
     - +22.0
     - 0.0
     - +15.1
     - not read
     - 0
     - 18,099
   * - repaired RTL at commit ead63ac, in a separate clone, stopped after the global route's setup repair (see *Layout of the repaired RTL*)
     - global route
     - -10.1
     - -0.03
     - not read
     - not read
     - not routed
     - 18,413
   * - repaired RTL at commit 3fe22d4, clean build folder, release 1.1 flow; sign-off failed on flow defects, power and IR not run (see *Layout of the repaired RTL*)
     - sign-off
     - +20.7
     - 0.0
     - +15.1
     - 0
     - 1 (V1.S.2)
     - 18,926
   * - RTL and flow of commit 30335a0, clean build folder; ended in the ECO's routing in place, build folder not kept (see *Layout of the repaired RTL*)
     - detailed route
     - -0.4
     - -0.0004
     - -1.7
     - 0
     - 0
     - 18,905
   * - RTL with group flags at commit fad756b, clean build folder (see *Layout of the repaired RTL*)
     - hold stage (figures); final built, its SS Liberty view check failed, sign-off not run
     - +25.1
     - 0.0
     - +8.9
     - 0
     - 0
     - 19,108
   * - the same RTL with the flow of commit 0955888 (input buffers beside their pins), clean build folder (see *Input buffers at the pins and sign-off of the group-flag RTL*)
     - sign-off, SIGNOFF PASS in its second recorded run; the first failed only on a stale pending row (rebuilt)
     - +25.0
     - 0.0
     - +8.8
     - 0
     - 0
     - 19,108
   * - RTL of fad756b, flow of 0955888 and the four-part ``pilot_errors``, ``make signoff`` of commit 58f01e4 from a clean build folder (see *Input buffers at the pins and sign-off of the group-flag RTL*)
     - sign-off, SIGNOFF PASS in one ``make signoff`` invocation
     - +25.0
     - 0.0
     - +8.8
     - 0
     - 0
     - 19,108

Runs outside the flow
---------------------

Eleven builds of the clk tree on the placement of 47e7ce3 were read before timing repair, with placement parasitics, for trees 1, 2 and 3 of release 1.1 and their variants (see *Clock tree of equal depth for release 1.1*). Tree 2, an H-tree to 16 taps, reached its taps at 267 to 313 ps and its registers at 360 to 514 ps at SS, and was not run in the flow.

The LTF sign table was synthesized alone with its stand-in content and with three random
contents, to test whether its size and timing depend on the content (see *LTF sign table
against its content*). The depth stays at 11 cells, and random contents take up to 10% more
cells.

The hand-off views were written from the signed-off layout of c5c4f05 and checked against
its own timing: the Liberty views within 2 ps or 1% of the flat timing at each port, the
stand-alone SDC views within 0.03 ps of the original constraints and equal to the sign-off
figures (see *Hand-off views of the layout of c5c4f05*).

The SS Liberty view of the group-flag RTL and its check were run on the clock tree database
of its layout with placement parasitics, once as placed and once with the 24 input buffers
further than 10 um from their pins moved beside them, to find the cause of the view check's
miss (see *Input buffers at the pins and sign-off of the group-flag RTL*).
