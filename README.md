mudet
=====

mudet is the uplink MU-MIMO detector of a Wi-Fi 6 access-point baseband. It takes the FFT output of four receive chains on its west edge, estimates a 4x2 channel per tone from the two HE-LTF symbols of a trigger-based PPDU, factorizes it by sorted QR on three complex MAC lanes with a 32-entry register file, and detects the data tones of two users that share one resource unit of up to 2x996 tones, one tone every 7 cycles of a 1.12 GHz clock. Soft bits leave on the east edge as 6-bit max-log LLRs, up to 1024-QAM. A 100 MHz configuration ring sets the unit, modulations, pilot table and loop gains. The block is hardened flat on ASAP7 with OpenROAD-flow-scripts and its own Tcl hooks, around nine 2048x39 SRAMs in one row.

![routed layout](runs/final_layout.png)

The picture is the routed layout of commit 6cb3452 (SRAM row on the south edge, register file region over the middle channel).

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [runs](runs/README.rst).

Status
------

The design is not signed off. The RTL was frozen at commit c9edc36 and changed twice since: at commit 4a0f401, where four arrays became packed so that synthesis keeps their flip-flop names, and at commit 77c5ad4, where registered bits that are constant through a port of another module are masked or narrowed, because hierarchical synthesis kept them as flip-flops without reset and the random runs of the rtl comparison found 104 differences from them. Commit 4a77df7 gives the east lanes a placement region beside the register file, since the free placer put every lane of the new netlist west of it. The outline is fixed. The flow runs to GDS. After detailed routing an ECO on the routed database (`make eco`) repairs slew, setup and hold on extracted parasitics, speeds up the clock branch of late port registers and routes again, and a hold stage (`make hold`) puts buffers in front of the data pins that the extracted ECO database reads short of hold and routes them in place.

The last whole `signoff run` was made on the layout of commit 6cb3452, the hold stage on the ECO database of 96a99ba, so its RTL is the one before 77c5ad4. It passed lock, size, design, structure, bench, equiv, coverage, mutants, gatesim, DRC, LVS, parasitics, corners, crossings, constrained, exceptions, sdc, grid, macros, power, IR drop (1.90%), placement, routing, electrical and clocks (port skew 40.4 ps against 44.65 ps at SS). Setup and hold are met in both modes at every corner (setup +10.2 ps at SS, hold +12.0 ps at SS, +11.0 ps at TT and +9.1 ps at FF). The slack check failed only because its pending row no longer had a miss under it, and the row is removed. The rtl comparison stays open with its 104 differences, which the RTL of 77c5ad4 removes. The layout of that RTL was routed without violations (setup -71.2 ps and hold -32.8 ps on extracted parasitics), and its ECO stopped in setup repair on a global-route error (GRT-0703) after the repair had removed a buffer. With buffer removal skipped, which the ECO now does, a rerun of the repair passed (setup -27.6 ps, hold +7.0 ps before routing), and the layout of this RTL has no sign-off yet (runs/constant_flops.rst). Its clock tree pads the clock gates and the register tree with chains of delay buffers, which runs/clock_tree_latency.rst describes. runs/hold_stage.rst gives the run, and signoff/pending lists each miss with its figure. `make signoff` from a clean checkout of 4a77df7 ran through synthesis, placement, the clock tree and both routes and then stopped in the ECO on that error, so it does not yet reach its end.

