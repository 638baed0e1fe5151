# Clock arrival at the port registers

source flow/load.tcl
set_thread_count 3
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Take extracted parasitics when there are some
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers whose D or SI a net reaches through repeaters
proc registers_after {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 8} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] && $pin in {D SI}} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The register whose output drives a net through repeaters
proc register_before {net depth} {
    if {$net eq "NULL" || $depth > 8} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {[is_repeater $inst]} {
            return [register_before [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

# Clock periods
set report [open $::env(CHECK_REPORT) w]
puts $report "unit [sta::unit_scale time]"
foreach clock [all_clocks] {
    puts $report "clock [get_name $clock] [get_property $clock period]"
}

# Each port register once, with the clock that reaches it and its latest arrival
set seen [dict create]
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT"} {
        set registers [registers_after $net 0]
    } else {
        set registers [register_before $net 0]
    }
    foreach inst $registers {
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        # odb names keep the bus brackets escaped, as get_pins wants them
        set pin [get_pins -quiet "$name/CLK"]
        if {$pin eq ""} {
            puts $report "unmatched [$port getName] $name"
            continue
        }
        set clocks [get_property $pin clocks]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || $arrival eq ""} {
            puts $report "unclocked [$port getName] $name"
            continue
        }
        puts $report "register [get_name [lindex $clocks 0]] [$port getName] $arrival $name"
    }
}
close $report
puts "clock_arrival: [dict size $seen] port registers written to $::env(CHECK_REPORT)"
