# The kit's RVT view at FF lacks arcs of XOR and XNOR cells that the SS view has (STA-1122). The
# top's func constraints bound both resets from the port and give them no input delay, which
# check_setup reports (STA-9760). Only that report, with its count of two and reg_rst_n first,
# passes, so a port that loses its delay still stops the run.
check_run -allow {STA-1122 {STA-9760:2 input port(s) missing set_input_delay, first reg_rst_n.}} {clocked timed}
