# Layout checks for the CI gate

# Count macros that are unplaced, off the grid, outside the core or overlapping another
proc illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        set fault ""
        if {![$inst isPlaced]} {
            set fault "not placed"
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
                      || [$box yMax] > [$core yMax]} {
            set fault "outside the core"
        } elseif {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            set fault "off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                set fault "overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$fault ne ""} {
            puts "check: macro $name $fault"
            incr faults
        }
    }
    return $faults
}

# Count supply pins that are not on a supply net of their kind
proc open_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$faults < 20} {
                    puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr faults
            }
        }
    }
    return $faults
}

# Count signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set faults 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$faults < 20} {
                puts "check: net [$net getName] has no wire"
            }
            incr faults
        }
    }
    return $faults
}

# Count the markers in the router's report
proc router_markers {file} {
    if {![file exists $file]} {
        return -1
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# List unconstrained endpoints and unclocked registers
# Inputs that drive nothing are listed as endpoints too, and are left out, and so are the spare flops, whose
# clock is tied low.
proc constraint_gaps {} {
    global spare_prefix
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock
    }
    set gaps {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name] || [string match ${spare_prefix}* $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} continue
        lappend gaps $name
    }
    return $gaps
}

# Write the figures that the CI gate reads
proc write_route_checks {file drc_file} {
    set handle [open $file w]
    set gaps [constraint_gaps]
    puts $handle "unconstrained_endpoints: [llength $gaps]"
    foreach name [lrange $gaps 0 19] {
        puts $handle "  $name"
    }
    puts $handle "illegal_macros: [illegal_macros]"
    foreach supply {VDD VSS} {
        set grid [expr {[catch {check_power_grid -net $supply} message] ? 1 : 0}]
        puts $handle "grid_faults_$supply: $grid"
    }
    puts $handle "open_supply_pins: [open_supplies]"
    puts $handle "unrouted_nets: [unrouted_nets]"
    puts $handle "wiring_faults: [check_wiring]"
    puts $handle "router_markers: [router_markers $drc_file]"
    close $handle
}
