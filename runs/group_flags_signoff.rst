Input buffers at the pins and sign-off of the group-flag RTL
============================================================

The final layout of commit fad756b (runs/rtl_repairs_layout.rst) stopped ``make signoff`` at
the project's check of its SS Liberty view, which read four input figures beyond the check's
limit of 2 ps or 1% of the arc::

    tone      setup        110     -3.11    2.00  tone_valid  FAIL
    tone      hold         110      3.53    2.00  tone_valid  FAIL
    ring_in   setup         38     -2.72    2.00  ring_id[0]  FAIL
    ring_in   hold          38      3.01    2.00  ring_in_valid  FAIL

Its build folder was not kept, so the same RTL was laid out again from an empty build folder
with ``make final NUM_CORES=8``. Synthesis, placement, the clock tree, the global route and
the detailed route repeated the figures of that run exactly (155,108 cells, setup +0.009 ps
and 974 hold buffers at the global route, 0 routing violations).

Cause
-----

In both failing interfaces the view was late by about 3 ps for setup and for hold alike, so
the data arrived later in the wrapper than in the flat timing. ``write_timing_model`` gives an
input pin the capacitance of its whole port net. The wrapper's BUFx2 driver sees it as one
lumped load, while in the flat timing the same driver sees the reduced RC net, whose far part
is shielded by the wire's resistance. The difference grows with the length of the port net.
On the placed database every input of the tone and ring interfaces drives one buffer, from
``buffer_ports`` or from the placement's wire repair, and 53 of the 148 stood more than 10 um
from their pins. On the clock tree database, where hold buffers stand in front of some, 24 did,
among them ``tone_valid`` at 47.5 um, ``ring_id[0]`` at 44.9 um and ``ring_in_valid`` at
44.4 um. On release 1.0 the check read -2.16 and +3.13 ps on ``tone_*`` and passed, because
its clock insertion of about 550 ps made the 1% limit of those arcs 4.5 ps, against 2.0 ps
with the present tree (about 380 ps), and it read -0.17 and +0.50 ps on ``ring_in_*``
(runs/hand_off_views.rst).

The view and its check were run on the clock tree database of this build with placement
parasitics in place of the SPEF (copies of the two scripts outside the repository), which
showed the same misses, and again after every buffer further than 10 um had been moved to
its pin and legalized. The outputs read about 14 ps off on placement parasitics in both runs
and were not judged there. The worst input figures, in ps:

.. list-table::
   :header-rows: 1

   * - port
     - distance to its buffer
     - setup, hold as placed
     - setup, hold with the buffer at the pin
   * - ``tone_valid``
     - 47.5 um
     - -4.14, +4.44
     - -0.09, +0.92
   * - ``ring_id[0]``
     - 44.9 um
     - -2.48, +2.59
     - -0.04, +0.38
   * - ``ring_in_valid``
     - 44.4 um
     - -1.80, +2.63
     - -0.04, +0.38
   * - ``ring_in_head``
     - 41.6 um
     - -2.19, +2.27
     - -0.04, +0.38

Across all 148 inputs the mean difference of hold was 0.44 ps for buffers within 10 um of
their pins and 2.98 ps for the four beyond 40 um.

Fix
---

The ECO now moves the first buffer of each ``tone_*``, ``ring_in_*`` and ``ring_id`` input
beside its pin when it stands further than 10 um away, or adds one there when the input has
none (``port_buffers_at_pins`` in ``flow/port_registers.tcl``), before it aligns the port
register clocks and repairs timing. Its legalization first locked the moved buffers, because
they kept their master, and stopped on DPL-0033 with 22 cells off the site grid. It now
leaves every cell free whose master or place changed. In this run it moved 23 buffers
(commits e98e6a5 and 0955888).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time on 8 threads
   * - synthesis, floorplan, placement
     - 155,108 cells; 148,917 placed, 20.7% SLVT, 54.1% placed utilization
     - 16 min
   * - clock tree, global route
     - no overflow; setup +0.009 ps and 974 hold buffers after the global route's repair
     - 31 min
   * - detailed route
     - 0 violations
     - 62 min
   * - ECO
     - 23 input buffers moved beside their pins, port register clocks aligned, 11,203 cells added and 88 resized or moved; 11,380 nets rerouted in place, 0 violations, 815,497 um of wire; setup +6.6 ps and hold -2.6 ps on extraction
     - 66 min, after a first start that stopped on DPL-0033
   * - hold stage
     - 79 cells to SLVT, 90 hold buffers on the 74 endpoints under 15 ps; one router cut within 23 nm of a cell's V1, on ``clock_l2_10_clk``, rerouted; 0 violations; setup +25.0 ps and hold +8.8 ps
     - 51 min
   * - final stage and GDS
     - 172,224 cells, 18.0% SLVT, 56.6% placed
     - 8 min
   * - views and own scripts
     - both Liberty views, the four SDC views, the pin table, ``make check-final``, the scan flush, the four-state reset check and the port clock report, beside the sign-off command
     - 20 min for the views

