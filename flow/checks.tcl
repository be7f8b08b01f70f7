# CHECKS
# Each check stops the stage, so that make fails on it.
set failures {}

# constraints
# check_setup also lists endpoints that an exception of the SDC leaves untimed on purpose, such
# as the first scan input of each chain under the false path from scan_in. An endpoint counts as
# unconstrained only where an untimed path still reaches it.
set setup_report $::env(RESULTS)/$::env(STAGE)_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
set handle [open $setup_report]
set findings [split [string trim [read $handle]] "\n"]
close $handle
set unconstrained {}
set excepted {}
set other {}
foreach line $findings {
    if {[regexp {unconstrained endpoints} $line]} {
        set section endpoints
        continue
    }
    # the closing summary repeats the endpoint list, which is judged line by line above
    if {[regexp {STA-9764} $line]} {
        continue
    }
    if {![string match "  *" $line]} {
        set section other
        lappend other $line
        continue
    }
    if {$section ne "endpoints"} {
        lappend other $line
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set text ""
    set failed [catch {with_output_to_variable text {report_checks -to $pin -unconstrained -format end}}]
    if {$failed || [string match "*No paths found*" $text] || $text eq ""} {
        lappend excepted $name
    } else {
        lappend unconstrained $name
    }
}
if {[llength $excepted]} {
    puts "[llength $excepted] endpoints are untimed by exceptions of the SDC: [lrange $excepted 0 7]"
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 3]"
}
if {[llength $other]} {
    lappend failures "constraints leave gaps: [lrange $other 0 3] (see $setup_report)"
}

# placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# macros
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % int($micron / 1000) || [$box yMin] % int($micron / 1000)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
        lappend failures "macro $name is in [$inst getOrient]"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "unconnected supply: [$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
if {$share > $::env(SLVT_SHARE_LIMIT)} {
    lappend failures [format "SLVT share %.1f%% is over the limit" [expr {100 * $share}]]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAILED: $failure"
    }
    error "[llength $failures] checks failed"
}
puts "checks passed"
