if {[info exists ::env(STAGE_HOOKS)] && [file exists $::env(STAGE_HOOKS)/$::env(STAGE).tcl]} {
    source $::env(STAGE_HOOKS)/$::env(STAGE).tcl
}

# LIBRARIES
# The session loads the kit's cells and the memories at one corner, and otherwise only the
# delivered views: those beside the SDC, and for the top the slice's from its own folder.
set views $::env(VIEWS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt $::env(CELL_VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MEMORIES) {
    read_liberty $lib_dir/$macro.lib
}
foreach block $::env(BLOCKS) {
    read_liberty [file dirname $views]/$block/${block}_$::env(CORNER).lib
}

# DELIVERED VIEWS
read_verilog $views/$::env(DESIGN).v
link_design $::env(DESIGN)
read_spef $views/$::env(DESIGN)_$::env(CORNER).spef

# CONSTRAINTS
set sdc $views/$::env(DESIGN)_$::env(MODE).sdc
read_sdc $sdc

# FORM OF THE CONSTRAINTS
# The timer has judged commands and objects. Every line must also be one SDC command with
# literal values, so that the file reads in any timer without procedures, variables or files of
# the flow. Names in braces may hold any character.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
    set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
    set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
    set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
    set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate set_units
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set sdc_queries {
    all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports
}
set source [open $sdc]
set number 0
foreach line [split [read $source] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set bare [regsub -all {\{[^{}]*\}} $line {}]
    set command [lindex [split [string trim $line]] 0]
    if {$command ni $sdc_commands} {
        error "$sdc line $number: $command is no SDC command"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
        if {$query ni $sdc_queries} {
            error "$sdc line $number: $query is no SDC query"
        }
    }
    if {[regexp {[$;]|\\$} $bare]} {
        error "$sdc line $number: a variable, an expansion or a second command"
    }
}
close $source

check_setup -verbose

# REPORT
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "hand-off constraints read back: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
