mudet
=====

mudet is the uplink MU-MIMO detector of a Wi-Fi 6 access-point baseband. It takes the FFT output of four receive chains on its west edge, estimates a 4x2 channel per tone from the two HE-LTF symbols of a trigger-based PPDU, factorizes it by sorted QR on three complex MAC lanes with a 32-entry register file, and detects the data tones of two users that share one resource unit of up to 2x996 tones, one tone every 7 cycles of a 1.12 GHz clock. Soft bits leave on the east edge as 6-bit max-log LLRs, up to 1024-QAM. A 100 MHz configuration ring sets the unit, modulations, pilot table and loop gains. The block is hardened flat on ASAP7 with OpenROAD-flow-scripts and its own Tcl hooks, around nine 2048x39 SRAMs in one row.

![routed layout](runs/group_flags_final.png)

The picture is the routed layout of the present RTL, of the run that the table below gives, written by `make final-picture`. Cells are coloured by unit, the nine SRAMs stand in one row on the south edge, the register file and east lane regions are outlined over the middle channels, and the ticks on the edges are the pins (tones west, LLRs east, ring, clocks and scan north).

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [runs](runs/README.rst).

Status
------

The present RTL (commit fad756b) was laid out from an empty build folder with the flow of commit 0955888: `make final NUM_CORES=8`, then the hand-off views, the project's own scripts and `signoff run signoff/mudet.toml --record`, the steps of `make signoff`, with the sign-off command started beside the views (runs/group_flags_signoff.rst). That layout is signed off: the recorded run gave `SIGNOFF PASS mudet: 29 passed; not applicable: frozen, antenna, levels, faults, record`. The project's own scripts passed: the four-state reset check, the scan flush of all eight chains on the final netlist, `make check-final`, the clock arrival at the port registers at SS, TT and FF, both Liberty views and the four SDC views against the layout's own timing. The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and corner, and the pin table) are written to `build/views/` by `make views`, and the LEF and the pin table equal those committed in `views/`. The table below gives this layout. The bench run `pilot_errors` has had a fourth part since commit 870e0b1, whose data bin lies one LSB below a rounding step of the detector's phase index (doc/verification.rst, Runs). One `make signoff NUM_CORES=8` from an empty build folder at commit 58f01e4 rebuilt this layout with the same figures and passed (`SIGNOFF PASS mudet: 29 passed`, recorded in `build/signoff/mudet`), with gatesim of all twelve runs, that part included, on the synthesized and the final netlist (runs/group_flags_signoff.rst).

The RTL is no longer that of release 1.0. Six defects seen at the ports were mended (commits 514afd1 to 3fe22d4): a symbol or packet now starts at any first tone on the grid, so a lost bin 0 costs bins 0 and 1 only; the detector follows each data symbol's own records through a chain of next bits and markers in the tone buffer, and a QR word carries a bit for a channel measured in this packet, so no word of an earlier symbol or packet is flagged valid; each pilot takes the value of its own data symbol; the weighted sums restart at every data symbol; the weaker user's pilot error removes the stronger row as received; and the LLR port is zero from the first cycle of a reset. A tone that follows its bin order one slot late is out of order. A flag for each group of four bins in the QR store marks the groups whose words were all written since the packet start, so every accepted HE-LTF 1 tone of the packet counts in whatever bin order HE-LTF 1 arrives, and a wrong bin or a run of wrong bins in HE-LTF 1 costs only the tones that the tone stream gives (commit 5a9d478). Each defect has a part of the bench runs `lost_tones`, `pilot_errors` and `reset_port` that fails on the RTL of commit 577966b and passes now, the wrong-bin part of `lost_tones` fails on the RTL of commit ebce2fb, and its part with runs of training tones ahead of their slots fails on the RTL of commit 7184dcd (doc/verification.rst, Runs).

Release 1.0 is built by commit 690e2ce, and its build passed sign-off (`SIGNOFF PASS mudet: 30 passed` in its release run, runs/release_1_0.rst). Its RTL has the defects above. Since its rebuild on a second machine routed differently (runs/rebuild_second_machine.rst), only the LEF and the pin table are committed as views and held by the rebuilt check, and the Liberty views are taken from the build of each sign-off run.

Since release 1.0 the flow builds its own `clk` tree of equal depth, with every clock gate cloned down to the leaves (doc/spec/floorplan.rst, Clocks), in place of the tree builder's tree with chains of delay buffers. Inverters and buffers of tie cells become tie cells and constant nets are split after placement. After detailed routing an ECO on the routed database (`make eco`) moves the first buffer of each tone and ring input beside its pin, aligns the port registers' clocks to the mean clock arrival, repairs slew, setup and hold on extracted parasitics, and routes the nets whose pins changed while every other net keeps its wire. A hold stage (`make hold`) then swaps the cells of paths short of setup to their SLVT twins, delays the clocks of registers that capture paths still short and of port registers still early, puts buffers in front of far loads over the slew limit and of data pins short of hold, routes them in place, and swaps once more on the extracted result. The RTL was frozen at commit c9edc36 and changed at commits 4a0f401 and 77c5ad4 (packed arrays and masked constant bits, for the rtl comparison of sign-off) and by the repairs above. No ECO or metal-change script has been dropped: the only flow scripts removed since release 1.0, the clock tree hooks `flow/gated_clocks.tcl` and `flow/sram_clocks.tcl` that the flow's own tree replaced, run at commit 690e2ce.

