# Hold repair measurements

source flow/corners.tcl
set_thread_count 4

# Take the margin that the layout was built with, where it differs from the settings
set margin_source "flow/settings.tcl"
if {[info exists ::env(HOLD_REPORT_MARGIN)]} {
    set hold_margin $::env(HOLD_REPORT_MARGIN)
    set margin_source "HOLD_REPORT_MARGIN"
}
set started [clock seconds]
set database $::env(HOLD_REPORT_DB)
set out_dir $::env(HOLD_REPORT_DIR)
set summary_lines {}

# Print a summary line to the log and keep it for the text report
proc say {text} {
    global summary_lines
    lappend summary_lines $text
    puts "hold_report: $text"
}

# Quote one CSV row
proc csv_row {fields} {
    set quoted {}
    foreach field $fields {
        if {[regexp {[,"\s]} $field]} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend quoted $field
    }
    return [join $quoted ,]
}

# Report a missing input and stop
proc fail {text} {
    puts "hold_report: ERROR $text"
    error "hold_report: $text"
}

# Load the database and its parasitics
set odb_file $build/$database.odb
set spef_file $build/$database.spef
if {![file exists $odb_file]} {
    fail "no database $odb_file"
}
if {$database eq "final" && ![file exists $spef_file]} {
    fail "no parasitics $spef_file for the final database"
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl
if {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extract_parasitics -for_timing with $platform/rcx_patterns.rules (no SPEF in the build)"
}
file mkdir $out_dir
set block [ord::get_db_block]

# Read the derates from the constraints
# The flop clock paths take the plain cell and net derates, so those are the ones the OCV term is built from.
set sdc_text [read [set channel [open $::env(SDC_FILE)]]]
close $channel
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side -cell_delay (\[0-9.\]+)\\s*$" $sdc_text -> derate($side)]} {
        fail "no plain -$side -cell_delay derate in $::env(SDC_FILE)"
    }
}

# Netlist helpers
proc sta_name {name} {
    string map {\\ {}} $name
}
proc starts_with {prefix text} {
    string equal -length [string length $prefix] $prefix $text
}
proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}
proc is_flop_master {master} {
    regexp {^(DFF|SDF)} $master
}
proc is_repeater_master {master} {
    regexp {^(BUF|INV|HB|CKINV)} $master
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Count the objects
# Spare cells (names starting with spare_prefix) are counted apart: their spare scan flops are in no chain.
set counts [dict create instances 0 hold_buffers 0 scan_flops 0 other_flops 0 clock_gates 0 clock_buffers 0 macros 0 \
    spare_cells 0]
set hold_buffers {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts instances
    if {[string match ${spare_prefix}* [$inst getName]]} {
        dict incr counts spare_cells
    } elseif {[is_hold_buffer $inst]} {
        dict incr counts hold_buffers
        lappend hold_buffers $inst
    } elseif {[string match SDFH* $master]} {
        dict incr counts scan_flops
        lappend scan_flops $inst
    } elseif {[string match DFF* $master]} {
        dict incr counts other_flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match BUF*_ASAP7_75t_L $master] && [string match clkbuf* [$inst getName]]} {
        dict incr counts clock_buffers
    } elseif {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    }
}
foreach key {hold_buffers scan_flops clock_gates clock_buffers macros} {
    if {[dict get $counts $key] == 0} {
        fail "no $key found in $odb_file"
    }
}
foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "clock $clock is not defined by $::env(SDC_FILE)"
    }
}

# Header
say "database $odb_file"
say "parasitics $parasitics"
say "corner fast, mode func, min delay (hold) checks"
say "derates early $derate(early), late $derate(late) (from the constraints)"
say "repair margin hold_margin = $hold_margin ps (from $margin_source), taken off the sampled slacks"
say [format "objects: %d cells (no taps or fill), %d hold buffers, %d scan flops, %d plain flops, %d clock gates,\
    %d clock tree buffers, %d macros, %d spare cells and their ties" {*}[dict values $counts]]

