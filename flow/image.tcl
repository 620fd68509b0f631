# Layout picture

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$results_dir/$stage.png"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]

# Read the stage as DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/$stage.def

# Draw cells, macros and pins without the supply nets
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Scale bar} true} \
    $image_file
puts "wrote $image_file"
