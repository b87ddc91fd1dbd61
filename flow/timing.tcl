# IOC timing set-up and stage summaries

# Read every mode's constraints and time each mode at SS for setup and at FF for hold
proc define_modes {} {
    global mode_sdc slow_libs fast_libs
    dict for {mode sdc} $mode_sdc {
        read_sdc -mode $mode $sdc
    }
    dict for {mode sdc} $mode_sdc {
        define_scene ss_$mode -mode $mode -liberty $slow_libs
        define_scene ff_$mode -mode $mode -liberty $fast_libs
    }
}

# Read the constraints again behind a built tree, so that the port budgets
# count from the mean clock arrival at the registers
proc time_built_tree {} {
    global mode_sdc
    set ::clock_tree_built 1
    dict for {mode sdc} $mode_sdc {
        set_mode $mode
        set_propagated_clock [all_clocks]
        read_sdc -mode $mode $sdc
    }
}

# Print the worst setup and hold slack of every scene, and return the worst of each
proc report_scene_slack {stage} {
    set worst [dict create setup Inf hold Inf]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set line [format "%s: %-9s" $stage $scene]
        foreach {delay check} {max setup min hold} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
                get_property $path slack
            }]
            set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "Inf"}]
            if {$slack ne "Inf" && $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
            append line [expr {$slack eq "Inf" ? "  $check none" : [format "  %s %8.1f ps" $check $slack]}]
        }
        puts $line
    }
    return $worst
}

# Count the markers in a report of the router's checker
proc count_route_markers {report} {
    # The checker writes no report when it finds nothing.
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Name every instance, to tell later which cells a repair added
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Count the cells added since the names were taken, by master, with their area
proc report_added_cells {stage what before} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set masters [dict create]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set master [$inst getMaster]
        dict incr masters [$master getName]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "%s: %d %s, %.1f um2: %s" $stage [tcl::mathop::+ 0 {*}[dict values $masters]] $what $area $masters]
}
