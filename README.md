mudet
=====

mudet is the uplink MU-MIMO detector of a Wi-Fi 6 access-point baseband. It takes the FFT output of four receive chains on its west edge, estimates a 4x2 channel per tone from the two HE-LTF symbols of a trigger-based PPDU, factorizes it by sorted QR on three complex MAC lanes with a 32-entry register file, and detects the data tones of two users that share one resource unit of up to 2x996 tones, one tone every 7 cycles of a 1.12 GHz clock. Soft bits leave on the east edge as 6-bit max-log LLRs, up to 1024-QAM. A 100 MHz configuration ring sets the unit, modulations, pilot table and loop gains. The block is hardened flat on ASAP7 with OpenROAD-flow-scripts and its own Tcl hooks, around nine 2048x39 SRAMs in one row.

![routed layout](runs/final_layout.png)

The picture is the routed layout of release 1.0, which equals that of commit c5c4f05, written by `make final-picture`. Cells are coloured by unit, the nine SRAMs stand in one row on the south edge, the register file and east lane regions are outlined over the middle channels, and the ticks on the edges are the pins (tones west, LLRs east, ring, clocks and scan north).

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [runs](runs/README.rst).

Status
------

The present RTL (commit fad756b) was laid out again from an empty build folder with the flow of commit 0955888, whose ECO now moves the first buffer of each tone and ring input beside its pin. Its SS and FF Liberty views pass the project's view check, and its recorded sign-off passed every check but `rebuilt`, which failed only on a stale row of signoff/pending; that row is removed and the sign-off is running again on the same build (runs/group_flags_signoff.rst). Until it passes, the last signed-off layout is release 1.0.

Release 1.0 is built by commit 690e2ce, and that build is signed off. A clean clone of that commit with an empty build folder rebuilt every stage with `make signoff NUM_CORES=8`, in which the project's own scripts passed and sign-off gave `SIGNOFF PASS mudet: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`. `signoff run signoff/mudet.toml --release` on the same build then gave `SIGNOFF PASS mudet: 30 passed; not applicable: frozen, antenna, levels, faults` (runs/release_1_0.rst). These two runs are the release run that the table below cites. The lock check of the first had nothing to compare, because the clone's parent folder held no copy of the locked limits, and passed in the second. The rebuilt layout equals the layout of commit c5c4f05 byte for byte, bar the dates in the GDS and SPEF and the bytes of the global route database (same DEF and guides), so the figures of the earlier sign-off of c5c4f05, which took its stages to the ECO from the build cache, are the same (runs/clean_checkout_reproduction.rst). The margins of release 1.0 are thin (6.2 ps of setup and 7.3 ps of hold at SS, 0.6 ps of data slew), so a change upstream of the hold stage needs a whole sign-off again. The flow on main differs from that of 690e2ce in 17 files of flow/, signoff/ and the Makefile, among them the clk tree builder, tie cells, routing in place, new ECO repair margins, the removal of the gated-clock and SRAM-clock scripts, and two Liberty entries taken out of the rebuilt check. That flow has not passed sign-off: its electrical check failed on two slews at SRAM hold buffers, 377 and 359 ps against the limit of 320 ps.

