include = ["signoff/carrier_rx.limits.toml", "signoff/carrier_rx.common.toml"]
name = "carrier_rx$outline"
design = "designs/carrier_rx.json"

# the compact outline's build
[vars]
outline = "-compact"

[files]
synth = "build/carrier_rx$outline/synth/carrier_rx.v"
def = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.def"
gds = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.gds"
