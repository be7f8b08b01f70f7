# The kit's RVT view at FF lacks arcs of XOR and XNOR cells that the SS view has (STA-1122), and
# the checks run on the first of the two corners (STA-1556). The router holds no step for the
# technology LEF's density rules on the M5 pad layer (DRT-9890), and the technology LEF has no
# antenna rules (ANT-9700). The start's parasitics choose the patch's nets and lack the pins that
# it joins (STA-3192), and the routed patch is extracted again before it is timed.
check_run -allow {STA-1122 STA-1556 STA-3192 DRT-9890 ANT-9700} {placement power_grid routed}
