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

Every input of the tone and ring interfaces drives one buffer, which the ECO places within 10 um of the pin. The Liberty view can give a port net only as a lumped pin capacitance, so a long net before the first buffer would make the top time its driver slower than the flat layout does.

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

Every path from the clock pin to a register or SRAM clock pin passes the same number of cells. Level 1 drives the clock pins, and each level above drives the level below.

#. Leaf clusters. The clock pins behind each driver are split by recursive bisection across the longer side, with each cut at a multiple of the cluster size, until a cluster holds at most 24 pins within 30 um (half perimeter) for a leaf buffer, or within 45 um for a clock gate, since every gate clone adds a gate's clock power. The 6,806 ungated flip-flops are split in one set and each gate's flip-flops in a set of their own.
#. Level 1. Each cluster of ungated flip-flops gets a leaf buffer at its centre of mass. A clock gate drives its first cluster itself and is cloned for each further cluster, with the same enable and test enable, so that every gate drives flip-flops directly. On the placed design the 174 gates become 623 gates and clones, and 444 leaf buffers serve the ungated flip-flops.
#. Levels above. Each level groups the drivers of the level below by the same bisection, at most 8 within 45 um at level 2, 6 within 90 um at level 3, 4 within 180 um at level 4 and 4 at any distance above, and puts a driver at the centre of mass of each group. Level 2 groups only drivers of one placement region, or only drivers outside every region. From level 4 on, where a few drivers lie far apart, the groups of the bisection are refined by assigning each driver to the nearest group centre with room, so that each group is compact. The levels continue until one driver is left, which is level 6 on the placed design.
#. Repeaters. A level from 5 up whose longest wire exceeds 100 um gets a BUFx24 halfway along the wire to each of its loads, on every branch of that level alike, so that the depth stays equal. On the placed design both levels 5 and 6 get them.
#. Root. The clock pin drives a BUFx24 on the row under the pin, which drives the top driver.
#. SRAM clocks. The SRAM holds its inputs for 50 ps, more than a request register's clock to output at FF. Each SRAM gate therefore stands at level 2, beside its macro's clock pin, and clocks the macro one level ahead of the request registers that drive it.

A driver joins the placement region of most of its loads, where most lie in one, so the register file entries and the lanes are driven from inside their regions. A driver's point on the macro row or its halo is moved sideways to the nearer edge. Every new cell is then legalized with the rest.

Cells and slew
^^^^^^^^^^^^^^

Leaf buffers and the drivers of levels 2 and 3 are BUFx16f, and those of level 4 and above and the repeaters BUFx24, all LVT. A driver of several clock gates is a BUFx24, because a gate's clock input is 6.1 fF against 2.4 fF for a BUFx16f, and the group limits count a gate as 2.5 loads for that choice. Every clock gate is an ICGx8DC, which takes 28 to 45 ps at SS for 15 to 40 fF, close to a BUFx16f. A leaf cluster of 24 flip-flops loads its driver with about 11 fF of pins and 12 to 15 fF of wire. The tree is built for at most 60 ps of slew at SS on every clock pin. Clock wires are routed on M4 to M7 and estimated on M5 (19 ohm and 0.17 fF per um).

Insertion
^^^^^^^^^

The tree has six levels and two levels of repeaters under the root buffer on the placed design, nine cells on every path. At SS a BUFx16f, BUFx24 or ICGx8DC stage takes 30 to 45 ps, and the wires of the upper levels, up to 75 um between repeaters, add a few picoseconds each. Built on the placed design and timed with placement parasitics, the clock reaches the registers from 349 to 433 ps at SS (mean 394 ps, 90% within 375 to 421 ps) and from 199 to 249 ps at FF, and the SRAM clock pins at 349 to 389 ps at SS, 32 ps ahead of the registers on average. One pin of the tree exceeds 60 ps of slew at SS, the input of the top driver (68 ps), 100 um from the root buffer. These figures rest in part on the SRAM's typical-only model and are estimates for the SRAM pins. Release 1.0's tree, read the same way on the same placement, reached the registers from 617 to 949 ps at SS, and its final layout had 541.9 to 916.9 ps, with its port registers near 660 ps. The figures of the final layout are given in the integration notes.

The port budgets still count from the mean clock arrival of all registers, and the ECO and the hold stage still align the port registers to that mean and delay the clocks of registers that capture paths short of setup, as for release 1.0.

Scan
~~~~

Every flip-flop becomes a mux-D scan flop (``SDFHx1``) after the floorplan, and the flops are stitched by location after global placement into eight chains: chains 0 to 6 share the ``clk`` flops in serpentine order over 10 um strips, and chain 7 takes the ``ring_clk`` flops, so that no chain crosses a domain. No chain ends on a synchronizer's first stage. The scan flop has only an inverting output, so each link inverts. Every clock gate takes ``scan_en`` on its test enable. In shift mode both clocks run at 100 MHz.
