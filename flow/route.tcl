# IOC routing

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
read_db $route_dir/4_cts.odb
set block [ord::get_db_block]

# Time the built tree in every mode
define_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $route_dont_use
estimate_parasitics -placement
time_built_tree

# Keep vias off the macro pins
# A via from M5 onto a macro's M4 pin encloses M4 past the pin's inner end,
# closer to the ends of the macro's own M4 supply stripes than spacing allows.
# An M5 blockage over each pin column makes the router reach the pins along
# M4 from the channel instead.
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set boxes [lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        $iterm getBBox
    }]
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set reach [expr {round($pin_blockage_reach * $dbu)}]
    set margin [expr {round($pin_blockage_margin * $dbu)}]
    if {$left == [[$inst getBBox] xMin]} {
        odb::dbObstruction_create $block $m5 [expr {$left - $margin}] $bottom [expr {$right + $reach}] $top
    } else {
        odb::dbObstruction_create $block $m5 [expr {$left - $reach}] $bottom [expr {$right + $margin}] $top
    }
}

# Route globally on M2 to M7, and stop on overflow, which detailed routing
# would only turn into shorts. M1 holds only cell pins and followpins, and
# M8 and M9 carry only supply.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -verbose -congestion_report_file $route_dir/5_1_congestion.rpt} message]} {
    error "global routing overflows, see $route_dir/5_1_congestion.rpt: $message"
}

# Repair slew and load on the routed estimate, with the held ports free
# Every mode holds scan_en and scan_mode by case analysis, so the timer gives
# their trees no slew at all, while sign-off holds them to the slew limit.
# The constraints are read again afterwards.
estimate_parasitics -global_routing
report_scene_slack global_route
dict for {mode sdc} $mode_sdc {
    set_mode $mode
    unset_case_analysis [get_ports $held_ports]
}
repair_design -slew_margin $route_slew_margin
time_built_tree

# Repair setup, then hold with LVT buffers and delay cells alone
repair_timing -setup -setup_margin $route_setup_margin
set before [instance_names]
set_dont_use $hold_barred_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_limit
unset_dont_use $hold_barred_cells
set_dont_use $route_dont_use
report_added_cells route "hold cells" $before
detailed_placement
if {[catch {global_route -verbose -congestion_report_file $route_dir/5_1_congestion.rpt} message]} {
    error "global routing after repair overflows, see $route_dir/5_1_congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_scene_slack global_route
write_db $route_dir/5_1_grt.odb

# Check antennas on the global routes
# The kit's technology LEF states no antenna rules and the kit has no diode,
# so the check is expected to find nothing; bridges would mend any it found.
set antennas [check_antennas -report_file $route_dir/5_1_antenna.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas} {
    repair_antennas -jumper_only
}

# Route in detail
detailed_route \
    -output_drc $route_dir/5_2_route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
puts "route: [count_route_markers $route_dir/5_2_route_drc.rpt] violations left by the router"
set antennas [check_antennas -report_file $route_dir/5_2_antenna.rpt]
puts "route: $antennas antenna violations on the detailed routes"

# Fill the rows and connect the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $route_dir/5_route.odb
write_def $route_dir/5_route.def
write_verilog $route_dir/5_route.v

# Time the routes after extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/5_route.spef
read_spef $route_dir/5_route.spef
report_scene_slack route
