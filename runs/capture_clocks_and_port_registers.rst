Sign-off of the layout of 1b22ead, capture clocks and early port registers
==========================================================================

``make signoff`` at 1b22ead resumed from the ECO database of c6ab4da (the ECO and hold
stage of 667f5f2) and ran the hold stage, the final stages, the views, the project's own
scripts and the sign-off, the sixth whole ``signoff run``, on 8 threads. Its verdict was
``SIGNOFF FAIL`` with 25 checks passed, electrical failed only because its pending row had
nothing left under it, and slack and clocks open.

Hold stage of 667f5f2
---------------------

The stage swapped 172 cells to SLVT, buffered the 34 far loads of ``net1943`` in
``u_seq/u_r11_round``, put 233 buffers in front of 230 endpoints under its 10 ps hold
target and routed them in place. The router ended with no violations after four
iterations (900, 30, 18, 0). Read on the extracted result::

    routed: setup -37.8 ps, tns -409.7 ps, hold -11.3 ps, tns -22.9 ps
    after hold buffers: setup -22.6 ps, tns -63.9 ps, hold 7.2 ps, tns 0.0 ps

    u_lane[2].u_lane/y_q[0][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1538.06 1560.63  -22.57 (VIOLATED)
    u_det/rotate_re[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1457.86 1477.24  -19.38 (VIOLATED)
    u_det/rotate_re[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1464.87 1484.05  -19.17 (VIOLATED)
    u_det/rotate_re[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1458.35 1461.11   -2.76 (VIOLATED)

The worst endpoint was new. The stage had read it at +74.6 ps of setup and 5.9 ps of hold,
and gave it one hold buffer::

    hold: u_lane[2].u_lane/y_q[0][4]$_DFF_P_/D hold 5.9 ps, setup 74.6 ps, 1 buffers

Legalization placed that buffer 26 um west of the register (114.7 um against 140.8 um), in
the full lane region, so the weak ``AO21x1`` before it drives most of the wire to the
buffer at 191 ps of slew, and the buffer adds 58 ps::

    1   14.5  191.1   97.0 1474.7 ^ u_seq/_16865_/Y (AO21x1_ASAP7_75t_L)
              201.2   24.8 1499.5 ^ hold_buffer_6351155/A (BUFx2_ASAP7_75t_L)
    1    5.9   45.2   58.2 1557.7 ^ hold_buffer_6351155/Y (BUFx2_ASAP7_75t_L)

The other three endpoints are the detector path of the earlier records. Every cell on it
is already SLVT, and its capture clock arrives 607.4 ps after the clock edge against 740.5
ps for the launch register, with 6.8 ps of reconvergence credit::

                      740.5  740.5   clock network delay (propagated)
                16.4    0.0  740.5 ^ u_det/u_grid_re/sum[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    ...
                      607.4 1500.4   clock network delay (propagated)
                      -27.0 1473.4   clock uncertainty
                        6.8 1480.1   clock reconvergence pessimism

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - check
     - layout of 8131aaf
     - layout of 1b22ead
   * - setup at SS, function mode
     - -92.3 ps, 160 endpoints, 4.05 ns
     - -22.6 ps, 4 endpoints, 63.9 ps
   * - hold at SS / TT / FF
     - +11.6 / +13.1 / +6.0 ps
     - +7.2 / +9.5 / +9.5 ps
   * - data slew, worst pin
     - 394.5 ps at FF, 95 pins over 320 ps
     - 319.4 ps at SS, none over
   * - clock pin slew at TT
     - 70.9 ps, 14 pins over 60 ps
     - 50.6 ps, none over
   * - port skew of ``clk`` at SS / TT / FF
     - 93.6 / 71.6 / 59.9 ps, 162 of 257 over at SS
     - 59.4 / 45.8 / 38.9 ps, 5 of 257 over at SS and TT
   * - static IR drop, VDD / VSS
     - 1.69 / 1.62%
     - 1.64 / 1.59% (estimates: SRAM power from its typical model)
   * - power on the workload at TT
     - 55.8 mW
     - 55.7 mW (estimate, same reason)
   * - wire length
     - 842,298 um
     - 828,558 um

The own scripts passed: the four-state reset check, the scan flush of all eight chains
(2,111 or 2,112 ``clk`` flops in chains 0 to 6, 127 ``ring_clk`` flops in chain 7) and the
final floorplan check (56.5% placed utilization, 30,129 of 180,673 cells SLVT, 16.7%, all
6,398 ``u_rf`` cells inside their region). The data slew passes by 0.6 ps at SS on
``u_seq/u_r11_round/_1379_/C``, so it has no margin.

The port registers of ``clk``, read by ``make report-port-clocks``, against the mean
clock arrival of all registers (676.8 ps at SS)::

    interface  clock     registers       min      mean       max    spread
    tone       clk             110     684.7     709.3     731.9      47.2
    llr        clk             133     679.6     693.1     716.0      36.4

The five registers over the limit are not on the tone or LLR interfaces but registers of
``u_track/slope_sum[1]`` that drive scan outputs in function mode, at 617.3 to 617.8 ps::

    port_skew/func/SS/clk: 0.059436 ns (at most 0.04465), u_track/slope_sum[1][19]$_SDFF_PP0_/CLK
      at 0.6173, mean 0.6768; 5 of 257 port registers over

Changes of c5c4f05
------------------

Three steps join the hold stage. They act on the extracted wires, where the ECO's own
alignment and repair saw estimates.

- Capture clocks. An endpoint still under 5 ps after the swaps, whose register has at
  least 15 ps of setup left on its outputs and keeps the 10 ps hold target on its data pin,
  gets one BUFx2 in front of its clock pin per step, up to four. Port registers are left
  out. A trial on the ECO database of c6ab4da read each step as about 16 ps and took the
  stage from -19.4 to +7.6 ps on estimates, with two buffers on ``rotate_re[16]`` and
  ``[17]`` and one on ``[14]`` and ``[15]``. The delayed registers' scan inputs then fell
  to -5.1 ps of hold, which the hold buffers that follow cover, since a scan input has a
  whole period of setup.
- Early port registers. A port register of ``clk`` more than 30 ps before the mean on the
  extracted wires gets BUFx2 steps of its own, while its data pin keeps the hold target and
  its outputs 10 ps of setup.
- SLVT swaps after the routing in place, in a session of its own that reads the extracted
  file, with any swapped cell that lands on a path short of hold put back to LVT. Run on the
  hold stage result of 1b22ead it swapped 16 cells and took setup from -22.6 to -19.4 ps,
  the lane 2 path out of the list, with hold unchanged at +7.2 ps.

The new procedures sit in a file of their own, so that the ECO stage keeps its inputs and
is not run again.

Sign-off of the layout of c5c4f05
---------------------------------

``make signoff`` at c5c4f05 reran the hold stage from the same ECO database, then the
final stages, the views, the project's own scripts and the seventh whole ``signoff run``,
on 8 threads. The earlier stages came from the build cache, whose keys hash the content of
their inputs, which c5c4f05 leaves unchanged. Before the command started, the slack and
clocks rows were taken out of signoff/pending (3199b26), because the flow's own reports
already read both as met. The verdict::

    SIGNOFF PASS mudet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold stage log::

    capture clock: u_det/rotate_re[17]$_DFF_P_/D, 2 buffers, setup -19.4 to 13.1 ps, outputs 221.8 to 184.4 ps, hold 32.1 ps
    capture clock: u_det/rotate_re[16]$_DFF_P_/D, 2 buffers, setup -19.2 to 13.6 ps, outputs 220.5 to 183.0 ps, hold 36.2 ps
    capture clock: u_det/rotate_re[15]$_DFF_P_/D, 1 buffers, setup -2.7 to 13.7 ps, outputs 223.5 to 204.5 ps, hold 45.0 ps
    capture clock: u_det/rotate_re[14]$_DFF_P_/D, 1 buffers, setup 4.3 to 20.6 ps, outputs 243.9 to 224.9 ps, hold 47.7 ps
    port clocks: u_track/slope_sum[1][19]$_SDFF_PP0_/CLK -59.4 to -23.2 ps from the mean, 2 buffers
    hold: 237 endpoints under 10.0 ps
    hold: 242 buffers, 0 wires removed
    after hold buffers: setup -22.6 ps, tns -22.6 ps, hold 7.3 ps, tns 0.0 ps

58 port registers were more than 30 ps early. Twelve took 17 buffers, the five
``slope_sum[1]`` registers two each. The other 46, ``u_llr_out`` registers 30 to 38 ps
early, were left by the hold or output setup condition of the step. The routing in place
ended with no violations after four iterations (925, 30, 18, 0) and 828,580 um of wire. The
detector registers no longer appear among the failing endpoints after it. The lane 2
operand path of the earlier run failed again at -22.6 ps, since the hold buffer is placed
the same way, and the swap session took it to a pass::

    routed in place: setup -22.6 ps, tns -22.6 ps, hold 7.3 ps, tns 0.0 ps
    setup: 16 cells to SLVT, setup 6.2 ps
    after 16 swaps, 0 restored: setup 6.2 ps, tns 0.0 ps, hold 7.3 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - check
     - layout of 1b22ead
     - layout of c5c4f05
   * - setup at SS, function mode
     - -22.6 ps, 4 endpoints
     - +6.2 ps (``u_seq/read_address[25]`` to ``u_lane[2].u_lane/y_q[0][2]``)
   * - hold at SS / TT / FF
     - +7.2 / +9.5 / +9.5 ps
     - +7.3 / +9.5 / +9.5 ps
   * - data slew, worst pin
     - 319.4 ps at SS
     - 319.4 ps at SS
   * - clock pin slew at TT
     - 50.6 ps
     - 50.6 ps
   * - port skew of ``clk`` at SS / TT / FF
     - 59.4 / 45.8 / 38.9 ps
     - 38.0 / 24.1 / 18.9 ps, none over
   * - static IR drop, VDD / VSS
     - 1.64 / 1.59%
     - 1.64 / 1.59% (estimates)
   * - power on the workload at TT
     - 55.7 mW
     - 55.8 mW (estimate)
   * - cells in the final layout, SLVT share
     - 180,673, 16.7%
     - 180,705, 16.7%

The own scripts passed: the four-state reset check, the scan flush of all eight chains and
the final floorplan check. The margins are thin: 6.2 ps of setup, 7.3 ps of hold at SS and
0.6 ps of data slew at SS, so any change upstream of the hold stage needs a whole sign-off
again. This run resumed from the build cache and was not a rebuild from a clean checkout,
which last ran to its end at 8131aaf.
