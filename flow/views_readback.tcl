# Felloe-EQ views as the parent reads them

source flow/settings.tcl
set_thread_count 4
set views $::env(VIEWS_DIR)
set part $::env(READBACK_PART)

# Kit libraries at the three corners
define_corners SS TT FF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach corner {SS TT FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Worst slack of one corner and side, over every path group
proc worst_slack {corner side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
    set slacks [regexp -all -inline -line {\s-?[0-9]+\.[0-9]+\s*$} $text]
    if {![llength $slacks]} {
        error "readback: no $side slack at $corner in '[string trim $text]'"
    }
    return [tcl::mathfunc::min {*}[lmap slack $slacks {string trim $slack}]]
}

# Count the items of a list that the other list lacks
proc missing_from {names others} {
    set count 0
    foreach name $names {
        if {$name ni $others} {
            incr count
        }
    }
    return $count
}

if {$part eq "block"} {
    # Abstract and timing models under a parent that holds one instance
    puts "readback: begin $design.lef"
    read_lef $views/$design.lef
    puts "readback: end $design.lef"
    foreach corner {SS TT FF} {
        puts "readback: begin ${design}_$corner.lib"
        read_liberty -corner $corner $views/${design}_$corner.lib
        puts "readback: end ${design}_$corner.lib"
    }
    read_verilog $::env(READBACK_PARENT)
    link_design parent

    # Pins of the abstract against each corner's model
    set master [[ord::get_db] findMaster $design]
    set lef_pins {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend supply_layers [$mterm getName]:[[$box getTechLayer] getName]
                }
            }
            continue
        }
        lappend lef_pins [$mterm getName]
    }
    set supply_layers [lsort -unique $supply_layers]
    puts [format "readback: %s.lef: macro %s, %.3f x %.3f um, %d signal pins, supply %s" $design $design \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins] \
        $supply_layers]
    if {$supply_layers ne {VDD:M8 VDD:M9 VSS:M8 VSS:M9}} {
        error "readback: $design.lef has supply pins $supply_layers, not VDD and VSS on M8 and M9"
    }
    foreach corner {SS TT FF} {
        set names [lmap pin [get_lib_pins -of_objects [get_lib_cells ${design}_$corner/$design]] {get_name $pin}]
        set lib_pins {}
        foreach name $names {
            if {[string first "\[" $name] >= 0 || "$name\[0\]" ni $names} {
                lappend lib_pins $name
            }
        }
        set extra [missing_from $lib_pins $lef_pins]
        set lacking [missing_from $lef_pins $lib_pins]
        puts [format "readback: %s_%s.lib: cell %s, %d pins, %d not in the LEF, %d LEF pins not in it" $design \
            $corner $design [llength $lib_pins] $extra $lacking]
        if {$extra || $lacking} {
            error "readback: the pins of ${design}_$corner.lib and $design.lef differ"
        }
    }
    puts "readback: parent links [get_full_name [get_cells u_block]] as [get_property [get_cells u_block] ref_name]"
} else {
    # Netlist against the kit, with its parasitics and the mode's constraints
    puts "readback: begin $design.v"
    read_verilog $views/$design.v
    link_design $design
    puts "readback: end $design.v"
    set block [ord::get_db_block]
    puts "readback: $design.v: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, linked"

    # Ports of the netlist against the pin order file
    set listed {}
    set file [open $views/$design.pins.csv]
    while {[gets $file line] >= 0} {
        if {[regexp {^([^#,][^,]*),(input|output|inout),} $line -> name]} {
            lappend listed $name
        }
    }
    close $file
    set ports [lmap bterm [$block getBTerms] {$bterm getName}]
    puts [format "readback: %s.pins.csv: %d pins, %d not in the netlist, %d ports not in it" $design \
        [llength $listed] [missing_from $listed $ports] [missing_from $ports $listed]]
    if {[missing_from $listed $ports] || [missing_from $ports $listed]} {
        error "readback: the ports of $design.v and the pins of $design.pins.csv differ"
    }

    # Parasitics of each corner, once
    if {$part eq "func"} {
        foreach corner {SS TT FF} {
            puts "readback: begin ${design}_$corner.spef"
            read_spef -corner $corner $views/${design}_$corner.spef
            puts "readback: end ${design}_$corner.spef"
        }
    }
    puts "readback: begin $design.$part.sdc"
    read_sdc $views/$design.$part.sdc
    puts "readback: end $design.$part.sdc"
    puts "readback: $design.$part.sdc: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    if {$part eq "func"} {
        # Drivers without parasitics must drive nothing
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        set open 0
        set loaded 0
        foreach line [split $text \n] {
            if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "readback: cannot find the unannotated driver $name"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ni {"" NULL}
                && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
                puts "readback: $name drives a net without parasitics"
            } else {
                incr open
            }
        }
        puts "readback: parasitics: $loaded loaded drivers without them, $open unconnected outputs without them"
        if {$loaded} {
            error "readback: $loaded drivers with loads have no parasitics"
        }
        foreach corner {SS TT FF} {
            puts [format "readback: %s %s setup worst %s ps, hold worst %s ps" $part $corner \
                [worst_slack $corner max] [worst_slack $corner min]]
        }
    }
}
puts "readback: $part done"
