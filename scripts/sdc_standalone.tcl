# Plain SDC check of the hand-off constraints

set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
    set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance
    set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}
set object_commands {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_nets
    get_pins get_ports list
}

# Collect the names that the project's Tcl and the sign-off helper define
set banned {signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival}
foreach path [concat [glob flow/*.tcl scripts/*.tcl constraints/*.sdc tools/*.tcl] [glob -nocomplain /opt/signoff/sdc.tcl]] {
    set file [open $path]
    foreach {-> name} [regexp -all -inline -line {^\s*proc\s+(?:::)?(?:\w+::)*(\w+)} [read $file]] {
        lappend banned $name
    }
    close $file
}
set banned [lsort -unique $banned]

proc count_command {name args} {
    dict incr ::used $name
    return "object"
}

set failures 0
foreach path $argv {
    puts "standalone: $path"
    if {![file readable $path]} {
        puts "    FAIL: no such file"
        incr failures
        continue
    }
    set file [open $path]
    set text [read $file]
    close $file

    # Look for the names in the text, comments included
    set found [lmap name $banned { if {![regexp "(^|\[^\\w\])[string map {. \\.} $name](\[^\\w\]|\$)" $text]} continue; set name }]
    if {[llength $found]} {
        puts "    FAIL: names $found"
        incr failures
    }

    # Run the file where only SDC's own commands exist
    set ::used [dict create]
    set sandbox [interp create -safe]
    foreach command [$sandbox eval {info commands}] {
        $sandbox hide $command
    }
    foreach command [concat $sdc_commands $object_commands] {
        $sandbox alias $command count_command $command
    }
    if {[catch {$sandbox invokehidden source $path} message]} {
        puts "    FAIL: $message"
        incr failures
    } elseif {![dict size $::used]} {
        puts "    FAIL: no command"
        incr failures
    } else {
        puts "    [join [lmap {name count} [lsort -stride 2 $::used] { string cat $name " " $count }] ", "]"
    }
    interp delete $sandbox
}
puts "standalone: [llength $argv] files, $failures failures"
if {$failures || ![llength $argv]} {
    exit 1
}
