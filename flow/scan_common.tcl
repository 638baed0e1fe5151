# Scan netlist queries

# The cell behind a net, looking through buffers and inverters
proc scan_driver {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {}
}

# The clock port that reaches a register, through clock gates and buffers
proc scan_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set found [scan_driver $net]
        if {$found eq ""} {
            return ""
        }
        lassign $found kind object
        if {$kind eq "port"} {
            return $object
        }
        if {![string match ICG* [[$object getMaster] getName]]} {
            return ""
        }
        set net [[$object findITerm CLK] getNet]
    }
    return ""
}

# The register whose output reaches this one's D, if there is one
proc scan_data_source {inst} {
    set found [scan_driver [[$inst findITerm D] getNet]]
    if {[lindex $found 0] ne "inst"} {
        return ""
    }
    set source [lindex $found 1]
    if {[regexp {^(DFF|SDF)} [[$source getMaster] getName]]} {
        return $source
    }
    return ""
}
