# Pins from the pin order file

set side_pitch 0.048
set side_offset 0.012
set north_pitch 0.048
set north_offset 0.012
set pin_depth 0.240

# Snap a coordinate onto a routing track
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set order [open $pin_order_file]
gets $order
gets $order
set placed 0
while {[gets $order line] >= 0} {
    lassign [split $line ,] pin edge offset
    switch $edge {
        west {
            set y [on_track [expr {$die_height - $offset}] $side_offset $side_pitch]
            place_pin -pin_name $pin -layer $pin_layer_side -location [list [expr {$pin_depth / 2}] $y] \
                -pin_size [list $pin_depth 0.024]
        }
        east {
            set y [on_track [expr {$die_height - $offset}] $side_offset $side_pitch]
            place_pin -pin_name $pin -layer $pin_layer_side \
                -location [list [expr {$die_width - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
        }
        north {
            set x [on_track [expr {$die_width / 2 + $offset}] $north_offset $north_pitch]
            place_pin -pin_name $pin -layer $pin_layer_north \
                -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
        }
        default {
            error "pins: unknown edge $edge for $pin"
        }
    }
    incr placed
}
close $order

# Every port must have its place
set ports [llength [[ord::get_db_block] getBTerms]]
puts "pins: $placed of $ports ports placed"
if {$placed != $ports} {
    error "pins: the order file and the netlist disagree"
}
