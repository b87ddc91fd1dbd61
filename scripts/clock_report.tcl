# IOC clock insertion and skew

source flow/settings.tcl
source flow/settings_route.tcl
source flow/clock_nets.tcl
source flow/timing.tcl
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$route_dir/5_route.odb"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80}]

# Source of each domain's root in each mode, as the mode's case analysis selects it
set sources {
    full  {mesh clk_mesh      io clk_io_g5 reg clk_reg}
    half  {mesh clk_mesh_half io clk_io_g4 reg clk_reg}
    shift {mesh tclk          io tclk      reg tclk}
}

foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
        read_liberty $lib
    }
}
puts "clocks: reading $clock_db"
read_db $clock_db
set block [ord::get_db_block]

# Load each mode's constraints with the tree's clocks propagated
define_modes
source $platform_dir/setRC.tcl
set routed [expr {[[clock_root_net mesh] getWire] ne "NULL"}]
if {$routed} {
    set spef $route_dir/[file rootname [file tail $clock_db]]_clocks.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layers $clock_wire_layers
    estimate_parasitics -placement
}
time_built_tree
puts "clocks: parasitics [expr {$routed ? "extracted from the routes" : "estimated from the placement"}]"

# Gather the sinks of each domain, macro clock pins included
set sinks [dict create]
foreach domain $clock_domains {
    set iterms [lindex [clock_tree_walk $domain] 0]
    set pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set macro_pins [llength [lmap iterm $iterms { if {![clock_is_macro_pin $iterm]} continue; set iterm }]]
    dict set sinks $domain $pins
    puts "clocks: $domain has [llength $pins] sinks, $macro_pins of them macro clock pins"
}

# Read the late arrival of the source's rising edge at a clock pin
proc late_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 [get_pins $pin]]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && $late ne "---"} {
        return $late
    }
    return ""
}

# Measure insertion and skew for each domain, mode and corner
# Insertion is the latest late arrival from the port, derates included, and
# skew the spread of the late arrivals over the domain's sinks.
set misses 0
puts [format "%-6s %-5s %-6s %-14s %6s %10s %10s %8s  %s" mode corner domain source sinks "min (ps)" "max (ps)" "skew" result]
foreach {mode table} $sources {
    foreach corner {ss ff} {
        foreach domain $clock_domains {
            set clock [dict get $table $domain]
            set arrivals {}
            set latest ""
            set earliest ""
            set missing 0
            foreach pin [dict get $sinks $domain] {
                set late [late_arrival $pin ${corner}_$mode $clock]
                if {$late eq ""} {
                    incr missing
                    continue
                }
                if {$latest eq "" || $late > [lindex $latest 0]} {
                    set latest [list $late $pin]
                }
                if {$earliest eq "" || $late < [lindex $earliest 0]} {
                    set earliest [list $late $pin]
                }
            }
            if {$latest eq ""} {
                puts [format "%-6s %-5s %-6s %-14s no sink reached" $mode $corner $domain $clock]
                incr misses
                continue
            }
            set insertion [lindex $latest 0]
            set skew [expr {$insertion - [lindex $earliest 0]}]
            set passed [expr {$insertion <= $insertion_limit && $skew <= $skew_limit && !$missing}]
            puts [format "%-6s %-5s %-6s %-14s %6d %10.1f %10.1f %8.1f  %s" $mode $corner $domain $clock \
                      [llength [dict get $sinks $domain]] [lindex $earliest 0] $insertion $skew \
                      [expr {$passed ? "PASS" : "FAIL"}]]
            if {!$passed} {
                incr misses
                puts "    earliest [lindex $earliest 1], latest [lindex $latest 1]"
                if {$missing} {
                    puts "    $missing sinks see no $clock edge"
                }
            }
        }
    }
}

puts "clocks: limits $insertion_limit ps insertion and $skew_limit ps skew, $misses misses"
if {$misses} {
    exit 1
}
