# Mirrored pair fault for the floorplan check

source flow/settings.tcl
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$result_dir/3_place.def"}]
set case_def $::env(CASE_DEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $placed_def

# Turn the second inbound data macro the other way, as if its pair had been
# placed unmirrored
set macro [[ord::get_db_block] findInst u_ib_xbuf.u_data1.u_macro]
set location [$macro getLocation]
set turned [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
$macro setPlacementStatus PLACED
$macro setOrient $turned
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
puts "case: u_ib_xbuf.u_data1 turned to [$macro getOrient]"
write_def $case_def
