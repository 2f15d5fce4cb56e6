include = ["signoff/nolana_ulrx.limits.toml", "signoff/nolana_ulrx.common.toml"]
name = "nolana_ulrx$outline"
design = "designs/nolana_ulrx.json"

# the outline's build (empty for release 1.0, -compact for the compact outline) and the partition's
# views, which a run of the compact outline names with -D as well
[vars]
outline = ""
partition_views = "build/carrier_rx/final_abstract"

[files]
synth = "build/nolana_ulrx$outline/synth/nolana_ulrx.v"
def = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
gds = "build/nolana_ulrx$outline/results/ihp-sg13g2/nolana_ulrx/eco/6_final.gds"
