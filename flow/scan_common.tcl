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

# No chain may end on a synchronizer's first stage, which would then drive a port
proc chain_end_fixed {chain first_stages} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
            return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
    }
    error "scan: a chain holds only synchronizer first stages"
}

# Net of a port, made where the netlist left the port open
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Remove a tie, buffer or inverter that drives nothing any more
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    if {$driver ne "" && [regexp {^(TIE|BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$upstream ne "NULL"} {
            remove_dead_driver $upstream
        }
    }
}
