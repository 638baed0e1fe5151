# Scan chain order along the clock tree

source flow/scan_common.tcl
set block [ord::get_db_block]

# Place of a pin or of an instance's origin, in database units
proc pin_xy {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

# Order a net's loads by nearest neighbour from a start point
proc nearest_order {items x y} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            lassign [lindex $item 1] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend ordered [lindex $item 0]
        lassign [lindex $item 1] x y
    }
    return [list $ordered $x $y]
}

# Scan flops below a clock net, in tree order
# The flops on one leaf net come first, nearest neighbour from where the walk stands, then each branch in
# turn, nearest first. Consecutive flops then share a leaf net or the lowest branch point above them.
proc tree_order {net x y} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [list $inst [pin_xy $iterm]]
        } elseif {[regexp {^(BUF|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [list [$output getNet] [pin_xy $output]]
                }
            }
        }
    }
    lassign [nearest_order $flops $x $y] order x y
    lassign [nearest_order $branches $x $y] branch_order
    foreach branch $branch_order {
        lassign [tree_order $branch $x $y] below x y
        lappend order {*}$below
    }
    return [list $order $x $y]
}

# Net that carries scan_in to the chain's first SI, port buffers and repair's inverter pairs kept
proc chain_head {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan_order: no path from scan_in\[$chain\] to a scan input"
}

# Pin that takes the chain's last QN towards scan_out
# The walk from the port goes up through buffers and inverters only while each net has that one load. A net
# with more loads also carries functional data, so the pin on it is the one to move, and the cells above it
# stay where they are.
proc chain_tail {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set pin $port
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || $loads > 1} {
            return $pin
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    error "scan_order: no path from a scan output to scan_out\[$chain\]"
}

# Scan flops of each clock, and synchronizer first stages
# Spare flops stay off the chains. Their clock is tied low, so they have no clock to sort them by.
set first_stages [dict create]
set clock_count [dict create clk 0 pclk 0]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set clock [scan_clock $inst]
    if {![dict exists $clock_count $clock]} {
        error "scan_order: [$inst getName] has no clock from clk or pclk"
    }
    dict incr clock_count $clock
    set source [scan_data_source $inst]
    if {$source ne "" && [scan_clock $source] ne $clock} {
        dict set first_stages [$inst getName] 1
    }
}

# Walk each clock's tree from its port
set orders [dict create]
foreach clock {clk pclk} {
    set port_net [[$block findBTerm $clock] getNet]
    set pin_box [[$block findBTerm $clock] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set order [lindex [tree_order $port_net $x $y] 0]
    if {[llength $order] != [dict get $clock_count $clock]} {
        error "scan_order: tree of $clock reaches [llength $order] of [dict get $clock_count $clock] scan flops"
    }
    dict set orders $clock $order
}

# Cut the clk order into equal chains, the pclk flops form the last one
set chains {}
set ordered [dict get $orders clk]
set count [llength $ordered]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [chain_end_fixed [lrange $ordered $first $last] $first_stages]
}
lappend chains [chain_end_fixed [dict get $orders pclk] $first_stages]

# Find the chain ends before any pin moves
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [chain_head $block $chain]
    lappend tails [chain_tail $block $chain]
}

# Free every scan input
set old_nets [dict create]
foreach chain $chains {
    foreach inst $chain {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            dict set old_nets [[$input getNet] getName] 1
        }
        $input disconnect
    }
}

# Stitch each chain from its head net to its tail pin
set report [open $build/scan_chains.txt w]
set same_leaf 0
set links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [lindex $heads $chain]
    set previous_clock ""
    foreach inst $members {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$previous_clock ne ""} {
            incr links
            if {$clock_net eq $previous_clock} {
                incr same_leaf
            }
        }
        set previous_clock $clock_net
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    # Lift the port buffer's dont-touch for the move alone
    set tail [lindex $tails $chain]
    set old_tail [$tail getNet]
    set kept_buffer ""
    if {[string match *ITerm* $tail] && [[$tail getInst] isDoNotTouch]} {
        set kept_buffer [$tail getInst]
        $kept_buffer setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $previous
    if {$kept_buffer ne ""} {
        $kept_buffer setDoNotTouch 1
    }
    dict set old_nets [$old_tail getName] 1
    set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    puts $report "chain $chain $clock [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
    puts "scan_order: chain $chain on $clock, [llength $members] flops"
}
close $report

# Remove buffers left driving nothing
set removed [llength [$block getInsts]]
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dead_driver $net
    }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan_order: $same_leaf of $links links join flops on one leaf net, $removed dead buffers removed"
