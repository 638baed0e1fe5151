# FREEZE ECO on the routed database

source flow/corners.tcl
source flow/reports.tcl
source flow/flavors.tcl
source flow/repair.tcl
source flow/checks.tcl
source flow/scan_common.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_buffers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set db [ord::get_db]
set block [ord::get_db_block]
set patch [dict create]
source $::env(ECO_PATCH)

# Note where every start cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
puts "freeze: [dict size $start_places] start cells, fill aside"

# Take the fill out and hold every start cell in place
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Create the new registers under the names synthesis gave them
# The database keeps brackets in instance names escaped, as the routed registers have them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set new_insts {}
set new_nets [dict create]
set net_count 0
proc new_net {} {
    global block net_count
    incr net_count
    return [odb::dbNet_create $block "freeze_eco_net$net_count"]
}
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
foreach register [dict get $patch registers] {
    set inst [odb::dbInst_create $block $scan_master [db_name [dict get $register name]]]
    set output [new_net]
    [$inst findITerm QN] connect $output
    dict set new_nets "reg:[dict get $register name]" $output
    lappend new_insts $inst
}

# Create the gates, each with a new output net
set gate_count 0
foreach cell [dict get $patch cells] {
    incr gate_count
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "freeze: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master "freeze_eco_cell$gate_count"]
    set output [new_net]
    [$inst findITerm [dict get $cell output]] connect $output
    dict set new_nets "net:[dict get $cell net]" $output
    lappend new_insts $inst
}

# Resolve a source: a new net, a frozen net, a frozen net inverted, or a register output
set inverters [dict create]
set inverter_count 0
proc source_net {source} {
    global block db new_nets inverters inverter_count new_insts
    set kind [lindex [dict keys $source] 0]
    set value [dict get $source $kind]
    switch $kind {
        new {
            return [dict get $new_nets "net:$value"]
        }
        old {
            foreach name $value {
                set net [$block findNet $name]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            error "freeze: none of $value is in the database"
        }
        inverted {
            set name [lindex $value 0]
            if {![dict exists $inverters $name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "freeze: $name is not in the database"
                }
                incr inverter_count
                set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "freeze_eco_inverter$inverter_count"]
                [$inst findITerm A] connect $net
                set output [new_net]
                [$inst findITerm Y] connect $output
                lappend new_insts $inst
                dict set inverters $name $output
            }
            return [dict get $inverters $name]
        }
        register {
            lassign [split $value /] name pin
            if {[dict exists $new_nets "reg:$name"]} {
                return [dict get $new_nets "reg:$name"]
            }
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "freeze: no register $name"
            }
            return [[$inst findITerm $pin] getNet]
        }
    }
}

# Wire the gates' and registers' inputs
set gate_count 0
foreach cell [dict get $patch cells] {
    incr gate_count
    set inst [$block findInst "freeze_eco_cell$gate_count"]
    dict for {pin source} [dict get $cell inputs] {
        [$inst findITerm $pin] connect [source_net $source]
    }
}
foreach register [dict get $patch registers] {
    set inst [$block findInst [db_name [dict get $register name]]]
    [$inst findITerm D] connect [source_net [dict get $register d]]
}

# Move the changed endpoints to their new logic, and sweep what no longer drives anything
set removed {}
proc sweep {net} {
    global block removed
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fakeram|TIE)} $master]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend stack {*}$inputs
    }
}
dict for {endpoint source} [dict get $patch endpoints] {
    lassign [split $endpoint /] name pin
    set inst [$block findInst [db_name $name]]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
    sweep $old
}
puts "freeze: [llength [dict get $patch registers]] registers, $gate_count gates and $inverter_count inverters added"
puts "freeze: [llength $removed] cells removed as dead after the change: [join $removed {, }]"

# Place each new cell at the middle of the pins it meets
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set targets [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_insts $other_inst] >= 0} {
                    if {![dict exists $targets [$other_inst getName]]} {
                        continue
                    }
                    lassign [dict get $targets [$other_inst getName]] x y
                } else {
                    lassign [pin_centre $other] x y
                }
                incr xs $x
                incr ys $y
                incr count
            }
        }
        if {$count > 0} {
            dict set targets [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] px py
    puts [format "freeze: placed %s (%s) %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
        [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]]
}

