# Felloe-EQ netlist and abstract

source flow/settings.tcl
set_thread_count 4
set views $build/views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build/final.odb

# Netlist without taps and fill
# The physical cells have no Liberty view, so they are named by their masters.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical $master
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v
puts "views: wrote $design.v without [llength $physical] physical masters"

# Add the M8 straps to the supply pins
# The grid's pins hold its M9 straps only. The M8 straps of each net become a second pin of it, in this
# session alone, so that the parent sees both supply layers in the abstract.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    $pin setPlacementStatus FIRM
    set added 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr added
        }
    }
    puts "views: $supply pin takes $added M8 straps"
    if {!$added} {
        error "views: no M8 strap found on $supply"
    }
}

# Abstract with every occupied layer blocked over the die
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $design.lef"
