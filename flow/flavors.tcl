# Threshold flavors

# Swap SLVT cells with more than the given slack for the LVT cell of the same size
proc swap_spare_slvt {min_slack} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} continue
        if {[$inst isDoNotTouch]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [[$iterm getMTerm] getName]
            }
        }
        if {$output eq ""} continue
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        set slack [get_property [get_pins $name/$output] slack_max]
        if {$slack eq "" || $slack < $min_slack} continue
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
    }
    return $swapped
}

# Count the logic cells of each flavor, taps, fill and macros left out
proc flavor_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
            dict incr counts $flavor
        }
    }
    return $counts
}

# Print the flavor shares under a stage's label
proc report_flavors {label} {
    set counts [flavor_counts]
    set logic [tcl::mathop::+ {*}[dict values $counts]]
    puts "$label: $logic logic cells"
    dict for {flavor count} $counts {
        puts [format "%s: %sVT %d cells, %.1f%%" $label $flavor $count [expr {100.0 * $count / $logic}]]
    }
    return [expr {double([dict get $counts SL]) / $logic}]
}