The RTL on main is no longer that of release 1.0. Six defects seen at the ports were mended (commits 514afd1 to 3fe22d4): a symbol or packet now starts at any first tone on the grid, so a lost bin 0 costs bins 0 and 1 only; the detector follows each data symbol's own records through a chain of next bits and markers in the tone buffer, and a QR word carries a bit for a channel measured in this packet, so no word of an earlier symbol or packet is flagged valid; each pilot takes the value of its own data symbol; the weighted sums restart at every data symbol; the weaker user's pilot error removes the stronger row as received; and the LLR port is zero from the first cycle of a reset. A tone that follows its bin order one slot late is now out of order. The QR store has no packet-start sweep any more: a flag for each group of four bins marks the groups whose words were all written since the packet start, so every accepted HE-LTF 1 tone of the packet counts in whatever bin order HE-LTF 1 arrives, and a wrong bin or a run of wrong bins in HE-LTF 1 costs only the tones that the tone stream gives. Each defect has a part of the bench runs `lost_tones`, `pilot_errors` and `reset_port` that fails on the RTL of commit 577966b and passes now, the wrong-bin part of `lost_tones` fails on the RTL of commit ebce2fb, and its part with runs of training tones ahead of their slots fails on the RTL of commit 7184dcd (doc/verification.rst, Runs). The function checks of sign-off pass on this RTL (commit fad756b). The first layout of the repaired RTL, of commit 3fe22d4, reached sign-off, which failed on defects of the flow: the ECO moved three port registers onto another clock gate's nets, synthesis recoded a state register, one router via stood too close to a via inside a clock gate cell, and the SDC view check timed the original constraints without the LEFs. Each is mended, and a layout of the RTL of commit 30335a0 with those mends reached the ECO's routing in place, but its build folder was not kept. The present RTL (commit fad756b) is being laid out again from synthesis with the same flow: it passed the global route with no overflow, routed with no violation, ended its ECO at +6.4 ps of setup and -3.0 ps of hold with no routing violation, and its hold stage at +25.1 ps and +8.9 ps with no routing violation and no router via within 23 nm of a cell's V1. Its final layout has 172,215 cells and passes the floorplan check, the scan flush and the four-state reset check, but the project's check of its SS Liberty view failed on the input constraints of `tone_*` and `ring_in_*` (3.11, 3.53, 2.72 and 3.01 ps against 2.00 ps), so `make signoff` stopped before the sign-off command; that miss is listed in signoff/pending. The sign-off command, started by hand on that build, passed equiv, rtl, gatesim, DRC and LVS on the final layout among its first checks, which mends the misses of the 3fe22d4 sign-off; its timing, power and IR checks had not ended when this was written (runs/rtl_repairs_layout.rst). Until that layout has passed sign-off, every layout figure below is that of release 1.0 unless the row says otherwise. The new layout drops no ECO or metal-change script: the ECO and hold stages run in it in their present form, and the only flow scripts removed since release 1.0, the clock tree hooks `flow/gated_clocks.tcl` and `flow/sram_clocks.tcl` that the release 1.1 tree replaced, run at commit 690e2ce.

That reproduction holds on the machine that built release 1.0 only. A clean clone of commit a7aac14, which changes no flow input of 690e2ce, ran `make signoff NUM_CORES=8` on a second machine of the same kind (AMD EPYC, 15 cores) with an empty build folder, and did not rebuild the layout. Synthesis, placement, clock tree and global route gave the same figures (147,533 cells, 53.0% placed, 20.2% SLVT, 22,467 hold buffers at the clock tree and 5,574 at the global route, 1,044,419 um of global route wire). The detailed route differed (805,665 um of wire and 1,513,959 vias, against 805,701 um), and so did every stage after it: the ECO added 6,760 cells against 6,805, the hold stage placed 62 hold buffers and made no SLVT swap against 242 and 16, and the final layout has 180,482 cells against 180,705. Sign-off on that machine gave `SIGNOFF FAIL mudet (not signed off): 28 passed; failed: rebuilt`, because 267 entries of the SS Liberty view and 231 of the FF view differ from the committed ones (the `ring_in_head` setup constraint, for example, is 68.50 ps against 66.48 ps), and the clock insertion of the SS view moved from 541.9 to 542.5 ps. The LEF and the pin table were equal. Every other check passed there, at setup +5.5 ps, hold +4.7 ps at FF, 55.73 mW and 826,350 um of wire. So the Liberty views of release 1.0, kept in commit 690e2ce, are those of the release machine, and the figures of release 1.0 in the table below were built there. A third machine rebuilt the same flow up to the detailed route and routed it to the same 805,701 um as the release machine. No flow input was found to differ between the machines and no stage reads anything but its committed inputs and its thread count, so the cause most likely lies in the tool (runs/rebuild_second_machine.rst). The Liberty views are therefore no longer committed: only the LEF and the pin table, which the second machine rebuilt equal, are held by the rebuilt check, and the Liberty views are taken from the build of each release run.

