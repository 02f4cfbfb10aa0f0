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

``clk`` enters at the centre of the north edge and drives one tree of equal depth for every register clock pin, clock gate and SRAM clock pin. From release 1.1 on the tree is built by the flow's own script, level by level from the clock pins up, before the tree builder runs. The tree builder then builds only the ``ring_clk`` tree, which serves the ring node and the ring side of the handshake in the north strip. Release 1.0 used the tree builder's own ``clk`` tree, in which the clock gates were balanced against the registers by chains of delay buffers (runs/clock_tree_latency.rst).

Sinks
^^^^^

The placed design has 14,781 ``clk`` flip-flops and nine SRAM clock pins. 6,806 flip-flops take the clock directly. The others sit behind 174 clock gates, from 1 to 230 flip-flops each, with one gate of 1,481 (``u_cfg/active_clk``, the configuration registers). Every SRAM clock pin is driven by its own gate inside ``mem_2048x39``, and the pin is 25 fF at the north end of the macro's pin edge, about 167 um up from the south core edge, so the nine pins lie along the south edge of the north strip.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - extent (um)
   * - north strip
     - lanes and register file over channels 1 to 3, sequencer, reciprocal square root unit, tracker, ring node and configuration
     - x 2 to 351, y 171 to 271
   * - west column
     - training front end and the ``tone_*`` port registers, spread over the whole edge
     - x 2 to 49, y 2 to 171
   * - east column
     - detector and the ``llr_*`` port registers, spread over the whole edge
     - x 280 to 351, y 2 to 171
   * - channels 1 to 4 and the pin edge of TB2
     - request and capture registers of the SRAM wrappers, SRAM clock pins at their north ends
     - 12 um wide, y 2 to 169

Structure
^^^^^^^^^

Every path from the clock pin to a register or SRAM clock pin passes the same number of cells. Level 1 drives the clock pins, and each level above drives the level below. A clock gate takes the place of the buffer of its level, so a gate never stands behind delay buffers.

#. Leaf clusters. The clock pins behind each driver are split by recursive bisection at the median of the longer side, until a cluster holds at most 24 pins within 30 um (half perimeter). Ungated flip-flops are split in one set and each gate's flip-flops in a set of their own.
#. Level 1. A gate whose flip-flops form one cluster drives them itself. Every other cluster gets a leaf buffer at its centre of mass. Each SRAM gate drives its one pin and counts as a level 1 driver.
#. Gate levels. The leaf buffers of a gate with several clusters are grouped the same way, at most 8 within 60 um at level 2, 8 within 120 um at level 3 and 6 at any distance above, until one group is left. The gate drives that group and so stands at the level reached. For example, the gates of the register file entries (24 flip-flops each) stand at level 1, the lane operand gates (216 to 230) at level 3, and the gate of the ``tone_*`` port registers, whose 118 flip-flops run the length of the west edge, at level 4.
#. Levels above. The level 1 drivers, ungated and gated, are grouped in the same way, and each group gets a buffer at level 2. The gates that stand at level 2 join the level 2 buffers, and so on, until a single driver is left at the top.
#. Root. The clock pin drives a BUFx24 on the row under the pin, which drives the top driver across the north strip.

Each new buffer is placed at the centre of mass of its loads and legalized with the rest. A buffer whose loads all belong to one placement region joins that region, so the register file entries are driven from inside their region. The SRAM gates are driven at level 2 with their neighbours, so an SRAM samples its address and write data registers, which are level 1 loads too, at the same clock arrival.

Cells and slew
^^^^^^^^^^^^^^

Buffers at every level are BUFx16f, and the root buffer is BUFx24, all LVT. Every clock gate is resized to ICGx8DC, whose delay at SS, 28 to 45 ps for 15 to 40 fF of load, is that of a BUFx16f within 5 ps, so that a gate and a buffer of one level add the same delay. A leaf cluster of 24 flip-flops loads its driver with about 11 fF of pins and 12 to 15 fF of wire. The tree is built for at most 60 ps of slew at SS on every pin of the tree, and the clock pin limit of sign-off is 60 ps at TT. Clock wires are routed on M4 to M7 and estimated on M5.

Insertion
^^^^^^^^^

The tree has one level more than the number of levels needed by the deepest gate or by the 6,806 ungated flip-flops, about 5 levels and the root buffer. At SS a BUFx16f or ICGx8DC stage takes 32 to 40 ps with 15 to 40 fF of load. The wires of levels 1 and 2 are under 30 um and add a few picoseconds. The upper levels span up to 170 um (the half-width of the north strip) and the root wire about 100 um, which add 10 to 25 ps each at 19 ohm and 0.17 fF per um. The expected insertion at SS is therefore 6 x 38 ps of cells and about 70 ps of wire, near 300 ps, the same for every sink within the skew of the wires, about 30 ps before timing repair. At FF the cells are about 45% faster, near 170 ps. This is against 541.9 to 916.9 ps at SS for release 1.0, whose port registers were clocked near 660 ps.

The port budgets still count from the mean clock arrival of all registers, and the ECO and the hold stage still align the port registers to that mean and delay the clocks of registers that capture paths short of setup, as for release 1.0. Those steps add cells in front of single registers only, and the figures of the final layout are given in the integration notes.

Scan
~~~~

Every flip-flop becomes a mux-D scan flop (``SDFHx1``) after the floorplan, and the flops are stitched by location after global placement into eight chains: chains 0 to 6 share the ``clk`` flops in serpentine order over 10 um strips, and chain 7 takes the ``ring_clk`` flops, so that no chain crosses a domain. No chain ends on a synchronizer's first stage. The scan flop has only an inverting output, so each link inverts. Every clock gate takes ``scan_en`` on its test enable. In shift mode both clocks run at 100 MHz.
