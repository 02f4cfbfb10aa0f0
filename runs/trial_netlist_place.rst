First placement of the full RTL
===============================

The RTL as it first elaborated (``LANES`` = 4) was synthesized and placed at the 0.893 ns clock
with the flow's own settings: ``CORNER`` = WC, LVT first with SLVT allowed, hierarchical
synthesis, the speed script of ABC without the adder map, scan flops swapped after the floorplan
and eight chains stitched after global placement. Timing is read on the placed database at SS
with placement parasitics, ideal clocks, the 5% derates and 27 ps of setup uncertainty.

Size
----

Synthesis gave far more logic than the plan counts on::

    247034 5.91E+04 mudet
    Chip area for top module '\mudet': 59081.966820

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - logic cells after synthesis
     - about 40,000
     - 247,034
   * - standard-cell area after synthesis
     - about 8,000 um2
     - 27,244 um2
   * - placed cells (taps and macros aside)
     - about 50,000
     - 249,431
   * - flip-flops
     -
     - 15,659
   * - SLVT share of placed cells
     - at most 35%
     - 18.6%
   * - core at 52% utilization
     - 310 x 240 um
     - 379.7 x 292.1 um

The largest units are the sequencer (6,760 um2), the detector (5,220 um2), the four lanes
(about 1,170 um2 each, of which six ``mudet_round_shift`` instances take 1,000 um2), the
tracker (3,990 um2), the configuration registers (1,280 um2) and the register file (1,250 um2).
At this size the core follows the 52% rule to 379.7 x 292.1 um and the north strip grows to
127 um, so the macro row still fits with the planned channels.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - after placement
   * - setup WNS at SS
     - -45 ps or better
     - -477.0 ps
   * - setup TNS at SS
     -
     - -450.4 ns
   * - hold WNS at SS (ideal clocks)
     - 0
     - +11.2 ps

The endpoints worse than -45 ps, grouped by the units at either end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst slack (ps)
     - endpoints
   * - ``u_seq``
     - ``u_lane[*]``
     - -477.0
     - 597
   * - ``u_seq``
     - ``u_seq``
     - -461.9
     - 564
   * - ``u_seq``
     - ``u_track``
     - -333.2
     - 151
   * - ``u_lane[*]``
     - ``u_lane[*]``
     - -268.5
     - 100
   * - ``u_rsqrt``
     - ``u_seq``
     - -198.0
     - 31
   * - ``u_det``
     - ``u_det``
     - -163.9
     - 146
   * - ``u_seq``
     - ``u_rf``
     - -130.7
     - 675
   * - ``u_track``
     - ``u_track``
     - -125.1
     - 75

The worst path starts at the sequencer's slot register ``u_seq/grid[1]``, decodes the register
file read address in ``u_seq``, passes the 32-way read multiplexer in ``u_rf``, the operand
select in ``u_seq`` and a chain of OR gates and an XOR in ``u_lane[0]`` (the conditional
negation of the operand), and ends at ``u_lane[0].u_lane/y_q[0][12]``. It has 1,314 ps of
data delay in about 30 gates. The read port to the lane operand register must be one cycle
with no exception, so the read address and the operand select have to leave registers, and the
negation has to move behind the operand register (or into the multiplier as a carry-in). The
second group is ``u_seq/grid[1]`` through ``u_seq/u_r22_field`` to ``u_seq/train_r22``, about
38 gates, where the slot decode again feeds arithmetic in the same cycle. ``u_seq`` to
``u_track`` ends in ``u_track/u_weak_a/low_product``, ``u_lane`` to ``u_lane`` in
``g_scale[1].u_round`` ahead of ``out``, ``u_rsqrt`` to ``u_seq`` in ``u_seq/u_root``, and
``u_det`` in ``u_det/u_weight``. In each, a slot-decoded select and a multiplier or a rounding
shifter share one cycle. No setting of the flow recovers 430 ps, so these are for the RTL.

Checks
------

The floorplan check passed every item::

    utilization    pass  52.0% synthesized against 52% planned (27244 um2 cells, 30483 um2 macros, 110918 um2 core), 54.8% placed
    rf-region      pass  11226 u_rf cells, 0 outside the region (26.57 x 123.39 um at 127.33 170.91)
    rf-lanes       pass  lanes within 5 um of the region: west 2 3, east 2
    scan           pass  8 chains of 2218 2219 2219 2219 2219 2219 2219 127 flops, 0 to 6 on clk and 7 on ring_clk

Lanes 0 and 1 were placed in the west column next to the tone input, away from the region.
The early sign-off run on this database passed ``lock``, ``placement``, ``constrained``,
``exceptions`` and ``sdc``.

The first legalization of this run stopped with ``[ERROR DPL-0017] cannot place instance
u_rf/g_entry\[25\].value\[7\]$_DFF_P_``. About 800 register file cells, mostly repair
buffers, lay more than 27 um outside the region, beyond the detailed placer's reach. The
legalization hook now pulls every ``u_rf`` cell to the nearest edge of the region first, and
the rerun of detailed placement was legal.

Lane regions
------------

To hold lanes 0 and 1 beside the register file, a second run gave each lane a region of its
own, two west and two east of the register file, sized like it for 40% density. The five
regions formed one span of 177 um across the north strip. Global placement ended in a
divergence and fell back to its best snapshot (``GPL-0999 Revert to iter: 414``), and
legalization failed::

    [INFO DPL-0034] Detailed placement failed on the following 328 instances:
    [ERROR DPL-0036] Detailed placement failed.

Of the 328 cells, 235 were in ``u_seq`` and most others were repair buffers. The global placer
had put them among the lanes, and inside the span they lay more than 27 um from any edge, out
of the detailed placer's reach. The wire length grew by 12% against the run without lane
regions. The lane regions were taken out again. The floorplan check now asks for lane cells
within 5 um of both the west and the east edge of the register file region.

Run time on 8 threads: synthesis 10.8 min, floorplan 5.3 min (4.8 of it in setup repair),
placement 20.9 min. Not run: clock tree, routing, and the congestion map over the macro row.

Rerun on the current RTL
------------------------

``make place`` was then run from the top-level Makefile on the RTL as it stood after the
sequencer and lane changes of its authors, with the register file region alone. Synthesis gave
162,106 cells and 19,370 um2 of cells, and the core came to 95,837 um2 at 52%. Every item of
the floorplan check passed (``rf-lanes`` with lanes 2 and 3 on both sides of the region).

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - rerun
   * - placed cells
     - 249,431
     - 156,196
   * - setup WNS at SS (ps)
     - -477.0
     - -270.5
   * - setup TNS at SS (ns)
     - -450.4
     - -25.4
   * - hold WNS at SS, ideal clocks (ps)
     - +11.2
     - +11.1
   * - SLVT share
     - 18.6%
     - 18.8%

The endpoints worse than -45 ps are now ``u_seq`` to ``u_seq`` (-270.5 ps, 109 endpoints, from
``u_seq/train_line[14]`` to ``u_seq/gram_partial[1][32]``, about 33 gates), ``u_seq`` to
``u_lane[*]`` (-126.6 ps, 44), ``u_lane[*]`` to ``u_lane[*]`` (-68.5 ps, 13, from the operand
register ``y_q`` to the product register ``high_p1``) and one in ``u_det`` (-45.4 ps). The read
path from the sequencer into the register file now has 206 ps of slack. Run time on 8 threads:
synthesis 6.3 min, floorplan 1.9 min, placement 7.5 min.
