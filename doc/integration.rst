mudet integration notes
=======================

The SoC places two copies of mudet, one per 160 MHz radio. The copies are the same hard macro, and each is told apart only by its ``ring_id`` strap. The ring passes through every copy, so the host sees the copies in ring order.

Hand-off views
--------------

``make flow`` writes every view into ``build/views/`` from the final layout. The LEF and the pin table are also committed in ``views/``, and sign-off's rebuilt check holds the committed files equal to the ones that each rebuild writes. The Liberty views follow the routed wires, and a second machine of the same kind routed release 1.0 differently and wrote Liberty views that differ from the release machine's in 267 entries at SS and 231 at FF (runs/rebuild_second_machine.rst). They are therefore taken from the build of the sign-off run, and checked against the layout's own timing as they are written. The committed LEF and pin table were first written on the layout of commit c5c4f05 (runs/hand_off_views.rst), and the build of the present layout wrote them unchanged (runs/group_flags_signoff.rst). Commit 690e2ce holds the Liberty views of release 1.0.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - committed
   * - ``mudet.gds``
     - layout, ASAP7 layer map of the flow
     - no
   * - ``mudet.lef``
     - abstract, signal pins on M4 (west and east) and M5 (north), supplies on M9, M1 to M9 obstructed over the outline
     - ``views/mudet.lef``
   * - ``mudet_ss.lib``, ``mudet_ff.lib``
     - timing views at SS and FF, each written in a session with one corner loaded
     - no (release 1.0: ``views/`` of commit 690e2ce)
   * - ``mudet_pins.csv``
     - pin table: name, direction, edge, layer and pin centre in um
     - ``views/mudet_pins.csv``
   * - ``mudet.v``
     - final netlist, with the scan chains stitched
     - no
   * - ``mudet.spef``
     - extracted parasitics of the final layout
     - no
   * - ``mudet_func_ss.sdc``, ``mudet_func_ff.sdc``, ``mudet_shift_ss.sdc``, ``mudet_shift_ff.sdc``
     - stand-alone constraints for each mode and corner
     - no

Each view is checked as it is written. Each Liberty view is timed as the one instance of a wrapper and compared, port by port, with the flat timing of the final layout at its corner. Setup and hold on ``tone_*`` and ``ring_in_*``, clock-to-output on ``llr_*`` and ``ring_out_*`` and the clock insertion of ``clk`` and ``ring_clk`` must agree within 2 ps or 1%. On the present layout the largest differences were 1.8 ps on ``llr_*`` at SS (limit 4.6 ps), 1.5 ps at FF (limit 2.9 ps) and 1.1 ps on ``ring_out_*`` at FF (limit 2.0 ps). Each SDC view is read by OpenSTA with the views' netlist and SPEF, must give no warning, and must give the setup and hold slack of every port within 1 ps of the original constraints, which are timed in OpenROAD with the LEFs read, as in sign-off. After a sign-off run the worst setup and hold of each view are also held within 1 ps of the sign-off figures. On the present layout the four views gave exactly the sign-off figures (setup +24.966 ps at SS and hold +8.840 ps at FF in function mode).

Limits of the views
~~~~~~~~~~~~~~~~~~~

The block's constraints count each port budget from the mean clock arrival at the port registers of the layout. The SDC views give that arrival as a reference pin, the clock pin of the port register nearest the mean at the view's corner. That register differs between SS and FF, so there is one view per mode and corner. The block's own constraints find that register when they are read, and give the same figures only in OpenROAD with the LEFs read. In OpenSTA alone they also count the SRAM clock pins into the mean and take another register, which moved port slacks by 1.5 ps on the layout of 3fe22d4, so the top reads the SDC views.

``write_timing_model`` leaves the derates out, so the Liberty views are nominal. With the 5% OCV of the specification applied on both sides, the flat timing is worse than the view by up to 30 ps of hold and 29 ps of setup on ``tone_*`` at SS (20 and 20 ps at FF) and by up to 22 ps on ``ring_in_*``. The views carry only the late clock-to-output, so hold at the top on ``llr_*`` reads up to 22.5 ps (SS) and 12.8 ps (FF) better than it is. The top must apply its own derate to the block's arcs, or be signed off flat with ``mudet.v`` and ``mudet.spef``.

The views were written without a driving cell on any input. A driving cell counts once more into every arc of its port (25 ps on ASAP7 for the clocks), so each data input keeps only the slew that a BUFx2 would give it, as an input transition. The top drives the pins with its own cells. The pin capacitance of an input is that of its whole port net, which is short, because the first buffer of each ``tone_*``, ``ring_in_*`` and ``ring_id`` input stands within 10 um of its pin. ``scan_en`` and ``scan_mode`` are held low in function mode, so they have no arcs in the Liberty views.

