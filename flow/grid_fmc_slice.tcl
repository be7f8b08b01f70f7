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
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the supply pins are on M6 for
# the top's M7 straps to land on. The M5 straps stand at 2.7 um, because at 5.4 um the tile
# buffers' 2 mW each dropped 0.87% through the few straps that cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TILE BUFFER GRID
# The buffers have their supply on M4 rows, reached from the M5 straps that cross them.
define_pdn_grid -name tile_buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid tile_buffers -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

source $::env(FLOW_DIR)/save_stage.tcl
