# IOC final database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/timing.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
        read_liberty $lib
    }
}
read_db $route_dir/5_route.odb
set block [ord::get_db_block]

# Count the cells by threshold flavour, fill and taps aside
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts [format "finish: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
          {*}[lmap flavour {L R SL} { expr {100.0 * [dict get $flavours $flavour] / $cells} }]]

# Check the routed design
check_placement -verbose
drt::check_drc -output_file $route_dir/6_final_drc.rpt
puts "finish: [count_route_markers $route_dir/6_final_drc.rpt] router violations"

# Write the final views
write_db $route_dir/6_final.odb
write_def $route_dir/6_final.def
# The netlist leaves out taps and fill, which hold no logic
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $route_dir/6_final.v

# Hand the inputs of the GDS merge to the layout editor
set file [open $route_dir/6_final.gds.json w]
puts $file [format {{"def": "%s", "gds": "%s", "tech": "%s", "lefs": [%s], "cell_gds": [%s], "allow_empty": "%s"}} \
    $route_dir/6_final.def $route_dir/6_final.gds $gds_technology \
    [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat \" $lef \" }] ", "] \
    [join [lmap gds $gds_cells { string cat \" $gds \" }] ", "] \
    $gds_empty_cells]
close $file

# Extract, write the parasitics and time every mode at SS and FF
define_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/6_final.spef
read_spef $route_dir/6_final.spef
time_built_tree
set worst [report_scene_slack finish]
puts [format "finish: worst setup %.1f ps, worst hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
report_design_area
