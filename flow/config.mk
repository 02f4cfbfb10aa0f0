export PLATFORM = asap7
export DESIGN_NAME = mudet
export DESIGN_NICKNAME = mudet

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# sources
DESIGN_JSON = $(PROJECT_DIR)/design.json
ifeq ($(origin MUDET_SOURCES)$(wildcard $(DESIGN_JSON)),undefined$(DESIGN_JSON))
MUDET_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_DIR))
MUDET_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) $(PROJECT_DIR))
MUDET_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join("-D" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
endif
export VERILOG_FILES = $(MUDET_SOURCES)
export VERILOG_INCLUDE_DIRS = $(MUDET_INCLUDES)
export VERILOG_DEFINES = $(MUDET_DEFINES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export MUDET_SDC = $(SDC_FILE)

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# corners and flavours
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0

# the largest constant table, the detector's sine table, holds 6,144 bits and becomes logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
# the outline is fixed at RTL freeze. It gives 52% utilization, counted as synthesized cell
# area plus macro area over core area, on the synthesis of the frozen RTL (about 1.29:1).
export DIE_AREA = 0 0 353.5 273.2
export CORE_AREA = 2.16 2.16 351.34 271.04
export MUDET_UTILIZATION = 52
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/register_file_region.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl

# routing layers, read from the floorplan on
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
# the stage reports take minutes each at this size. The floorplan check and the sign-off
# runs report what is needed.
export SKIP_REPORT_METRICS = 1