Release 1.1 is in progress. It replaces the tree builder's `clk` tree, whose clock gates stood behind chains of delay buffers and whose registers were clocked 541.9 to 916.9 ps after the pin at SS, with a tree that the flow builds itself, of equal depth, with every clock gate cloned down to the leaves (doc/spec/floorplan.rst, Clocks). Its plan was reviewed before it was built (doc/design_review.rst, Clock tree of release 1.1). On the placement of release 1.0, before routing, it clocks the registers from 349 to 433 ps at SS against 617 to 949 ps for release 1.0's tree read the same way, and its global route ended at -10.0 ps of setup with 796 hold buffers, against -90.0 ps and 5,574 (runs/clock_tree_levels.rst). Inverters and buffers of tie cells become tie cells and constant nets are split after placement, which removes the 55-load constant net that set the data slew margin of release 1.0. The flow with this tree has been routed through the ECO and the hold stage on stages that the build cache held up to the global route (runs/clock_tree_routed.rst). On that final layout the clock reaches the registers from 328.8 to 403.3 ps at SS and the SRAMs from 326.2 to 357.1 ps, the `tone_*` and `llr_*` registers at a mean of 361.2 and 366.5 ps, with 161,481 cells; sign-off's timing checks of function mode read +22.0 ps of setup at SS and +11.4 ps of hold at FF, and its power check gives 14.09 mW for the clock network at TT on the workload by `make report-clock-power`. The hold stage left two slew violations (377 and 359 ps against 320) at hold buffers of a tone buffer SRAM, because it placed its buffers at the SRAM's origin; it now places them at the pin, which was not run yet. A whole sign-off has not been run on 1.1, and a clean `make signoff` would take more than six hours by the stage times, against the six allowed, so the table below still gives release 1.0.

The RTL was frozen at commit c9edc36 and changed three times since, the third time by the repairs above: at commit 4a0f401, where four arrays became packed so that synthesis keeps their flip-flop names, and at commit 77c5ad4, where registered bits that are constant through a port of another module are masked or narrowed, because hierarchical synthesis kept them as flip-flops without reset and the random runs of the rtl comparison found 104 differences from them. Commit 4a77df7 gives the east lanes a placement region beside the register file. The outline is fixed. Once the clock tree is built, the delay buffers over branches whose registers are all late are removed (commit c6ab4da). After detailed routing an ECO on the routed database (`make eco`) aligns the port registers' clocks to the mean clock arrival, repairs slew, setup and hold on extracted parasitics, and routes the nets whose pins changed while every other net keeps its wire (commit 8960b9f). A hold stage (`make hold`) then works on the extracted wires: it swaps the cells of paths short of setup to their SLVT twins, which keeps every wire, delays the clocks of registers that capture paths still short and of port registers still early with BUFx2 steps, puts buffers in front of far loads over the slew limit and of data pins short of hold, routes them in place, and swaps once more on the extracted result (commits 667f5f2 and c5c4f05).

