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
