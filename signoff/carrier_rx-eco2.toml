include = ["signoff/carrier_rx.limits.toml", "signoff/carrier_rx.common.toml"]
name = "carrier_rx-compact-eco2"
design = "designs/carrier_rx_eco2.json"

# release 1.3: release 1.2's routed partition with ECO 2's spare cells; its RTL is release 1.2's, so its
# netlist is ECO 1's synthesis
[vars]
outline = "-compact-eco2"

[files]
synth = "build/carrier_rx-compact-eco1/synth/carrier_rx.v"
def = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
gds = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.gds"

# the spare flops count as changes of the clock tree, though their clock pins are tied low and no clock
# reaches them; every other cell keeps its place and the tree its cells and sinks
[frozen]
start = "build/carrier_rx-compact-eco1/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "ECO 2 adds 40 spare clusters on free sites of release 1.2's routed partition; the spare flops are tied off the clock tree and held in reset"

# the ECO's own targets: the spares that the layout stage plans before placing them (40 clusters of 11
# cells), and no other cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
