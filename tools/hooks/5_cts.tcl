# Setup and hold are repaired here but judged at sign-off, so the run ends on structure alone.
# The kit's RVT view at FF lacks arcs of XOR and XNOR cells that the SS view has, and the
# timer passes them by at FF (STA-1122). Sign-off times each corner alone. The checks run on
# the first of the two corners (STA-1556).
check_run -allow {STA-1122 STA-1556} {placement power_grid clocked}
