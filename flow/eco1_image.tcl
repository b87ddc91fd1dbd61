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

# Keep the cells of the patch and the macros, so that the picture shows where
# the new cells went among them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch [dict create]
foreach cell $eco_cells {
    dict set patch [lindex $cell 0] 1
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $patch [$inst getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {[llength $xs] != [dict size $patch]} {
    error "eco1-image: [llength $xs] of the [dict size $patch] cells of the patch are in $def_file"
}

# Frame the patch with a margin of 10 um
set margin [expr {10 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
              [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
              [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
              [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "eco1-image: [llength $eco_cells] cells of the patch in the area $area um"

# Draw the cells without supply, tracks or routing
set options [list -display_option [list "Misc/Detailed view" true]]
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref" "Nets/Signal" "Nets/Clock"} {
    lappend options -display_option [list $control false]
}
save_image -area $area -width 700 {*}$options $image_file
