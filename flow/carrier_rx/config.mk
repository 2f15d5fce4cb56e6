export DESIGN_NAME = carrier_rx
export DESIGN_NICKNAME = carrier_rx
export PLATFORM = ihp-sg13g2

CARRIER_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
COMMON_FLOW := $(abspath $(CARRIER_FLOW)/../common)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES = $(CARRIER_NETLIST)
export SDC_FILE = $(CARRIER_SDC)

# macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# timing at both corners
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# floorplan: outline from the synthesized area, fixed at rtl freeze
include $(CARRIER_OUTLINE)
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(CARRIER_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CARRIER_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CARRIER_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(CARRIER_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/repair_setup.tcl

# clock tree
# the router's tree builder places its own repeaters: with a buffer every 100 um the tree was 23 to
# 27 cells deep and 2.9 to 3.2 ns long at the slow corner
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CARRIER_FLOW)/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CARRIER_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(CARRIER_FLOW)/fill.tcl
