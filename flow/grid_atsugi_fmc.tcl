source $::env(FLOW_DIR)/read_stage.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cells in the strip get M1 and M2 rails and M5 and M6 straps as in the slices. M7 straps and
# the M8 and M9 mesh cover the whole die, and the supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -pitch $::env(M7_STRAP_PITCH) \
    -offset $::env(M7_STRAP_OFFSET) -extend_to_boundary
# The bumps feed the mesh from above, and M8 and M9 carry most of the way to the east memory
# columns. M8 straps stand at half the M7 pitch, as wide as the spacing of 1 um between
# parallel wide straps allows, and M9 straps at 4 um at the M7 pitch.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 4.0 -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rules ask for 45, and default V8 arrays break
# the GDS wires, so both pairs get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices bring their supply up on M6, where the M7 straps cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fmc_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

# MEMORY GRID
# A memory takes its supply on M4 rails across its width, and the FIFO columns draw most of
# the strip's current. M5 straps over each memory tie every rail, and M6 straps carry them to
# the M7 straps of the core grid.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.08
# Revision B's upper FIFO banks stand near its north edge, where the bump rows leave one of the
# nets far away. M7 straps over each memory there give both nets several paths to the M8 mesh
# in place of the single strap of the core pitch.
if {$::env(MEMORY_M7_PITCH) ne ""} {
    add_pdn_stripe -grid memories -layer M7 -width $::env(M7_STRAP_WIDTH) -pitch $::env(MEMORY_M7_PITCH) \
        -offset $::env(MEMORY_M7_OFFSET)
    add_pdn_connect -grid memories -layers {M7 M8}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

source $::env(FLOW_DIR)/save_stage.tcl
