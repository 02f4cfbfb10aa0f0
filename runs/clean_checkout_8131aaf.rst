make signoff from a clean checkout of 8131aaf
=============================================

``make signoff`` ran in a clone of the repository with an empty build folder. Synthesis,
placement, the clock tree and both routes were made there from commit 4a77df7 (*Constant
flip-flops and the east lane region*). The clone was then updated to 8131aaf, which changes
only the ECO among the flow's inputs, and the same command was started again. It found the
earlier stages' inputs unchanged, ran the ECO, the hold stage, the final stages, the views,
the project's own scripts and the sign-off, and reached its end. Before the sign-off began,
the clone was updated to 6973d53, which changes only signoff/pending.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes on 8 threads
     - result
   * - ECO repair
     - 17
     - 6,371 cells added, 249 resized or moved
   * - ECO detailed route and extraction
     - 80
     - 0 violations, 37.7 GB peak
   * - hold stage
     - 55
     - 52 endpoints, 50 buffers, 0 violations
   * - final stages
     - 10
     - fill, extraction, GDS
   * - views and own scripts
     - 19
     - views written, every own script passes
   * - sign-off
     - 71
     - 24 checks pass, 3 miss

ECO
---

The ECO read the routed database on its extracted parasitics, and its repair, which no
longer removes buffers, passed. Its own estimate after the repair was close to the
scratch run of the day before, but the second detailed route lost 65 ps of setup::

    routed: setup -71.2 ps, tns -3244.4 ps, hold -32.8 ps, tns -1670.8 ps
    repaired, new nets estimated: setup -27.6 ps, tns -64.8 ps, hold 7.0 ps, tns 0.0 ps
    after eco: setup -92.2 ps, tns -4157.0 ps, hold -2.3 ps, tns -3.1 ps

The repair times the nets that it changes from placement estimates, and the ECO then
routes every signal net again, so the figure before routing says little about the figure
after it. Read again outside the flow on the same database and parasitics, 163 endpoints
missed setup after the ECO. 73 of them are operand registers of the lanes (``x_q`` and
``y_q``, 50 in lane 1), 74 are the multiplier pipeline of lane 2 (``sum_p1`` and
``carry_p1``), and most of the rest are in the sequencer and the detector.

The ECO also left 95 input pins on nets of ``u_seq/u_r11_round`` over the 320 ps slew limit,
up to 394.5 ps at SS. Its far-load loop had doubled the two inverters that drive those nets
(``_1357_`` and ``_1348_``, INVx2 to INVx4), but the nets are long and their slew is set by
the wire.

Hold stage
----------

The hold stage put 50 buffers on 52 endpoints and closed hold, but left setup as it was::

    hold: 52 endpoints under 10.0 ps
    after hold buffers: setup -92.3 ps, tns -4052.3 ps, hold 6.0 ps, tns 0.0 ps

Register file reads into the lanes
----------------------------------

