# COMMON
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export CORNER ?= slow
export THREADS := 8
export CELL_VTS := RVT LVT SLVT
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* *_SL

# FLOORPLAN
export ROW_HEIGHT := 0.270
export SITE_WIDTH := 0.054
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5

# GRID
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export MACRO_HALO := 2.16

# PLACEMENT
export SETUP_MARGIN := 0
export SLVT_SHARE_LIMIT := 0.28
# Extracted wires loaded the scan enable tree 9% beyond the flow's estimate (0.348 ns against
# 0.32 at SS, run t1), so repair aims 20% inside the slew and capacitance limits.
export SLEW_MARGIN := 20

# SCAN
export LOCKUP_LATCH := DLLx1_ASAP7_75t_R

# SPARE CELLS
# Every standard cell must lie within 40 um of a group. The grid leaves 12 um of that for nodes
# moved off a macro (up to 8.3 um beside the top's east columns), the legalizer and the spread
# of a group.
export SPARE_RADIUS := 28
# Spares must make up 1% of the final standard cells. The clock tree and hold repair add up to
# 10% to the cells placed when they go in.
export SPARE_SHARE := 0.011
export SPARE_TIE := TIELOx1_ASAP7_75t_R

# CLOCK TREE AND REPAIR
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one.
REPAIR_CORNERS := slow fast
export CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_R
export CTS_MAX_SKEW := 30
export CTS_MAX_SLEW := 60
export CLOCK_TAP_BUFFER := BUFx4_ASAP7_75t_R
export CLOCK_DELAY_MATCH :=
export CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_R
export CLOCK_DELAY_TOLERANCE := 10
# Sign-off read hold up to 4.3 ps below the flow's final slack at one memory input (run t2),
# and routing took up to 1.5 ps from ends repaired on global routes, so repair aims 6 ps above
# sign-off's zero at the ends that miss it, and pads no other end.
export HOLD_MARGIN := 6
# A delay cell gives a port path's hold delay in one or two cells where buffers take four to six.
export HOLD_CELLS := HB*_ASAP7_75t_R

# ROUTING
export MIN_CLOCK_LAYER := M4
export ROUTING_ADJUSTMENT := 0.25

# FILL
# Rows take the filler of each threshold voltage, so that every implant is continuous.
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R $(FILL_CELLS)
