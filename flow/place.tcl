# IOC placement

source flow/settings.tcl
source flow/scan.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $result_dir/2_3_pdn.odb

# Time both mission modes at SS
dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
}
dict for {mode sdc} $mode_sdc {
    define_scene ss_$mode -mode $mode -liberty $slow_libs
}
source $platform_dir/setRC.tcl
# Clock nets are estimated at M5 resistance, where the tree will be routed,
# not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
# Repair may not move flops, clock gates or the clock mux cells off LVT, which the tree is built from
set_dont_use $sequential_other_vt
set_dont_touch [get_cells $clock_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $place_density

# Move each clock mux to the centre of its domain's registers, where the tree
# will start. The muxes are then fixed and the rest placed again around them,
# because the few loads of the source clocks would pull them back to the ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sum_x [dict create]
set sum_y [dict create]
set count [dict create]
dict for {name domain} [scan_domains] {
    lassign [scan_location [$block findInst $name]] x y
    dict incr sum_x $domain $x
    dict incr sum_y $domain $y
    dict incr count $domain
}
set mux_cells {}
foreach {domain root} $clock_roots {
    set x [expr {[dict get $sum_x $domain] / [dict get $count $domain]}]
    set y [expr {[dict get $sum_y $domain] / [dict get $count $domain]}]
    set mux [lindex [split $root .] 0]
    foreach inst [$block getInsts] {
        if {[string match $mux.* [$inst getName]]} {
            $inst setLocation $x $y
            lappend mux_cells $inst
        }
    }
    puts [format "place: %s mux at (%.1f, %.1f) um, centre of %d registers" $domain \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $count $domain]]
}
detailed_placement
foreach inst $mux_cells {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Give each tied macro pin its own tie cell beside it
foreach tie $tie_cells {
    repair_tie_fanout -separation 0.5 $tie
}

# Spare cells for metal-only ECOs, where the settings ask for them, before
# the stitch so that the spare flops join the chains
if {[info exists spare_clusters]} {
    source flow/spares.tcl
    spare_cells_insert
}

# Stitch the scan chains by place and buffer scan_en
scan_stitch $result_dir/scan_chains.txt
scan_enable_tree

# Put a buffer on every data port, so that each port meets one known cell at the
# block's edge and the die top sees the same load and drive on every pin. The
# clock ports are left out: each meets its clock switch's gate directly. Inputs
# that a mode holds by case analysis are skipped by the command and get theirs
# by name.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name [$bterm getName]_port_buffer
    } else {
        lappend unbuffered [$bterm getName]
    }
}
puts "place: [llength $unbuffered] output ports left without a port buffer [lrange $unbuffered 0 9]"
# An input that the logic never reads (reserved and ignored bits) keeps no
# buffer, which would drive nothing
set dead_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $port_buffer} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend dead_buffers $inst
    }
}
foreach inst $dead_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "place: [llength $dead_buffers] port buffers removed from inputs that nothing reads"
global_connect

# Repair slew, load and setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report the worst setup slack of each clock in each mode
estimate_parasitics -placement
report_design_area
dict for {mode sdc} $mode_sdc {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -scenes ss_$mode] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
    }
    dict for {clock slack} $worst {
        puts [format "place: %s %s worst setup slack %.1f ps" $mode $clock $slack]
    }
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -scenes ss_$mode > $result_dir/3_place_setup_$mode.rpt
}

# Count cells by threshold flavour, macros and taps aside
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set clock_path_off_lvt {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix] || [$master getName] eq $tap_master} continue
    set flavour [dict get {L LVT R RVT SL SLVT} $suffix]
    dict incr flavours $flavour
    incr cells
    set clock_cell [expr {[$master isSequential] || [$master findMTerm GCLK] ne "NULL"
                          || [string match $clock_cells [$inst getName]]}]
    if {$clock_cell && $flavour ne "LVT"} {
        lappend clock_path_off_lvt [$inst getName]
    }
}
set vt_report [open $result_dir/3_place_vt.rpt w]
puts $vt_report "Cells by threshold voltage after placement and repair, macros and taps aside"
dict for {flavour count} $flavours {
    puts $vt_report [format "%-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $vt_report [format "all   %6d" $cells]
puts $vt_report "Flops, clock gates and clock mux cells off LVT: [llength $clock_path_off_lvt] [lrange $clock_path_off_lvt 0 9]"
close $vt_report
set slvt_share [expr {double([dict get $flavours SLVT]) / $cells}]
puts [format "place: of %d cells %.1f%% LVT, %.1f%% SLVT (%.0f%% at most), %d flops and clock cells off LVT" \
          $cells [expr {100.0 * [dict get $flavours LVT] / $cells}] [expr {100 * $slvt_share}] \
          [expr {100 * $slvt_share_max}] [llength $clock_path_off_lvt]]

# Check the constraints of each mode on the stitched design
set unconstrained 0
dict for {mode sdc} $mode_sdc {
    set_mode $mode
    check_setup -verbose > $result_dir/3_place_check_setup_$mode.rpt
    set file [open $result_dir/3_place_check_setup_$mode.rpt]
    set report [read $file]
    close $file
    set count [expr {[regexp {(\d+) unconstrained endpoint} $report -> count] ? $count : 0}]
    puts "place: $mode has $count unconstrained endpoints"
    incr unconstrained $count
}

# Check that every supply pin is connected and every macro is legal
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
set core [$block getCoreArea]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]]
    }
}
set illegal {}
dict for {name box} $boxes {
    lassign $box left bottom right top status
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]
        || $status ni {FIRM LOCKED}} {
        lappend illegal $name
    }
    dict for {other other_box} $boxes {
        lassign $other_box other_left other_bottom other_right other_top
        if {$other ne $name && $left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
            lappend illegal $name
        }
    }
}
set illegal [lsort -unique $illegal]
puts "place: $floating supply pins unconnected, [llength $illegal] macros outside the core, overlapping or not fixed"

write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def

# Estimate congestion on the placed design
global_route -allow_congestion -verbose -congestion_report_file $result_dir/3_place_congestion.rpt

if {$floating || [llength $illegal]} {
    error "placement has unconnected supply pins or illegal macros: $illegal"
}
if {$unconstrained} {
    error "placement leaves $unconstrained endpoints unconstrained, see $result_dir/3_place_check_setup_*.rpt"
}
if {$slvt_share > $slvt_share_max || [llength $clock_path_off_lvt]} {
    error "placement breaks the threshold plan, see $result_dir/3_place_vt.rpt"
}
