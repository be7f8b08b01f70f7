# SYNTHESIS
BLACKBOXES := fmc_slice

# FLOORPLAN
export DIE_WIDTH := 440
export DIE_HEIGHT := 186
export CORE_MARGIN := 1.08
export SLICE_CHANNEL := 10
export NORTH_RESERVE := 0.10
export AXI_ZONE := 12
# Memory columns stand one bump pitch apart, so that each FIFO pair draws on bumps of its own.
export MACRO_COLUMN_GAP := 24.04
export SLICE_PIN_CLEARANCE := 6.0
SLICE_VIEW_FILES := build/pnr/fmc_slice/fmc_slice.lef build/pnr/fmc_slice/fmc_slice_slow.lib
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MACRO_CELLS := fmc_slice fakeregfile_64x64 fakeram7_256x32
# The floorplan keeps north and south pins clear of these straps.
export M7_STRAP_WIDTH := 0.544
export M7_STRAP_PITCH := 10.8
export M7_STRAP_OFFSET := 2.0
# Revision A's memories take M7 at the core pitch only.
export MEMORY_M7_PITCH :=
export MEMORY_M7_OFFSET :=
# The chip's floorplan holds the block's pins where release 1.1 put them, so every pin takes
# that layout's layer, place and shape (flow/atsugi_fmc_pins.def), whatever the placer would
# choose for a changed netlist.
export PIN_REFERENCE_DEF := flow/atsugi_fmc_pins.def

# SCAN
# Synchronizer first stages stay out of the chains.
export SCAN_EXCLUDE := *_sync.first*
export SCAN_CLOCKS := clk reg_clk
SCAN_OUTPUTS := scan_out

# SPARE CELLS
export SPARE_CLOCK := clk
export SPARE_NORTH_RESERVE := $(NORTH_RESERVE)
export SPARE_MIX := INVx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 \
	AO22x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2

# PLACEMENT
export PLACE_DENSITY := 0.62
export PORT_BUFFERS := 1
export MACRO_ORIENTATIONS := R0

# CLOCK TREE
# Sign-off's extraction reads the long top tree up to 17 ps slower at FF than the flow's, and
# hold at the port inputs came 9.6 ps under the flow's final slack (run t4).
export HOLD_MARGIN := 10
# The register clock is delayed to the core clock's arrival, for the shift mode.
export CLOCK_DELAY_MATCH := reg_clk:clk
export MACRO_CLOCK_PINS := fakeregfile_64x64/rclk fakeregfile_64x64/wclk fakeram7_256x32/clk

# LAST TIMING MISSES
# The repair behind the tree times the port budgets from a register picked before any wire. A
# scripted stage on the routed database reads sign-off's extraction at SS, TT and FF, with the
# port budgets counted from the register that matches sign-off's at every corner, gives back
# hold delay on the setup paths of ends under the setup margin, and mends hold misses with one
# delay cell at a time (flow/eco_timing.tcl). Its margins stand 5 ps (hold) and 3 ps (setup) over
# sign-off's bars.
export ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
export ECO_HOLD_MARGIN := 5
export ECO_HOLD_FLOOR := 2
export ECO_ROUNDS := 3
export ECO_SMALLEST_DELAY := 18
export ECO_SETUP_MARGIN := 3
export ECO_SETUP_PASS := 1

# GDS
GDS_BLOCKS := build/pnr/fmc_slice/final.gds

# PICTURE
IMAGE_WIDTH := 900
IMAGE_DENSITY := 1
