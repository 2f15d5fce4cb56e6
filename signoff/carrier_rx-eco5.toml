include = ["signoff/carrier_rx.limits.toml", "signoff/carrier_rx.common.toml"]
name = "carrier_rx-compact-eco5"
design = "designs/carrier_rx_eco5.json"

# release 1.6: release 1.5's routed partition with ECO 5, the patched RTL synthesized as release 1.1 was
[vars]
outline = "-compact-eco5"

[files]
synth = "build/carrier_rx$outline/synth/carrier_rx.v"
def = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
gds = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.gds"

# the ECO removes the gates that its cones leave without a reader, so the placement kind, which counts a
# removed cell as a change, stays out; the goals below hold every kept cell in its place and size
[frozen]
start = "build/carrier_rx-compact-eco4/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 5 changes combinational cones of the Gold unit, the loop engine, the repetition combiner and the pass sequencer in release 1.5's routed partition; no register or clock cell is added, removed or moved"

# the ECO's own targets, counted against release 1.5: partition power at the workload no higher than
# release 1.5's goal; no more cells added than the cone stage estimates (3,156) with the 819 that the
# setup repair of the new cells adds, less the 577 of the cone's that it rebuilds, as the layout stage
# prints them; no more cells removed than the cone stage estimates; no kept cell moved or resized
[[goal]]
figure = "power_mw"
max = 20.8

[[goal]]
figure = "cells_added"
max = 3398

[[goal]]
figure = "cells_removed"
max = 1077

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
