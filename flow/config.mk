# Wimberley-DRR layout settings for OpenROAD-flow-scripts

export DESIGN_NAME     = wimberley_drr
export DESIGN_NICKNAME = wimberley_drr
export PLATFORM        = asap7

PROJECT_ROOT ?= $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT
export DESIGN_FLOW_DIR = $(PROJECT_ROOT)/flow

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

# libraries
# The first threshold voltage gives the flops and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The macros have one timing view, which both corners read.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL  = $(DESIGN_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(DESIGN_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(DESIGN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(DESIGN_FLOW_DIR)/pdn_check.tcl

# routing layers, M8 and M9 belong to the die top
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(DESIGN_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_FLOW_DIR)/place_report.tcl

# clock tree
# The register tree is built of fast buffers with bounded skew and the
# macros off it. clock_schedule.tcl then hangs them at the schedule's
# arrival, re-reads the constraints and repairs setup and hold.
export PRE_CTS_TCL            = $(DESIGN_FLOW_DIR)/clock_prepare.tcl
export CTS_ARGS               = -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_FLOW_DIR)/clock_schedule.tcl
export HOLD_SLACK_MARGIN      = 10

# routing
# On the routed wires route_schedule.tcl sets the macro branches again, since
# the estimates before routing overprice the clock tree's wires.
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_FLOW_DIR)/route_global_report.tcl
export POST_DETAIL_ROUTE_TCL  = $(DESIGN_FLOW_DIR)/route_schedule.tcl

# finish
# eco_timing.tcl mends the last setup and hold misses of both modes on
# extracted parasitics before the final database is written.
export PRE_FINAL_REPORT_TCL   = $(DESIGN_FLOW_DIR)/eco_timing.tcl
export POST_FINAL_REPORT_TCL  = $(DESIGN_FLOW_DIR)/final_summary.tcl
