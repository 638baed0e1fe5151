# Felloe-EQ placement

source flow/load.tcl
source flow/flavors.tcl
read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Fence the pass-through stages to their edges
# Left to itself the placer set both stages in the east half of the crossing. An inclusive region at each
# edge, over the band of the bus's pins, holds each stage next to its pins and leaves the region open to
# other cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMax] - round($passthru_band * $dbu)}]
set fence [expr {round($passthru_fence * $dbu)}]
foreach {stage x0 x1} [list west [$core xMin] [expr {[$core xMin] + $fence}] \
                            east [expr {[$core xMax] - $fence}] [$core xMax]] {
    set region [odb::dbRegion_create $block passthru_$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $band_bottom $x1 [$core yMax]
    set group [odb::dbGroup_create $region passthru_$stage]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_passthru.${stage}_*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count != 272} {
        error "place: $count registers in the $stage pass-through stage, 272 expected"
    }
    puts "place: $count registers of the $stage pass-through stage fenced"
}

# First placement, for the chain order
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -density $place_density -random_seed $place_seed -timing_driven -incremental

# Port buffers and electrical repair
# scan_en reaches every scan flop and gets its buffer tree here.
estimate_parasitics -placement
buffer_ports

# Buffer the inputs that buffer_ports passed by
# It leaves out the inputs under case analysis, scan_en and test_mode, and every port needs its own buffer.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk pclk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [$port getName]_buffer
    puts "place: buffer added at input [$port getName]"
}

# Keep each port's buffer through the repairs
# The buffer on rst_n was gone by the end of placement, and sign-off then found the port on bare logic.
# Supply ports are passed by, because their nets reach every cell and would keep every buffer of the netlist.
set kept 0
foreach port [$block getBTerms] {
    if {[$port getName] in {clk pclk} || [$port getNet] eq "NULL"} continue
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
            incr kept
        }
    }
}
puts "place: $kept port buffers kept from repair"
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Spare cells for metal-only changes
# The groups go in after the tie repair, so that each keeps its one tie cell, and are legalized below with the
# rest. Gates, ties and tie nets are kept from repair. The flop is not, because the tree builder stops on a flop
# under dont_touch, and its clock, like every spare input, is tied low, so that no tree reaches it.
set db [ord::get_db]
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]

# Find the anchors: centroids of the lanes, the slot controller and the APB logic
set sums [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} $name -> lane]} {
        set group lane$lane
    } elseif {[string match u_slot_ctrl.* $name]} {
        set group slot
    } elseif {[string match u_apb.* $name]} {
        set group apb
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $sums $group]} {
        dict set sums $group {0 0 0}
    }
    lassign [dict get $sums $group] count sum_x sum_y
    dict set sums $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set anchors [dict create]
dict for {group sum} $sums {
    lassign $sum count sum_x sum_y
    dict set anchors $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Add the context banks: above the middle of each macro, past its halo
foreach inst [$block getInsts] {
    if {![regexp {^u_ctx(\d+)\.u_macro$} [$inst getName] -> bank]} continue
    set box [$inst getBBox]
    dict set anchors ctx$bank [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {[$box yMax] + round($macro_top_halo * $dbu)}]]
}
foreach group {lane0 slot ctx0 apb} {
    if {![dict exists $anchors $group]} {
        error "place: nothing found for the spare group $group"
    }
}
set order [concat [lsort -dictionary [dict keys $anchors lane*]] slot [lsort [dict keys $anchors ctx*]] apb]

# Make each group and set it down in one row centred on its anchor
set spare_groups [dict create]
set spare_total 0
foreach group $order {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie$spare_flavor] ${spare_prefix}${group}_tielo]
    set low [odb::dbNet_create $block ${spare_prefix}${group}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    set numbers [dict create]
    foreach cell $spare_mix {
        regexp {^(.*?)x\d+$} $cell -> kind
        set kind [string tolower $kind]
        dict incr numbers $kind
        set name ${spare_prefix}${group}_${kind}_[expr {[dict get $numbers $kind] - 1}]
        set inst [odb::dbInst_create $block [$db findMaster $cell$spare_flavor] $name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm connect $low
            }
        }
        lappend members $inst
    }
    lassign [dict get $anchors $group] x y
    set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row)) * $row}]
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {[$core xMin] + round(($x - $width / 2 - [$core xMin]) / double($site)) * $site}]
    foreach inst $members {
        $inst setOrient R0
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    dict set spare_groups $group [list $x $y [lmap inst $members {$inst getName}]]
    incr spare_total [expr {[llength $members] - 1}]
    puts [format "place: spare group %s: %d cells at (%.1f, %.1f)" $group [expr {[llength $members] - 1}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Keep the gates, the tie and its net from repair
    foreach inst $members {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_nets [$low getName]]
}
if {$spare_total != $spare_count} {
    error "place: $spare_total spare cells made, $spare_count expected"
}
puts "place: $spare_total spare cells in [dict size $spare_groups] groups, each with its own tie cell"

# Legal placement and setup repair with ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Trade spare slack for leakage
# Setup repair leaves about a third of the cells in SLVT, above the block's 28%. Cells with ample slack go
# back to the LVT cell of the same size, and a second repair, which changes no flavor, mends what that costs.
estimate_parasitics -placement
set swapped [swap_spare_slvt $vt_swap_slack]
puts "place: $swapped SLVT cells with over $vt_swap_slack ps of slack swapped to LVT"
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
improve_placement
check_placement -verbose

# Reports at the slow corner
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 50 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_wns -digits 1 > $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
set summary [open $reports/place_summary.txt]
foreach line [split [string trim [read $summary]] \n] {
    puts "place: $line"
}
close $summary

# Count the flavors of the logic cells
puts "place: [llength [[ord::get_db_block] getInsts]] instances"
report_flavors place

# List the spare cells where legalization left them
set listing [open $build/spare_cells.csv w]
puts $listing "instance,cell,group,x,y"
set farthest 0
dict for {group entry} $spare_groups {
    lassign $entry anchor_x anchor_y names
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "place: spare cell $name is gone"
        }
        lassign [$inst getLocation] x y
        puts $listing [format "%s,%s,%s,%.3f,%.3f" $name [[$inst getMaster] getName] $group \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set farthest [expr {max($farthest, abs($x - $anchor_x) + abs($y - $anchor_y))}]
    }
}
close $listing
puts [format "place: spare cells at most %.1f um from their anchors, listed in %s" [expr {double($farthest) / $dbu}] \
    $build/spare_cells.csv]

# Save
write_db $build/place.odb
write_def $build/place.def
