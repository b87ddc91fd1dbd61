# IOC layout picture with the global router's congestion map over it

source flow/settings.tcl
set def_file [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$result_dir/3_place.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$result_dir/congestion.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Route globally as the layout flow does, then draw the congestion map
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
set options [list -display_option [list "Heat Maps/Routing Congestion" true]]
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Tracks/Pref" "Tracks/Non Pref"} {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $image_file
