Hold stage after the ECO
========================

The third whole sign-off run (*ECO on extracted parasitics*) missed hold on 7 endpoints at
SS, 4 at TT and 7 at FF, the worst on ``u_train/first_data_q``, whose gated capture clock
arrives 116 ps after the gated launch clock of ``u_tone_in/tone_data_q``. The ECO's repair
session had read these endpoints as met, because it times the nets that it changes from
placement estimates. A trial outside the flow had shown that buffers in front of the data
pins, routed in place, close them.

Stage
-----

``make hold`` (``flow/eco_hold.tcl``, flow variant ``hold``) runs after the ECO on its routed
database, with the ECO's extracted parasitics read for both corners. Every endpoint under
10 ps of hold gets a chain of BUFx2 in front of its data pin, one buffer for every 12 ps
that it lacks, at most four, and no more than its setup slack allows at 20 ps a buffer.
The buffers are legalized with every other cell locked, the incremental global route is
closed, and detailed routing runs in place. Fill, supplies and extraction follow, and the
final stages and views read the result.

On the layout of 96a99ba the stage read the same slack as the sign-off and placed 72
buffers on 58 endpoints::

    routed: setup 10.2 ps, tns 0.0 ps, hold -33.1 ps, tns -119.1 ps
    hold: 58 endpoints under 10.0 ps
    hold: u_train/first_data_q[5]$_DFF_P_/D hold -33.1 ps, setup 714.6 ps, 4 buffers
    hold: 72 buffers, 0 wires removed
    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0199]   Number of violations = 0.
    after hold buffers: setup 10.2 ps, tns 0.0 ps, hold 9.1 ps, tns 0.0 ps

The stage took about 40 minutes on 8 threads, most of it in detailed routing.

Sign-off
--------

``signoff run`` on the layout of commit 6cb3452, the hold stage on the ECO database of
96a99ba, with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 96a99ba
     - layout of 6cb3452
   * - setup at SS, both modes
     - +10.2 ps
     - +10.2 ps
   * - hold at SS, TT, FF
     - -33.1, -17.8, -15.5 ps
     - +12.0, +11.0, +9.1 ps
   * - port skew at SS
     - 40.3 ps
     - 40.4 ps
   * - placed cells
     - 176,306
     - 176,378
   * - wire length
     - 771,185 um
     - 771,257 um
   * - power on the workload (estimate)
     - 55.2 mW
     - 55.2 mW
   * - static IR drop
     - 1.90%
     - 1.90%
   * - DRC, LVS, routing violations
     - pass, pass, 0
     - pass, pass, 0

The verdict was ``SIGNOFF FAIL``, with 26 checks passed. The slack check failed only
because its pending row had no miss left under it::

    FAIL  slack        36 of 37 items passed, 2150 s
            fail pending/*: nothing fails under the pending row mudet:slack: remove the row
    SIGNOFF FAIL mudet (not signed off): 26 passed; failed: slack; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row is removed. The rtl comparison stays open with the same 104 differences, because
this layout still comes from the RTL before commit 77c5ad4, which masks the constant
flip-flops behind them.

Not done
--------

The stage loads SS and FF only. TT was read by the sign-off alone (+11.0 ps). The sign-off
was not run again after the pending row was removed. The layout of the RTL of 77c5ad4 and
the floorplan of 4a77df7 was not finished in this run.