Targets against measured results
--------------------------------

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one tone every 7 cycles | 7.0 cycles per bin (`bench_tone_cycles`) | sign-off function checks, commit 77c5ad4 |
| latency | first LLR of a symbol at most 48 cycles after its last tone | D = 41 cycles; 48 where the unit's first bin is a pilot (`bench_max_first_llr_cycles`) | sign-off function checks, commit 77c5ad4 |
| results | bit-exact against the model | every LLR word of the nine runs matches | sign-off bench, commit 77c5ad4 |
| main clock | 0.893 ns at SS with 5% OCV and 27 ps uncertainty | setup WNS +10.2 ps in both modes (routed, extracted) | `signoff run`, layout of 6cb3452 |
| hold | met at SS and FF | +12.0 ps at SS, +11.0 ps at TT, +9.1 ps at FF, in both modes | `signoff run`, layout of 6cb3452 |
| size | about 50,000 placed cells | 140,492 placed cells (147,542 after synthesis) at LANES = 3, about three times the estimate; 176,378 in the final layout of the RTL before 77c5ad4, with the clock tree and repair buffers | `make place`, commit 4a77df7; `make check-final`, layout of 6cb3452 |
| SLVT share | at most 35% of cells | 20.2% placed, 16.6% in the final layout | `make place` floorplan check, commit 4a77df7; `make check-final`, layout of 6cb3452 |
| starting utilization | 52% | 51.8% synthesized, 53.0% placed, 56.3% in the final layout | floorplan checks, commit 4a77df7 and layout of 6cb3452 |
| outline | about 1.3:1, wide east-west, macros unrotated | die 353.5 x 273.2 (1.29 : 1) um; SRAMs MY and R0 in one row | floorplan check, commit 4a77df7 |
| edges and layers | tones west, LLRs east, the rest north; signals on M1 to M7 | as required | floorplan check, commit 4a77df7 |
| scan | full scan, eight chains, no chain across a domain | all eight chains flush: seven of 2,121 or 2,122 `clk` flops and one of 127 `ring_clk` flops | `make test-scan`, layout of 6cb3452 |
| reset | no output unknown after reset | no unknown output bit after both resets at rst_n's minimum length | `make test-xreset`, commit 6cb3452 |
| mutants | 85% of 30 and 70% of 20 caught | 28 of 30 and 20 of 20 | sign-off function checks, commit 77c5ad4 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off function checks, commit 77c5ad4 |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.90% on VDD, 1.88% on VSS, at 55.2 mW on the workload (estimates: SRAM power from its typical model) | `signoff run`, layout of 6cb3452 |
| slew | 320 ps data, 60 ps clock at TT | no data pin over, worst 301 ps at SS; clock pins at most 51.4 ps at TT | `signoff run`, layout of 6cb3452 |
| clock skew at port registers | within the port skew limit of sign-off (44.65 ps) | 40.4 ps at SS, 31.3 ps at TT, 30.7 ps at FF; tone port registers spread over 65.7 ps at SS | `signoff run` and `make report-port-clocks`, layout of 6cb3452 |
| DRC and LVS | no class of error beyond a stock block's | no DRC marker outside the classes that stock blocks break; LVS matches | `signoff run`, layout of 6cb3452 |
| register file | one placement region abutting the lanes; single-cycle read paths without exceptions | one inclusive region, with lane 0 within 5 um of its west edge and lane 2 in a region against its east edge, no exception in the SDC; all 6,399 cells inside the region in the final layout of 6cb3452, built before the lane region | floorplan check, commit 4a77df7; `make check-final`, layout of 6cb3452 |

Figures that rest on the SRAM's timing or power come from its typical-only model and are estimates.

Tools
-----

The project needs the tools installed on its build machine: Yosys (with read_slang built in), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, Python 3, and the machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/mudet.toml` is signed off. The project writes no checks of its own that the command makes; its own scripts cover the scan flush, the four-state reset check, the floorplan and scan check in CI, and the targets that the command does not measure.

Use
---

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of lock, design, bench, coverage, mutants and the throughput and latency goals, the four-state reset check, the workload at LANES = 4 and 6, synthesis and placement with the floorplan check, the early sign-off on the placed database and the scan flush |
| `make test-bench` | the nine bench runs on RTL, with a closing line of passes and failures |
| `make test-unit` | unit tests of the front end, the reciprocal square root, the wrappers, the ring and the back end |
| `make place`, `make report-place` | synthesis, floorplan and placement; the placed timing by unit |
| `make eco` | the ECO on the routed database: extraction, slew, setup and hold repair, faster clock buffers for late port registers, and routing again |
| `make hold` | buffers in front of the data pins that the extracted ECO database reads short of hold, routed in place |
| `make flow` | the whole flow to GDS, the ECO and hold stages included, and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | the flow, the project's own scripts and the sign-off command, which writes its figures to runs/signoff.csv (`SIGNOFF_CORES` sets its cores) |

Every result goes under `build/`, which is not committed, and a stage of the flow reruns only when the content of its inputs changes. `make ci` took 30 minutes on 4 threads from a clean clone of commit 4a77df7, with an empty home folder, and passed.
