# CLOCK
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The tile buffers have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every slice port meets a register of the top in the strip, which takes 560 ps of each
# period for its clock-to-output or setup and the route to the north edge of the slice.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set slice_in [get_ports {rst_n pix_valid pix_data[*] pix_last cfg_valid cfg_addr[*] cfg_data[*] pk_credit}]
set slice_out [get_ports {tile_credit pk_valid pk_data[*] pk_last slice_idle}]
set_input_delay {*}$core -max 560 $slice_in
set_input_delay {*}$core -min 0 $slice_in
set_output_delay {*}$core -max 560 $slice_out
set_output_delay {*}$core -min 0 $slice_out

# SCAN
# The chains are held still in functional mode, and their pins take the same share of the
# period as the other slice pins, so that chain ends stay timed and get hold repair.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 560 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max 560 $scan_out_ports
set_output_delay {*}$core -min 0 $scan_out_ports
