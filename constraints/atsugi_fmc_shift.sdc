# CLOCKS
# The tester drives both clocks from one source while shifting, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the resets are plain inputs of the tester.
set_case_analysis 1 [get_ports test_mode]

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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# core side: activation, AXI, sideband, scan and core reset
set core_in [get_ports {rst_n act_valid act_data[*] act_last m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*] scan_in[*]}]
set core_out [get_ports {act_ready m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready seq_tile_done seq_tile_id[*] seq_credit scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register side: register port and its reset
set register_in [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 4000 $register_in
set_input_delay {*}$register_side -min 0 $register_in
set_output_delay {*}$register_side -max 4000 $register_out
set_output_delay {*}$register_side -min 0 $register_out
