# Clock insertion delay of each domain in one mode at one corner

source flow/settings.tcl
source flow/settings_route.tcl
source flow/clock_nets.tcl
set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}]

# Read the layout at one corner with the mode's clocks propagated
set corner_libs [dict create ss $slow_libs ff $fast_libs tt $typical_libs]
foreach lib [dict get $corner_libs $::env(CORNER)] {
    read_liberty $lib
}
read_db $route_dir/$final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc [dict get $mode_sdc $::env(MODE)]
set_propagated_clock [all_clocks]
read_spef $route_dir/$final.spef

# The project's SDC sets variables of its own at the top level, so these are set after it.
set mode $::env(MODE)
set corner $::env(CORNER)
set sources [dict get {
    full  {mesh clk_mesh      io clk_io_g5 reg clk_reg}
    half  {mesh clk_mesh_half io clk_io_g4 reg clk_reg}
    shift {mesh tclk          io tclk      reg tclk}
} $mode]
puts "insertion: $mode at [string toupper $corner] on $route_dir/$final"

# Take the earliest early and the latest late arrival of the source's rising edge over each domain's sinks
set failures 0
foreach domain $clock_domains {
    set clock [dict get $sources $domain]
    set iterms [lindex [clock_tree_walk $domain] 0]
    set earliest {}
    set latest {}
    set missing 0
    foreach iterm $iterms {
        set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
        with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || "---" in [list $early $late]} {
            incr missing
            continue
        }
        if {![llength $earliest] || $early < [lindex $earliest 0]} {
            set earliest [list $early $pin]
        }
        if {![llength $latest] || $late > [lindex $latest 0]} {
            set latest [list $late $pin]
        }
    }
    if {$missing || ![llength $iterms]} {
        puts "insertion: FAIL $domain: $missing of [llength $iterms] sinks see no rising edge of $clock"
        incr failures
        continue
    }
    puts [format "insertion %-5s %-6s %-6s %-14s %6d %9.1f %9.1f %9.1f" $mode $corner $domain $clock [llength $iterms] \
              [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    puts "    earliest [lindex $earliest 1], latest [lindex $latest 1]"
}
if {$failures} {
    exit 1
}
