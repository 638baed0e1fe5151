# Scan chain stitching by location

source flow/scan_common.tcl
set block [ord::get_db_block]
set band [expr {20 * $row_height}]

# Sort the scan flops by clock, and mark synchronizer first stages
set flops [dict create clk {} pclk {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock $inst]
    if {![dict exists $flops $clock]} {
        error "scan: [$inst getName] has no clock from clk or pclk"
    }
    dict lappend flops $clock $inst
    set source [scan_data_source $inst]
    if {$source ne "" && [scan_clock $source] ne $clock} {
        dict set first_stages [$inst getName] 1
    }
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops pclk]] on pclk,\
    [dict size $first_stages] synchronizer first stages"

# Order flops along bands, west to east and back
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * 1000))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut the clk flops into equal chains, the pclk flops form the last one
set chains {}
set ordered [serpentine [dict get $flops clk] $band]
set count [llength $ordered]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine [dict get $flops pclk] $band]

# Stitch scan_in, SI to QN in order, and scan_out
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [chain_end_fixed [lindex $chains $chain] $first_stages]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        remove_dead_driver $old
    }
    set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    puts $report "chain $chain $clock [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
}
close $report
