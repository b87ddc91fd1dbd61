# Setup survey at the speed grade's constraints
#
# SURVEY_DB names the database, SURVEY_SPEF its parasitics (else wires are
# estimated from placement) and SURVEY_CLOCKS "propagated" for a database
# with clock trees.

source flow/settings.tcl
source flow/settings_route.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(SURVEY_DB)
set out [expr {[info exists ::env(SURVEY_OUT)] ? $::env(SURVEY_OUT) : "survey"}]
set path_count [expr {[info exists ::env(SURVEY_PATHS)] ? $::env(SURVEY_PATHS) : 12}]
dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
    define_scene ss_$mode -mode $mode -liberty $slow_libs
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SURVEY_SPEF)] && $::env(SURVEY_SPEF) ne ""} {
    read_spef $::env(SURVEY_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}
# The port budgets count from the mean clock arrival, so the constraints are
# read again behind a built tree once the wires are known, as the flow does
set propagated [expr {[info exists ::env(SURVEY_CLOCKS)] && $::env(SURVEY_CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
    dict for {mode sdc} $mode_sdc {
        set_mode $mode
        set_propagated_clock [all_clocks]
        read_sdc -mode $mode $sdc
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "survey: $::env(SURVEY_DB), wires $wires, clocks [expr {$propagated ? {propagated} : {ideal}}]"

# The unit of a pin: its instance's first level of hierarchy, or the port
proc pin_unit {pin} {
    if {[get_property $pin is_port]} {
        return "port"
    }
    set name [get_full_name [get_property $pin instance]]
    set first [lindex [split $name .] 0]
    return [expr {[string match u_* $first] ? $first : "top"}]
}

# The kind of a path's start or end: port, macro, register or clock gate
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $cell]} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    return reg
}

proc inst_location {pin} {
    global block dbu
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Paths of the plan's cases: both 64-entry matches, the merge loop, the
# inbound crossing macros and the mesh ports
set watched {
    "snoop match" pins {u_snoop.s2_index*/D}
    "request match" pins {u_tracker.b_match*/D}
    "merge registers" pins {u_merge.*/D}
    "line store macros" pins {u_merge.u_line_*/*}
    "inbound macros" pins {u_ib_xbuf.u_*.u_macro/*}
    "mesh inputs" from_ports {mesh_*}
    "mesh outputs" ports {mesh_*}
}

proc compare_slack {a b} {
    set slack_a [get_property $a slack]
    set slack_b [get_property $b slack]
    return [expr {$slack_a < $slack_b ? -1 : ($slack_a > $slack_b ? 1 : 0)}]
}

set report [open $out.rpt w]
dict for {mode sdc} $mode_sdc {
    set ends [find_timing_paths -path_delay max -scenes ss_$mode -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max 0]
    set by_unit [dict create]
    set by_class [dict create]
    set tns 0.0
    set wns Inf
    foreach end $ends {
        set slack [get_property $end slack]
        set tns [expr {$tns + $slack}]
        if {$slack < $wns} {
            set wns $slack
        }
        set to [get_property $end endpoint]
        set from [get_property $end startpoint]
        dict incr by_unit [pin_unit $to]
        dict incr by_class "[pin_kind $from] to [pin_kind $to]"
    }
    puts [format "survey: %s failing endpoints %d, worst %.1f ps, total %.1f ns" $mode [llength $ends] \
              [expr {$wns eq "Inf" ? 0 : $wns}] [expr {$tns / 1000.0}]]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
        puts [format "survey: %s   unit %-12s %6d" $mode $unit $count]
    }
    foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
        puts [format "survey: %s   class %-18s %6d" $mode $class $count]
    }
    # Worst slack of the paths that the plan watches
    foreach {label kind pattern} $watched {
        set objects [expr {$kind eq "pins" ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
        if {![llength $objects]} {
            puts "survey: $mode   watch $label: no object matches $pattern"
            continue
        }
        set option [expr {$kind eq "from_ports" ? "-from" : "-to"}]
        set worst [find_timing_paths -path_delay max -scenes ss_$mode $option $objects -group_path_count 1 -endpoint_path_count 1]
        set slacks [lmap end $worst { get_property $end slack }]
        puts [format "survey: %s   watch %-22s %s" $mode $label \
                  [expr {[llength $slacks] ? [format "%.1f ps" [tcl::mathfunc::min {*}$slacks]] : "no path"}]]
    }

    # Worst paths, one per endpoint
    set index 0
    set worst_ends [find_timing_paths -path_delay max -scenes ss_$mode -group_path_count $path_count -endpoint_path_count 1]
    set worst_ends [lrange [lsort -command compare_slack $worst_ends] 0 [expr {$path_count - 1}]]
    foreach end $worst_ends {
        incr index
        set points [get_property $end points]
        set levels 0
        set length 0.0
        set xs {}
        set ys {}
        set last {}
        set cells {}
        foreach point $points {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr levels
                lappend cells [get_property [get_property $pin instance] ref_name]
            }
            lassign [inst_location $pin] x y
            lappend xs $x
            lappend ys $y
            if {$last ne ""} {
                lassign $last lx ly
                set length [expr {$length + abs($x - $lx) + abs($y - $ly)}]
            }
            set last [list $x $y]
        }
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        puts [format "survey: %s path %2d slack %7.1f ps, %2d levels, %6.1f um, box x %.0f-%.0f y %.0f-%.0f: %s -> %s" \
                  $mode $index [get_property $end slack] $levels $length \
                  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
                  $from $to]
        puts $report "$mode path $index: $from -> $to, cells [join $cells { }]"
    }
    report_checks -path_delay max -group_path_count $path_count -fields {slew capacitance fanout} -scenes ss_$mode \
        >> $out.rpt
}
close $report
