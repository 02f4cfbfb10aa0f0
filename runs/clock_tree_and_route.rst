Clock tree and routing of the first full placement
==================================================

The placed database of commit d2205ad (``LANES`` = 3, 141,913 cells, nine SRAMs, setup WNS
-308 ps at placement) was taken through the stages after placement for the first time. The
stages from the clock tree on read ``flow/layout.mk``, which loads SS and FF together with a
hold margin of 10 ps, builds a BUFx12 tree with its wires estimated as M5, and holds the
SRAM clock pins back while the tree is built. The placement came from a copy of the build
folder, and its stamps were rewritten for the new path-free key after the old key had been
shown to match the copied inputs. Every run used 8 pinned threads. Setup was not meant to
close on this RTL, so the runs were judged on whether each stage ends with a legal database
and on the checks that sign-off will apply.

Timing repair after the tree
----------------------------

The first run of ``make cts`` repaired setup over all 2,066 failing endpoints. After 5
minutes it had made 680 moves and taken WNS from -355 to -345 ps, and it was stopped. A
second run limited the repair to the worst 5% of the endpoints and was no faster, because
each of those endpoints took about ten passes. The third run split setup and hold repair and
let setup finish::

    Found 2066 endpoints with setup violations.
    final | 9 | 1863 | 211 | 15 | 199 | +0.1% | -346.568 | -57447.4 | -36073.2 | 560 | ...
    Took 524 seconds: repair_timing ... -setup
    Found 5938 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17805 hold buffers.
    Took 492 seconds: repair_timing ... -hold

The full setup pass is kept, because it left 560 of 2,066 endpoints failing. The worst hold
endpoints before repair were the SRAM write data pins (-168 ps). The flow times the scan shift
paths with ``scan_en`` free, so their hold is repaired as well. The stage took 19 minutes,
of which 17 were timing repair.

Clock slew
----------

Sign-off allows 60 ps of slew at every clock pin at TT. Read on the tree of the third run
with placement parasitics, 283 pins were over it:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - worst at TT (ps)
     - cause
   * - SRAM ``clk``
     - 9
     - 177
     - an ICGx1 of the clock gate wrapper drives the 25 fF pin
   * - BUFx12 inputs of the tree
     - 121
     - 127
     - long wires from the upper levels of the H-tree, and the root wire from the pin
   * - flop ``CLK``
     - 144
     - 91
     - leaf nets that run along a macro channel

A ``set_max_transition`` on the clock paths changed nothing, and neither did a smaller
sink cluster (10 sinks, 30 um) or a buffer distance of 40 um. Trials that rebuilt only the
tree from the placed database gave:

.. list-table::
   :header-rows: 1

   * - tree
     - pins over 60 ps at TT
     - worst (ps)
   * - as in the third run
     - 283
     - 177
   * - every ICGx1 sized up to ICGx4 before the tree
     - 241
     - 126
   * - and ``repair_clock_nets -max_wire_length 30`` after the SRAM pins are joined
     - 0
     - 58

The first full run with both fixes stopped at once in ``repair_clock_nets`` (``EST-0104
inconsistent parasitics state``), because the SRAM pins had been joined after the stage's
last parasitic estimate. With the estimate repeated, the second run showed what the wire
repair costs. Its buffers sit on the leaf nets after the tree has been balanced, and the skew
that they add outweighs the slew that they remove:

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - third run
     - ICGx4 and wire repair
   * - failing setup endpoints before repair
     - 2,066
     - 3,156
   * - setup WNS at SS before repair (ps)
     - -355
     - -458
   * - setup WNS at SS after repair (ps)
     - -347
     - -453
   * - failing setup endpoints after repair
     - 560
     - 3,119
   * - hold WNS before repair (ps)
     - -168
     - -257
   * - hold endpoints before repair
     - 5,938
     - 6,742

The wire repair was taken out again. Sizing every clock gate up before the tree cost setup
too: a run with that alone started its setup repair at -384 ps with 2,299 failing endpoints,
against -355 ps and 2,066. ``flow/post_cts.tcl`` now sizes up only the gate of each SRAM,
after the tree, which the tree-only trial showed to bring the SRAM clock pins within 60 ps.
The slew of the BUFx12 inputs and of the leaf flops is still open. It has to be met by the
tree builder itself, before latency balancing.