Targets against measured results
--------------------------------

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one tone every 7 cycles | 7.0 cycles per bin (`bench_max_tone_cycles`) | sign-off function checks on RTL (`make signoff-function`), commit 870e0b1 |
| latency | first LLR of a symbol at most 48 cycles after its last tone, on RTL and netlist | D = 41 cycles; 48 where the unit's first bin is a pilot (`bench_max_first_llr_cycles`) on RTL, and the same in all 96 gate-level runs of sign-off's gatesim (twelve runs, each at three seeds and all ones) on the synthesized and on the final netlist | sign-off function checks on RTL (`make signoff-function`), commit 870e0b1; gatesim of the recorded `make signoff` of commit 58f01e4 (`build/signoff/mudet`, runs/group_flags_signoff.rst) |
| results | bit-exact against the model | every LLR word of the twelve runs matches at LANES = 3, of the workload at LANES = 4, and of the workload and the three defect runs at LANES = 6 | sign-off function checks (`make signoff-function`) and `make test-lanes`, commit 870e0b1 |
| main clock | 0.893 ns at SS with 5% OCV and 27 ps uncertainty | setup WNS +25.0 ps at SS in function mode (routed, extracted); +740.7 ps in shift mode | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| hold | met at SS and FF | +32.4 ps at SS, +19.8 ps at TT, +8.8 ps at FF, in both modes | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| size | about 50,000 placed cells (the requirements' estimate); planned size corrected to 150,000 synthesized cells in the locked limits | 155,108 cells after synthesis at LANES = 3 (155,099 by sign-off's `synth_cells`), 3.4% over the planned 150,000, which is a miss against the plan (sign-off's size check allows up to 1.5 times the plan); 148,917 placed before the clock tree; 172,224 in the final layout with the clock tree and repair buffers (`placed_cells`) | synthesis, floorplan check, `make check-final` and the recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| SLVT share | at most 35% of cells | 20.7% placed, 18.0% in the final layout (31,015 of 172,224) | floorplan check and `make check-final` of the same run |
| starting utilization | 52% | 52.9% synthesized, 54.1% placed, 56.6% in the final layout | floorplan check and `make check-final` of the same run |
| outline | about 1.3:1, wide east-west, macros unrotated; die area at most 96,577 um2, fixed at RTL freeze | die 353.5 x 273.2 um (1.29 : 1), 96,576.2 um2 (`die_area_um2`); SRAMs MY and R0 in one row | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| edges and layers | tones west, LLRs east, the rest north; signals on M1 to M7 | as required | `make check-final` of the same run |
| scan | full scan, eight chains, no chain across a domain | all eight chains flush on the final netlist: seven of 2,189 or 2,190 `clk` flops and one of 127 `ring_clk` flops | `make test-scan` of the same run |
| reset | no output unknown after reset | no unknown output bit after both resets at rst_n's minimum length | `make test-xreset` of the same run |
| mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 18 of 20 | sign-off function checks (`make signoff-function`), commit 870e0b1 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off function checks (`make signoff-function`), commit 870e0b1 |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.69% on VDD, 1.61% on VSS, at 55.7 mW on the workload (estimates: SRAM power from its typical model) | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| slew | 320 ps data, 60 ps clock at TT | data 252 ps at worst (SS, `u_seq/place14980/A`), none over; clock pins 50.2 ps at worst at TT, none of 15,455 over | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| clock skew at port registers | within the port skew limit of sign-off (44.65 ps) | `clk` 21.4 ps at SS, 18.1 ps at TT, 16.1 ps at FF, none of 257 registers over; `ring_clk` 29.0 ps at SS against 500 ps | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| DRC and LVS | no class of error beyond a stock block's | no DRC marker outside the classes that stock blocks break, on the 202 of 1,008 windows that sign-off draws; LVS traces every net, no shorts or opens | recorded sign-off of the layout of commit 0955888 (`build/signoff/mudet2`, runs/group_flags_signoff.rst) |
| register file | one placement region abutting the lanes; single-cycle read paths without exceptions | one inclusive region, with lane 0 within 5 um of its west edge and lane 2 in a region against its east edge, no exception in the SDC; all 6,465 cells inside the region in the final layout | `make check-final` of the same run |

Figures that rest on the SRAM's timing or power come from its typical-only model and are estimates.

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
- The hold stage's repair of router vias near a cell's own V1 (V1.S.2) has rerouted one net of the design: on the present layout its scan found one such via within 23 nm, on `clock_l2_10_clk`, and after that net was routed again around an obstruction it found none. Sign-off's DRC runs its deck on 202 of the die's 1,008 windows, drawn afresh by `--seed`.
- Estimates, because they rest on the SRAM's typical-only model: every timing figure on a path through an SRAM, the power of 55.7 mW, the IR drop and the SRAM arcs of the Liberty views.
- The thinnest margins of the signed-off layout: setup +25.0 ps at SS (`u_det/u_cancel_re/sum[5]` to `u_det/cancel_grid_re[17]`), hold +8.8 ps at FF, port register skew 21.4 ps against 44.65 ps at SS, and the FF Liberty view check on `llr_*` (1.49 ps against its 2.87 ps limit) and on `ring_out_*` (1.11 against 2.00 ps).
- A clean `make signoff` takes about 234 minutes up to the GDS on 8 threads, about 20 for the views and 65 for the sign-off command (runs/group_flags_signoff.rst), so a whole run takes about five and a half hours. The ECO's routing in place still makes two passes of the router over the whole die, and the flow routes in place twice after its first route.
- A second machine of the same kind rebuilt release 1.0 up to the global route and then routed it differently (805,665 um of wire against 805,701 um), so its Liberty views differ from those of release 1.0 in 267 entries at SS and 231 at FF and its sign-off failed the rebuilt check. Its margins were setup +5.5 ps and hold +4.7 ps at FF, against +6.2 ps and +9.5 ps on the release machine. The cause is most likely in the tool and was not found exactly, because the logs of the two builds were not kept (runs/rebuild_second_machine.rst).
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
