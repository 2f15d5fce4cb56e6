create_clock -name core_clk -period 8.680 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# data ports
# registered on both sides, with 60% of the period outside and 40% inside: 0.6 x 8.680 = 5.208 ns
set data_in [get_ports {smp_* cfg_req cfg_we cfg_addr[*] cfg_wdata[*] sym_grant}]
set data_out [get_ports {cfg_ack cfg_rdata[*] sym_req sym_valid sym_data[*] sym_last sts_*}]
set_input_delay {*}$outside -max 5.208 $data_in
set_input_delay {*}$outside -min 0.000 $data_in
set_output_delay {*}$outside -max 5.208 $data_out
set_output_delay {*}$outside -min 0.000 $data_out

# reset, checked by recovery and removal
set_input_delay {*}$outside -max 5.208 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.000 [get_ports core_rst_n]

# scan ports
# scan_en is left free, so that repair sees the shift paths as well as the functional ones. It enters
# unregistered into the partition's own buffer tree (about 2.2 ns) after the top's trunk (about 1.0 ns
# from the top's port), so it gets no data port's share: 6.200 ns outside leaves 2.480 ns, 2.219 ns
# after uncertainty, for the tree
set_input_delay {*}$outside -max 6.200 [get_ports scan_en]
set_input_delay {*}$outside -min 0.000 [get_ports scan_en]
# every segment ends on a lockup latch that opens on the falling edge, so a hop between segments has the
# half period up to the next rising edge: scan_in counts from the falling edge and scan_out is captured on
# the rising one; each partition keeps 40% of the 4.340 ns at either end and the wire between them 20%
set_input_delay {*}$outside -clock_fall -max 2.604 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.604 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
