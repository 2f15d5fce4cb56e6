include = "signoff/carrier_rx.limits.toml"
design = "designs/carrier_rx.json"

[files]
synth = "build/carrier_rx/synth/carrier_rx.v"
def = "build/carrier_rx/results/ihp-sg13g2/carrier_rx/base/6_final.def"
gds = "build/carrier_rx/results/ihp-sg13g2/carrier_rx/base/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/carrier_rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_rx/shift.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the ports stand in the RTL, outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends every scan chain and sits wherever a chain changes clock net, so the next flop takes the data half a period later"

# power

[power]
workload = "test=workload"
