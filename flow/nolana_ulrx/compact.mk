# compact outline: the top's logic in a centre column, the partitions re-shaped to face it
include $(dir $(DESIGN_CONFIG))config.mk

export LAYOUT_OUTLINE = compact
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/compact_regions.tcl

# the scan enable trunk climbs the strip beside the srams' pins
export TOP_TRUNK_OFFSET = 275.77

# repair cloned the clock muxes after the trunks were built, which took registers off them
export TOP_HOLD_CLOCK_MUXES = 1
