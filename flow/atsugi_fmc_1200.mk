# SPEED GRADE 1.2 GHZ
# The top keeps release 1.x's outlines, pins and settings, with the grade's slice below it.
SLICE_VIEW_FILES := build/pnr/fmc_slice_1200/fmc_slice.lef build/pnr/fmc_slice_1200/fmc_slice_slow.lib
GDS_BLOCKS := build/pnr/fmc_slice_1200/final.gds

# REVISION B
REVA_DIR := build/pnr/atsugi_fmc_1200
SLICE_DIR := build/pnr/fmc_slice_1200
REVB_DIR := build/pnr/atsugi_fmc_revb_1200

# REPAIR
# Repair keeps hold between the two clocks, which the shift mode times from one source at the
# same edge. At 833.3 ps against 10 ns the timer finds no common period (STA-1010), so the
# repair constraints run reg_clk at 12 core periods, 9999.6 ps, whose first edges meet as the
# shift mode's do. Sign-off times the committed constraints.
REPAIR_REG_CLK_PERIOD := 9999.6

# CLOCK TREE
# A port path is timed from the mean arrival at the port registers, so its launch and capture
# clocks share no tree in the timer's eyes and the 5% derates fall on both whole trees. At
# 0.8333 ns the RVT tree's 505 ps of insertion at SS cost the west inputs about 50 ps of setup
# and five hold cells each, 52 ps short in all (run g1). LVT buffers shorten the tree.
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CLOCK_TAP_BUFFER := BUFx4_ASAP7_75t_L

# HOOKS
# The stages take the hooks of the grade, which add the layout tool's effort to 1.x's.
GRADE_STAGE_HOOKS := $(CURDIR)/tools/hooks_1200

# INPUT PATHS
# The west inputs' window between setup at SS and hold at FF was 6 ps short at act_ready and
# 1 to 20 ps wide at the data registers at sign-off (run g4). SLVT capture flops widened the
# data registers' windows to 8 ps and more (run g5), and the cells before them follow, since an
# SLVT cell's delay at SS is 1.65 times that at FF against 1.9 for RVT.
export INPUT_REGISTER_PORTS := act_valid act_last act_data*
export INPUT_REGISTER_VT := SL
GRADE_ROUTE_SETTINGS := INPUT_REGISTER_PORTS INPUT_REGISTER_VT

# HOLD REPAIR
# Sign-off read hold 1.7 to 2.3 ps below the flow's final slack at the west inputs (runs g4 and
# g5), where 1.x's longer RVT tree read 9.6 ps below. SLVT delay cells give hold delay at FF for
# the least delay at SS.
export HOLD_MARGIN := 4
export HOLD_CELLS := HB*_ASAP7_75t_SL

# REVISION B
# Revision B of the grade is laid out from revision A of the grade, against the grade's
# configurations. Its repair aims at the grade's hold margin, measured on revision A.
REVA_CONFIG := signoff/atsugi_fmc_1200.toml
REVB_CONFIG := signoff/atsugi_fmc_revb_1200.toml
REVB_HOLD_MARGIN := 4
# The grade's revisions include limits files of their own, so the include line differs.
REVB_SHARED_FROM := 2

# LAST HOLD MISSES
# The repair before the stage reads its own estimates, on which hold at act_ready and setup at
# the west inputs read some picoseconds off sign-off. A scripted stage on the routed database
# reads sign-off's extraction at SS, TT and FF, with the port budgets counted from the register
# that matches sign-off's at every corner (flow/extraction.tcl), and mends each end under the
# hold margin with one delay cell at a time. The margins stand 5 ps (hold) and 3 ps (setup) over
# sign-off's bars, for what the layout tool's timer reads otherwise than sign-off's. Where no cell
# reaches the hold margin, the cell that lifts hold most while setup keeps its margin is taken,
# up to three cells an end, and an end is mended once it is over 2 ps. RVT delay cells give the
# finest step where a delay cell already on the path takes another.
export ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export ECO_HOLD_MARGIN := 5
export ECO_HOLD_FLOOR := 2
export ECO_ROUNDS := 3
# The smallest delay cell adds about 18 ps at SS.
export ECO_SMALLEST_DELAY := 18
export ECO_SETUP_MARGIN := 3
# The west inputs carry hold delay from the repair before, so the stage also gives back hold
# delay on the setup paths of ends under the setup margin while every end behind keeps the hold
# margin, after repairing setup on the routed wires.
export ECO_SETUP_PASS := 1
export ECO_SETUP_REPAIR := 1

# PINS
# Every pin takes the layer, place and shape of 1.x's revision A, so that the grade drops into
# either chip floorplan.
export PIN_REFERENCE_DEF := build/pnr/atsugi_fmc/1_floorplan.def
