# Pins and arcs of the hand-off Liberty views

set view_dir $::env(VIEW_DIR)
set out_dir $::env(ARC_DIR)
set modes {full half shift}
set corners {ss tt ff}
set role_columns {setup setup hold hold {Reg Clk to Q} clock_to_output combinational combinational}
file mkdir $out_dir

# Read every view once
foreach mode $modes {
    foreach corner $corners {
        read_liberty $view_dir/ioc_${mode}_$corner.lib
    }
}

# Tabulate each pin's arcs by role and related pin
set failures 0
puts [format "%-12s %6s %6s %-38s %6s %6s %6s %6s %6s" view inputs outputs "clocks (width and period checks)" setup hold c2out comb other]
foreach mode $modes {
    foreach corner $corners {
        set view ${mode}_$corner
        set cell [get_lib_cells ioc_$view/ioc]
        if {[llength $cell] != 1} {
            puts "arcs: ioc_$view has no cell ioc"
            incr failures
            continue
        }
        set pins [dict create]
        foreach port [get_lib_pins ioc_$view/ioc/*] {
            dict set pins [get_name $port] [dict create direction [get_property $port direction] setup {} hold {} clock_to_output {} combinational {} checks 0]
        }
        set totals [dict create setup 0 hold 0 clock_to_output 0 combinational 0 other 0]
        foreach arc_set [$cell timing_arc_sets] {
            set from [[$arc_set from] name]
            set to [[$arc_set to] name]
            set role [$arc_set role]
            if {$role in {width period}} {
                dict set pins $from checks [expr {[dict get $pins $from checks] + 1}]
                dict incr totals other
                continue
            }
            set column ""
            foreach {name key} $role_columns {
                if {$role eq $name} {
                    set column $key
                }
            }
            if {$column eq ""} {
                dict incr totals other
                continue
            }
            dict incr totals $column
            set related [dict get $pins $to $column]
            dict incr related $from
            dict set pins $to $column $related
        }

        # Write one line for each pin, as the corners must agree on it
        set lines {}
        set clocks {}
        foreach name [lsort -dictionary [dict keys $pins]] {
            set pin [dict get $pins $name]
            if {[dict get $pin checks]} {
                lappend clocks $name
            }
            set line [list $name [dict get $pin direction]]
            foreach column {setup hold clock_to_output combinational} {
                lappend line $column [lsort -dictionary -stride 2 [dict get $pin $column]]
            }
            lappend lines $line
        }
        set file [open $out_dir/ioc_$view.pins w]
        puts $file [join $lines \n]
        close $file
        dict set tables $mode $corner $lines
        foreach column {setup hold clock_to_output} {
            set related [dict create]
            foreach line $lines {
                dict for {clock count} [dict get [lrange $line 2 end] $column] {
                    dict incr related $clock $count
                }
            }
            dict set relations $view $column $related
            if {[tcl::mathop::+ 0 {*}[dict values $related]] != [dict get $totals $column]} {
                puts "arcs: ioc_$view has [dict get $totals $column] $column arcs, but its pins count others"
                incr failures
            }
        }
        if {![dict get $totals setup] || ![dict get $totals hold] || ![dict get $totals clock_to_output]} {
            puts "arcs: ioc_$view lacks a kind of arc"
            incr failures
        }
        set inputs [llength [lmap line $lines { if {[lindex $line 1] ne "input"} continue; set line }]]
        set outputs [llength [lmap line $lines { if {[lindex $line 1] ne "output"} continue; set line }]]
        puts [format "%-12s %6d %6d %-38s %6d %6d %6d %6d %6d" $view $inputs $outputs [join $clocks " "] \
                  {*}[dict values $totals]]
    }
}

# Count the arcs of each kind by related clock
puts ""
puts [format "%-12s %-16s %s" view kind "arcs by related clock"]
dict for {view columns} $relations {
    dict for {column related} $columns {
        set counts [lmap clock [lsort -dictionary [dict keys $related]] { string cat $clock " " [dict get $related $clock] }]
        puts [format "%-12s %-16s %s" $view $column [join $counts ", "]]
    }
}

# Hold the corners of each mode to one table
puts ""
foreach mode $modes {
    set reference [dict get $tables $mode ss]
    foreach corner {tt ff} {
        set other [dict get $tables $mode $corner]
        set differences [list]
        foreach line $reference other_line $other {
            if {$line ne $other_line} {
                lappend differences "ss: $line" "$corner: $other_line"
            }
        }
        if {[llength $differences]} {
            puts "arcs: $mode differs between SS and [string toupper $corner] at [expr {[llength $differences] / 2}] pins, first:"
            puts "    [join [lrange $differences 0 3] "\n    "]"
            incr failures
        } else {
            puts "arcs: $mode agrees between SS and [string toupper $corner] on [llength $reference] pins"
        }
    }
}
puts "arcs: $failures failures"
if {$failures} {
    exit 1
}
