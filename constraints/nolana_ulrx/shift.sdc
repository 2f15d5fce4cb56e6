create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name axi_clk -period 17.360 [get_ports axi_clk]
create_clock -name dfe_clk -period 32.552 [get_ports dfe_clk]
create_clock -name dec_clk -period 10.000 [get_ports dec_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.521 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.977 [get_clocks dfe_clk]
set_clock_uncertainty -setup 0.300 [get_clocks dec_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {scan_clk core_clk axi_clk dfe_clk dec_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# test_mode 1 puts scan_clk through each of the four clock muxes, so the functional clocks stop there,
# and holds every reset synchronizer released
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 has every scan flop take its scan input and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# functional ports
# every register is on scan_clk while shifting and the tester holds these pins, so all of them take
# the scan period with 60% of it outside. The tester holds its inputs, and reads no output, for 1 ns
# after each edge: the registers at these ports sit on the front-end, AXI and decoder branches, up to
# 2.7 ns from the mean arrival of the core_clk branch that dominates the reference
set data_in [get_ports {fe_* s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready dec_ready}]
set data_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq idle dec_valid dec_data[*] dec_last}]
set_input_delay {*}$scan -max 24.0 $data_in
set_input_delay {*}$scan -min 1.0 $data_in
set_output_delay {*}$scan -max 24.0 $data_out
set_output_delay {*}$scan -min 1.0 $data_out

# scan ports
# the tester drives scan_in for the first flop of the top's segment; scan_out comes from the last
# partition's lockup latch, which opens on the falling edge, so it is captured on the next rising edge
# with 40% of the half period left outside after the partition's 40% and the wire's 20%
set_input_delay {*}$scan -max 24.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# resets
set resets [get_ports {core_rst_n axi_rst_n dfe_rst_n dec_rst_n}]
# test_mode holds the synchronizers' outputs released, but the pins still reach their first stages;
# they keep the functional bound
set_max_delay 8.680 -from $resets
# no hold check on pins that follow no clock
set_false_path -hold -from $resets

# functional crossings between tree branches
# while shifting, scan_en 1 has every scan flop take SCD, so the D pins of the crossings' capture flops
# take nothing; their hold against the launch on another branch, up to 2.7 ns apart, is no shift path.
# The scan shift check on the final netlist shifts a pattern through each of these flops with scan_en
# high, which it would not survive if D were taken
set crossing_ends [get_pins -of_objects [get_cells {*sync*meta* u_fe_ingress.sample_*}] -filter "lib_pin_name == D"]
set_false_path -hold -to $crossing_ends

