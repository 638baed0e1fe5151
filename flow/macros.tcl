# Macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and index
proc macro_index {name kind} {
    if {![regexp "${kind}(\\d+)" $name -> index]} {
        return -1
    }
    return $index
}

set raw {}
set context {}
set decision {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {[macro_index $name raw] >= 0} {
            lappend raw [list [macro_index $name raw] $name]
        } else {
            lappend context [list [macro_index $name ctx] $name]
        }
    } elseif {$master eq "fakeram_256x64"} {
        lappend decision [list [macro_index $name dec] $name]
    }
}
set raw [lmap item [lsort -integer -index 0 $raw] {lindex $item 1}]
set context [lmap item [lsort -index 0 -integer [lsort -index 1 $context]] {lindex $item 1}]
set decision [lmap item [lsort -integer -index 0 $decision] {lindex $item 1}]
puts "macros: [llength $raw] raw, [llength $context] context, [llength $decision] decision"
if {[llength $raw] != 4 || [llength $context] != 4 || [llength $decision] != 8} {
    error "macros: expected 4 raw, 4 context and 8 decision macros"
}

# Columns from west to east, a slot's two decision macros stacked in one column
# The stacked pair keeps a row's gap, because the router otherwise reaches the lower macro's top pin with
# metal that breaks the spacing to the upper macro's supply strip.
set columns [concat [lmap name $raw {list $name}] [lmap name $context {list $name}]]
foreach {low high} $decision {
    lappend columns [list $low $high]
}

# Spread the spare width over the channels
set macro_width 16.72
set fixed [expr {2 * $macro_end_halo + 12 * ($macro_width + $site_width) + 5 * $macro_joint}]
set channel [expr {($core_right - $core_left - $fixed) / 6.0}]
puts [format "macros: channels %.3f um, joints %.3f um, ends %.3f um" $channel $macro_joint $macro_end_halo]
if {$channel < $macro_channel} {
    error "macros: the core leaves $channel um for each channel, under $macro_channel um"
}

# Place pairs mirrored so that their pins face the channel between them
proc on_sites {value} {
    global site_width
    return [expr {round(ceil($value / $site_width - 1e-6) * $site_width * 1000) / 1000.0}]
}
set x [on_sites [expr {$core_left + $macro_end_halo}]]
set row_left $x
set row_top $core_bottom
set blockages {}
set column_index 0
foreach column $columns {
    set pins_east [expr {$column_index % 2 == 0}]
    set orient [expr {$pins_east ? "MY" : "R0"}]
    set y $core_bottom
    foreach name $column {
        set inst [$block findInst $name]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_stack_gap}]
    }
    set y [expr {$y - $macro_stack_gap}]
    set row_top [expr {max($row_top, $y)}]
    set right [expr {$x + $macro_width}]
    incr column_index
    if {$column_index == [llength $columns]} {
        set x $right
    } elseif {$pins_east} {
        set x [on_sites [expr {$right + $channel}]]
        lappend blockages [list channel $right $core_bottom $x]
    } else {
        set x [on_sites [expr {$right + $macro_joint}]]
        lappend blockages [list hard $right $core_bottom $x]
    }
}
set row_right $x

# Cut rows at the joints, the ends and above the row
# The cut reaches a row boundary above the macros, so no tap or endcap is left in a part row.
set row_keepout_top [expr {$core_bottom + ceil(($row_top + $macro_top_halo - $core_bottom) / $row_height - 1e-6) * $row_height}]
set tap_halo_y [expr {$row_keepout_top - $row_top}]
set tap_halo_x [expr {$macro_end_halo + 1.0}]

# Keep the placer out of the channels
# Global placement ignores a partial blockage and the legalizer then moved cells out of the channels by up to
# 110 um. A soft blockage keeps the placer out and still lets repair put buffers there, by the macros' pins.
# The endcaps at the row ends stay outside.
foreach item $blockages {
    lassign $item kind left bottom right
    if {$kind ne "channel"} continue
    set inset [expr {$tap_halo_x + 0.54}]
    set blockage [odb::dbBlockage_create $block [expr {round(($left + $inset) * $dbu)}] \
        [expr {round($bottom * $dbu)}] [expr {round(($right - $inset) * $dbu)}] [expr {round($row_top * $dbu)}]]
    $blockage setSoft
}
puts [format "macros: row from %.3f to %.3f um, %.3f um high, rows cut to %.3f um" $row_left $row_right $row_top \
    $row_keepout_top]
if {$row_right + $macro_end_halo > $core_right + 1e-6} {
    error "macros: the row ends at $row_right um, past the core's east end less its halo"
}
