# The kit's RVT view at FF lacks arcs of XOR and XNOR cells that the SS view has (STA-1122).
check_run -allow {STA-1122}
