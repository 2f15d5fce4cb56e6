TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = nolana_ulrx
export DESIGN_NICKNAME = nolana_ulrx
export PLATFORM = ihp-sg13g2

# inputs from the top's make rules
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export PARTITION_CELL = carrier_rx
export SOFTBIT_SRAM_CELL = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(PARTITION_LEF) $(SRAM_DIR)/lef/$(SOFTBIT_SRAM_CELL).lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_SLOW_LIB) $(SRAM_DIR)/lib/$(SOFTBIT_SRAM_CELL)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_FAST_LIB) $(SRAM_DIR)/lib/$(SOFTBIT_SRAM_CELL)_fast_1p32V_m55C.lib
export NUM_CORES = 4

# floorplan
include $(TOP_OUTLINE)
export MAKE_TRACKS = $(TOP_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(TOP_ROOT)/flow/common/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/nolana_ulrx/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# groups of the top's hierarchy, by instance name
export TOP_REGION_DENSITY = 0.5
export TOP_NORTH_COLUMN = u_axi_slave*
export TOP_SOUTH_COLUMN = u_*_clk_mux* u_*_rst_sync*
export TOP_SPINE_INGRESS = u_fe_ingress*
export TOP_SPINE_CENTRE = u_carrier_gain* g_carrier*u_symbol_timer* u_reg_block* u_sym_arbiter* port_*
export TOP_SPINE_DEMAPPER = u_soft_demapper*
export TOP_SPINE_BUFFER = u_softbit_buffer*

# placement, timed at the slow corner
export CORNER = slow
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}

# clock tree
# clusters of 8 for the library's fanout limit; the repair against the built tree runs in the hook
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# repair runs against the built tree on estimated wires; after global routing its buffers overflowed
# the columns' mouths, so the routed layout's last misses go to the ECO stage
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/fill.tcl

# gds: the partition's own layout and the soft-bit srams
export ADDITIONAL_GDS = $(PARTITION_GDS) $(SRAM_DIR)/gds/$(SOFTBIT_SRAM_CELL).gds
