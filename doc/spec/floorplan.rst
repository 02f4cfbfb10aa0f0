Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is fixed at RTL freeze. It was sized from the starting utilization of 52%, counted as (synthesized standard-cell area + macro area) / core area, at an aspect ratio of 0.77 (height over width), so that the block is wide east-west. The synthesis of the frozen RTL gives 18,330 um2 of standard cells and 30,483 um2 for the nine SRAMs (20.33 x 166.6 um each), so the core is 93,800 um2:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - (0, 0) to (353.5, 273.2) um, 96,576 um2 (1.29 : 1)
   * - core, with a 2.16 um margin
     - (2.16, 2.16) to (351.34, 271.04) um, 349.2 x 268.9 um before snapping to rows and sites
   * - macro row, 9 x 20.33 um and four channels of 12 um
     - 231.0 x 166.6 um
   * - north strip above the row and its 2 um halo
     - about 100 um
   * - west column (front end, west port registers)
     - 47.3 um
   * - east column (detector, east port registers)
     - 70.9 um

The die and core coordinates stand in the flow settings (``DIE_AREA`` and ``CORE_AREA``). The floorplan check holds the synthesized utilization within one point of 52%, so an RTL change that moves the cell area by more than about 2% shows there.

Macro row
~~~~~~~~~

The six QR macros and then the three tone buffer macros stand in one row flush with the south core edge. The macro has its pins on its west edge, so every other macro is mirrored (MY) and each 12 um channel faces two pin edges. The backs of neighbouring pairs touch. The channels hold the request and capture registers of ``mem_2048x39``. The row is set off west of centre, with 40% of the free width in the west column, because the detector and the east port registers need more area than the front end. A 1 um halo beside and a 2 um halo above each macro keep cells off its edges.

North strip
~~~~~~~~~~~

The register file is an inclusive placement region centred over channel 2 (between QR2 and QR3), sized for 40% cell density over the height of the north strip, so that two lanes can sit on each side of it. The upper half of the lanes (lane 2 at ``LANES`` = 3) has an inclusive region of its own against the east edge of the register file region, sized the same way, because the placer left to itself put every lane west of the register file. The other lanes, the sequencer, the reciprocal square root unit and the tracker are placed freely in the strip. A region for every lane was tried and failed, because the global placer put sequencer cells among the lanes, beyond the reach of legalization. The 232-bit QR word climbs the channels to the lanes, and the wide buses between the west and east columns cross the macro row on M6, which is the only east-west signal layer over the macros (M1 to M4 are blocked by them).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
   * - west
     - M4
     - ``tone_valid``, ``tone_tag``, ``tone_bin``, ``tone_data``, south to north, spread over the edge less 10 um at each end
   * - east
     - M4
     - ``llr_valid``, ``llr_bin``, ``llr_data``, likewise
   * - north
     - M5
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, then ``clk`` at the centre, then ``ring_clk``, ``ring_rst_n``, ``ring_id``, ``ring_in_*``, ``ring_out_*``, ``scan_out``, at a 1.5 um pitch

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width and pitch
     - use
   * - M1, M2
     - rails
     - 0.018 um, 0.54 um
     - cell rows
   * - M5
     - vertical
     - 0.12 um, 5.4 um
     - core straps, also reaching the SRAM supply rails on M4
   * - M6
     - horizontal
     - 0.288 um, 21.6 um
     - kept four times sparser than M5, because M6 carries the buses over the macro row
   * - M7
     - vertical
     - 0.544 um, 21.12 um
     - joins M6 to M8, which both run east-west
   * - M8
     - horizontal
     - 1.6 um, 21.12 um
     - upper grid
   * - M9
     - vertical
     - 1.6 um, 21.12 um
     - upper grid and the block supply pins

M6 to M7 vias use a cut pitch of 0.34 x 0.08 um and M8 to M9 vias 0.114 um, because the default via arrays break the via spacing rules of the PDK. The M7 to M9 pitch puts the last strap 5.9 um inside the east edge of the core. With a pitch of 43.2 um the east 41 um of the core had no M7 strap, and the drop there reached 4.2%, fed sideways through M6. Signals route on M1 to M7. The static IR drop is budgeted at 3% per rail with 1.5 mW for each SRAM.

Clocks
~~~~~~

``clk`` enters at the centre of the north edge and is built as one tree for the registers, clock gates and the nine SRAM clock gates. The SRAM clock pins are joined to the register tree after the tree is built, so that the macros are not balanced on a separate tree. The tree builder puts chains of delay buffers in front of the clock gates to balance them, and the wire repeaters that hold the clock slew are added after that, so some gated branches end up late. Once the tree is built, a delay buffer is removed wherever every register under it is later than the median register by more than the buffer's delay and 10 ps. Every SRAM clock is gated by its access enable inside ``mem_2048x39``, because a free-running macro clock draws about 3 mW by its Liberty model. ``ring_clk`` has its own tree in the north strip for the ring node and the ring side of the handshake. Clock-pin slew is held to 60 ps at the typical corner. The port budgets count from the mean clock arrival of all registers, so the ECO after routing puts BUFx12 steps in front of port registers that are early against that mean and moves late ones to a net near it. On the extracted wires of the ECO's route, the hold stage gives a port register still more than 30 ps early BUFx2 steps of its own. It also delays the clock of a register that captures a path short of setup by one or more BUFx2, where the paths that the register launches have the slack to spare.

Scan
~~~~

Every flip-flop becomes a mux-D scan flop (``SDFHx1``) after the floorplan, and the flops are stitched by location after global placement into eight chains: chains 0 to 6 share the ``clk`` flops in serpentine order over 10 um strips, and chain 7 takes the ``ring_clk`` flops, so that no chain crosses a domain. No chain ends on a synchronizer's first stage. The scan flop has only an inverting output, so each link inverts. Every clock gate takes ``scan_en`` on its test enable. In shift mode both clocks run at 100 MHz.
