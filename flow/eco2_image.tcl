# IOC picture of the wires that ECO 2 changed

source flow/settings.tcl
set def_file $::env(IMAGE_DEF)
set image_file $::env(IMAGE_FILE)
set net_file [open $::env(ECO2_NETS)]
set touched [split [string trim [read $net_file]] \n]
close $net_file

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Keep the macros, the touched nets' wires and the cells on them
set block [ord::get_db_block]
set keep [dict create]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2-image: no net $name in $def_file"
    }
    foreach iterm [$net getITerms] {
        dict set keep [[$iterm getInst] getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "eco2-image: [llength $touched] nets and [dict size $keep] cells on them"

# Draw the whole die without supply or tracks
set options [list -display_option [list "Misc/Detailed view" true]]
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref"} {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $image_file
