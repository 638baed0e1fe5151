# Felloe-EQ clock tree

source flow/corners.tcl
source flow/flavors.tcl
source flow/reports.tcl
source flow/repair.tcl
read_db $build/place.odb
read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $hold_buffers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers, and hold
# repair at their inputs would then pay for the difference. They are hung on the register tree below instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Take the SLVT flavor for the egress head register's clock gate
# Its enable comes from the dec_ready port within that port's budget, and the gate sits near the root,
# about 160 ps ahead of the registers' mean arrival. The SLVT gate needs 24 ps less setup at SS, which the
# routed repair cannot find, since clock gates are kept off its list.
set head_gate [$block findInst u_egress.u_head_gate.u_cell]
$head_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
puts "cts: [$head_gate getName] is [[$head_gate getMaster] getName]"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_sink_slew $clock_sink_slew -no_inverters

# Find the leaf nets of a clock that no gate or inverter stands behind
proc plain_leaf_nets {clock_net} {
    set leaves {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Place of a net's driver
proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    return {}
}

# Hang each SRAM beside the nearest leaf of the register tree
# Each macro takes its clock from the net that drives the leaf's buffer, through a buffer of its own placed
# beside that one, so that it is clocked with the leaf's registers. Hung below the leaf, it was clocked one
# buffer later, and every SRAM input, which needs about 50 ps of hold, paid for that in hold buffers.
foreach item $macro_clocks {
    lassign $item pin net_name
    set leaves [plain_leaf_nets [$block findNet $net_name]]
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set at [driver_xy $leaf]
        if {$at eq ""} continue
        set distance [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $net_name for [[$pin getInst] getName]"
    }
    lassign [driver_xy $best] driver_x driver_y
    set parent $best
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $pin connect $parent
    set macro [[$pin getInst] getName]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro/clk] \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] -buffer_name ${macro}_clock \
        -net_name ${macro}_clock
    puts [format "cts: %s on %s beside %s, %.1f um from its driver" $macro [$parent getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}
detailed_placement

# Stitch the chains again along the tree
# The placement's chains were cut by location before the tree existed, and most links joined flops on different
# leaf nets, each with its own hold repair. Chains now follow the tree, so that consecutive flops share a leaf
# net or the branch point just above it.
source flow/scan_order.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
estimate_parasitics -placement
report_stage_clocks cts_tree

# Electrical repair with margin, then setup repair and the SLVT share
repair_design_all_modes -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp
set share [report_flavors cts]
if {$share > $slvt_limit} {
    set swapped [swap_spare_slvt $vt_swap_slack]
    puts "cts: $swapped SLVT cells with over $vt_swap_slack ps of slack swapped to LVT"
    estimate_parasitics -placement
    repair_timing -setup -skip_vt_swap
}

# Hold repair at both corners and in both modes, with some margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage cts
report_flavors cts

# Save
write_db $build/cts.odb