Targets against measured results
--------------------------------

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one tone every 7 cycles | 7.0 cycles per bin (`bench_max_tone_cycles`) | sign-off function checks on RTL in `make ci`, commit fad756b |
| latency | first LLR of a symbol at most 48 cycles after its last tone, on RTL and netlist | D = 41 cycles; 48 where the unit's first bin is a pilot (`bench_max_first_llr_cycles`) on RTL. On the netlists of the layout of commit fad756b, sign-off's gatesim passed its twelve runs (each at three seeds and all ones) on the synthesized and the placed netlist, and on the synthesized and the final netlist in a sign-off run started by hand on the final layout, which was not recorded and had not ended its other checks, so it is not a recorded sign-off | sign-off function checks on RTL in `make ci`, commit fad756b; sign-off gatesim on the placed database and on the final layout of commit fad756b, runs/rtl_repairs_layout.rst |
| results | bit-exact against the model | every LLR word of the twelve runs matches at LANES = 3, of the workload at LANES = 4, and of the workload and the three defect runs at LANES = 6 | sign-off function checks and `make test-lanes` in `make ci`, commit fad756b |
| main clock | 0.893 ns at SS with 5% OCV and 27 ps uncertainty | setup WNS +6.2 ps at SS in function mode (routed, extracted); +742.2 ps in shift mode | release run, commit 690e2ce |
| hold | met at SS and FF | +7.3 ps at SS, +9.5 ps at TT, +9.5 ps at FF, in both modes | release run, commit 690e2ce |
| size | about 50,000 placed cells (the requirements' estimate); planned size corrected to 150,000 synthesized cells in the locked limits | present RTL: 155,108 cells after synthesis at LANES = 3, 3.4% over the planned 150,000, which is a miss against the plan (sign-off's size check allows up to 1.5 times the plan), and 148,917 placed before the clock tree; and 172,215 in its final layout. Release 1.0: 147,533 after synthesis (`synth_cells`) and 180,705 in the final layout, with the clock tree and repair buffers (`placed_cells`) | synthesis, floorplan check and `make check-final` of the layout of commit fad756b in runs/rtl_repairs_layout.rst; release run, commit 690e2ce |
| SLVT share | at most 35% of cells | present RTL: 20.7% placed, 18.0% in the final layout. Release 1.0: 20.2% placed, 16.7% in the final layout | floorplan check in `make ci`, commit fad756b, and `make check-final` of its layout; `make check-final` of the release run |
| starting utilization | 52% | present RTL: 52.9% synthesized, 54.1% placed, 56.6% in the final layout. Release 1.0: 51.8% synthesized, 53.0% placed, 56.5% in the final layout | floorplan check in `make ci`, commit fad756b; floorplan checks, commit 4a77df7 and release run |
| outline | about 1.3:1, wide east-west, macros unrotated; die area at most 96,577 um2, fixed at RTL freeze | die 353.5 x 273.2 um (1.29 : 1), 96,576.2 um2 (`die_area_um2`); SRAMs MY and R0 in one row | release run, commit 690e2ce; floorplan check, commit 4a77df7 |
| edges and layers | tones west, LLRs east, the rest north; signals on M1 to M7 | as required | floorplan check, commit 4a77df7 |
| scan | full scan, eight chains, no chain across a domain | all eight chains flush: seven of 2,111 or 2,112 `clk` flops and one of 127 `ring_clk` flops | `make test-scan` of the release run, commit 690e2ce |
| reset | no output unknown after reset | no unknown output bit after both resets at rst_n's minimum length | `make test-xreset` of the release run, commit 690e2ce |
| mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 18 of 20 | sign-off function checks in `make ci`, commit fad756b |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off function checks in `make ci`, commit fad756b |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.64% on VDD, 1.59% on VSS, at 55.8 mW on the workload (estimates: SRAM power from its typical model) | release run, commit 690e2ce |
| slew | 320 ps data, 60 ps clock at TT | data 319.4 ps at worst (SS, `u_seq/u_r11_round`), none over; clock pins 50.6 ps at worst at TT, none of 14,908 over | release run, commit 690e2ce |
| clock skew at port registers | within the port skew limit of sign-off (44.65 ps) | 38.0 ps at SS, 24.1 ps at TT, 18.9 ps at FF, none of 257 registers over; tone and LLR port registers spread over 41.3 and 36.3 ps at SS | release run and its `make report-port-clocks`, commit 690e2ce |
| DRC and LVS | no class of error beyond a stock block's | no DRC marker outside the classes that stock blocks break; LVS matches, no shorts or opens | release run, commit 690e2ce |
| register file | one placement region abutting the lanes; single-cycle read paths without exceptions | one inclusive region, with lane 0 within 5 um of its west edge and lane 2 in a region against its east edge, no exception in the SDC; all 6,398 cells inside the region in the final layout | floorplan check, commit 4a77df7; `make check-final` of the release run |

Rows that name commit 690e2ce give release 1.0, whose RTL predates the repairs; they are measured again on the new layout. Figures that rest on the SRAM's timing or power come from its typical-only model and are estimates.

Open items
----------

