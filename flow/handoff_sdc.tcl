# IOC hand-off constraints of one mode at one corner

source flow/settings.tcl
source flow/settings_route.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_dir $::env(HANDOFF_DIR)/sdc/corners
set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}]

# Read the mode as the Liberty views read it
set corner_libs [dict create ss $slow_libs ff $fast_libs tt $typical_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $route_dir/$final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# Write it back with every budget and reference pin resolved
file mkdir $sdc_dir
write_sdc -digits 6 $sdc_dir/ioc_${mode}_$corner.sdc
puts "handoff-sdc: $mode at [string toupper $corner] in $sdc_dir/ioc_${mode}_$corner.sdc"
