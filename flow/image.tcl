# Placed layout picture

source flow/settings.tcl
set_thread_count 2
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
