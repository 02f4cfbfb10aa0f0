Layout of the repaired RTL
==========================

The RTL repairs of commits 514afd1 to 3fe22d4 (symbol and packet start, word validity in the
tone buffer and QR store, pilot values and weighted sums per data symbol, the weaker user's
pilot error, the LLR port in reset, the order rule for late tones) touch ``u_tone_in``,
``u_seq``, ``u_qr``, ``u_tbuf``, ``u_track``, ``u_det`` and ``u_llr_out``, so the block is laid
out again from synthesis with the release 1.1 flow: ``make signoff NUM_CORES=8`` in the
checkout's own build folder, started empty, on commit 3fe22d4. The outline, the macro row and
the pins are those of release 1.0.

A first pass on an earlier state of the repairs (commit ead63ac, before the new weaker-user
pilot error, in a separate clone) was taken to the global route to see whether the new logic
closes at 1.12 GHz before the full layout: 150,195 cells after synthesis, 53.3% placed,
-58.7 ps of setup after the clock tree (``u_lane[1].u_lane/x_q[1][0]``, an operand register of
the lanes, a path that the repairs did not touch) and -10.1 ps after the repair at the global
route (``u_det/rotate_re[15]``), about where the release 1.1 flow stood on release 1.0's RTL
(-10.0 ps, runs/clock_tree_levels.rst). That pass was stopped once the full run started. Two earlier starts of the full run, on
commits 2f3074d and 10402f6, were stopped after and during placement when the late-tone and
symbol start rules changed the RTL again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time on 8 threads
   * - synthesis
     - 154,121 cells, 18,926 um2 of standard cells (52.7% synthesized against 52% planned)
     - 11.5 min
   * - floorplan and placement
     - 53.9% placed, 30,523 of 147,689 cells SLVT (20.7%); every item of the floorplan check passes
     - 1.7 and 20.8 min
   * - clock tree
     - setup -16.7 ps after repair (``u_tone_in/u_tone_gate/u_icg_clone11/ENA``, the enable of a clone of the west port's clock gate); 7,031 hold buffers
     - 12 min
   * - global route
     - 1,017,906 um of global route wire, no overflow; the repair ended at +0.1 ps of setup (``u_lane[1].u_lane/u_operand_gate/u_icg_clone2/ENA``) after 44 resized cells and 18 buffers, and at +10.0 ps of hold with 908 hold buffers, both on global route parasitics
     - 40.8 min, 15.6 of them in hold repair

The times were taken with other work on the machine (simulations and sign-off runs of up to
six threads beside the flow), so they are a little longer than on an idle machine.

.. image:: rtl_repairs_place.png

The placed design keeps the release 1.0 floorplan: the detector in the east column beside the
LLR pins, the tracker and configuration in the north-east, the training front end and
sequencer on the west side, and the register file and lane 2 in their regions over the middle
channels.

Checks on the placed database
-----------------------------

The checks that CI makes on the placed database were run on this one: the floorplan check
(above), ``signoff run --early`` (lock, placement, exceptions, constrained and sdc all PASS), the scan flush of the eight chains (``tests/scan/run.sh``, pass), and the goals with the
bench (``--only bench,placement,goals``: PASS, ``bench_tone_cycles`` 7, ``bench_first_llr_cycles``
41, die area 96,576 um2). Sign-off's gate-level check, pointed at this placed database
(``-D odb=...3_place.odb``), ran all twelve bench runs on the synthesized netlist and on the
placed netlist, each from three random starts and from all ones: 24 of 24 items passed, and
every run printed ``tone_cycles 7.00`` (0.00 in ``reset_port``, whose resets cut its symbols
short), ``first_llr_cycles 41``, or 48 in ``pilot_last`` and ``modulations``.

Final layout and sign-off of 3fe22d4
------------------------------------

The run went on through the detailed route, the ECO, the hold stage and the final stages,
and the sign-off command was run on its final layout. The stage figures of those later
stages were not kept. Sign-off failed on flow defects, and the run was stopped before the
power and IR checks ended. Its timing checks passed (36 of 36 slack items: setup +20.7 ps at
SS and hold +15.1 ps at FF in function mode), and its electrical check had no miss.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
     - fix
   * - equiv, rtl, gatesim on the final netlist
     - fail
     - the ECO's port register alignment moved three ``tone_bin`` port registers of
       ``u_tone_in`` onto clock nets of ``u_train``'s clock gates, so they were clocked only
       while training was enabled
     - a late port register moves only to a clock net with the same clock gate or port behind
       it, the clones of one gate counting as one (``flow/port_registers.tcl``, commits 7fdcd67
       and 5320308)
   * - rtl on every netlist
     - fail
     - Yosys recoded the two-bit ``u_det.chain`` state to one-hot flip-flops, and 35 register
       bits are removed by synthesis as constant, unread or equal to another bit
       (``u_seq.sample_hold[23:0]``, ``u_seq.scalar_inverse_width[3]``,
       ``u_seq.scalar_r11_sum[17]``, ``u_det.u_llr.g_unit[0].distance_1[17:9]``)
     - synthesis keeps every state encoding (``flow/synth_canonicalize.tcl``, commit
       04ccfaa); the removed bits are listed under ``[[retimed]]`` in ``signoff/mudet.toml``
       with their reason
   * - drc
     - one V1.S.2 marker at (129.34, 196.73)
     - a router VIA12 corner to corner with a V1 inside an ICGx8DC; the router keeps only the
       side spacing of the technology LEF on V1
     - the hold stage clears and reroutes every net with a router V1 diagonally within 23 nm
       of a cell's V1, with a V1 obstruction over the old cut (commits 5821bf6, dcb9516 and b54514c)
   * - project's SDC view check
     - port slacks of the original constraints 1.5 ps off the views
     - ``at_mean_arrival`` in sta without LEFs counts the SRAM clock pins and picks another
       reference register than sign-off's openroad session
     - the original constraints are timed in openroad with the LEFs read (commit 12e6d66)

Release 1.0 passed the rtl check without a ``[[retimed]]`` entry on registers of the same
kind. Why this version of the check lists them was not looked into.

Layout of the RTL of commit 30335a0
---------------------------------------

The RTL then gained the mend of the packet-start sweep (commit bc085d0), under which only an
accepted HE-LTF 1 tone moves the sweep. The block is laid out again from synthesis with all
the fixes above, by ``make signoff NUM_CORES=8`` in an empty build folder. The inputs of
synthesis to the detailed route are those of commit dcb9516, the ECO runs the port register
script of commit 5320308 and the hold stage the via scan limit of commit b54514c, so the
layout is that of commit 30335a0, whose stage inputs equal all of these.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time on 8 threads
   * - synthesis
     - 153,891 cells, 18,905 um2 of standard cells (52.7% synthesized against 52% planned)
     - 10.5 min
   * - floorplan and placement
     - 53.8% placed, 30,653 of 147,342 cells SLVT (20.8%); every item of the floorplan check
       passes
     - 0.6 and 14.3 min
   * - clock tree
     - setup +0.2 ps after repair (``u_lane[2].u_lane/x_q[2][6]``, an operand register of the
       lanes) with 114 resized cells and 32 buffers; 6,812 hold buffers
     - 10.1 min
   * - global route
     - 1,018,352 um of global route wire, no overflow; the repair ended at +0.8 ps of setup
       (``u_det/weight_full[24]``) after 141 resized cells and 36 buffers, and at +10.0 ps of
       hold with 997 hold buffers, both on global route parasitics
     - 37.7 min, 12.5 of them in hold repair and 13.2 in pin access
   * - detailed route
     - 776,877 um of wire and 1,443,699 vias, 0 violations after the stubborn tiles iteration;
       on its extracted parasitics the ECO read setup -0.4 ps and hold -1.7 ps; peak memory
       36.8 GB
     - 127.6 min
   * - ECO
     - five groups of early port registers got one clock buffer each, and four late
       ``u_llr_out/llr_data`` registers moved to nets with the same clock gate behind them;
       slew repair (7 buffers), setup repair (4 buffers, 14 resized) and 52 hold buffers; on
       estimates for the changed nets it ends at setup +25.6 ps and hold +3.9 ps; 10,845 cells
       added, 147,652 routed nets kept and 10,911 routed again in place
     - repair about 10 min; the routing in place had 10,521 violations after its first pass and
       811 after the second, about 90 min in, and was still running

Checks on its placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` from a clean clone of commit 12e6d66, whose flow up to placement equals that of
30335a0, passed: design, bench, coverage and mutants (28 of 30 and 19 of 20 caught, the
survivors 3, 11 and 96 of the README), the four-state reset check, the lane runs, the
floorplan check, ``signoff run --early`` (placement, exceptions, constrained, sdc), the scan
flush and the goals (``bench_tone_cycles`` 7, ``bench_first_llr_cycles`` 41, die area
96,576 um2). Its placed database has the same hash as that of the layout run. On the layout
run's placed database, sign-off's equiv passed (6 of 6), rtl passed (7 of 7, 66 of 46,485
compare points on the random runs), and gatesim passed 24 of 24: on the synthesized and the
placed netlist every run printed ``tone_cycles 7.00`` (0.00 in the 8 runs of ``reset_port``,
whose resets cut its symbols short) and ``first_llr_cycles 41``, or 48 in the 16 runs of
``pilot_last`` and ``modulations``.

Not done
~~~~~~~~

The run ended in the ECO's routing in place, and its build folder was not kept, so its hold
stage, final stages, views, project scripts and sign-off never ran.

Layout of the RTL with group flags
----------------------------------

The RTL then replaced the packet-start sweep of the QR store by a flag for each group of four
bins (commit 5a9d478), because runs of HE-LTF 1 tones ahead of their slots lost the channels
of hundreds of bins under the sweep, and gained a sixth part of ``lost_tones`` (commit
fad756b). Synthesis grew by 1,217 cells and 253 um2 (512 flags, 16 clock gates and the read
multiplexer, less the sweep). The flow inputs are otherwise those of 30335a0. The block is
laid out again from synthesis by ``make signoff NUM_CORES=8`` in an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time on 8 threads
   * - synthesis
     - 155,108 cells, 19,108 um2 of standard cells (52.9% synthesized against 52% planned)
     - 6.0 min
   * - floorplan and placement
     - 54.1% placed, 30,754 of 148,917 cells SLVT (20.7%); every item of the floorplan check
       passes
     - 0.3 and 8.4 min
   * - clock tree
     - setup +0.2 ps after repair (``u_det/cancel_rotated[32]``) with 167 resized cells and 27
       buffers; 8,015 hold buffers
     - 7.5 min
   * - global route
     - 1,029,421 um of global route wire, no overflow; the repair ended at +0.009 ps of setup
       (``u_lane[2].u_lane/x_q[3][7]``) after 117 resized cells and 27 buffers, and at +10.0 ps
       of hold with 974 hold buffers, both on global route parasitics
     - 29.0 min
   * - detailed route
     - 785,228 um of wire and 1,460,204 vias, 0 violations after four iterations (40, 1, 1
       and 0 left); on its extracted parasitics the ECO read setup -14.1 ps (TNS -30.0 ps) and
       hold -7.2 ps (TNS -132.9 ps); peak memory 37.6 GB
     - 69.7 min
   * - ECO
     - eleven groups of early port registers (21 to 34 ps early) got one clock buffer each,
       and ten ``u_tone_in`` port registers that were late moved to other nets of their own
       clock source; slew repair (7 buffers), setup repair (2 buffers, 67 resized) and 38 hold
       buffers; on estimates for the changed nets it ends at setup +25.2 ps and hold +3.5 ps;
       11,195 cells added, 150,069 routed nets kept and 11,353 routed again in place
     - repair about 10 min
   * - ECO routing in place
     - 12,327 violations after the first pass, 911 after the second, then 692, 14, 3, 2, 2
       and 0; 815,337 um of wire; on its extracted parasitics setup +6.4 ps (TNS 0) and hold
       -3.0 ps (TNS -5.6 ps); peak memory 36.8 GB
     - 57 min, 43.8 of them in the router
   * - hold stage
     - 79 cells to SLVT (setup +25.1 ps on estimates), 74 hold buffers on the 72 endpoints
       under 15 ps; the V1 scan found one router cut within 23 nm of a cell's V1, on
       ``clock_l2_10_clk`` at (6.732, 121.842)
   * - hold stage routing in place
     - that net routed around an obstruction over the old cut; 466, 106, 59, 3, 3 and 0
       violations; 815,490 um of wire; the V1 scan then found no cut within 23 nm; the stage
       printed setup +25.1 ps and hold +8.9 ps after its buffers; peak memory 43.0 GB
     - about 60 min for the whole stage, 36.9 of them in the router
   * - final stage
     - 172,215 cells, 31,015 SLVT (18.0%), 56.6% placed; every item of the floorplan check
       (``make check-final``) passes, and the scan flush passes on all eight chains (2,189
       or 2,190 ``clk`` flops and 127 ``ring_clk`` flops, 0 errors); the four-state reset
       check passes
     - about 15 min
   * - hand-off views
     - the project's check of the SS Liberty view failed on four figures (below), so the
       FF view, the pin table, the SDC views and the sign-off run of ``make signoff`` were
       not reached
     - 

.. image:: rtl_group_flags_route.png

The picture is the detailed route of this run, drawn by ``flow/picture.py`` (the script of
``make place-picture``) from a DEF of ``5_route.odb``.

The Liberty view check times the SS view as one instance against the flat layout at SS
and allows 2 ps or 1% at each interface. Its lines for the final layout::

    interface check      ports     worst   limit  port
    tone      setup        110     -3.11    2.00  tone_valid  FAIL
    tone      hold         110      3.53    2.00  tone_valid  FAIL
    llr       setup        133      1.82    4.57  llr_data[22]  pass
    ring_in   setup         38     -2.72    2.00  ring_id[0]  FAIL
    ring_in   hold          38      3.01    2.00  ring_in_valid  FAIL
    ring_out  setup         34      1.08    2.27  ring_out_data[20]  pass

The clock insertion of the view matches the flat timing within 0.01 ps at both clocks, and
the failing figures are the input constraints of ``tone_*`` and ``ring_in_*``. Its cause was not
looked into, and the miss stands in signoff/pending under ``views``.

The sign-off command was then started by hand on the same build (``signoff run
signoff/mudet.toml -j 8``, without ``--record``). Before this was written it had passed lock,
size, design, bench, structure, coverage, mutants, lvs, placement and crossings, and equiv
(6 of 6), gatesim (24 of 24), rtl (7 of 7, 75 of 47,814 compare points on the random runs)
and drc (202 of 1,008 windows, no marker outside the rules that stock blocks break) passed on
the final netlist and GDS, so their pending rows of the 3fe22d4 sign-off were removed.
``rebuilt`` failed because the pin table was not written. Timing, power, IR drop and the
electrical checks had not ended.

Checks on its placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` from a clean clone of commit fad756b, with an empty home folder and the layout run
beside it, passed in 21.4 minutes: design, bench, coverage and mutants, the four-state reset
check, the lane runs, the floorplan check, ``signoff run --early`` (placement, exceptions,
constrained, sdc), the scan flush (eight chains of 2,189 or 2,190 ``clk`` flops and one of 127
``ring_clk`` flops) and the goals (``bench_tone_cycles`` 7, ``bench_first_llr_cycles`` 41,
die area 96,576 um2). The mutant draw of commit 5a9d478 left survivors 3, 11 and 97 of the
earlier draws and two in ``u_qr``, of which one is caught by the sixth part of
``lost_tones`` and one is reached by no legal input (doc/verification.rst). On the layout run's
placed database, sign-off's equiv passed (6 of 6), rtl passed (7 of 7, 65 of 47,814 compare
points on the random runs), and gatesim passed 24 of 24: on the synthesized and the placed
netlist every run printed ``tone_cycles 7.00`` (0.00 in the 8 runs of ``reset_port``) and
``first_llr_cycles 41``, or 48 in the 16 runs of ``pilot_last`` and ``modulations``. Each
check also reported its pending row as stale, because the rows name the final netlist.
