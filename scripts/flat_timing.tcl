# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
# The macros have a typical view only.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# PORT BUDGETS
# The top's sign-off sees the slices as timing views, so its port budgets count from the mean
# clock arrival at the top's own registers. Linked flat, the slices' registers would move that
# mean, so a first session links the views, reads the constraints and writes them out with the
# reference register that they chose, and the flat session reads those. The first session runs
# in the timer that sign-off uses (the check's --reference-timer), so that it names sign-off's
# register: registers at the mean differ by some picoseconds in their early and late arrivals,
# and the layout tool's timer named another one.
if {$::env(REFERENCE_SDC) ne ""} {
    read_liberty $::env(SLICE_VIEW)
    # Sign-off's timer, OpenROAD, links a netlist only to the cells' LEF (READ_LEF).
    if {[info exists ::env(READ_LEF)] && $::env(READ_LEF)} {
        set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
            read_lef $lef_dir/$macro.lef
        }
        read_lef [file dirname $::env(SLICE_VIEW)]/fmc_slice.lef
    }
    read_verilog $::env(TOP_NETLIST)
    link_design atsugi_fmc
    if {$::env(TOP_SPEF) ne ""} {
        read_spef $::env(TOP_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $::env(REFERENCE_SDC)
    puts "flat reference written"
    exit 0
}

# NETLISTS
# The slice module comes from its own netlist, so the top links it flat in place of its view.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design atsugi_fmc

# PARASITICS
proc read_parasitics {} {
    if {$::env(TOP_SPEF) eq ""} {
        return
    }
    read_spef $::env(TOP_SPEF)
    foreach instance [lsort [get_cells u_slice_*]] {
        read_spef -path [get_full_name $instance] $::env(SLICE_SPEF)
    }
}

# The parasitics are read once, before the constraints, as sign-off's timing session reads them.
# OpenSTA reads a hierarchical SPEF a second time on top of the first.
read_parasitics
# The netlists carry their clock trees, and the constraints name the reference registers of the
# first session, so every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORT
puts "flat cells [llength [get_cells -hierarchical *]] nets [llength [get_nets -hierarchical *]] slices [llength [get_cells u_slice_*]]"
if {$::env(TOP_SPEF) ne ""} {
    report_parasitic_annotation

    # Spare gates leave their outputs open, and an open output has no wire to extract, so only
    # unannotated drivers with a load count.
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set listed 0
    set loaded 0
    foreach line [split $listing \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pattern [string map {[ \\[ ] \\]} $name]
        set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
        if {[llength $driver] != 1} {
            error "unannotated driver $name not found"
        }
        incr listed
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            incr loaded
        }
    }
    puts "unannotated drivers listed $listed with loads $loaded"
}
set check [dict get {slow max fast min} $::env(CORNER)]
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
puts "flat result $::env(CORNER) $check wns [format %.2f $worst] tns [format %.2f $total]"
report_checks -path_delay $check -group_path_count 3 -format end
report_checks -path_delay $check -digits 2
