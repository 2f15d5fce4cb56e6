# axi_clk is core_clk halved in the same unit, edges aligned at the pins
related_clocks = [["core_clk", "axi_clk"]]

# modes

[[mode]]
name = "func"
sdc = ["constraints/nolana_ulrx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nolana_ulrx/shift.sdc"]

# functional clocks in shift
# created on their ports there too and stopped at the clock muxes by case analysis; they keep their func limits

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 8.680
uncertainty_ns = [0.050, 0.261]
optional = true

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 17.360
uncertainty_ns = [0.050, 0.521]
optional = true

[[timing.clock]]
name = "dfe_clk"
modes = ["shift"]
period_ns = 32.552
uncertainty_ns = [0.050, 0.977]
optional = true

[[timing.clock]]
name = "dec_clk"
modes = ["shift"]
period_ns = 10.000
uncertainty_ns = [0.050, 0.300]
optional = true

# scan and shift port budgets
# 60% of the period outside; scan_out keeps 40% of the half period after the last lockup latch opens

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.208]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.736]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

# while shifting, the tester holds its inputs and reads no output for 1 ns after each edge, since the
# ports' registers sit on branches up to 2.7 ns from the core_clk branch that dominates the mean

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 24.0]
output_ns = [1.0, 24.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# memories and the partition

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "carrier_rx"
lef = "$partition_views/carrier_rx.lef"
gds = "build/carrier_rx$outline/results/ihp-sg13g2/carrier_rx/eco/6_final.gds"
report = "build/signoff/carrier_rx$outline/report.json"
lib = { slow = "$partition_views/carrier_rx_slow.lib", typical = "$partition_views/carrier_rx_typ.lib", fast = "$partition_views/carrier_rx_fast.lib" }

# crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "dfe_rst_n", "dec_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "dfe_rst_n", "dec_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer's output released while shifting, so the raw resets reach only its first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_ingress.write_gray", "u_fe_ingress.read_gray", "u_softbit_buffer.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_ingress.write_hold", "u_fe_ingress.read_up", "u_fe_ingress.drop_toggle", "u_softbit_buffer.read_link", "u_softbit_buffer.read_down", "u_softbit_buffer.write_up", "u_softbit_buffer.u_commit.request", "u_softbit_buffer.u_commit.request_seen"]
reason = "single-bit levels and toggles of the clear, drop, link and commit handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe_ingress.g_word[*].word", "u_softbit_buffer.u_commit.held_value"]
reason = "ingress FIFO words, read only below the synchronized Gray write pointer, and the committed soft-bit pointer, held while its request toggle is synchronized"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
reason = "scan data from the lockup latch that ends a chain segment on a front-end or decoder branch, into a partition's scan_in; it is read only while shifting, when scan_clk times every stage of the chain"

# scan

[[inserted]]
hold = { scan_en = 0, "u_carrier*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the ports stand in the RTL, outputs tied low. The stitch feeds each partition's scan inputs from a lockup latch of the top's chains where the RTL joins them to the ports; a partition reads them only while shifting, which its own equiv and rtl items compare with scan_en held at 0, so they are held here too"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends every scan chain and sits wherever a chain changes clock net, so the next flop takes the data half a period later"

# decks
# the top's main rules only: over its 3.6 x 2.7 mm core the extra rules take over an hour, and a
# release leaves them out at this size; the partition's own run keeps them

[decks]
extra_rules = false

# power

[power]
workload = "test=workload"
