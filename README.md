mudet
=====

mudet is the uplink MU-MIMO detector of a Wi-Fi 6 access-point baseband. It takes the FFT output of four receive chains on its west edge, estimates a 4x2 channel per tone from the two HE-LTF symbols of a trigger-based PPDU, factorizes it by sorted QR on three complex MAC lanes with a 32-entry register file, and detects the data tones of two users that share one resource unit of up to 2x996 tones, one tone every 7 cycles of a 1.12 GHz clock. Soft bits leave on the east edge as 6-bit max-log LLRs, up to 1024-QAM. A 100 MHz configuration ring sets the unit, modulations, pilot table and loop gains. The block is hardened flat on ASAP7 with OpenROAD-flow-scripts and its own Tcl hooks, around nine 2048x39 SRAMs in one row.

![placed layout](runs/place_layout.png)

The picture is the placed design of commit c9edc36 (cell outlines, SRAM row on the south edge, register file region over the middle channel).

Documents: [specification](doc/spec.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [runs](runs/README.rst).

Status
------

The design is not signed off. The RTL is frozen at commit c9edc36 and the outline is fixed. The flow runs to GDS: the routed database of commit 359eab3 has no routing violation, and the first whole `signoff run` on it (with the two clock input buffers renamed, which the flow of commit 10fced2 does itself) passed lock, size, design, bench, coverage, mutants, goals, equiv, structure, crossings, gatesim, placement, macros, grid, routing, DRC, LVS, power, parasitics, corners, sdc, constrained, exceptions and clocks (clock-pin slew at most 40.9 ps at TT, port skew within 37.7 ps). It missed slack (func setup -5.5 ps, hold on scan inputs, and the shift-mode timing of rst_n), electrical (35 pins over the slew limit), IR drop (4.18% against 3%) and the rtl comparison of the lanes' carry-save registers. signoff/pending lists each miss with its figure; the run records in runs/ give the causes found so far.

Targets against measured results
--------------------------------

| target | requirement | measured | run |
|---|---|---|---|
| throughput | one tone every 7 cycles | 7.0 cycles per bin (`bench_tone_cycles`) | sign-off function checks, commit c64fce5 |
| latency | first LLR of a symbol at most 48 cycles after its last tone | D = 41 cycles; 48 where the unit's first bin is a pilot (`bench_max_first_llr_cycles`) | sign-off function checks, commit c64fce5 |
| results | bit-exact against the model | every LLR word of the nine runs matches | sign-off bench, commit c64fce5 |
| main clock | 0.893 ns at SS with 5% OCV and 27 ps uncertainty | setup WNS -16.7 ps, TNS -0.017 ns after placement, ideal clocks | `make report-place`, commit c9edc36 |
| hold | met at SS and FF | +11.3 ps at SS after placement, ideal clocks; FF not yet timed | `make report-place`, commit c9edc36 |
| size | about 50,000 placed cells | 142,625 placed cells (149,766 after synthesis) at LANES = 3, about three times the estimate | `make place`, commit c9edc36 |
| SLVT share | at most 35% of cells | 19.2% | `make report-place`, commit c9edc36 |
| starting utilization | 52% | 52.0% synthesized, 53.2% placed | `make place` floorplan check, commit c9edc36 |
| outline | about 1.3:1, wide east-west, macros unrotated | die 353.5 x 273.2 (1.29 : 1) um; SRAMs MY and R0 in one row | floorplan check, commit c9edc36 |
| edges and layers | tones west, LLRs east, the rest north; signals on M1 to M7 | as required | floorplan check, commit c9edc36 |
| scan | full scan, eight chains, no chain across a domain | all eight chains flush: seven of 2,121 or 2,122 `clk` flops and one of 127 `ring_clk` flops | `make test-scan-placed`, commit c9edc36 |
| reset | no output unknown after reset | no unknown output bit after both resets at rst_n's minimum length | `make test-xreset`, commit c64fce5 |
| mutants | 85% of 30 and 70% of 20 caught | 27 of 30 and 19 of 20 | sign-off function checks, commit c64fce5 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | sign-off function checks, commit c64fce5 |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | not measured: no routed database | |
| register file | one placement region abutting the lanes; single-cycle read paths without exceptions | one inclusive region, two lanes on each side; no exception in the SDC | floorplan check, commit c9edc36 |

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
| `make flow` | the whole flow to GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | the flow, the sign-off command and the project's own scripts |

Every result goes under `build/`, which is not committed, and a stage of the flow reruns only when the content of its inputs changes. `make ci` took 34 minutes on 8 threads from a clean clone of commit f72781e, with an empty home folder, and passed.
