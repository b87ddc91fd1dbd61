# IOC ports

source /opt/signoff/sdc.tcl

# Drive and load every port. The block's Liberty views are written without the
# drivers, because a timing model counts an input's driving cell into each of
# its arcs, and the die top adds its own drivers to them again.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Mesh interface
set mesh_inputs [get_ports mesh_* -filter "direction == input"]
set mesh_outputs [get_ports mesh_* -filter "direction == output"]
set outside [at_mean_arrival $mesh_clock]
set delay [expr {$mesh_share * [get_property [get_clocks $mesh_clock] period]}]
set_input_delay {*}$outside -max $delay $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max $delay $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Controller interface
set io_inputs [get_ports io_* -filter "direction == input"]
set io_outputs [get_ports io_* -filter "direction == output"]
set outside [at_mean_arrival $io_clock]
set delay [expr {$io_share * [get_property [get_clocks $io_clock] period]}]
set_input_delay {*}$outside -max $delay $io_inputs
set_input_delay {*}$outside -min 0 $io_inputs
set_output_delay {*}$outside -max $delay $io_outputs
set_output_delay {*}$outside -min 0 $io_outputs

# Register port
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set outside [at_mean_arrival $reg_clock]
set_input_delay {*}$outside -max $reg_delay $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max $reg_delay $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# Scan data
# Chain k keeps to the domain at index k, as the layout settings stitch it, and its ports take that
# domain's clock of the mode. The floorplan check holds this list to the settings.
set chain_domains {io io reg mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh}
set scan_references [dict create]
set chain 0
foreach domain $chain_domains {
    set clock [set ${domain}_clock]
    if {![dict exists $scan_references $clock]} {
        dict set scan_references $clock [at_mean_arrival $clock]
    }
    set outside [dict get $scan_references $clock]
    set delay [expr {0.5 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Resets
set reset_bound [expr {min([get_property [get_clocks $mesh_clock] period], [get_property [get_clocks $io_clock] period])}]
foreach reset {rst_mesh_n rst_io_n rst_reg_n} {
    # The raw reset is asserted asynchronously, so it is bounded to the shortest mission period instead of a clock.
    set_max_delay $reset_bound -from [get_ports $reset]
    # Release passes a reset synchroniser, so removal at the raw reset is not checked.
    set_false_path -hold -from [get_ports $reset]
}
