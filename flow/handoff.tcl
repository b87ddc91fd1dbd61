# IOC hand-off views: the LEF abstract, or one Liberty view of one mode at one
# corner. Each Liberty view is written in a session that loads only its own
# corner, since with several corners loaded a timing model can take the slow
# corner's delays into the fast view.

source flow/settings.tcl
source flow/settings_route.tcl
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}]

if {$view eq "lef"} {
    read_db $route_dir/$final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/ioc.lef
    puts "handoff: LEF abstract in $handoff_dir/ioc.lef"
} else {
    lassign [split $view _] mode corner
    set corner_libs [dict create ss $slow_libs ff $fast_libs tt $typical_libs]
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_db $route_dir/$final.odb
    set ::clock_tree_built 1
    set ::timing_view 1
    read_sdc [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
    read_spef $route_dir/$final.spef
    write_timing_model -library_name ioc_$view -cell_name ioc $handoff_dir/ioc_$view.lib
    puts "handoff: Liberty view of $mode at [string toupper $corner] in $handoff_dir/ioc_$view.lib"
}
