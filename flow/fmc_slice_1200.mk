# SPEED GRADE 1.2 GHZ
# The slice keeps release 1.x's outline, pins and settings, and is timed at 0.8333 ns.

# PINS
# Every pin takes the layer, place and shape of 1.x's slice, so that both grades have one
# abstract at the top.
export PIN_REFERENCE_DEF := build/pnr/fmc_slice/1_floorplan.def
