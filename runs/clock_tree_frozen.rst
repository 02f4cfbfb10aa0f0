Clock tree of the frozen RTL
============================

The placement of commit 8147997 (frozen RTL of c9edc36, fixed outline, chains ending beside
their pins) has 142,618 cells and a setup WNS of -1.3 ps at SS with ideal clocks. The tree
that the flow built on the earlier placement of d2205ad left 283 clock pins over the 60 ps
slew limit at TT. Before the stage was run again, the tree alone was built from the placed
database in trials (``clock_tree_synthesis`` with the flow's settings, the SRAM pins joined
afterwards, no timing repair) and read at TT with placement parasitics and clock wires
estimated as M5. Every run used 2 threads for a trial and 8 for the stage.

SRAM clock gates
----------------

The first trial, with the hooks of the earlier run, clocked each SRAM 430 ps after the
registers around it::

    813.24 source latency u_qr/g_macro[3].u_mem/u_ram/clk ^
   -382.03 target latency u_qr/g_macro[3].u_mem/read_data[33]$_DFF_P_/CLK ^

The SRAM pins were held back while the tree was built, so each SRAM's clock gate had
nothing behind it. The tree builder then balanced the empty gates against the gated
branches of the register tree through a chain of 20 delay buffers (``delaybuf_58`` to
``delaybuf_77``). The gates are now held back as well (``flow/sram_clocks.tcl``) and hung
after the tree on a clock net of their own wrapper. The first choice, the leaf net of the
wrapper's free-running ``request_enable`` register, made the SRAM inputs miss hold by up to
167 ps, because the address and write data registers behind the wrapper's request gate were
clocked earlier. Each SRAM gate now shares the clock net of its wrapper's request gate.

Clock input
-----------

The port drove 110 um of wire to the root buffer in the middle of the die, with 119 ps of
slew at the root's input. ``flow/pre_cts.tcl`` puts a BUFx12 on the row under each clock
pin.

Slew and skew
-------------

The pins over the limit were the inputs of the cluster buffers, driven from the last level
of the H-tree over up to 90 um (a BUFx12 at (297, 107) drove 14 of them spread over 88 x 58
um, 158 ps at the farthest), and flops on a few gated nets with 6 or 7 sinks spread over
100 um. The builder's own options did not reach them. ``repair_clock_nets`` after the tree
did, at a cost in skew, because its buffers come after latency balancing:

.. list-table::
   :header-rows: 1

   * - trial
     - clock pins over 60 ps at TT
     - worst slew (ps)
     - register latency at TT, 5th to 95th percentile (ps)
     - setup WNS / TNS at SS, no repair (ps / ns)
   * - hooks of the earlier run (t0)
     - 189
     - 158
     - not read
     - not read
   * - ``-distance_between_buffers 60``, clusters of 16 within 25 um (t1)
     - 191
     - 173
     - not read
     - not read
   * - ``-distance_between_buffers 40``, clusters of 10 within 20 um (t2)
     - 149
     - 168
     - not read
     - not read
   * - SRAM gates held back, clock input buffers (t3)
     - 224
     - 219
     - 471 to 528
     - -108.3 / -14.8
   * - and ``-balance_levels`` (t5)
     - 224
     - 219
     - 471 to 528
     - not read
   * - and ``-no_insertion_delay`` (t6)
     - 221
     - 219
     - 287 to 494
     - not read
   * - t3 and clock wires buffered beyond 60 um (t7)
     - 89
     - 94
     - 491 to 544
     - not read
   * - t3 and clock wires buffered beyond 45 um (t8)
     - 36
     - 74
     - 510 to 569
     - -73.4 / -7.5
   * - t3 and clock wires buffered beyond 30 um (t4)
     - 0
     - 53
     - 551 to 629
     - -128.2 / -43.9
   * - t2 and clock wires buffered beyond 30 um (t9)
     - 0
     - 53
     - 532 to 630
     - -190.1 / -50.4

The flow buffers clock wires beyond 45 um. The 36 pins that remain over the limit in t8 are
inputs of cluster buffers.

The failing paths of t3 and t4 ran between free-running registers and registers behind a
clock gate, for example::

    Startpoint: u_det/u_grid_im/sum[3]$_DFF_P_      clock arrival 696.6 ps (register tree)
    Endpoint:   u_det/rotate_im[17]$_DFF_P_          clock arrival 557.6 ps (behind u_rotate_gate)
    -108.2   slack (VIOLATED)

Over the whole clock the builder balances the gated trees well on average: at SS, 6,858
free-running registers had a mean clock arrival of 671.0 ps and 7,995 gated ones 662.3 ps.
Individual gates were up to 140 ps early. A chain of buffers ahead of each early gate was
tried on t8 (11 of 183 gates, 12 buffers of 28.9 ps): setup WNS went from -73.4 to -63.7 ps
and TNS did not move, so it was not kept.

Timing repair after the tree
----------------------------

The first stage run with these hooks started its setup repair at -309 ps. The hook set both
``scan_en`` and ``scan_mode`` free, so that shift paths would get hold repair, and a free
``scan_mode`` let ``rst_n`` reach every synchronous reset through the reset bypass muxes.
Only ``scan_en`` is now left free. The stage then repaired setup from 414 failing endpoints
(WNS -16.9 ps) to none in 130 seconds, and hold from 7,878 failing endpoints (WNS -140.5 ps
at a scan input) with 17,050 buffers in 526 seconds::

    final |  2 |  290 |  110 |  8 |  39 |  +0.0% |  0.015 |  0.0 |  0.0 |  0 | u_lane\[2\].u_lane/x_q\[2\]\[11\]$_DFF_P_/D
    final |  0 | 17050 |  0 |  +2.5% | -84.732 | -16901.777 | u_qr/g_macro[5].u_mem/read_return$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route
------------

The first global route stopped before its first iteration::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (204, 366) usage=3414 limit=3400

The gcell (204, 366) lies at (116.3, 208.6) um, where the root buffers of the register
file's 32 gated entry clocks stand within 2 um of each other, each root net with the tree's
double-spacing rule. ``flow/pre_global_route.tcl`` now puts every clock net back on the
default rule (416 nets). The second run ended without overflow, with 12.2% of the derated
tracks used and 1,008,478 um of wire::

    Total         10825199       1320203           12.20%             0 /  0 /  0

Setup repair with global-route parasitics started from 425 failing endpoints and ended at
+0.064 ps in 256 seconds. Hold repair then inserted 4,546 buffers and ended at the 10 ps
margin (``final | ... | 10.004 | 0.000``). The worst hold endpoint of the clock tree stage,
``u_qr/g_macro[5].u_mem/read_return$_DFF_P_/SI``, stayed at -42.9 ps for about 700
iterations before it was repaired. The stage took 63 minutes, 5 of them in pin access and
most of the rest in hold repair, and left 162,555 cells.

.. list-table::
   :header-rows: 1

   * - stage
     - run time on 8 threads
     - result
   * - clock tree (``make cts``)
     - 15 min, 11 of them in timing repair
     - setup +0.015 ps at SS, 17,050 hold buffers, hold -84.7 ps left (TNS -16.9 ns)
   * - global route (``make grt``)
     - 63 min
     - no overflow, setup +0.064 ps before hold repair, hold at the 10 ps margin, 162,555 cells

Not checked here: setup after the last hold repair, the clock slew of the built tree (the
trials were read before timing repair), and the shift mode.