# Time every endpoint at the fast corner
with_output_to_variable end_text {
    report_checks -path_delay min -scenes fast -format end -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -no_line_splits -digits 3
}
set endpoint_slack [dict create]
foreach line [split $end_text \n] {
    if {[regexp {^\s*$|^min_delay/hold group|^\s+Required|^Endpoint\s|^-+$} $line]} continue
    if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
              -> pin cell required arrival slack]} {
        fail "cannot parse endpoint line: $line"
    }
    if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
        dict set endpoint_slack $pin $slack
    }
}
if {[dict size $endpoint_slack] == 0} {
    fail "no hold endpoints at the fast corner"
}
say "fast hold endpoints timed: [dict size $endpoint_slack]"

# Hold buffer chains
# A chain is a hold buffer whose input comes from something else, with every hold buffer behind it. Its ends
# are the other pins on the chain's nets. A plain buffer or inverter there is looked through, together with
# any hold buffers behind it, and the end found that way is marked as reached through a buffer.
proc sink_kinds {net visited} {
    set direct [expr {[llength $visited] == 1}]
    set kinds {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend kinds [list output_port $direct]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$direct && [is_hold_buffer $inst]} continue
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend kinds [list macro_input $direct]
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend kinds [list scan_SI $direct]
        } elseif {[is_flop_master $master] && $pin eq "D"} {
            lappend kinds [list flop_D $direct]
        } elseif {[is_repeater_master $master] && [llength $visited] < 8} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $visited} {
                lappend kinds {*}[sink_kinds $output [concat $visited [list $output]]]
            }
        } else {
            lappend kinds [list other_input $direct]
        }
    }
    return $kinds
}

set chain_rows {}
set length_histogram [dict create 1 0 2 0 3 0 4 0 5 0 6+ 0]
set kind_names {scan_SI flop_D other_input macro_input output_port}
foreach kind $kind_names {
    set kind_stats($kind) [dict create chains 0 buffers 0 direct_chains 0 direct_buffers 0]
}
set master_counts [dict create]
set branching 0
set multi_kind 0
set through_chains 0
set chained 0
foreach head $hold_buffers {
    dict incr master_counts [[$head getMaster] getName]
    set driver [net_driver [[$head findITerm A] getNet]]
    if {$driver ne "" && [is_hold_buffer [$driver getInst]]} continue
    set members {}
    set depth 0
    set ends {}
    set level [list $head]
    while {[llength $level]} {
        incr depth
        set next {}
        foreach buffer $level {
            lappend members $buffer
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} {
                fail "hold buffer [$buffer getName] drives no net"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                }
            }
            lappend ends {*}[sink_kinds $net [list $net]]
        }
        set level $next
    }
    set size [llength $members]
    incr chained $size
    if {$size != $depth} {
        incr branching
    }
    set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    set direct_kinds [lsort -unique [lmap end $ends {expr {[lindex $end 1] ? [lindex $end 0] : [continue]}}]]
    if {[llength $kinds] == 0} {
        fail "hold chain at [$head getName] ends nowhere"
    }
    if {[llength $kinds] > 1} {
        incr multi_kind
    }
    set through [expr {[llength $direct_kinds] < [llength $kinds] || [llength $ends] > [llength [lsearch -all \
        -index 1 $ends 1]]}]
    incr through_chains $through
    foreach kind $kinds {
        dict incr kind_stats($kind) chains
        dict incr kind_stats($kind) buffers $size
        if {$kind in $direct_kinds} {
            dict incr kind_stats($kind) direct_chains
            dict incr kind_stats($kind) direct_buffers $size
        }
    }
    dict incr length_histogram [expr {$size >= 6 ? "6+" : $size}]
    set masters [lmap member $members {[$member getMaster] getName}]
    lappend chain_rows [list [$head getName] $size $depth [join $kinds " "] [join $direct_kinds " "] \
        [join $masters " "]]
}
if {$chained != [dict get $counts hold_buffers]} {
    fail "hold chains hold $chained buffers of [dict get $counts hold_buffers]; some chain is a loop"
}

set chain_file [open $out_dir/hold_chains.csv w]
puts $chain_file [csv_row {head buffers depth end_kinds direct_end_kinds masters}]
foreach row $chain_rows {
    puts $chain_file [csv_row $row]
}
close $chain_file

