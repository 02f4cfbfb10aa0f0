mudet integration notes
=======================

The SoC places two copies of mudet, one per 160 MHz radio. The copies are the same hard macro, and each is told apart only by its ``ring_id`` strap, which must be tied to a distinct node number and must not change while ``ring_rst_n`` is released. The ring passes through every copy, so the host sees the copies in ring order.

Hand-off views
--------------

``make flow`` writes the views into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mudet.gds``
     - layout, ASAP7 layer map of the flow
   * - ``mudet.lef``
     - abstract, pins on M4 (west and east) and M5 (north), supplies on M9
   * - ``mudet_ss.lib``, ``mudet_ff.lib``
     - timing views at SS and FF, each written in a session with one corner loaded
   * - ``mudet.v``
     - final netlist, with the scan chains stitched
   * - ``mudet.spef``
     - extracted parasitics
   * - ``mudet_func.sdc``, ``mudet_shift.sdc``
     - the block's constraints by mode

The views come from the routed layout after the ECO and hold stages. The layout of commit c5c4f05 passed sign-off with thin margins (6.2 ps of setup and 7.3 ps of hold at SS), so views built from any other layout must pass sign-off again before they are used. The Liberty views rest on the SRAM's typical-only model, so their SRAM arcs are estimates.

Clocks and resets
-----------------

``clk`` must be 1.12 GHz (0.893 ns), seven times the sample clock of the FFT, and ``ring_clk`` 100 MHz, asynchronous to it. Both run at 100 MHz in scan shift. The resets are asynchronous and active low, and each is synchronized inside, so the top may drive them from any domain. The interface document gives each reset's minimum length (``rst_n`` 50 ns, ``ring_rst_n`` 30 ns) and what a reset of one domain alone does. ``scan_mode`` must be low in function mode.

Port budgets
------------

The block's budgets count from the mean clock arrival at its port registers, so the top's clock tree must deliver ``clk`` at the block's clock pin with the latency that the timing views give.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget inside the block
   * - ``tone_*``
     - ``clk``
     - input arrives up to 400 ps after the edge (the FFT sits across a channel)
   * - ``llr_*``
     - ``clk``
     - output required 360 ps before the edge (the deinterleaver abuts)
   * - ``ring_in_*``, ``ring_id``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
   * - ``scan_*``
     - ``clk`` (chains 0 to 6), ``ring_clk`` (chain 7)
     - 5 ns in shift mode

Pin order
---------

The west edge carries ``tone_valid``, ``tone_tag``, ``tone_bin`` and ``tone_data`` from south to north, and the east edge ``llr_valid``, ``llr_bin`` and ``llr_data`` likewise, so the receive path runs west to east across the baseband. The clocks, resets, ring and scan pins are on the north edge, with ``clk`` at its centre. The specification (Floorplan and clocking, Pins) gives the order in full.

Power
-----

The supplies ``VDD`` and ``VSS`` are pins on M9 straps at a 21.12 um pitch. The block's static IR drop is budgeted at 3% per rail with 1.5 mW for each SRAM, and the top's own drop adds to it, so the top must keep its share of the SoC's drop budget below the rest. Signals use M1 to M7 only, so M8 and M9 above the block are free for the top's grid outside the block's straps.
