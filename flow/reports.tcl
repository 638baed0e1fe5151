# Stage reports

set reports $build/reports
file mkdir $reports

# Worst slack, total negative slack and failing endpoints of one corner and side
proc corner_slack {scene side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:.*\S)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(\(\S+\))?\s*$} $line -> required arrival slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# Skew and latency of each clock at each corner
proc report_stage_clocks {label} {
    global reports
    report_clock_skew -digits 1 > $reports/${label}_skew.txt
    report_clock_skew -hold -digits 1 >> $reports/${label}_skew.txt
    foreach scene {slow fast} {
        foreach clock {clk pclk} {
            set arrivals {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
                if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                    lappend arrivals [expr {($early + $late) / 2}]
                }
            }
            if {![llength $arrivals]} continue
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts [format "%s: %s %s latency mean %.1f ps, from %.1f to %.1f ps over %d registers" $label $clock \
                $scene $mean $low $high [llength $arrivals]]
        }
    }
}

# Slack at both corners, electrical limits and area
proc report_stage {label} {
    global reports
    set summary [open $reports/${label}_summary.txt w]
    foreach scene {slow fast shift_slow shift_fast} {
        foreach side {max min} {
            lassign [corner_slack $scene $side] worst total failing
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            set line [format "%s %s: worst %s ps, TNS %.1f ps, %d failing endpoints" $kind $scene $worst $total $failing]
            puts $summary $line
            puts "$label: $line"
        }
    }
    with_output_to_variable area {
        report_design_area
    }
    set area [string trim $area]
    puts $summary $area
    puts "$label: $area"
    close $summary
    report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $reports/${label}_ends.txt
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
        -digits 1 > $reports/${label}_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${label}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.txt
    report_stage_clocks $label
}
