# Worst slack of each clock under one mode's constraints

source flow/settings.tcl
source flow/settings_route.tcl
set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}]

# Read the layout at one corner
set corner_libs [dict create ss $slow_libs ff $fast_libs]
foreach lib [dict get $corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_db $route_dir/$final.odb

# Read the project's SDC as the hand-off views do, or a hand-off SDC as it stands
if {$::env(SLACK_SDC) eq "project"} {
    set ::clock_tree_built 1
    set ::timing_view 1
    read_sdc [dict get $mode_sdc $::env(MODE)]
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SLACK_SDC)
}
read_spef $route_dir/$final.spef

# The project's SDC sets variables of its own at the top level, so these are set after it.
set mode $::env(MODE)
set corner $::env(CORNER)
set constraints $::env(SLACK_SDC)
set check [dict get {ss setup ff hold} $corner]
set path_delay [dict get {setup max hold min} $check]
puts "handoff-slack: $mode at [string toupper $corner], $check, constraints $constraints"

# Report each clock's worst slack, endpoint count and slack sum
proc report_paths {label paths} {
    global mode corner check
    if {![llength $paths]} {
        puts [format "slack %-5s %-2s %-5s %-14s %12s %7d %16s  -" $mode $corner $check $label none 0 none]
        return
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] [get_full_name [get_property $path endpoint]] }]] 0]
    set total [tcl::mathop::+ {*}[lmap path $paths { get_property $path slack }]]
    puts [format "slack %-5s %-2s %-5s %-14s %12.3f %7d %16.3f  %s" $mode $corner $check $label \
              [lindex $worst 0] [llength $paths] $total [lindex $worst 1]]
}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    report_paths $clock [find_timing_paths -path_delay $path_delay -to [get_clocks $clock] \
                             -group_path_count 1000000 -endpoint_path_count 1]
}
report_paths all [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1]
