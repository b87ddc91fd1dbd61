# IOC layout picture

source flow/settings.tcl
set def_file [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$result_dir/3_place.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$result_dir/layout.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Draw every cell, and leave out the supply and the tracks
set options [list -display_option [list "Misc/Detailed view" true]]
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref"} {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $image_file
