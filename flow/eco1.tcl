# IOC functional ECO 1 on the routed layout of release 1.0

source flow/settings.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/settings_eco1.tcl
source flow/timing.tcl
source flow/scan.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
        read_liberty $lib
    }
}
read_db $eco_start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco_patch

# Note every cell of release 1.0 and what it drives
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set first_stages_before [llength [get_pins -quiet -filter "full_name !~ u_*_ckmux.*" {*sync*.stage[0]*/D}]]

# Time every mode on the extracted routes of release 1.0
define_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
read_spef $eco_start_spef
time_built_tree
report_scene_slack eco1_start

remove_fillers
set release_cells [$block getInsts]
global_route -start_incremental

# Add the patch: new nets, then the cells with their connections
set changed_nets [dict create]
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
proc eco_net {reference} {
    lassign $reference kind name
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: the patch names net $name ($kind), which the layout lacks"
    }
    return $net
}
set scan_flops {}
foreach cell $eco_cells {
    lassign $cell name master x y pins
    # Registers that go on a chain take their scan twin at once
    set base [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
    if {[dict exists $scan_twins $base] && ![regexp $eco_off_chain $name]} {
        set master [string map [list $base [dict get $scan_twins $base]] $master]
        lappend scan_flops $name
    }
    set master_db [$db findMaster $master]
    if {$master_db eq "NULL"} {
        error "eco1: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $master_db $name]
    foreach {pin reference} $pins {
        set net [eco_net $reference]
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
foreach rewire $eco_rewires {
    lassign $rewire name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    set net [eco_net $reference]
    $iterm connect $net
    dict set changed_nets [$net getName] $net
}
puts "eco1: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $eco_rewires] inputs rewired"

# Legalize the new cells in free sites, with every release 1.0 cell held
foreach inst $release_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst $release_cells {
    set status [lindex [dict get $before [$inst getName]] 2]
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}
set moved 0
foreach cell $eco_cells {
    set inst [$block findInst [lindex $cell 0]]
    set location [$inst getLocation]
    set moved [expr {max($moved, abs([lindex $location 0] - round([lindex $cell 2] * $dbu)) +
                                  abs([lindex $location 1] - round([lindex $cell 3] * $dbu)))}]
}
puts [format "eco1: new cells legalized, the farthest %.1f um from its target" [expr {$moved / double($dbu)}]]

# Hang each new register on the nearest leaf of its domain
proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves_of [dict create]
foreach {domain root} $clock_roots {
    dict set leaves_of $root [lindex [clock_tree_walk $domain] 1]
}
set leaf_load [dict create]
foreach clock $eco_clocks {
    lassign $clock name root pin
    if {![dict exists $leaves_of $root]} {
        error "eco1: $name is clocked from $root, which roots no domain"
    }
    set inst [$block findInst $name]
    set here [eco_center $inst]
    set best NULL
    set best_distance Inf
    foreach leaf [dict get $leaves_of $root] {
        set name_of_leaf [$leaf getName]
        if {[dict exists $leaf_load $name_of_leaf] && [dict get $leaf_load $name_of_leaf] >= $eco_leaf_new_sinks} continue
        set distance [eco_distance $here [eco_center [[$leaf getFirstOutput] getInst]]]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco1: no leaf of $root has room for $name"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_load [$best getName]
    dict set changed_nets [$best getName] $best
}
puts "eco1: [llength $eco_clocks] new registers on [dict size $leaf_load] clock leaves: $leaf_load"

# Stitch the new scan flops into a chain of their domain
# Each domain's new flops go in as one run between two neighbouring flops of
# the chain whose hop passes nearest to them, in nearest-neighbour order.
set chain_file [open $eco_start_chains]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chains [dict create]
set header {}
set index -1
foreach line $chain_lines {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[regexp {^chain (\d+) (\w+) (\d+) (\S+) (\S+)$} $line -> index domain length scan_in scan_out]} {
        dict set chains $index [dict create domain $domain ports [list $scan_in $scan_out] flops {}]
    } else {
        dict with chains $index { lappend flops $line }
    }
}
set domain_of_root [dict create]
foreach {domain root} $clock_roots {
    dict set domain_of_root $root $domain
}
set new_by_domain [dict create]
foreach clock $eco_clocks {
    lassign $clock name root
    if {$name in $scan_flops} {
        dict lappend new_by_domain [dict get $domain_of_root $root] $name
    }
}
dict for {domain names} $new_by_domain {
    set points [lmap name $names { eco_center [$block findInst $name] }]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]

    # Find the nearest hop of the domain's chains
    set best_cost Inf
    dict for {index chain} $chains {
        if {[dict get $chain domain] ne $domain} continue
        set flops [dict get $chain flops]
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
            set from [eco_center [$block findInst [lindex $flops $position]]]
            set to [eco_center [$block findInst [lindex $flops [expr {$position + 1}]]]]
            set cost [expr {[eco_distance $from $middle] + [eco_distance $middle $to]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $position]
            }
        }
    }
    lassign $best index position
    set flops [dict get $chains $index flops]
    set before_flop [$block findInst [lindex $flops $position]]
    set after_flop [$block findInst [lindex $flops [expr {$position + 1}]]]

    # Order the new flops from the hop's start
    set order {}
    set here [eco_center $before_flop]
    set left $names
    while {[llength $left]} {
        set nearest [lindex [lsort -real -index 1 [lmap name $left {
            list $name [eco_distance $here [eco_center [$block findInst $name]]]
        }]] 0 0]
        lappend order $nearest
        set here [eco_center [$block findInst $nearest]]
        set left [lsearch -all -inline -not -exact $left $nearest]
    }

    # Connect the run between the two flops
    set si [$after_flop findITerm SI]
    set previous [$si getNet]
    $si disconnect
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        dict set changed_nets [$previous getName] $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $si connect $previous
    dict set changed_nets [$previous getName] $previous

    # Give each group of new flops a scan enable leaf of its own, fed from
    # the trunk net of the nearest release leaf, because the release leaves
    # hold their full count of flops already
    set groups [expr {([llength $order] + $scan_enable_leaf_size - 1) / $scan_enable_leaf_size}]
    set group_size [expr {([llength $order] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $order]} {incr first $group_size} {
        set group [lrange $order $first [expr {$first + $group_size - 1}]]
        set points [lmap name $group { eco_center [$block findInst $name] }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set trunk NULL
        set trunk_distance Inf
        foreach flop [lrange $flops [expr {max(0, $position - 40)}] [expr {$position + 40}]] {
            set other [$block findInst $flop]
            set distance [eco_distance [list $x $y] [eco_center $other]]
            if {$distance < $trunk_distance} {
                set leaf [[$other findITerm SE] getNet]
                set driver [$leaf getFirstOutput]
                set trunk [expr {$driver eq "NULL" ? $leaf : [[[$driver getInst] findITerm A] getNet]}]
                set trunk_distance $distance
            }
        }
        set leaf_index [llength [dict keys $changed_nets eco1_scan_en_*]]
        set net [odb::dbNet_create $block eco1_scan_en_$leaf_index]
        set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_leaf_buffer] eco1_scan_en_leaf_$leaf_index]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach name $group {
            [[$block findInst $name] findITerm SE] connect $net
        }
        dict set changed_nets [$net getName] $net
        dict set changed_nets [$trunk getName] $trunk
        puts "eco1: scan enable leaf [$buffer getName] for [llength $group] $domain flops, fed from [$trunk getName]"
    }
    dict set chains $index flops [linsert $flops [expr {$position + 1}] {*}$order]
    puts "eco1: [llength $order] $domain flops stitched into chain $index after [$before_flop getName]"
}
set chain_file [open $eco_route_dir/scan_chains.txt w]
puts $chain_file [join $header \n]
dict for {index chain} $chains {
    lassign [dict get $chain ports] scan_in scan_out
    puts $chain_file "chain $index [dict get $chain domain] [llength [dict get $chain flops]] $scan_in $scan_out"
    puts $chain_file [join [dict get $chain flops] \n]
}
close $chain_file
global_connect

# Check that the new first stages fall under the crossing constraints by name
time_built_tree
set first_stages_after [llength [get_pins -quiet -filter "full_name !~ u_*_ckmux.*" {*sync*.stage[0]*/D}]]
puts "eco1: synchroniser first stages under the crossing bound, $first_stages_before before and $first_stages_after after"
write_db $eco_route_dir/8_eco1_patched.odb

# Report the worst paths before repair
dict for {mode sdc} $mode_sdc {
    set_mode $mode
    unset_case_analysis [get_ports $held_ports]
}
report_scene_slack eco1_patched
foreach scene {ss_full ff_full ff_shift} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
    report_checks -scenes $scene -path_delay min -fields {slew cap fanout} -digits 1
}

# Repair slew, load, setup and hold with new cells and new buffers alone.
# Release cells keep their sizes, and release nets that the patch did not
# touch keep their wires, so that no release path is repaired again.
foreach inst $release_cells {
    $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set_dont_use $route_dont_use
dict for {mode sdc} $mode_sdc {
    set_mode $mode
    unset_case_analysis [get_ports $held_ports]
}
set names_before_repair [instance_names]
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco1_setup_margin -skip_cell_moves
set_dont_use $hold_barred_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_limit -skip_cell_moves
unset_dont_use $hold_barred_cells
set_dont_use $route_dont_use
report_added_cells eco1 "repair cells" $names_before_repair
foreach inst $release_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst $release_cells {
    set status [lindex [dict get $before [$inst getName]] 2]
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}
foreach inst $release_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Count what changed, and free the wires of every net whose pins changed or moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] location master
        if {$location ne [$inst getLocation]} {
            incr moved
            puts "eco1: release cell $name moved from $location to [$inst getLocation]"
        } elseif {$master eq [[$inst getMaster] getName]} {
            continue
        } else {
            incr resized
            puts "eco1: release cell $name resized from $master to [[$inst getMaster] getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: $added cells added, $resized release cells resized, $moved release cells moved"
puts "eco1: [dict size $changed_nets] nets to route again"
if {$moved || $resized} {
    error "eco1: release 1.0 cells moved or changed size"
}

global_route -end_incremental
detailed_route \
    -output_drc $eco_route_dir/8_eco1_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
puts "eco1: [count_route_markers $eco_route_dir/8_eco1_drc.rpt] violations left by the router"
set antennas [check_antennas -report_file $eco_route_dir/8_eco1_antenna.rpt]
puts "eco1: $antennas antenna violations on the detailed routes"

# Fill the rows again and connect the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $eco_route_dir/8_eco1.odb
write_def $eco_route_dir/8_eco1.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco_route_dir/8_eco1.v

# Hand the inputs of the GDS merge to the layout editor
set file [open $eco_route_dir/8_eco1.gds.json w]
puts $file [format {{"def": "%s", "gds": "%s", "tech": "%s", "lefs": [%s], "cell_gds": [%s], "allow_empty": "%s"}} \
    $eco_route_dir/8_eco1.def $eco_route_dir/8_eco1.gds $gds_technology \
    [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat \" $lef \" }] ", "] \
    [join [lmap gds $gds_cells { string cat \" $gds \" }] ", "] \
    $gds_empty_cells]
close $file

# Extract again and time every mode at SS and FF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_route_dir/8_eco1.spef
read_spef $eco_route_dir/8_eco1.spef
time_built_tree
set worst [report_scene_slack eco1]
puts [format "eco1: worst setup %.1f ps, worst hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
report_design_area