The worst path after the ECO runs from an entry of the register file to an operand register
of lane 1, and the clock makes the miss. At SS the entry register is clocked 1,116.7 ps after
the clock port and the operand register 685.8 ps after it. The launch branch passes 14 delay
buffers and 9 wire repeaters on its way to the entry's ICGx1, which drives its output with
98.7 ps of slew, and then two tree buffers and three repeaters, 293 ps from the gate's clock
pin to the registers' clock pins::

    823.3 ^ u_rf/g_entry[16].u_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
    877.9 ^ u_rf/g_entry[16].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
   1116.1 ^ u_rf/g_entry[16].value[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1633.2 v u_lane[1].u_lane/y_q[0][5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -92.2   slack (VIOLATED)

The data path itself takes about 517 ps, so with the two registers clocked alike this path
would meet setup with room to spare. The same reads were already the worst endpoints on the
routed database before the ECO (-71.2 ps).

Clock buffers and the regions
-----------------------------

In a trial tree on the placement of 4a77df7 (buffers every 45 um, no repeaters after the
tree), the leaf buffers of the entries' gated branches stood on the east edge of the lane
region beside the register file (x = 172 um), 40 to 55 um from the registers that they clock,
with up to 164 ps of slew at those registers at SS. The legalization hook pushes every cell of
no group out of the regions, and the tree builder's buffers belong to no group. In the flow's
tree the same leaf wires draw repeaters after the tree is balanced, and the register file is
the latest unit of the tree.

Commit 78ed66a lets a clock buffer whose loads all belong to one group join that group
before legalization, so that it stays inside the region. Trials of the clock tree stage on
the placement of 4a77df7, read before timing repair with placement parasitics and both
corners loaded:

.. list-table::
   :header-rows: 1

   * - tree
     - latency p5 / p50 / p95 / max (ps)
     - u_rf p50 / max (ps)
     - hold WNS / TNS
     - setup WNS
   * - the flow's of 8131aaf
     - 691 / 731 / 854 / 1026
     - 857 / 1026
     - -256.8 ps / -328 ns
     - -157.2 ps
   * - clock buffers join the regions (78ed66a)
     - 691 / 731 / 841 / 972
     - 831 / 972
     - -195.4 ps / -305 ns
     - -157.2 ps
   * - the same, with the entry gates sized to ICGx4 first
     - 691 / 731 / 854 / 1035
     - not read
     - -224.1 ps / -325 ns
     - -157.2 ps

72 clock buffers joined the register file and lane regions in the second trial. No clock
pin was over 60 ps of slew at SS in any of the three. The larger entry gates were left out.
The register file stays about 120 ps later than lane 1 (median 831 against 707 ps), so the
change alone does not close these reads.

Sign-off
--------

``signoff run`` with ``--record``, 8 jobs, on the layout of 8131aaf::

    FAIL  clocks       11 of 16 items passed, 3187 s
            fail port_skew/func/SS/clk: 0.093623 ns (at most 0.04465), u_track/slope_sum[1][19]$_SDFF_PP0_/CLK at 0.592, mean 0.6856; 162 of 257 port registers over
            fail slew/func/TT: 70.94 ps (at most 60), u_rf/g_entry[8].value[1]$_DFF_P_/CLK; 14 of 14908 pins over
    OPEN  slack        35 of 36 items passed, 2081 s
            fail setup/func/SS: -0.092253 ns (at least 0), u_rf/g_entry[16].value[17]$_DFF_P_/QN to u_lane[1].u_lane/y_q[0][5]$_DFF_P_/D; 160 of 30352 endpoints miss, by 4.052 ns in all
    OPEN  electrical   7 of 13 items passed, 2078 s
    SIGNOFF FAIL mudet (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 6cb3452 (RTL before 77c5ad4)
     - layout of 8131aaf
   * - setup at SS, function mode
     - +10.2 ps
     - -92.3 ps
   * - hold at SS, TT, FF
     - +12.0, +11.0, +9.1 ps
     - +11.6, +13.1, +6.0 ps
   * - port skew at SS, TT, FF
     - 40.4, 31.3, 30.7 ps
     - 93.6, 71.6, 59.9 ps
   * - clock pin slew at TT
     - 51.4 ps
     - 70.9 ps
   * - worst data slew
     - 301 ps
     - 394.5 ps (FF)
   * - rtl comparison
     - 104 differences
     - pass
   * - cells after synthesis (sign-off's count)
     - 148,935
     - 147,533
   * - cell area in the layout
     - 21,957 um2
     - 22,517 um2
   * - wire length
     - 771,257 um
     - 842,298 um
   * - power on the workload (estimate)
     - 55.2 mW
     - 55.8 mW
   * - static IR drop, VDD and VSS
     - 1.90%, 1.88%
     - 1.69%, 1.62%
   * - DRC, LVS, routing
     - pass
     - pass

The rtl comparison passes with one of 45,602 compare points left to random cycles
(``u_lane[1].u_lane.acc_shift[1]``), as a run on the routed database before the ECO had
already shown. The project's own scripts passed before the sign-off: the four-state reset
check, the scan flush through all eight chains, the final floorplan check (184,701 cells,
16.3% SLVT, 56.9% placed) and the port clock report.

The port skew was not traced on this layout. In the project's own report the tone and LLR
port registers spread over 57.7 and 54.7 ps at SS, and the earliest port register in the
sign-off, ``u_track/slope_sum[1][19]``, lies on a scan port path in function mode. The
clocks check had no pending row, so the verdict is ``SIGNOFF FAIL``. The row was then
added, and ``signoff run --only clocks`` on the same layout read the same five misses and
gave the check as open::

    OPEN  clocks       11 of 16 items passed, 2222 s

The whole sign-off was not run again.

Not done
--------

``make route`` at 78ed66a reproduced the placement of 4a77df7 and ran the clock tree stage,
whose repair compares with that of 4a77df7 as follows (placement parasitics, both corners):

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - 4a77df7
     - 78ed66a
   * - setup after its repair
     - -65.8 ps (543 endpoints before)
     - -65.8 ps (538 endpoints before)
   * - endpoints short of hold before its repair
     - 9,062
     - 8,914
   * - hold buffers
     - 23,567
     - 25,194
   * - hold after its repair
     - -194.6 ps, TNS -39.0 ns
     - -140.4 ps, TNS -30.8 ns

Its global route had not ended when this record was written, so the change was not seen
after routing or at sign-off. The lock check was not applicable in the clone,
which has no copy of the locked limits beside it. The clock of the register file entries,
the slew of ``u_seq/u_r11_round`` and the loss of setup in the ECO's full reroute stay open.
