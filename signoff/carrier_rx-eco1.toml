include = ["signoff/carrier_rx.limits.toml", "signoff/carrier_rx.common.toml"]
name = "carrier_rx-compact-eco1"
design = "designs/carrier_rx_eco1.json"

# release 1.2: release 1.1's routed partition with ECO 1, the patched RTL synthesized as release 1.1 was
[vars]
outline = "-compact-eco1"

[files]
synth = "build/carrier_rx$outline/synth/carrier_rx.v"
def = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
gds = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.gds"

# the ECO keeps release 1.1's ports, pins, outline, clock tree and placement; it adds the patch's cone
# and removes the gates that the cone leaves without a load
[frozen]
start = "build/carrier_rx-compact/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 changes only the entry gate's enable and the idle flag's cone of release 1.1's routed partition"

# the ECO's own targets: no more cells than the patch's cone needs (the cone stage's estimate from the
# patched netlist, 30 added and none removed), and no unchanged cell moved or resized
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
