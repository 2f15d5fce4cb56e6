include = ["signoff/carrier_rx.limits.toml", "signoff/carrier_rx.common.toml"]
name = "carrier_rx-compact-eco4"
design = "designs/carrier_rx_eco4.json"

# release 1.5: release 1.4's routed partition with buffers of its core_clk tree resized again under split
# port windows; its RTL is release 1.2's, so its netlist is ECO 1's synthesis
[vars]
outline = "-compact-eco4"

[files]
synth = "build/carrier_rx-compact-eco1/synth/carrier_rx.v"
def = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
gds = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.gds"

# sizes may differ, and a hold buffer that a resize needs stands on a free site
[frozen]
start = "build/carrier_rx-compact-eco3/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
reason = "ECO 4 resizes clock buffers of release 1.4's routed partition to lower its power; no cell is moved or removed and the function is unchanged"

# the ECO's own targets: partition power at the workload 5% below release 1.3's 21.96 mW, as for release
# 1.4, no more resized and added cells than the resize stage estimates before the layout (141 resized,
# none added), and none removed or moved, all counted against release 1.4
[[goal]]
figure = "power_mw"
max = 20.8

[[goal]]
figure = "cells_resized"
max = 141

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
