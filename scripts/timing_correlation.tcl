# Timing of one mode at one corner, for correlation with sign-off

# One corner is loaded, as the sign-off loads it. The worst hold or setup
# slack of every endpoint goes to a file, one line each, so that two runs on
# other parasitics or settings can be compared endpoint by endpoint.

source flow/settings.tcl
source flow/settings_route.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set correlation_db $::env(CORRELATION_DB)
set output $::env(OUTPUT)
set check [expr {$corner eq "ff" ? "min" : "max"}]

# Load one corner and the routed layout
set corner_libs [dict create ss $slow_libs ff $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $correlation_db
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
read_spef $spef
read_sdc [dict get $mode_sdc $mode]
puts "correlation: $mode at $corner on $spef"

# Write the slack of every endpoint
set file [open $output w]
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $file [format "%s %.2f %s" $endpoint [expr {[get_property $path slack]}] $start]
}
close $file
puts "correlation: [llength $paths] endpoints within 100 ps written to $output"