The SRAM has a typical-only timing model, derated by 10% where it is timed, so every figure on a path through an SRAM is an estimate.

Pin order
---------

``views/mudet_pins.csv`` gives every signal pin. The west edge carries ``tone_valid``, ``tone_tag``, ``tone_bin`` and ``tone_data`` from south to north on M4, and the east edge ``llr_valid``, ``llr_bin`` and ``llr_data`` likewise, so that the receive path runs west to east across the baseband. The clocks, resets, ring and scan pins are on the north edge on M5, with ``clk`` at its centre. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 110 inputs
   * - east
     - M4
     - 133 outputs
   * - north
     - M5
     - 52 inputs, 42 outputs

Clocks
------

``clk`` must be 1.12 GHz (0.893 ns), seven times the sample clock of the FFT, and ``ring_clk`` 100 MHz, asynchronous to it. Both run at 100 MHz in scan shift. The clock insertion inside the block, from its clock pin to the register and SRAM clock pins, is carried in the Liberty views as ``min_clock_tree_path`` and ``max_clock_tree_path``. The figures below are for a rising edge on the present layout.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, min to max (ps)
     - port registers, min, mean and max (ps)
   * - ``clk``
     - SS
     - 283.3 to 381.6
     - ``tone_*`` 330, 346, 362; ``llr_*`` 324, 339, 351
   * - ``clk``
     - FF
     - 186.9 to 260.4
     - ``tone_*`` 221, 234, 245; ``llr_*`` 217, 227, 234
   * - ``ring_clk``
     - SS
     - 104.1 to 154.0
     -
   * - ``ring_clk``
     - FF
     - 64.8 to 93.5
     -

The port budgets count from the mean arrival at the port registers, so the top's tree must deliver ``clk`` to the register that drives ``tone_*`` and to the register that captures ``llr_*`` at the block's clock pin plus that mean, about 350 ps later at SS and 233 ps later at FF. A top tree that balances the block's clock pin against its own registers with no insertion gives away that much of the 400 ps input and 360 ps output budgets. The spread of the insertion is internal to the block and needs no action at the top. ``ring_clk`` is slow, and its 5 ns budgets leave room for any insertion.

Resets and straps
-----------------

Both resets are asynchronous and active low, and each is synchronized inside, so the top may drive them from any domain. At power-up both must be applied with both clocks running, in any order and with any overlap, for at least these times (the interface document, Resets, gives what a reset of one domain alone does):

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
   * - ``rst_n``
     - 50 ns (56 ``clk`` cycles)
   * - ``ring_rst_n``
     - 30 ns (3 ``ring_clk`` cycles)

``ring_id`` is a 4-bit strap. The two copies must be tied to distinct node numbers, and a strap must not change while ``ring_rst_n`` is high. ``scan_mode`` and ``scan_en`` must be low in function mode.

Port budgets
------------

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
     - 5 ns in shift mode; half a ``clk`` period in function mode

Every input is timed with a BUFx2 driver and every output with a 5 fF load.

Power
-----

The supplies ``VDD`` and ``VSS`` are pins on M9 straps at a 21.12 um pitch. The specification limits the static IR drop to 3% per rail with 1.5 mW for each SRAM, and the drops of the block and the top add. Sign-off measured 1.69% on ``VDD`` and 1.61% on ``VSS`` inside the block at 55.7 mW on the workload (estimates, because the SRAM power comes from its typical model), so the top's grid must keep its own drop to the block's pins below 1.31% of the supply.

Signals inside the block use M1 to M7, and its grid has straps on M5 to M9 over the whole core, with M8 and M9 at a 21.12 um pitch. The LEF therefore obstructs M1 to M9 over the whole outline, and no routing layer is free above the block. Top-level signals go around it, and the top's grid connects to the M9 supply pins.

Open items
----------

The LTF sign table holds a stand-in sequence, because the project holds no copy of the HE-LTF 4x sequence of IEEE 802.11ax, and the defaults of the pilot table in the register map are stand-ins too. Replacing the sign table means running ``model/ltf.py`` with the real sequence, which rewrites ``rtl/mudet_ltf_table.sv``, and then synthesis, the layout and sign-off again, because the table's cell count depends on its content (runs/ltf_table_content.rst). The pilot table defaults need only new reset values in the configuration registers and the same rebuild.

What is signed off
------------------

Sign-off covers the block alone: its function on RTL and on the synthesized and final netlists, equivalence, the clock crossings, setup and hold in both modes at SS, TT and FF with extracted parasitics and 5% OCV, the port budgets and the clock skew at the port registers, slew, capacitance and fanout, placement, routing, the power grid and static IR drop, DRC and LVS. Not signed off are the timing of the two copies at the top, the block's Liberty views against its layout beyond the project's own check above, and any figure that rests on the SRAM's typical-only model, which stays an estimate. The README gives the run and commit of the sign-off.
