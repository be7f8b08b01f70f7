# CLOCKS
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# REGISTER PORT CROSSING
# The register port reaches clk by a four-phase handshake, with two-flop synchronizers on the
# request, ready, busy and acknowledge levels, and address, write data and read data held while
# they are read. Every crossing path is bounded to one core period with the clock trees left
# out, and hold between the two clocks is not checked.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# MODE
# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO and index macros have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESETS
# Both resets assert asynchronously and are released through their own synchronizers, so they
# carry no input delay. The bound keeps the assertion within one core period of every
# synchronizer, and hold is dropped because the release is synchronized.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# activation input, west
set_input_delay {*}$core -max 610 [get_ports {act_valid act_data[*] act_last}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*] act_last}]
set_output_delay {*}$core -max 610 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# AXI4 write master, east
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_out [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}$core -max 420 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 420 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# sequencer sideband, north
set_output_delay {*}$core -max 375 [get_ports {seq_tile_done seq_tile_id[*] seq_credit}]
set_output_delay {*}$core -min 0 [get_ports {seq_tile_done seq_tile_id[*] seq_credit}]

# register port, south
set_input_delay {*}$register_side -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# The tester holds the chains still in functional mode. Their pins take a nominal 400 ps, so
# that chain ends stay timed and get hold repair in this mode as well.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 400 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max 400 $scan_out_ports
set_output_delay {*}$core -min 0 $scan_out_ports
