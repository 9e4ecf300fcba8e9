# Malatya-BIST flow settings

export DESIGN_NAME = malatya_bist
export PLATFORM = asap7

PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
MACRO_NAMES = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Timing corners for repair; the macros have one typical view, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Outline, from flow/outline.tcl (make outline) on the trial synthesis with dead logic removed
#   cells after synthesis                           15267.2 um2
#   scan swap of 10942 flops                          797.7 um2
#   macros, 12 x 16.72 x 42.0 + 2 x 16.72 x 21.6     9149.2 um2
#   core at 53%, (15267.2 + 797.7 + 9149.2) / 0.53  47573.7 um2
#   height sqrt(47573.7 / 1.5) = 178.09 um, rounded up to 660 rows of 0.27 um = 178.20 um,
#   above the SRAM field (126.0 um) plus 10 um
#   width 1.5 x 178.20 = 267.30 um, 4950 sites of 0.054 um
#   die margin 2.16 um on every side, 8 rows and on the 0.048 um track pitch of M4
export DIE_AREA = 0 0 271.620 182.520
export CORE_AREA = 2.160 2.160 269.460 180.360
export UTILIZATION_TARGET = 53

# Allow the placed design the buffers that placement adds to the 53% start
export UTILIZATION_BAND = 50 58

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Keep cells 1.08 um (four rows) clear of every macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
# Spare cells: created with the scan chains after global placement (flow/spares.tcl), fixed once legalized, and checked
# and marked don't-touch before detailed routing
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_fix.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/spare_marks.tcl

# Clock tree
# Timing repair runs in POST_CTS_TCL once the SDC has been read again with the tree built. SDC_FILE is unset by
# then, so its path goes under a name of its own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
# Clusters of up to 30 sinks within 100 um and BUFx8 to BUFx24 buffers cut the stock tree's insertion delay by
# about 30 ps at SS. The trunk rule is applied after repair, in POST_CTS_TCL.
# SLVT tree buffers take about a fifth off each level's delay at SS; the tree's few hundred cells barely move the
# SLVT share.
export CTS_BUFFER_VT ?= SL
export CTS_CLUSTER_DIAMETER ?= 100
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_$(CTS_BUFFER_VT)
# Scan chains in clock order: the tree stage reorders each chain by leaf arrival (flow/scan_reorder.tcl), which took
# global route from 3,730 to 2,239 hold buffers in a trial build; SCAN_REORDER=0 keeps the stitch order
export SCAN_REORDER ?= 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx8_ASAP7_75t_$(CTS_BUFFER_VT) BUFx12_ASAP7_75t_$(CTS_BUFFER_VT) BUFx16f_ASAP7_75t_$(CTS_BUFFER_VT)} \
	-root_buf $(CTS_ROOT_BUFFER) -sink_clustering_size 30 -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_EXTRA_ARGS)

# Global routing
# The first detailed-route pass left 31,719 markers, mostly on M2, while M4 to M7 carried a fifth of the wire.
# flow/pre_global_route.tcl lowers the capacity that global routing sees on M2 and M3 so that it moves wire
# upwards. It is set there, not in FASTROUTE_TCL, so that routability-driven placement keeps the stock figures.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl
