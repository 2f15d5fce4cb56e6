include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx-compact-eco2"
design = "designs/nolana_ulrx_eco2.json"

# release 1.3: release 1.2's routed top with ECO 2's revision cone and spare cells, on the partition's
# views after ECO 2
[vars]
outline = "-compact-eco2"
partition_views = "build/carrier_rx-compact-eco2/final_abstract"

[files]
synth = "build/nolana_ulrx$outline/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"

# the spare flops count as changes of the clock tree, though their clock pins are tied low and no clock
# reaches them; every other cell keeps its place and the tree its cells and sinks
[frozen]
start = "build/nolana_ulrx-compact-eco1/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "ECO 2 adds REVISION's read cone and 15 spare clusters on free sites of release 1.2's routed top; the spare flops are tied off the clock tree and held in reset"

# the ECO's own targets: the revision cone that the cone stage estimates (53 cells, the 16 used tie cells
# among them), the 16 unused tie cells and the 15 spare clusters of 11 cells, and no other cell added,
# removed, moved or resized
[[goal]]
figure = "cells_added"
max = 234

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