say ""
say "Hold buffers"
say [format "  %d hold buffers in %d chains, %d of them branch" [dict get $counts hold_buffers] \
    [llength $chain_rows] $branching]
say "  chain length (buffers): [join [lmap {length number} $length_histogram {format %s:%d $length $number}] {, }]"
say "  by end pin: a chain reaching several kinds counts under each ($multi_kind chains do), and $through_chains\
    chains reach some end only through a plain buffer or inverter"
say [format "    %-12s %7s %8s %15s %16s" kind chains buffers "chains direct" "buffers direct"]
foreach kind $kind_names {
    say [format "    %-12s %7d %8d %15d %16d" $kind {*}[dict values $kind_stats($kind)]]
}
say "  by master:"
foreach master [lsort [dict keys $master_counts]] {
    say [format "    %-20s %6d" $master [dict get $master_counts $master]]
}

# Clock tree ancestry
# The net that feeds a clock net's driver, through buffers, inverters and gates, up to a port.
set parent_of [dict create]
proc clock_parent {net} {
    global parent_of
    set name [$net getName]
    if {[dict exists $parent_of $name]} {
        return [dict get $parent_of $name]
    }
    set port [input_port $net]
    if {$port ne ""} {
        set result [list "port:$port" "" ""]
    } else {
        set driver [net_driver $net]
        if {$driver eq ""} {
            fail "clock net $name has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set result [list [[$inst findITerm CLK] getNet] $inst gate]
        } elseif {[is_repeater_master $master]} {
            set result [list [[$inst findITerm A] getNet] $inst buffer]
        } else {
            fail "clock net $name is driven by $master [$inst getName]"
        }
    }
    dict set parent_of $name $result
    return $result
}
set ancestry_of [dict create]
proc clock_ancestry {net} {
    global ancestry_of
    set name [$net getName]
    if {[dict exists $ancestry_of $name]} {
        return [dict get $ancestry_of $name]
    }
    set names [list $name]
    set gate ""
    while {1} {
        lassign [clock_parent $net] parent driver kind
        if {[string match port:* $parent]} {
            lappend names $parent
            break
        }
        if {$kind eq "gate" && $gate eq ""} {
            set gate [$driver getName]
        }
        set net $parent
        lappend names [$net getName]
        if {[llength $names] > 64} {
            fail "clock net $name is over 64 levels deep"
        }
    }
    dict set ancestry_of $name [list $names $gate]
    return [list $names $gate]
}

# Trace every scan input back to its source
proc trace_source {net} {
    set holds 0
    set others 0
    for {set steps 0} {$steps < 128} {incr steps} {
        set port [input_port $net]
        if {$port ne ""} {
            return [list port $port $holds $others]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list none "" $holds $others]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_hold_buffer $inst]} {
            incr holds
        } elseif {[is_repeater_master $master]} {
            incr others
        } elseif {[is_flop_master $master]} {
            return [list flop $inst $holds $others]
        } else {
            return [list logic $inst $holds $others]
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "scan path into [$net getName] is over 128 cells long"
}