Until the global route, every figure equals that of the earlier run of the same RTL
(runs/rtl_repairs_layout.rst); from the ECO on the moved buffers change the layout.

.. image:: group_flags_final.png

Result
------

With the fix, the hold stage ended at setup +25.0 ps and hold +8.8 ps with no routing
violation, and the final layout passed the floorplan check (172,224 cells, 18.0% SLVT, 56.6%
placed), the scan flush, the four-state reset check and both Liberty view checks. The SS view
check now reads::

    tone      setup        110     -0.16    2.00  tone_data[41]  pass
    tone      hold         110      0.91    2.00  tone_valid  pass
    llr       setup        133      1.82    4.57  llr_data[22]  pass
    ring_in   setup         38     -0.07    2.00  ring_in_data[29]  pass
    ring_in   hold          38      0.41    2.00  ring_in_data[12]  pass
    ring_out  setup         34      1.08    2.27  ring_out_data[20]  pass

The recorded sign-off run on this build gave::

    SIGNOFF FAIL mudet (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every check passed but ``rebuilt``, which failed only because signoff/pending still held the
row ``mudet:rebuilt`` of the earlier run (``nothing fails under the pending row mudet:rebuilt:
remove the row``). The built LEF and pin table equal the committed ones. The rows were
removed and the sign-off run again on the same build.

The second recorded run, ``signoff run signoff/mudet.toml -j 8 --record --out
build/signoff/mudet2`` on the same build with signoff/pending empty, gave::

    SIGNOFF PASS mudet: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of the first run. Among them: setup +25.0 ps at SS in function mode
(``u_det/u_cancel_re/sum[5]`` to ``u_det/cancel_grid_re[17]``) and +740.7 ps in shift mode,
hold +32.4 ps at SS, +19.8 ps at TT and +8.8 ps at FF, 55.7 mW on the workload at TT, static
IR drop 1.69% on VDD and 1.61% on VSS, data slew 252 ps at worst, clock slew 50.2 ps at TT,
port register skew 21.4 ps at SS, no DRC marker outside the stock classes on 202 of 1,008
windows, and LVS with no short or open. Gatesim passed its twelve runs on the synthesized and
the final netlist, each at three seeds and all ones, and every run printed ``tone_cycles 7.00``
(0.00 in ``reset_port``) and ``first_llr_cycles`` 41, or 48 in ``pilot_last`` and
``modulations``. The power, IR and SRAM path figures rest on the SRAM's typical-only model and
are estimates.

The views, the project's own scripts and the sign-off command were started by hand in the
order of ``make signoff``, with the sign-off command beside the views once the SS view check
had started, so no single ``make signoff`` invocation ran them.

``make check-sdc-views`` then held the four SDC views to the figures of that run, and each
gave them exactly::

    signoff   func   SS         24.966     32.438
    signoff   func   FF        246.465      8.840
    signoff   shift  SS        740.694     32.438
    signoff   shift  FF        815.837      8.840

``make ci`` from a clean clone of commit 9b2adc3, with an empty home folder and this layout's
global and detailed route running beside it, passed in 19.3 minutes.
From a clean clone of commit 8487555, which holds the passing sign-off's records, it passed in
17.1 minutes, with the SDC view checks running beside it for its first minutes.

The bench run ``pilot_errors`` then gained a fourth part, on a data bin one LSB below a rounding
step of the detector's phase index (commit 870e0b1). ``make signoff NUM_CORES=8`` of commit
58f01e4 ran as one invocation from an empty build folder, with ``make ci`` of a clean clone
beside it for its first 20 minutes, and took 359 minutes. It rebuilt the layout with the
same ECO and hold stage counts (11,203 cells added, 75 hold buffers, setup +25.0 ps and hold
+8.8 ps after the hold buffers) and gave::

    PASS  gatesim      24 of 24 items passed, 872 s
    SIGNOFF PASS mudet: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those above (setup +24.966 ps at SS, hold +8.84 ps at FF, 55.7 mW, IR drop
1.69%, 172,224 placed cells), and ``make check-sdc-views`` passed all four views.
