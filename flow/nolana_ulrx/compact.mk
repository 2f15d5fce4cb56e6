# compact outline: the top's logic in a centre column, the partitions re-shaped to face it
include $(dir $(DESIGN_CONFIG))config.mk

export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/compact_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/compact_macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/compact_regions.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/compact_pdn.tcl

# the scan enable trunk climbs the strip beside the srams' pins
export TOP_TRUNK_OFFSET = 275.77

# the top's core_clk registers spread over the whole column, so its tree is longer than in release 1.0
# and the other clocks' trunks need up to twice the buffers to meet it
export TOP_TRUNK_LIMIT = 80
