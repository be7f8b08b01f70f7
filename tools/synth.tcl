# ARGUMENTS
lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# LIBRARIES
# RVT comes first, so that flops and clock gates default to it, then LVT for the late paths.
# SLVT is left to timing repair in placement.
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the later swap to SDFH.
set_dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL*}

# REGISTERS
# Keep every register of the source under its own name and polarity, so that equivalence and
# the sign-off register check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out/stages

# OUTPUTS
write_netlist $out/netlist.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5 -format end
report_checks -path_count 1
report_wns
report_tns
