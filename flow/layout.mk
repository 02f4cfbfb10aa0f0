include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners
# timing repair from the clock tree on sees SS and FF together. The SRAM has a typical view
# only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# clock tree
# the clk tree is built before the tree builder runs, which then builds ring_clk only,
# from the roots that the clock tree hook adds. Its wire repair is left out, because it
# buffers long nets of every clock, which made some branches of the clk tree a level deeper.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# slew repair aims 20% under the Liberty limit of 320 ps. Repaired to the limit on
# global-route parasitics, a flop's single QN output rose to 345 ps once routed.
export SLEW_MARGIN = 20

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
