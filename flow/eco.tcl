# IOC ECO on the routed layout
#
# Mends the hold and slew misses that remain after detailed routing, on the
# parasitics extracted from the routes. Only new and resized cells and the
# cells that must give way to them move; only the nets whose pins changed or
# moved are routed again. Reads 6_final.odb and writes 7_eco.odb with its
# DEF, netlist, parasitics and GDS inputs.

source flow/settings.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/timing.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
        read_liberty $lib
    }
}
read_db $route_dir/6_final.odb
set block [ord::get_db_block]

# Time every mode on the extracted routes
define_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
read_spef $route_dir/6_final.spef
time_built_tree
report_scene_slack eco_start

# Repair rounds (eco_rounds). The first buffers the ports again; each repairs
# slew and load, then hold (then slew and load again on the hold buffers,
# where eco_slew_after_hold asks for it) on the last extraction, and routes
# again the nets that it changed. A later round works on the extraction of
# the one before, mends what that round's new cells broke on their routed
# loads, and ends at once when it changes nothing.
set marker_report $route_dir/6_final_drc.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
    # Note where every cell stands, to tell afterwards which ones moved
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental

    if {$round == 1} {
        # Buffer the inputs that repair left driving logic directly
        # Setup and hold repair may move a port buffer's critical loads onto the
        # port's own net, and sign-off wants a buffer between every switching port
        # and its logic. One such port (rst_io_n) had the two flops of its reset
        # synchroniser on the port net after the tree stage.
        set port_buffers {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
            set net [$bterm getNet]
            if {$net eq "NULL"} continue
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
            if {![llength $loads]} continue
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            set core [$block getCoreArea]
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
            set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
            insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
                -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_port
            lappend port_buffers [$bterm getName]
        }
        puts "eco: [llength $port_buffers] input ports buffered again: $port_buffers"
    }

    # Slew and load, with the held ports free as in routing
    set_dont_use $route_dont_use
    dict for {mode sdc} $mode_sdc {
        set_mode $mode
        unset_case_analysis [get_ports $held_ports]
    }
    repair_design -slew_margin $eco_slew_margin
    time_built_tree

    # Hold, with LVT buffers and delay cells alone
    set_dont_use $hold_barred_cells
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin \
        -max_buffer_percent $hold_buffer_limit -skip_cell_moves
    unset_dont_use $hold_barred_cells
    set_dont_use $route_dont_use

    # Hold repair can leave a slew miss on a buffer that it adds: on release
    # 3.1's layout it put an HB1xp67 on three macro address pins, 390 ps at
    # SS on its routes and 382 ps on the placement estimate, against 320.
    # Where the settings ask for it, slew and load are repaired once more on
    # the new cells; a hold buffer that this makes faster drives the macros,
    # and the next round's hold repair adds its delay ahead of it, on a
    # single load.
    if {$eco_slew_after_hold} {
        dict for {mode sdc} $mode_sdc {
            set_mode $mode
            unset_case_analysis [get_ports $held_ports]
        }
        repair_design -slew_margin $eco_slew_margin
        time_built_tree
    }
    detailed_placement

    # Count the new cells, and free the wires of every net whose pins changed or moved
    set added [dict create]
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] location master
            if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
        } else {
            dict incr added [[$inst getMaster] getName]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    if {$round > 1 && ![dict size $changed_nets]} {
        global_route -end_incremental
        filler_placement $filler_cells
        global_connect
        puts "eco: round $round changed nothing"
        break
    }
    # Route again every net on which the final check found a marker
    set markers ""
    if {[file exists $marker_report]} {
        set marker_file [open $marker_report]
        set markers [read $marker_file]
        close $marker_file
    }
    # A via that lands on a macro pin's M4 stub leaves it shorter than the
    # minimum area, and the stub then reaches into the macro up to its supply
    # stripe. M5 is blocked over such a pin and out into the channel, so that the
    # router reaches it along M4 from there.
    set m5 [[[ord::get_db] getTech] findLayer M5]
    set dbu [$block getDbUnitsPerMicron]
    foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} $markers]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed_nets [$net getName] $net
        puts "eco: [$net getName] has a router marker"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} continue
            set pin [$iterm getBBox]
            set reach [expr {round($eco_pin_channel_reach * $dbu)}]
            set inside [expr {round($pin_blockage_reach * $dbu)}]
            if {[$pin xMin] == [[$inst getBBox] xMin]} {
                odb::dbObstruction_create $block $m5 [expr {[$pin xMin] - $reach}] [$pin yMin] \
                    [expr {[$pin xMax] + $inside}] [$pin yMax]
            } else {
                odb::dbObstruction_create $block $m5 [expr {[$pin xMin] - $inside}] [$pin yMin] \
                    [expr {[$pin xMax] + $reach}] [$pin yMax]
            }
            puts "eco: M5 blocked over [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, [tcl::mathop::+ 0 {*}[dict values $added]] cells added: $added"
    puts "eco: round $round, [dict size $changed_nets] nets to route again"

    global_route -end_incremental
    detailed_route \
        -output_drc $route_dir/7_eco_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    puts "eco: [count_route_markers $route_dir/7_eco_drc.rpt] violations left by the router"
    set antennas [check_antennas -report_file $route_dir/7_eco_antenna.rpt]
    puts "eco: $antennas antenna violations on the detailed routes"

    # Fill the rows again and connect the supplies
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Extract again for the next round
    if {$round < $eco_rounds} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $route_dir/7_eco.spef
        read_spef $route_dir/7_eco.spef
        time_built_tree
        report_scene_slack eco_round$round
        set marker_report $route_dir/7_eco_drc.rpt
    }
}

write_db $route_dir/7_eco.odb
write_def $route_dir/7_eco.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $route_dir/7_eco.v

# Hand the inputs of the GDS merge to the layout editor
set file [open $route_dir/7_eco.gds.json w]
puts $file [format {{"def": "%s", "gds": "%s", "tech": "%s", "lefs": [%s], "cell_gds": [%s], "allow_empty": "%s"}} \
    $route_dir/7_eco.def $route_dir/7_eco.gds $gds_technology \
    [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat \" $lef \" }] ", "] \
    [join [lmap gds $gds_cells { string cat \" $gds \" }] ", "] \
    $gds_empty_cells]
close $file

# Extract again and time every mode at SS and FF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/7_eco.spef
read_spef $route_dir/7_eco.spef
time_built_tree
set worst [report_scene_slack eco]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
report_design_area
