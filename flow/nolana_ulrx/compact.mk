# compact outline: the top's logic in a centre column, the partitions re-shaped to face it
include $(dir $(DESIGN_CONFIG))config.mk

export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/compact_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/compact_macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/compact_regions.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/compact_pdn.tcl

# regions in the column, fuller than the spine's of release 1.0 since the column is the top's only room
export TOP_REGION_DENSITY = 0.6

# the scan enable trunk climbs the strip beside the srams' pins
export TOP_TRUNK_OFFSET = 275.77
