Placed timing at three lanes
============================

With LANES set to 3, the whole block was synthesized and placed after each round of RTL fixes, each from a clean build folder at 8 threads (``make report-place``). Timing is read on the placed database at SS with placement parasitics, ideal clocks, the 5% derates and 27 ps of setup uncertainty. The report groups the endpoints worse than -45 ps by the units at either end.

First placement at three lanes
------------------------------

Commit d2205ad. The Gram determinant of the sequencer was still formed in one stage of about 33 gates::

    worst slack max -307.76
    tns max -22724.89
      top -> u_seq                               -307.8 ps     40 endpoints
      u_seq -> u_seq                             -290.7 ps     72 endpoints
      u_det -> u_det                              -29.8 ps     67 endpoints

The determinant was then reduced one 7-bit slice of all three products per cycle in carry-save form, with a split final add, and rsqrt(G) issued two cycles later (commit 1b332b2).

Determinant pipelined
---------------------

Commit d55bd21. The sequencer came within -35 ps, and the lanes' first multiplier stage became the worst path: from the operand register ``x_q``, whose 157 ps clock-to-output drives the Booth rows through a buffer, to ``low_p1`` bit 29, about 25 gates::

    worst slack max -126.76
    tns max -3450.11
      u_lane[*].u_lane -> u_lane[*].u_lane       -126.8 ps     81 endpoints
      u_seq -> u_track                            -67.1 ps      2 endpoints
      u_det -> u_det                              -39.9 ps     19 endpoints
      u_seq -> u_seq                              -34.8 ps     27 endpoints

The detector's cancel, derotation and LLR stages were closed next (commit c64fce5).

Detector closed
---------------

Commit c64fce5. Only the lanes were left::

    worst slack max -98.36
    tns max -3067.66
      u_lane[*].u_lane -> u_lane[*].u_lane        -98.4 ps     90 endpoints
      u_seq -> u_track                             -7.4 ps      2 endpoints

The lane's first stage now ends in carry-save words and the 30-bit add moves to the second stage (commit 8fd4501).

Lanes closed
------------

Commit 8fd4501. The lanes came within -8 ps, which left the pilot record to the tracker: the sequencer's half select (``grid[0]``) chose the record's valid and index through a buffer chain, and the tracker decoded the pilot table entry from them in the same cycle::

    worst slack max -71.44
    tns max -180.37
      u_seq -> u_track                            -71.4 ps      2 endpoints
      u_track -> u_track                           -8.4 ps      7 endpoints
      u_lane[*].u_lane -> u_lane[*].u_lane         -7.7 ps      2 endpoints

The pilot record's valid, index and bin are now registered a cycle ahead, in the same record cycle (commit c9edc36).

Pilot record registered
-----------------------

Commit c9edc36. One endpoint is left, a scan output that carries half a clk period in function mode::

    worst slack max -16.66
    tns max -16.66
      u_lane[*].u_lane -> top                     -16.7 ps      1 endpoints

.. image:: place_layout.png
   :width: 600

This is within the -45 ps (5% of the period) set for the placed design. All eight chains flush on this database (``make test-scan-placed``). The path is the chain's end, a flop in lane 1 in the middle of the north strip, driven to its pin on the north edge through seven repair buffers::

    Startpoint: u_lane[1].u_lane/product_p2[0][28]$_DFF_P_
    Endpoint: scan_out[2] (output port clocked by clk)
     104.5  104.5 v u_lane[1].u_lane/product_p2[0][28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      44.7  149.2 v load_slew14971/Y (BUFx6f_ASAP7_75t_L)
      ...
      49.0  436.0 v scan_out_2__buffer/Y (BUFx2_ASAP7_75t_L)
    -446.0  420.0   output external delay
             -16.7   slack (VIOLATED)

The chains are cut from one serpentine order of all ``clk`` flops, so a chain can end anywhere in the die. Ending each chain on the flop nearest its scan output pin would remove this path; that change to the stitching is still open.

.. list-table::
   :header-rows: 1

   * - commit
     - synthesized cells
     - placed cells
     - SLVT
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - d2205ad
     - 149,954
     - not counted
     - not counted
     - -307.8
     - -22.7
     - +11.0
   * - d55bd21
     - 148,855
     - 142,013
     - 17.6%
     - -126.8
     - -3.45
     - +11.0
   * - c64fce5
     - 150,607
     - 144,630
     - 19.5%
     - -98.4
     - -3.07
     - +11.3
   * - 8fd4501
     - 149,711
     - 143,013
     - 19.2%
     - -71.4
     - -0.18
     - +11.1
   * - c9edc36
     - 149,766
     - 142,625
     - 19.2%
     - -16.7
     - -0.017
     - +11.3

Hold is read with ideal clocks and means little before the clock tree. Every floorplan and scan check passed on each run.
