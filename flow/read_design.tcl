# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_CELLS) {
    if {$macro eq "fmc_slice"} {
        read_lef $::env(SLICE_VIEWS)/fmc_slice.lef
    } else {
        read_lef $platform/lef/$macro.lef
    }
}
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

# The tool at hand may bring a hook for the stage.
if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}
