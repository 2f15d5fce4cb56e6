include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx$outline"
design = "designs/nolana_ulrx.json"

# the compact outline's build and the partition's final views
[vars]
outline = "-compact"
partition_views = "build/carrier_rx-compact/final_abstract"

[files]
synth = "build/nolana_ulrx$outline/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"
