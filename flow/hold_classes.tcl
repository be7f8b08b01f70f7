# HOLD CELL CLASSES
# Each hold buffer is followed forward to the pins that it serves and back to the pin that
# drives its chain, through hold and port buffers. A buffer counts in the class of its chain:
# port input or output, memory or block input, scan link (SI pin) and register data.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc is_passed {inst} {
    expr {[is_hold $inst] || [regexp {^(input|output)\d+$} [$inst getName]]}
}

proc chain_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inst [$pin getInst]
            if {[is_passed $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        return [chain_source [$input getNet]]
                    }
                }
            }
            return [[$inst getMaster] getType]:[[$inst getMaster] getName]
        }
    }
    return none
}

proc chain_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        lappend sinks port
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[is_passed $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[chain_sinks [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isBlock]} {
            lappend sinks macro:[[$inst getMaster] getName]
        } elseif {[[$pin getMTerm] getName] eq "SI"} {
            lappend sinks scan
        } else {
            lappend sinks data
        }
    }
    return $sinks
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set input_net ""
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set input_net [$pin getNet]
        }
    }
    set source [chain_source $input_net]
    set sinks [lsort -unique [lmap sink [chain_sinks $input_net] {
        expr {[string match macro:* $sink] ? $sink : $sink}
    }]]
    if {$source eq "port"} {
        set class "port input"
    } elseif {"port" in $sinks} {
        set class "port output"
    } elseif {[llength [lsearch -all -inline $sinks macro:*]]} {
        set class "macro input ([join [lsearch -all -inline $sinks macro:*] {, }])"
    } elseif {"scan" in $sinks && "data" ni $sinks} {
        set class "scan link"
    } elseif {"scan" in $sinks} {
        set class "scan link and data"
    } else {
        set class "register data"
    }
    dict incr counts $class
}
puts "hold cells: $total"
dict for {class count} $counts {
    puts [format "  %-50s %5d" $class $count]
}
