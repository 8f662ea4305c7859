# Bellatrix-IQ layout settings for OpenROAD-flow-scripts

BIQ_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export BIQ_FLOW = $(BIQ_ROOT)/flow

export DESIGN_NAME = bellatrix_iq
export DESIGN_NICKNAME = bellatrix_iq
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(BIQ_ROOT)/build/synth/bellatrix_iq.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(BIQ_ROOT)/constraints/bellatrix_iq.sdc
export BIQ_SDC = $(SDC_FILE)

# libraries: LVT first for flops, clock buffers and logic, SLVT for repair
# only, slow and fast corners with the macros' typical views in both
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
BIQ_MACROS = fakeram7_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(BIQ_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BIQ_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export CORE_UTILIZATION = 62
# the outline fixed at RTL freeze from synth-8 (specification, outline)
export BIQ_CORE_WIDTH = 366.120
export BIQ_CORE_HEIGHT = 91.530
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(BIQ_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(BIQ_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BIQ_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BIQ_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(BIQ_FLOW)/taps.tcl
export PDN_TCL = $(BIQ_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BIQ_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BIQ_FLOW)/place_repair.tcl

# clock tree: port budgets follow the tree, so the constraints are read again
# once it is built and timing is repaired from there. The skew bound keeps the
# builder from spending skew on paths that routing then loses.
export PRE_CTS_TCL = $(BIQ_FLOW)/cts_setup.tcl
# The tree is built from LVT buffers only, because the builder otherwise
# takes any flavour that the libraries offer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
	-buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
	-root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BIQ_FLOW)/cts.tcl

# Hold is repaired to 6 ps beyond the constraints' 8 ps uncertainty, the room
# that timing across a parent level takes from a block's hold.
export HOLD_SLACK_MARGIN = 6

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BIQ_FLOW)/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(BIQ_FLOW)/final_report.tcl
