include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx-compact-eco5"
design = "designs/nolana_ulrx_eco5.json"

# release 1.6: release 1.5's routed top with ECO 5's timer cones and REVISION bits 0 and 1 moved in metal,
# on the partition's views after ECO 5
[vars]
outline = "-compact-eco5"
partition_views = "build/carrier_rx-compact-eco5/final_abstract"

[files]
synth = "build/nolana_ulrx$outline/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"

# the ECO removes the gates that the timer cones leave without a reader, so the placement kind, which
# counts a removed cell as a change, stays out; the goals below hold every kept cell in its place and size
[frozen]
start = "build/nolana_ulrx-compact-eco4/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 5 changes the symbol timers' combinational cones in release 1.5's routed top and moves REVISION bits 0 and 1 between their tie cells in metal; no register or clock cell is added, removed or moved"

# the block's power at the workload no higher than release 1.5's goal
[[goal]]
figure = "power_mw"
max = 87.8

# the cone stage's estimate (1,288 added, 1,055 removed) with the 162 cells that the setup repair of the
# timer cones adds, less the 4 of the cone's that it rebuilds, as the layout stage prints them, and the
# two moved bits: the sign-off command counts a cell only while one of its pins has a net, so each bit's
# tie cell that gains a net counts as added and the one that loses it as removed
[[goal]]
figure = "cells_added"
max = 1448

[[goal]]
figure = "cells_removed"
max = 1057

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