- The LTF sign table holds a stand-in sequence, because the project holds no copy of the HE-LTF 4x sequence of IEEE 802.11ax, and the pilot table defaults of the register map are stand-ins. Before tape-out both must be replaced, and the block synthesized, laid out and signed off again, because a new table is a new run: random contents of the sign table take up to 10% more cells than the stand-in at the same depth of 11 cells (runs/ltf_table_content.rst).
- Two mutants of the sign-off draw survive: `read_bin >= ranges[r].first` stuck at 1 in `u_det.in_unit`, because a legal configuration never reads below the first bin of range 0, and bit 9 of the default gain arm in `u_det.u_scale`, because that arm is only taken for a user that is off and its gain reaches no output. doc/verification.rst gives the cases.
- The draws on the repaired RTL left more survivors. A constant bit of the weaker user's error rows in `u_track` and a flag word of `u_qr` clocked by every note are now caught by parts of `pilot_errors` and `lost_tones`. Two survive in the draw of commit fad756b: `grid_start` stuck at 0 in `u_tone_in.accept`, which only drops a QR read at the first tone after a reset, whose word reaches no output, and `!read` stuck at 1 in `u_qr.clear_write`, which only lets a group clear take the cycle of an HE-LTF 1 tone's fetch, which no later tone uses. doc/verification.rst gives the cases.
- The two short-symbol conditions of the interface (the next symbol's last unit tone after this symbol's last LLR word, and each bin's next tone at least L cycles later) are requirements on the stream. The block does not check them, and where a stream breaks the second, for example by a forward bin jump or by a next symbol that starts at a high bin in the slot after this one, the later symbol's records can overwrite words that the detector has not yet read, which then leave flagged valid (doc/design_review.rst, WV-1).
- The bench holds a shortened form of the cases of the six repaired defects (doc/verification.rst, Runs): the milder weaker-user channel and untracked data symbols 2 and 3 are not played.
- The specification and the RTL saturate the weighted pilot sums at each addition, the model only at the update; no case reaches a sum where the two differ.
- The `modulations` case plays short packets closer together than the 896 cycles that the interface now requires between packets; its expected words rest on the model, which does not depend on that spacing.
- The rtl check of sign-off lists 35 register bits that synthesis removes as constant, unread or equal to another bit under `[[retimed]]` in signoff/mudet.toml, so what they feed rests on its random runs. Release 1.0 passed that check without such an entry on registers of the same kind; why was not looked into.
- The hold stage's repair of router vias near a cell's own V1 (V1.S.2) has rerouted one net of the design so far. On the layout of commit fad756b its scan found one such via within 23 nm, on a clock net, and after the net was routed again around an obstruction it found none; DRC on that layout has not run yet.
- Estimates, because they rest on the SRAM's typical-only model: every timing figure on a path through an SRAM, the power of 55.8 mW, the IR drop and the SRAM arcs of the Liberty views.
- The thinnest margins of the signed-off layout: setup +6.2 ps at SS (`u_seq/read_address[25]` to an operand register of lane 2), hold +7.3 ps at SS, data slew 319.4 ps against 320 ps on the nets of `u_seq/u_r11_round`, port register skew 38.0 ps against 44.65 ps at SS, and the check of the FF Liberty view on `llr_*`, 4.1 ps against its 4.6 ps limit.
- The data slew margin of 0.6 ps is on nets that never switch. Inside `u_seq/u_r11_round`, a rounder with a constant shift, an inverter of a tie cell (`_1348_`, INVx2) drives 55 loads, and its own output slew is 271 ps of the 319.4 ps. Placement removes the buffers that gave each constant load its own tie cell, and the ECO's design repair leaves nets with a constant driver alone, so only the far-load step acts on them, and only down to the limit. Folding such gates into tie cells and splitting the tie fanout again in the ECO would leave 259 ps on a net that switches, by a reading of the final layout. That change was not tried.
- A clean `make signoff` of the release 1.1 flow takes about 312 minutes up to the GDS on 8 threads (runs/clock_tree_routed.rst), and then the views, the project's own scripts and the sign-off command, so it does not end within six hours yet. The ECO's routing in place saves about 25 minutes against routing every net again, because each detailed route in place still makes two passes of the router over the whole die, and the flow routes in place twice after its first route.
- A second machine of the same kind rebuilt release 1.0 up to the global route and then routed it differently (805,665 um of wire against 805,701 um), so its Liberty views differ from those of release 1.0 in 267 entries at SS and 231 at FF and its sign-off failed the rebuilt check. Its margins were setup +5.5 ps and hold +4.7 ps at FF, against +6.2 ps and +9.5 ps on the release machine. The cause is most likely in the tool and was not found exactly, because the logs of the two builds were not kept (runs/rebuild_second_machine.rst).
- Release 1.1 is not routed or signed off. On the placed design its clock tree keeps one pin over 60 ps of slew at SS, the top driver's input (68 ps), its leaf drivers are not sized to their load, and its clock power has not been read on the workload's activity.
- The Liberty views are nominal, without OCV, and carry only the late clock-to-output (doc/integration.rst, Limits of the views).

Tools
-----

The project needs the tools installed on its build machine: Yosys (with read_slang built in), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, Python 3, and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mudet.toml` is signed off. The project writes no checks of its own that the command makes; its own scripts cover the scan flush, the four-state reset check, the floorplan and scan check in CI, the targets that the command does not measure, and the hand-off views against the layout's own timing, which the command does not judge.

Use
---

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of lock, design, bench, coverage and mutants, the four-state reset check, the workload at LANES = 4 and the workload and the three defect runs at LANES = 6, beside synthesis and placement with the floorplan check, the early sign-off on the placed database and the scan flush; then the goals (throughput, latency and die area) on the bench and the placed database |
| `make test-bench` | the twelve bench runs on RTL, with a closing line of passes and failures |
| `make test-unit` | unit tests of the front end, the reciprocal square root, the wrappers, the ring and the back end |
| `make place`, `make report-place` | synthesis, floorplan and placement; the placed timing by unit |
| `make eco` | the ECO on the routed database: extraction, port register clocks aligned to the mean clock arrival, slew, setup and hold repair, a buffer for the far loads of each net over the slew limit, and routing in place of the nets whose pins changed |
| `make hold` | on the extracted ECO database, the cells of paths short of setup swapped to their SLVT twins, which keeps every wire, later clocks for the registers that capture the paths still short and for port registers still early, buffers for far loads over the slew limit and in front of the data pins short of hold, routed in place, and SLVT swaps again on the extracted result |
| `make flow` | the whole flow to GDS, the ECO and hold stages included, and the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, stand-alone SDC for each mode and corner, and the pin table, each Liberty and SDC view checked against the layout's own timing |
| `make report-clock-power` | the clock network cells (buffers and inverters, delay buffers, dummy loads, clock gates, BUFx2 clock steps) and their power from the instance table of the last sign-off run, with the count of hold buffers |
| `make compare-eco-routes` | the routes of the nets that the ECO left alone, compared before and after its routing |
| `make signoff` | the flow, the project's own scripts and the sign-off command, which writes its figures to runs/signoff.csv (`SIGNOFF_CORES` sets its cores) |

Every result goes under `build/`, which is not committed and may be a link to a folder on a larger disk, and a stage of the flow reruns only when the content of its inputs changes. The key of a stage also holds the thread count (`NUM_CORES`), so a stage built at another count is built again. Sign-off and CI use 8 for the flow, and no layout in runs/ was built at another count. `make ci` (through `.ci/run`) runs its function checks on 6 threads beside synthesis and placement on 8, and then the four checks of the placed database side by side (floorplan check, early sign-off, scan flush, goals). From a clean clone of commit 48d6ba5, with an empty home folder and nothing else running on the machine, it took 15.3 minutes (916 s) and passed. Synthesis and placement took 12.5 minutes of that and the checks of the placed database 2.7. Before the floorplan check joined the others and the scan flush model was compiled without optimization, those checks took 9.4 minutes. From clean clones with an empty home folder and the 8-thread layout run beside it, it took 33.8 minutes at commit 12e6d66, 21.4 minutes at commit fad756b and 19.1 minutes at commit a1fd063, and passed each time.
