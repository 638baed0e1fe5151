# Felloe-EQ placement

source flow/load.tcl
read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# First placement, for the chain order
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -density $place_density -random_seed $place_seed -timing_driven -incremental

# Port buffers and electrical repair
# scan_en reaches every scan flop and gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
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
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    if {$output eq ""} continue
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    set slack [get_property [get_pins $name/$output] slack_max]
    if {$slack eq "" || $slack < $vt_swap_slack} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
}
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
set flavors [dict create L 0 R 0 SL 0]
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
        dict incr flavors $flavor
        incr logic
    }
}
puts "place: [llength [[ord::get_db_block] getInsts]] instances, $logic logic cells"
dict for {flavor count} $flavors {
    puts [format "place: %sVT %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $logic}]]
}

# Save
write_db $build/place.odb
write_def $build/place.def
