# modes

[[mode]]
name = "func"
sdc = ["constraints/carrier_rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_rx/shift.sdc"]

# port budgets
# the data ports and the reset have 60% of the period outside; a scan hop has the half period from a
# lockup latch's opening edge, of which each partition keeps 40%

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.604]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.604]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.208]
output_ns = [0.0, 5.208]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register has a field above bit 28, the top of UCFG1's start slot"

# power

[power]
workload = "test=throughput"
