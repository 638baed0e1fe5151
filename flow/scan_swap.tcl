# Scan flop swap

source flow/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the reset synchronizer stages
# Its first two stages have an asynchronous clear and no scan twin. The plain stages after them are found by
# what they sample, and any register named in the settings is left out too.
set excluded [dict create]
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        dict set excluded [$inst getName] 1
    }
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
        if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
        set source [scan_data_source $inst]
        if {$source ne "" && [dict exists $excluded [$source getName]]} {
            dict set excluded [$inst getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            dict set excluded [$inst getName] 1
        }
    }
}

# Find or make the enable net
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Swap each plain flop for its scan twin, keeping name, nets and place
set swapped 0
set kept 0
set swap_map [dict create {*}$scan_swap]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_.*)$} $master -> kind flavor]} continue
    set name [$inst getName]
    if {[dict exists $excluded $name]} {
        incr kept
        continue
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $swap_map $kind]$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept left plain ([dict size $excluded] reset synchronizer or named stages)"
