include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx-compact-eco4"
design = "designs/nolana_ulrx_eco4.json"

# release 1.5: release 1.4's routed top with REVISION bit 0 moved in metal, on the partition's views
# after ECO 4
[vars]
outline = "-compact-eco4"
partition_views = "build/carrier_rx-compact-eco4/final_abstract"

[files]
synth = "build/nolana_ulrx$outline/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"

# a metal-only change: every cell, fill included, keeps its place
[frozen]
start = "build/nolana_ulrx-compact-eco3/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 4 moves REVISION bit 0 back to its tiehi on release 1.4's routed top, in metal alone"
# fixed before the route: bit 0's wire of release 1.4 uses Metal1 to Metal3 with Via1 and Via2, its new
# wire may go no higher, and every layer above stays
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]

# the block's power at the workload with the resized partitions
[[goal]]
figure = "power_mw"
max = 87.8

# the sign-off command counts a cell only while one of its pins has a net, so the moved bit counts the tie
# cell that gains a net as added and the one that loses it as removed
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