set class_names {a_same_leaf b_one_level_up c_higher_branch d_other_clock}
foreach class $class_names {
    set class_stats($class) [dict create connections 0 with_hold 0 buffers 0 other_repeaters 0 slack_sum 0.0 \
        slack_count 0 slack_min ""]
}
set depth_histogram [dict create]
set same_gate_higher 0
set port_sources 0
set port_hold_buffers 0
set connection_rows {}
set hold_si_pins {}
foreach flop $scan_flops {
    set si [$flop findITerm SI]
    set si_net [$si getNet]
    if {$si_net eq "NULL"} {
        fail "scan flop [$flop getName] has an open SI"
    }
    lassign [trace_source $si_net] kind source holds others
    set si_name "[sta_name [$flop getName]]/SI"
    set slack [expr {[dict exists $endpoint_slack $si_name] ? [dict get $endpoint_slack $si_name] : ""}]
    if {$holds > 0} {
        lappend hold_si_pins $si_name
    }
    if {$kind eq "port"} {
        incr port_sources
        incr port_hold_buffers $holds
        lappend connection_rows [list $source $si_name port "" $holds $others $slack]
        continue
    }
    if {$kind ne "flop"} {
        fail "SI of [$flop getName] is driven by $kind [expr {$source eq {} ? {} : [$source getName]}]"
    }
    set capture_net [[$flop findITerm CLK] getNet]
    set launch_net [[$source findITerm CLK] getNet]
    if {$capture_net eq "NULL" || $launch_net eq "NULL"} {
        fail "flop without clock net between [$source getName] and [$flop getName]"
    }
    lassign [clock_ancestry $capture_net] capture_path capture_gate
    lassign [clock_ancestry $launch_net] launch_path launch_gate
    set depth ""
    if {[lindex $capture_path end] ne [lindex $launch_path end]} {
        set class d_other_clock
    } else {
        set launch_index [dict create]
        set index 0
        foreach name $launch_path {
            dict set launch_index $name $index
            incr index
        }
        set index 0
        foreach name $capture_path {
            if {[dict exists $launch_index $name]} {
                set depth [expr {max($index, [dict get $launch_index $name])}]
                break
            }
            incr index
        }
        if {$depth == 0} {
            set class a_same_leaf
        } elseif {$depth == 1} {
            set class b_one_level_up
        } else {
            set class c_higher_branch
            dict incr depth_histogram $depth
            if {$capture_gate ne "" && $capture_gate eq $launch_gate} {
                incr same_gate_higher
            }
        }
    }
    dict incr class_stats($class) connections
    dict incr class_stats($class) buffers $holds
    dict incr class_stats($class) other_repeaters $others
    if {$holds > 0} {
        dict incr class_stats($class) with_hold
    }
    if {$slack ne ""} {
        dict set class_stats($class) slack_sum [expr {[dict get $class_stats($class) slack_sum] + $slack}]
        dict incr class_stats($class) slack_count
        set low [dict get $class_stats($class) slack_min]
        if {$low eq "" || $slack < $low} {
            dict set class_stats($class) slack_min $slack
        }
    }
    lappend connection_rows [list [sta_name [$source getName]] $si_name $class $depth $holds $others $slack]
}

set connection_file [open $out_dir/scan_connections.csv w]
puts $connection_file [csv_row {source si_pin class common_depth hold_buffers other_repeaters fast_hold_slack_ps}]
foreach row $connection_rows {
    puts $connection_file [csv_row $row]
}
close $connection_file

set flop_connections 0
foreach class $class_names {
    incr flop_connections [dict get $class_stats($class) connections]
}
if {$flop_connections == 0} {
    fail "no flop to flop scan connections"
}
say ""
say "Scan connections"
say [format "  %d scan inputs: %d from a scan_in port (%d hold buffers), %d from a flop" [llength $scan_flops] \
    $port_sources $port_hold_buffers $flop_connections]
say "  class            connections  with hold  hold buffers  other repeaters  SI slack mean  SI slack min (ps, fast)"
foreach class $class_names {
    set stats $class_stats($class)
    set count [dict get $stats slack_count]
    set mean [expr {$count ? [format %.1f [expr {[dict get $stats slack_sum] / $count}]] : "-"}]
    set low [expr {$count ? [format %.1f [dict get $stats slack_min]] : "-"}]
    say [format "  %-16s %11d  %9d  %12d  %15d  %13s  %12s" $class [dict get $stats connections] \
        [dict get $stats with_hold] [dict get $stats buffers] [dict get $stats other_repeaters] $mean $low]
}
say "  common clock net depth from the leaves in class c: [join [lmap depth [lsort -integer [dict keys \
    $depth_histogram]] {format %d:%d $depth [dict get $depth_histogram $depth]}] {, }]"
say "  class c connections whose nearest clock gate is shared: $same_gate_higher"

