create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name axi_clk -period 17.360 [get_ports axi_clk]
create_clock -name dfe_clk -period 32.552 [get_ports dfe_clk]
create_clock -name dec_clk -period 10.000 [get_ports dec_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.521 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.977 [get_clocks dfe_clk]
set_clock_uncertainty -setup 0.300 [get_clocks dec_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {core_clk axi_clk dfe_clk dec_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set dfe [at_mean_arrival dfe_clk]
set dec [at_mean_arrival dec_clk]

# front end, west
set_input_delay {*}$dfe -max 14.6 [get_ports fe_*]
set_input_delay {*}$dfe -min 1.0 [get_ports fe_*]

# axi, north
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 6.9 $axi_in
set_input_delay {*}$axi -min 0.8 $axi_in
set_output_delay {*}$axi -max 6.9 $axi_out
set_output_delay {*}$axi -min 0.8 $axi_out

# status, north
set_output_delay {*}$core -max 4.3 [get_ports {irq idle}]
set_output_delay {*}$core -min 0.0 [get_ports {irq idle}]

# decoder, east
set_output_delay {*}$dec -max 5.0 [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$dec -min 0.5 [get_ports {dec_valid dec_data[*] dec_last}]
set_input_delay {*}$dec -max 4.5 [get_ports dec_ready]
set_input_delay {*}$dec -min 0.5 [get_ports dec_ready]

# test controls
# test_mode and scan_en are left free, so that the functional trees and repair also serve the shift.
# Both are held in every mode and move only between tests, so they take no delay: a core_clk budget
# on scan_en had placement string about 160 repair buffers on its trunk at the mouths of the logic
# columns, which then overflowed global routing there
set_input_delay {*}$core -max 0.000 [get_ports scan_en]
set_input_delay {*}$core -min 0.000 [get_ports scan_en]

# scan ports
# the tester drives scan_in for the first flop of the top's segment; scan_out comes from the last
# partition's lockup latch, which opens on the falling edge, so it is captured on the next rising edge
# with 40% of the half period left outside after the partition's 40% and the wire's 20%
set_input_delay {*}$core -max 5.208 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 1.736 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.000 [get_ports {scan_out[*]}]
# a chain segment that starts on a front-end or decoder flop takes scan_in only while shifting, when
# the shift SDC times it on scan_clk; in func the crossing is bounded by the capturing clock's period,
# since the port's core_clk budget counts the tree's latency and the core bound would fail by it
set_max_delay 32.552 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks dfe_clk]
set_max_delay 10.000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks dec_clk]

# resets
set resets [get_ports {core_rst_n axi_rst_n dfe_rst_n dec_rst_n}]
# each reset asserts asynchronously and releases through its own domain's reset synchronizer;
# the bound keeps an assertion within a core cycle of the pin
set_max_delay 8.680 -from $resets
# no hold check on pins that follow no clock
set_false_path -hold -from $resets

# front end into core
# Gray write pointer of the ingress FIFO, the clear and drop levels, each bit through a two-stage
# synchronizer, and the FIFO words that the synchronized pointer qualifies; one core period keeps the
# pointer bits within a read cycle of each other and a word settled before it is read
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks core_clk]
# unrelated clocks: no hold check
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]

# core into front end
# Gray read pointer and the clear acknowledge through two-stage synchronizers, bounded by one core
# period like the write pointer
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk]
# unrelated clocks: no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]

# core into decoder
# the soft-bit buffer's committed pointer, held while its request toggle crosses a two-stage
# synchronizer, the toggle and the link level; one core period has the held pointer settled long
# before the synchronized request lets the read side take it
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dec_clk]
# unrelated clocks: no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dec_clk]

# decoder into core
# Gray read pointer, link levels and the commit acknowledge, each bit through a two-stage
# synchronizer, bounded by one core period like the write pointer
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks core_clk]
# unrelated clocks: no hold check
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks core_clk]
