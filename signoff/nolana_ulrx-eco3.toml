include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx-compact-eco3"
design = "designs/nolana_ulrx_eco3.json"

# release 1.4: release 1.3's routed top with three REVISION bits moved in metal, on the partition's
# views after ECO 3
[vars]
outline = "-compact-eco3"
partition_views = "build/carrier_rx-compact-eco3/final_abstract"

[files]
synth = "build/nolana_ulrx$outline/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"

# a metal-only change: every cell, fill included, keeps its place
[frozen]
start = "build/nolana_ulrx-compact-eco2/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 3 moves REVISION bits 0 and 1 to their tielo and bit 2 to its tiehi on release 1.3's routed top, in metal alone"
# the three bit nets' old and new wires use Metal1 to Metal3 with Via1 and Via2; every layer above stays
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]

# the block's power at the workload with the resized partitions
[[goal]]
figure = "power_mw"
max = 87.8

# the sign-off command counts a cell only while one of its pins has a net, so the three moved bits count
# the three tie cells that gain a net as added and the three that lose theirs as removed
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