# Hold check terms along one path
# Terms come from the expanded report. The clock path ends at the first pin of the start instance, the data
# path starts at its second. Hold buffers are counted by the increments on their output pins, which include
# the wire into them.
proc path_lines {text} {
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])?\s*(\S.*?)\s*$} $line -> increment time edge rest]} {
            set pin ""
            if {$edge ne "" && [regexp {^(\S+)(?: \((.*)\))?$} $rest -> name cell]} {
                set pin $name
            }
            lappend lines [list $increment $time $pin $rest]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack \(\S+\))\s*$} $line \
                       -> value label]} {
            lappend lines [list "" $value "" $label]
        }
    }
    return $lines
}
proc hold_terms {endpoint scene} {
    with_output_to_variable text {
        report_checks -to [get_pins [string map {[ \\[ ] \\]} $endpoint]] -path_delay min -scenes $scene \
            -format full_clock_expanded -digits 3 -no_line_splits
    }
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
        fail "no hold path to $endpoint:\n$text"
    }
    set terms [dict create endpoint $endpoint startpoint $start]
    set section arrival
    set launch {}
    set capture {}
    set data_lines {}
    set start_seen 0
    set uncertainty ""
    set crpr 0.0
    set library ""
    foreach item [path_lines $text] {
        lassign $item increment time pin rest
        if {$section eq "slack"} {
            if {[string match "slack *" $rest]} {
                dict set terms slack $time
            }
            continue
        }
        if {$rest eq "data arrival time"} {
            dict set terms arrival $time
            set section required
            continue
        }
        if {$rest eq "data required time"} {
            dict set terms required $time
            set section slack
            continue
        }
        if {$section eq "arrival"} {
            if {$start_seen == 0 && ($pin eq $start || [starts_with $start/ $pin])} {
                if {$pin eq $start} {
                    dict set terms launch_latency [expr {$time - $increment}]
                    dict set terms clock_to_q 0.0
                    dict set terms port_start 1
                    set start_seen 2
                    continue
                }
                lappend launch [list $pin $time]
                dict set terms launch_latency $time
                set start_seen 1
            } elseif {$start_seen == 1} {
                dict set terms clock_to_q $increment
                set start_seen 2
            } elseif {$start_seen == 2} {
                lappend data_lines [list $pin $increment]
            } elseif {$pin ne ""} {
                lappend launch [list $pin $time]
            }
        } else {
            switch -- $rest {
                "clock uncertainty" {set uncertainty $increment}
                "clock reconvergence pessimism" {set crpr $increment}
                "library hold time" {set library $increment}
                default {
                    if {$pin ne ""} {
                        lappend capture [list $pin $time]
                        dict set terms capture_latency $time
                    }
                }
            }
        }
    }
    foreach key {arrival required slack launch_latency clock_to_q capture_latency} {
        if {![dict exists $terms $key]} {
            fail "hold path to $endpoint: no $key in the report:\n$text"
        }
    }
    if {$library eq "" || $uncertainty eq ""} {
        fail "hold path to $endpoint: no library hold time or uncertainty:\n$text"
    }
    set hold_delay 0.0
    foreach item $data_lines {
        lassign $item pin increment
        if {[regexp {^hold[0-9]+/} $pin]} {
            set hold_delay [expr {$hold_delay + $increment}]
        }
    }
    set data_delay [expr {[dict get $terms arrival] - [dict get $terms launch_latency] - [dict get $terms clock_to_q]}]
    dict set terms data_hold_buffers $hold_delay
    dict set terms data_rest [expr {$data_delay - $hold_delay}]
    dict set terms uncertainty $uncertainty
    dict set terms crpr_credit [expr {$crpr == 0 ? 0.0 : -$crpr}]
    dict set terms library_hold $library

    # Check that the terms add up to the reported slack
    set required [expr {[dict get $terms capture_latency] + $uncertainty + $crpr + $library}]
    if {abs($required - [dict get $terms required]) > 0.01 ||
        abs([dict get $terms required] - [dict get $terms arrival] + [dict get $terms slack]) > 0.01} {
        fail "hold path to $endpoint: terms do not add up to the slack:\n$text"
    }

    # Split the clock paths where they part
    set common_launch 0.0
    set common_capture 0.0
    # A path from a port gets no CRPR, so its whole clock paths count as unshared.
    if {![dict exists $terms port_start]} {
        foreach launch_item $launch capture_item $capture {
            if {[lindex $launch_item 0] eq "" || [lindex $launch_item 0] ne [lindex $capture_item 0]} break
            set common_launch [lindex $launch_item 1]
            set common_capture [lindex $capture_item 1]
        }
    }
    dict set terms launch_unshared [expr {[dict get $terms launch_latency] - $common_launch}]
    dict set terms capture_unshared [expr {[dict get $terms capture_latency] - $common_capture}]
    if {[dict exists $terms port_start]} {
        dict set terms launch_clock $start
    } else {
        dict set terms launch_clock [lindex $launch end 0]
    }
    return $terms
}

