include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx-compact-eco1"
design = "designs/nolana_ulrx_eco1.json"

# release 1.2: release 1.1's top, unchanged, on the partition's views after ECO 1
[vars]
outline = "-compact-eco1"
partition_views = "build/carrier_rx-compact-eco1/final_abstract"

[files]
synth = "build/nolana_ulrx-compact/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"

# the top's database is release 1.1's: only the partition's GDS inside its GDS changes. The sign-off
# command refuses a start layout equal to the final one, so the netlist kinds are held against release
# 1.1's final netlist, and the own check nolana_ulrx-eco1-unchanged compares the layouts
[frozen]
start = "build/nolana_ulrx-compact/results/ihp-sg13g2/nolana_ulrx/eco/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "ECO 1 is a change inside the partition, whose pins and views keep their shapes and timing arcs"

# the top's own targets: not one cell added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
