# SYNTHESIS
BLACKBOXES :=

# FLOORPLAN
# The outline is frozen, and 0.47 stays the utilization aimed at.
export DIE_WIDTH := 99.09
export DIE_HEIGHT := 99.09
export CORE_UTILIZATION := 0.47
export CORE_MARGIN := 1.08
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export MACRO_CELLS := fakeregfile_128x64

# GRID
export M5_STRAP_PITCH := 2.7

# SCAN
export SCAN_EXCLUDE :=
export SCAN_CLOCKS := clk
SCAN_OUTPUTS := scan_out

# PLACEMENT
export PLACE_DENSITY := 0.62
export PORT_BUFFERS := 1
export MACRO_ORIENTATIONS := R0

# CLOCK TREE
export MACRO_CLOCK_PINS := fakeregfile_128x64/rclk fakeregfile_128x64/wclk

# GDS
GDS_BLOCKS :=

# PICTURE
IMAGE_WIDTH := 360
IMAGE_DENSITY := 0
