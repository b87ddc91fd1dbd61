# IOC picture of the region that ECO 1 changed

source flow/settings.tcl
set def_file $::env(IMAGE_DEF)
set image_file $::env(IMAGE_FILE)
set patch_file $::env(ECO_PATCH)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file
source $patch_file

# Highlight the cells of the patch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach cell $eco_cells {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst eq "NULL"} {
        error "eco1-image: [lindex $cell 0] is not in $def_file"
    }
    gui::highlight_inst [$inst getName] 0
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}

# Frame the patch with a margin of 10 um
set margin [expr {10 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
              [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
              [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
              [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "eco1-image: [llength $eco_cells] cells of the patch in the area $area um"

# Draw cells and the highlight, without supply, tracks or routing
set options [list -display_option [list "Misc/Detailed view" true]]
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref" "Nets/Signal" "Nets/Clock"} {
    lappend options -display_option [list $control false]
}
save_image -area $area -width 700 {*}$options $image_file
