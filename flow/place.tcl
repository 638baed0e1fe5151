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

# Save
write_db $build/place.odb
write_def $build/place.def
