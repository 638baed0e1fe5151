# Felloe-EQ constraints of one mode, resolved

source flow/settings.tcl
set_thread_count 4
set mode $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set views $build/views

# Libraries and parasitics of the three corners
define_corners SS TT FF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach corner {SS TT FF} {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/final.odb
set ::clock_tree_built 1
foreach corner {SS TT FF} {
    read_spef -corner $corner $views/${design}_$corner.spef
}

# The mode's constraints, written out as the timer holds them
# Each port budget then names the register nearest the mean clock arrival at all three corners as its
# reference pin, and no helper script is needed to read the file.
read_sdc $::env(VIEW_SDC)
write_sdc $views/$grade.$mode.sdc

# Name the port drivers by cell alone
# The writer names the first corner's library in each set_driving_cell, which a session of another corner
# cannot resolve.
set handle [open $views/$grade.$mode.sdc]
set text [read $handle]
close $handle
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set handle [open $views/$grade.$mode.sdc w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $grade.$mode.sdc"
