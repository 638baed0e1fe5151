# Libraries at the slow and fast corners

source flow/settings.tcl

# Name the corners before any library is read
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The macros have one typical view, which both corners take
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [corner_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}

# Add the shift mode at both corners
# Shift-mode paths, such as the reset pins that drive the register resets under test_mode, then take part in
# every repair and report. The functional constraints must be read first with -mode func, because the first
# named mode replaces the default one and drops what it holds.
proc add_shift_mode {} {
    global slow_libs macro_libs
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
    define_scene shift_fast -mode shift -liberty [concat [corner_libs FF] $macro_libs]
}