# Choose the sample endpoints
proc worst_pins {pattern count} {
    global endpoint_slack
    set found {}
    dict for {pin slack} $endpoint_slack {
        if {[regexp $pattern $pin]} {
            lappend found [list $pin $slack]
        }
    }
    return [lmap item [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {lindex $item 0}]
}
set flop_pins [dict create]
foreach inst [$block getInsts] {
    if {[is_flop_master [[$inst getMaster] getName]]} {
        dict set flop_pins [sta_name [$inst getName]] 1
    }
}
set worst_si {}
foreach pin [worst_pins {/SI$} 1000] {
    if {[dict exists $flop_pins [file dirname $pin]] && [llength $worst_si] < 20} {
        lappend worst_si $pin
    }
}
set worst_d {}
foreach pin [worst_pins {/D$} 1000] {
    if {[dict exists $flop_pins [file dirname $pin]] && [llength $worst_d] < 20} {
        lappend worst_d $pin
    }
}
expr {srand(13)}
set pool {}
foreach pin [lsort $hold_si_pins] {
    if {[dict exists $endpoint_slack $pin]} {
        lappend pool $pin
    }
}
set random_si {}
while {[llength $random_si] < 20 && [llength $pool]} {
    set index [expr {int(rand() * [llength $pool])}]
    lappend random_si [lindex $pool $index]
    set pool [lreplace $pool $index $index]
}
if {[llength $worst_si] < 20 || [llength $worst_d] < 20 || [llength $random_si] < 20} {
    fail "sample short: [llength $worst_si] SI, [llength $worst_d] D, [llength $random_si] random SI endpoints"
}

# Take the terms with the derates, then again without them
# The derate-free pass names the same launch clock pin, so both passes time one pair of flops.
set samples {}
foreach {group pins} [list worst_SI $worst_si worst_D $worst_d random_SI $random_si] {
    foreach pin $pins {
        lappend samples [list $group [hold_terms $pin fast]]
    }
}
foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
}
set measured {}
foreach sample $samples {
    lassign $sample group terms
    set endpoint [dict get $terms endpoint]
    set launch_pin [dict get $terms launch_clock]
    set from [expr {[string match */* $launch_pin] ? [get_pins [string map {[ \\[ ] \\]} $launch_pin]] : \
        [get_ports [string map {[ \\[ ] \\]} $launch_pin]]}]
    with_output_to_variable text {
        report_checks -from $from -to [get_pins [string map {[ \\[ ] \\]} $endpoint]] -path_delay min \
            -scenes fast -format full_clock_expanded -digits 3 -no_line_splits
    }
    set launch_latency ""
    set capture_latency ""
    set crpr 0.0
    set section arrival
    foreach item [path_lines $text] {
        lassign $item increment time pin rest
        if {$rest eq "data arrival time" || $rest eq "data required time"} {
            set section [expr {$section eq "arrival" ? "required" : "slack"}]
        } elseif {$section eq "arrival" && $pin eq $launch_pin} {
            set launch_latency [expr {[string match */* $pin] ? $time : $time - $increment}]
        } elseif {$section eq "required" && $rest eq "clock reconvergence pessimism"} {
            set crpr $increment
        } elseif {$section eq "required" && $pin ne "" && [starts_with "[file dirname $endpoint]/" $pin]} {
            set capture_latency $time
        }
    }
    if {$launch_latency eq "" || $capture_latency eq ""} {
        fail "derate-free path to $endpoint from $launch_pin: cannot find the clock latencies:\n$text"
    }
    set skew_derated [expr {[dict get $terms capture_latency] - [dict get $terms launch_latency] \
                                - [dict get $terms crpr_credit]}]
    set skew_plain [expr {$capture_latency - $launch_latency + $crpr}]
    lappend measured [expr {$skew_derated - $skew_plain}]
}
foreach side {early late} {
    set_timing_derate -$side -cell_delay $derate($side)
    set_timing_derate -$side -net_delay $derate($side)
}

