# Spare cell clusters

source flow/settings.tcl
set def_file [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : "$result_dir/3_place.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the spare cells by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
    dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} {
    error "no spare cells in $def_file"
}

# Report each cluster's place, size and the clock nets of its flops
puts [format "spares: %-14s %6s %16s %10s  %s" cluster cells "centre (um)" "span (um)" "flop clock nets"]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set insts [dict get $clusters $cluster]
    set xs {}
    set ys {}
    set clocks {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            lappend clocks [[$clock getNet] getName]
        }
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    puts [format "spares: %-14s %6d %7.1f, %6.1f %10.1f  %s" $cluster [llength $insts] \
              [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
              $span [join [lsort -unique $clocks] " "]]
}
