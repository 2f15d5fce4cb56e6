# the top's clock muxes bring scan_clk to this port in shift
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test enable
# scan_en stays 1 through the shift: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# data ports
# registered on both sides, so the 60:40 split holds at the scan period too: 0.6 x 40 = 24 ns
set data_in [get_ports {smp_* cfg_req cfg_we cfg_addr[*] cfg_wdata[*] sym_grant}]
set data_out [get_ports {cfg_ack cfg_rdata[*] sym_req sym_valid sym_data[*] sym_last sts_*}]
set_input_delay {*}$outside -max 24.0 $data_in
set_input_delay {*}$outside -min 0.0 $data_in
set_output_delay {*}$outside -max 24.0 $data_out
set_output_delay {*}$outside -min 0.0 $data_out

# reset
set_input_delay {*}$outside -max 24.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# scan ports
set_input_delay {*}$outside -max 24.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# every segment ends on a lockup latch that opens on the falling edge, so a hop between segments has the
# half period up to the next rising edge: scan_in counts from the falling edge and scan_out is captured on
# the rising one; each partition keeps 40% of the 20 ns at either end and the wire between them 20%
set_input_delay {*}$outside -clock_fall -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