# Write the terms
set columns {group endpoint startpoint launch_latency capture_latency clock_to_q data_hold_buffers data_rest \
                 library_hold uncertainty crpr_credit ocv_first_order ocv_measured slack slack_less_margin}
set term_file [open $out_dir/hold_terms.csv w]
puts $term_file [csv_row $columns]
say ""
say "Hold check terms at the fast corner (ps)"
say "  ocv_first_order is the unshared clock delays times the derate share, ocv_measured the change in capture\
    less launch latency less CRPR when the plain derates are set to 1.0"
say [format "  %-9s %-52s %7s %7s %6s %6s %6s %6s %5s %6s %6s %6s %6s %6s" group endpoint launch capture c2q \
    holdbuf rest lib unc crpr ocv1 ocvm slack s-marg]
foreach sample $samples ocv_measured $measured {
    lassign $sample group terms
    set launch_unshared [dict get $terms launch_unshared]
    set capture_unshared [dict get $terms capture_unshared]
    set ocv_first [expr {$capture_unshared * (1.0 - 1.0 / $derate(late)) + $launch_unshared * (1.0 / $derate(early) - 1.0)}]
    dict set terms group $group
    dict set terms ocv_first_order $ocv_first
    dict set terms ocv_measured $ocv_measured
    dict set terms slack_less_margin [expr {[dict get $terms slack] - $hold_margin}]
    set row {}
    foreach column $columns {
        set value [dict get $terms $column]
        if {[string is double -strict $value]} {
            set value [format %.3f $value]
        }
        lappend row $value
    }
    puts $term_file [csv_row $row]
    set name [dict get $terms endpoint]
    if {[string length $name] > 52} {
        set name "...[string range $name end-48 end]"
    }
    set numbers [lmap column [lrange $columns 3 end] {dict get $terms $column}]
    say [format "  %-9s %-52s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %5.1f %6.1f %6.1f %6.1f %6.1f %6.1f" $group $name \
        {*}$numbers]
}
close $term_file

# Group means of the terms
say "  means by group:"
foreach group {worst_SI worst_D random_SI} {
    set sums [dict create]
    set number 0
    foreach sample $samples ocv_measured $measured {
        lassign $sample sample_group terms
        if {$sample_group ne $group} continue
        incr number
        dict set terms ocv_measured $ocv_measured
        dict set terms ocv_first_order [expr {[dict get $terms capture_unshared] * (1.0 - 1.0 / $derate(late)) + \
                                                  [dict get $terms launch_unshared] * (1.0 / $derate(early) - 1.0)}]
        foreach column [lrange $columns 3 end-1] {
            if {![dict exists $sums $column]} {
                dict set sums $column 0.0
            }
            dict set sums $column [expr {[dict get $sums $column] + [dict get $terms $column]}]
        }
    }
    say [format "  %-9s %-52s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %5.1f %6.1f %6.1f %6.1f %6.1f %6.1f" $group \
        "mean of $number" {*}[lmap column [lrange $columns 3 end-1] {expr {[dict get $sums $column] / $number}}] \
        [expr {[dict get $sums slack] / $number - $hold_margin}]]
}

# Note what was left out
say ""
say "Notes: a path launched from a port has no clock-to-Q, and its launch latency is the clock arrival of\
    the input delay's reference. Such a path gets no CRPR, so both of its clock paths count as unshared.\
    Hold buffer delays include the wire into each buffer."
say "Not measured: the slow corner and the shift mode, hold at macro, clock gate and port pins beyond the\
    endpoint count, and the wire and cell parts of each delay apart."
say [format "Run time %d s" [expr {[clock seconds] - $started}]]

# Write the text report
set report [open $out_dir/hold_report.txt w]
puts $report "Hold repair report for $design"
puts $report ""
foreach line $summary_lines {
    puts $report $line
}
puts $report ""
puts $report "Files: hold_chains.csv (one row per chain), scan_connections.csv (one row per scan input),\
    hold_terms.csv (the sampled hold checks)."
close $report