# Stitch each new register into the chain of its clock, after the nearest register there
# Each takes the clock leaf and the scan enable of that register, whose clock reaches it through buffers alone. The synchronizer's stages stay in order, so
# its first stage feeds its second.
set chains_file $build/scan_chains.txt
set handle [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set stitched {}
foreach register [dict get $patch registers] {
    set name [db_name [dict get $register name]]
    set inst [$block findInst $name]
    set clock [dict get $register clock]
    lassign [pin_centre [$inst findITerm QN]] x y
    set previous_name ""
    if {[regexp {^(.*)\.stable\$} $name -> prefix] && [dict exists $stitched "$prefix.meta"]} {
        set previous_name [dict get $stitched "$prefix.meta"]
    }
    if {$previous_name ne ""} {
        set previous [$block findInst $previous_name]
    } else {
        set best ""
        set best_distance 1e18
        foreach candidate [$block getInsts] {
            if {![string match SDFH* [[$candidate getMaster] getName]] || $candidate eq $inst} {
                continue
            }
            if {[lsearch -exact $new_insts $candidate] >= 0} {
                continue
            }
            lassign [pin_centre [$candidate findITerm QN]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance >= $best_distance} {
                continue
            }
            set next_found 0
            foreach load [[[$candidate findITerm QN] getNet] getITerms] {
                if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                    set next_found 1
                }
            }
            if {!$next_found || [scan_driver [[$candidate findITerm CLK] getNet]] ne [list port $clock]} {
                continue
            }
            set best $candidate
            set best_distance $distance
        }
        set previous $best
        if {$previous eq ""} {
            error "freeze: no chain register on $clock near $name"
        }
    }
    set link [[$previous findITerm QN] getNet]
    set next ""
    foreach load [$link getITerms] {
        if {[[$load getMTerm] getName] eq "SI" && [$load getInst] ne $inst} {
            set next $load
        }
    }
    [$inst findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    [$inst findITerm SI] connect $link
    if {$next ne ""} {
        $next disconnect
        $next connect [[$inst findITerm QN] getNet]
    }
    if {[regexp {^(.*)\.meta\$} $name -> prefix]} {
        dict set stitched "$prefix.meta" $name
    }
    set index [lsearch -exact $chain_lines "  [$previous getName]"]
    if {$index < 0} {
        error "freeze: [$previous getName] is in no chain"
    }
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "  $name"]
    puts "freeze: $name joins the $clock chain after [$previous getName], on its clock leaf [[[$previous findITerm CLK] getNet] getName]"
}

# Recount the chains and write them
set counted {}
set header -1
set length 0
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) \d+$} $line -> number clock]} {
        if {$header >= 0} {
            lset counted $header [lreplace [lindex $counted $header] 3 3 $length]
        }
        set header [llength $counted]
        set length 0
        lappend counted [list chain $number $clock 0]
    } else {
        incr length
        lappend counted $line
    }
}
lset counted $header [lreplace [lindex $counted $header] 3 3 $length]
set handle [open $chains_file w]
foreach line $counted {
    if {[string match "chain *" [lindex $line 0]] && [llength $line] == 4} {
        puts $handle [join $line " "]
    } else {
        puts $handle $line
    }
}
close $handle

# Route the touched nets again, the rest keeps its wires
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {endpoint source} [dict get $patch endpoints] {
    lassign [split $endpoint /] name pin
    set net [[[$block findInst [db_name $name]] findITerm $pin] getNet]
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "freeze: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/freeze_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check that no start cell moved
proc moved_cells {} {
    global block start_places
    set moved {}
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign $place x y orient
        lassign [$inst getLocation] nx ny
        if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    return $moved
}
puts "freeze: [llength [moved_cells]] start cells moved after routing"

# Repair on extracted wires, start cells still held
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage freeze_routed
set routed_repair_rounds $eco_rounds
set routed_hold_margin $eco_hold_margin
set routed_setup_margin $eco_setup_margin
set routed_repair_args {}
set routed_repair_drc $reports/freeze_repair_drc.rpt
source $::env(ROUTED_REPAIR_HOOK)
puts "freeze: [llength [moved_cells]] start cells moved after repair"

# Give the start cells back their own status, then fill
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $place 3]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage freeze
report_flavors freeze
set drc_file $reports/freeze_route_drc.rpt
if {[file exists $reports/freeze_repair_drc.rpt]} {
    set drc_file $reports/freeze_repair_drc.rpt
}
write_route_checks $reports/freeze_checks.txt $drc_file
write_db $build/freeze.odb