Global route
------------

The first global route ran 7 minutes, and the antenna check after it then ran for more than
10 minutes on one thread before the run was stopped. The cause was ``scan_en``::

    [WARNING DRT-0120] Large net scan_en has 14416 pins which may impact routing performance.
    [WARNING GRT-0281] Net scan_en has a large fanout of 14416 terminals.

Placement repairs under the functional case analysis, which holds ``scan_en`` constant, so
``repair_design`` never buffered it. The SDC that the flow writes after the clock tree leaves
``scan_en`` free, and ``flow/pre_global_route.tcl`` now runs ``repair_design`` before global
routing. It inserted 1,060 buffers on two nets, the global route took 25 seconds instead of 7
minutes, and the antenna check found nothing (ASAP7 has no antenna rules).

The layer adjustments are 0.5 on M2, 0.35 on M3 and 0.2 on M4 to M7, and signals stay on M2
to M7. The first iteration overflowed, and the extra iterations removed it::

    Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M2     1140125   360344   31.61%     0 /  0 /  0
    M3     1876589   509150   27.13%     0 /  0 /  0
    M4     1752278   236534   13.50%     0 /  0 /  0
    M5     2016070   137222    6.81%     0 /  0 /  0
    M6     1966295   119209    6.06%     0 /  0 /  0
    M7     1976412     3216    0.16%     0 /  0 /  0

The map below shows the M6 usage over the macro row, from a global route of the same
database with the same adjustments, layers and ``repair_design`` in a session of its own
(without the router's pin access). The east-west buses use 20 to 60% of the M6 tracks over
the upper half of the row and little over the lower half. The red lines are the M6 straps.
Only the band just north of the row, above QR0 to QR3, reaches 100%, so M6 carries the
crossing with room to spare. ``make congestion-map`` draws the same map from the flow's
own global route.

.. image:: congestion_m6_macro_row.png
   :width: 600

The stock repair after global routing has no bound on its setup pass, so
``flow/post_global_route.tcl`` repairs in the same order in its place. It first repaired
setup on the worst tenth of the failing endpoints, with global-route parasitics::

    Found 1543 endpoints with setup violations.
    Repairing 154 out of 1543 (10.00%) violating endpoints...
    1230* | 14 | 180 | 77 | 0 | 203 | +0.0% | -376.624 | -80138.2 | -62158.5 | 1543 | ...

After 12 minutes WNS had not moved, and the run was stopped. Only hold is now repaired at
this stage. Setup repair there comes back once the RTL is within reach of the clock.

Flow as left
------------

In the last run, global routing ended without overflow after 25 minutes, 12 of them in hold
repair (943 buffers, hold slack +10.0 ps with global-route parasitics), and detailed routing
(``make route``) had started when this record was written. The hooks in the repository differ from those of that run in three places,
none of which was taken through a whole stage. A run of ``make cts`` with the hooks as they
stand passed the SRAM gate sizing and started setup repair with 2,066 failing endpoints, as many as in the third run, and was
then stopped. ``flow/post_cts.tcl`` no longer passes
``-max_iterations 500`` to the setup repair, since that pass made 2,560 moves regardless, and
``flow/pre_cts.tcl`` drops a ``set_max_transition`` on the clock paths, which changed nothing.
``flow/post_cts.tcl`` also sizes up the clock gate of each SRAM.

.. list-table::
   :header-rows: 1

   * - stage
     - run time on 8 threads
     - result
   * - clock tree (``make cts``)
     - 19 min, 17 of them in timing repair
     - setup WNS -346.7 ps at SS (TNS -30.7 ns), hold +8.0 ps at SS and -14.6 ps at FF,
       17,805 hold buffers, standard cells 21,190 um2
   * - global route (``make grt``)
     - 25 min: 6 of pin access, 26 s of routing, 12 of hold repair
     - no overflow, 12.7% of the derated tracks used, setup WNS -376.6 ps at SS with
       global-route parasitics, 943 hold buffers for 922 endpoints

Not run or not checked here: detailed routing, fill and the GDS, the router's DRC count, the
clock slew on the routed layout, timing with extracted parasitics, and the shift mode.
