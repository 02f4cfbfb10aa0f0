# physical flow

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/mudet/base
ECO_RESULTS := $(FLOW_WORK)/results/asap7/mudet/eco
FINAL := $(FLOW_WORK)/results/asap7/mudet/hold
STAMPS := $(FLOW_WORK)/stamps
VIEWS := $(CURDIR)/build/views

# the platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has
# no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_ARGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(DONT_USE)'
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) NUM_CORES=$(NUM_CORES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# a stage reruns when the hash of its inputs, and of the stage before it, changes. File
# dates and the checkout's own path are left out, so that a copied build folder is reused.
# The thread count is part of the key, because the threaded steps of placement and routing
# are only known to repeat at the same count.
define run_stage
@mkdir -p $(STAMPS)
@key=$$( { cat $(STAMPS)/$(2).key 2>/dev/null; cat /dev/null $(3) | sha256sum; echo "$(subst $(CURDIR),.,$(ORFS_ARGS)) NUM_CORES=$(NUM_CORES)"; } | sha256sum | cut -c1-32 ); \
if [ -f $(STAMPS)/$(1).key ] && [ "$$key" = "$$(cat $(STAMPS)/$(1).key)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(STAMPS)/$(1).key; \
  $(if $(4),$(ORFS) $(4) $(if $(5),&& $(5)),$(5)) && echo "$$key" > $(STAMPS)/$(1).key; \
fi
endef

.PHONY: flow synth floorplan place check-floorplan place-picture congestion-map final-picture cts grt route eco compare-eco-routes hold final views sdc-views check-sdc-views

flow: final views

synth:
	$(call run_stage,synth,,design.json $(RTL) constraints/func.sdc flow/config.mk flow/synth_canonicalize.tcl,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,synth,flow/floorplan.tcl flow/scan_swap.tcl flow/register_file_region.tcl flow/tapcell.tcl flow/pdn.tcl,do-floorplan)

# CI clears PLACE_CHECK and runs the floorplan check beside the other checks of the placed
# database.
PLACE_CHECK ?= check-floorplan

place: floorplan
	$(call run_stage,place,floorplan,flow/scan_stitch.tcl flow/netlist_trace.tcl flow/legalize.tcl,do-place,$(if $(PLACE_CHECK),$(MAKE) --no-print-directory $(PLACE_CHECK)))

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl CHECK_ODB=$(RESULTS)/3_place.odb RUN_LOG_NAME_STEM=3_6_check_floorplan

# layout pictures
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)

# placed layout
place-picture: place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(FLOW_WORK)/3_place.def openroad -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	PICTURE_DEF=$(FLOW_WORK)/3_place.def PICTURE_PNG=$(FLOW_WORK)/place_layout.png \
	PICTURE_LEFS="$(PICTURE_LEFS)" python3 flow/picture.py

# global-route congestion over the macro row
congestion-map: grt
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_PNG=$(FLOW_WORK)/congestion_map.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash flow/congestion_map.tcl

# routed layout
final-picture: final
	PICTURE_DEF=$(FINAL)/6_final.def PICTURE_PNG=$(FLOW_WORK)/final_layout.png \
	PICTURE_LEFS="$(PICTURE_LEFS)" python3 flow/picture.py

# the stages from the clock tree on read flow/layout.mk, which adds their settings to
# flow/config.mk, so that a change there does not rerun synthesis.
LAYOUT := DESIGN_CONFIG=$(CURDIR)/flow/layout.mk

cts: place
	$(call run_stage,cts,place,flow/layout.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/tie_cells.tcl flow/legalize.tcl,$(LAYOUT) do-cts)

# detailed routing starts only from a global route without overflow, which global_route
# itself enforces.
grt: cts
	$(call run_stage,grt,cts,flow/pre_global_route.tcl flow/post_global_route.tcl,$(LAYOUT) do-5_1_grt)

route: grt
	$(call run_stage,route,grt,,$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# timing and slew repair on the extracted routed database, then detailed routing again in
# a session of its own, which needs the memory of a first route, as the flow variant eco.
ECO := $(LAYOUT) FLOW_VARIANT=eco run ECO_ODB=$(RESULTS)/5_route.odb ECO_SDC=$(RESULTS)/5_route.sdc

eco: route
	$(call run_stage,eco,route,flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/legalize.tcl flow/port_registers.tcl flow/route_in_place.tcl,$(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,\
	  $(ORFS) $(ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route)

# routes of the nets that the ECO left alone, before and after its routing in place
compare-eco-routes: eco
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(FLOW_WORK)/eco_before.def openroad -exit -no_splash -threads 1 $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(ECO_RESULTS)/5_route.odb DEF_FILE=$(FLOW_WORK)/eco_after.def openroad -exit -no_splash -threads 1 $(FLOW_HOME)/scripts/write_def.tcl
	python3 flow/compare_routes.py $(FLOW_WORK)/eco_before.def $(FLOW_WORK)/eco_after.def \
	  --split $(FLOW_WORK)/reports/asap7/mudet/eco/eco_split_nets.txt

# hold buffers in front of the data pins that the extracted ECO database reads short of
# hold, routed in place, then SLVT swaps on the extracted result in a session of its own.
# The final stages run on its result, as the flow variant hold.
HOLD := $(LAYOUT) FLOW_VARIANT=hold run HOLD_ODB=$(ECO_RESULTS)/5_route.odb HOLD_SDC=$(ECO_RESULTS)/5_route.sdc \
  HOLD_SPEF=$(ECO_RESULTS)/eco_after.spef

hold: eco
	$(call run_stage,hold,eco,flow/eco_hold.tcl flow/eco_swap.tcl flow/eco_timing.tcl flow/hold_timing.tcl flow/port_registers.tcl flow/route_in_place.tcl,$(HOLD) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_hold,\
	  $(ORFS) $(HOLD) RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_7_swap)

final: hold
	$(call run_stage,final,hold,flow/layer_rc.tcl,$(LAYOUT) FLOW_VARIANT=hold do-finish do-gds)

# hand-off views
# each Liberty view is written in a session with one corner loaded, because with both
# corners loaded the fast view takes the slow clock-to-output times, and is then timed as
# one instance against the flat layout at its corner. The LEF is written with the SS view.
VIEW := $(LAYOUT) FLOW_VARIANT=hold CORNERS= run VIEW_ODB=$(FINAL)/6_final.odb VIEW_SPEF=$(FINAL)/6_final.spef
VIEW_SS := $(VIEW) CORNER=WC VIEW_LIB=$(VIEWS)/mudet_ss.lib VIEW_LEF=$(VIEWS)/mudet.lef
VIEW_FF := $(VIEW) CORNER=BC VIEW_LIB=$(VIEWS)/mudet_ff.lib

views: final
	@mkdir -p $(VIEWS)
	$(call run_stage,views_ss,final,flow/liberty_view.tcl flow/check_liberty_view.tcl flow/port_registers.tcl,$(VIEW_SS) RUN_SCRIPT=$(CURDIR)/flow/liberty_view.tcl RUN_LOG_NAME_STEM=6_view_ss,\
	  $(ORFS) $(VIEW_SS) RUN_SCRIPT=$(CURDIR)/flow/check_liberty_view.tcl RUN_LOG_NAME_STEM=6_check_view_ss)
	$(call run_stage,views_ff,views_ss,,$(VIEW_FF) RUN_SCRIPT=$(CURDIR)/flow/liberty_view.tcl RUN_LOG_NAME_STEM=6_view_ff,\
	  $(ORFS) $(VIEW_FF) VIEW_LEF=$(VIEWS)/mudet.lef RUN_SCRIPT=$(CURDIR)/flow/check_liberty_view.tcl RUN_LOG_NAME_STEM=6_check_view_ff)
	PIN_ODB=$(FINAL)/6_final.odb PIN_TABLE=$(VIEWS)/mudet_pins.csv openroad -exit -no_init -no_splash -threads 1 flow/pin_table.tcl
	cp $(FINAL)/6_final.gds $(VIEWS)/mudet.gds
	cp $(FINAL)/6_final.v $(VIEWS)/mudet.v
	cp $(FINAL)/6_final.spef $(VIEWS)/mudet.spef
	$(call run_stage,views_sdc,views_ff,flow/sdc_view.tcl flow/check_sdc_view.tcl flow/mended_liberty.tcl constraints/func.sdc constraints/shift.sdc,,$(MAKE) --no-print-directory sdc-views)

# stand-alone SDC views, one for each mode and corner, with each port budget counted from
# the register clock pin nearest the mean clock arrival at that corner. Each is timed
# against the original constraints, and after a sign-off run against its figures.
VIEW_CORNERS := SS:WC FF:BC

sdc-views:
	for mode in func shift; do for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; lower=$$(echo $$corner | tr A-Z a-z); \
	  $(ORFS) $(VIEW) CORNER=$${pair##*:} VIEW_MODE=$$mode VIEW_SDC=$(VIEWS)/mudet_$${mode}_$$lower.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/sdc_view.tcl RUN_LOG_NAME_STEM=6_sdc_view_$${mode}_$$lower || exit 1; \
	done; done
	$(MAKE) --no-print-directory check-sdc-views

check-sdc-views:
	for mode in func shift; do for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  VIEW_NETLIST=$(VIEWS)/mudet.v VIEW_SPEF=$(VIEWS)/mudet.spef VIEW_SDC=$(VIEWS)/mudet_$${mode}_$$lower.sdc \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  sta -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_sdc_view.tcl || exit 1; \
	done; done

# tests and sign-off

SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF := signoff run signoff/mudet.toml -j $(SIGNOFF_CORES)
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-layout signoff-goals test test-bench test-unit test-lanes test-xreset test-scan-placed test-scan check-final report-port-clocks report-clock-power signoff-function signoff-early signoff

test: test-bench test-unit test-lanes test-xreset

test-bench:
	tests/run_bench.sh

test-unit:
	python3 tests/unit/front_run.py --lanes 3 4 5 6
	python3 tests/unit/rsqrt_run.py
	tests/unit/run_wrappers.sh
	python3 tests/unit/ring_run.py --seeds 1 2 3
	sh tests/unit/run_back.sh 1

test-lanes:
	tests/run_lanes.sh

test-xreset:
	tests/xreset/run.sh

test-scan-placed: place
	tests/scan/run.sh $(RESULTS)/3_place.odb

test-scan: final
	tests/scan/run.sh $(FINAL)/6_final.odb

# floorplan, utilization, SLVT share, register file region and chains on the final layout
check-final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl CHECK_ODB=$(FINAL)/6_final.odb RUN_LOG_NAME_STEM=6_check_final

# clock arrival at the port registers, one corner a session
report-port-clocks: final
	for corner in WC TC BC; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_clocks.tcl REPORT_ODB=$(FINAL)/6_final.odb REPORT_SPEF=$(FINAL)/6_final.spef \
	    CORNER=$$corner RUN_LOG_NAME_STEM=6_port_clocks_$$corner || exit 1; \
	done

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# the goals need the bench figures and the die area in one run, so the bench runs again
# there, on the placed database
signoff-goals: place
	$(SIGNOFF) --only bench,placement,goals -D odb=build/flow/results/asap7/mudet/base/3_place.odb --out $(SIGNOFF_OUT)/goals

# the function checks run beside synthesis and placement, and the checks of the placed
# database beside each other, each part at its own fixed thread count
CI_FUNCTION_CORES := 6
CI_LAYOUT_CORES := 8

ci:
	$(MAKE) --no-print-directory -j2 -Oline ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory signoff-function test-xreset test-lanes SIGNOFF_CORES=$(CI_FUNCTION_CORES)

ci-layout:
	$(MAKE) --no-print-directory place NUM_CORES=$(CI_LAYOUT_CORES) PLACE_CHECK=
	$(MAKE) --no-print-directory -j4 -Oline check-floorplan signoff-early test-scan-placed signoff-goals NUM_CORES=$(CI_LAYOUT_CORES) SIGNOFF_CORES=$(CI_FUNCTION_CORES)

# the project's own scripts run first, beside the views, because the command exits with an
# error while any check fails that is not on the pending list. The command writes its
# figures to runs/signoff.csv.
signoff: final
	$(MAKE) --no-print-directory -j5 -Oline views test-xreset test-scan check-final report-port-clocks
	$(SIGNOFF) --record --out $(SIGNOFF_OUT)/mudet; status=$$?; \
	$(MAKE) --no-print-directory check-sdc-views SIGNOFF_REPORT=$(SIGNOFF_OUT)/mudet/report.json && exit $$status

# clock network cells and their power, from the instance table of the last sign-off run
report-clock-power:
	CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_POWER_TSV=$(SIGNOFF_OUT)/mudet/power/instances.tsv \
	  openroad -exit -no_init -no_splash -threads 1 flow/clock_power.tcl

# placed timing at SS, grouped by unit
report-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_ODB=$(RESULTS)/3_place.odb RUN_LOG_NAME_STEM=3_7_report_timing
