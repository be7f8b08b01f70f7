# INPUTS
# Revision B is laid out from revision A's routed database and the slice views that revision A
# was built with. Either folder can point at a kept copy.
REVA_DIR ?= build/pnr/atsugi_fmc
SLICE_DIR ?= build/pnr/fmc_slice
REVB_DIR ?= build/pnr/atsugi_fmc_revb
REVA_CONFIG ?= signoff/atsugi_fmc.toml
REVB_CONFIG ?= signoff/atsugi_fmc_revb.toml
# The configurations are compared from this line on.
REVB_SHARED_FROM ?= 1

# OUTLINE
# The die loses NORTH_RESERVE of revision A's height along the north edge (flow/atsugi_fmc.mk),
# which revision A's floorplan keeps free of west and east pins and of macros.
REVB_FLOORPLAN_SETTINGS := NORTH_RESERVE ROW_HEIGHT CORE_MARGIN TAP_CELL MACRO_HALO MACRO_CELLS CELL_VTS \
	DONT_USE_CELLS

# PLACEMENT
# Cells keep revision A's places and chains, so the stage legalizes and repairs limits only.
REVB_PLACE_SETTINGS := SLEW_MARGIN SLVT_SHARE_LIMIT MACRO_ORIENTATIONS

# REPAIR
# Sign-off read hold 11 ps below the flow's final slack at the data inputs of the index memory
# (-0.9 ps at FF against +10.3 with the top's 10 ps margin, run revb_r3), so revision B's repair
# behind the tree aims 12 ps above zero (+4.6 ps at sign-off, run revb_t3_slack).
REVB_HOLD_MARGIN ?= 12

# GRID
# Over the memories M7 straps stand at a quarter of the core pitch, so that each upper FIFO bank,
# 3 um below the north edge, has three straps of each net to the M8 mesh.
REVB_MEMORY_M7_PITCH := 2.7
REVB_MEMORY_M7_OFFSET := 0.6

# BUMP MAP
# The sign-off configuration holds the bump map of revision B, drawn on the M9 straps of its
# routed layout with revision A's pitch, stagger and pad. Its rows are placed so that the top row
# crosses the upper FIFO banks with VSS over the east column and the next row crosses the lower
# banks with VDD beside it (run revb_exp3: VDD 1.31%, VSS 1.15%, against VSS 2.08% with centred rows).
REVB_BUMP_OPTIONS := --layer M9 --pitch 32.4 --stagger 10.8 --pad 16 --origin-y 122.904
