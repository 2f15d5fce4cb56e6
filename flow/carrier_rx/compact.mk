# compact outline: the partition of release 1.0, re-shaped to face the top's centre column
include $(dir $(DESIGN_CONFIG))config.mk

export LAYOUT_OUTLINE = compact
