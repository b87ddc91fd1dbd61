# IOC metal-only ECO 2 on the routed layout of release 2.0

source flow/settings.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
source flow/settings_eco2.tcl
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
read_db $eco2_start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco2_patch

# Note every cell of release 2.0, fill included
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Time every mode on the extracted routes of release 2.0
define_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
read_spef $eco2_start_spef
time_built_tree
report_scene_slack eco2_start

global_route -start_incremental
set changed_nets [dict create]
proc eco2_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2: the patch names net $name, which the layout lacks"
    }
    return $net
}
# The spares and their tie nets are held against repair, so the hold is
# lifted for each move and put back after it
proc eco2_move {iterm net} {
    upvar #0 changed_nets changed_nets
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set held {}
    foreach object [list $old $net $inst] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Take the spares that the patch names off their tie nets
foreach spare $eco_spares {
    lassign $spare name input_pin input_net output_pin output_net
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "eco2: $name is not a spare cell of the layout"
    }
    eco2_move [$inst findITerm $input_pin] [eco2_net $input_net]
    eco2_move [$inst findITerm $output_pin] [odb::dbNet_create $block $output_net]
    puts "eco2: spare $name ([[$inst getMaster] getName]) now drives $output_net from $input_net"
}

# Move the loads of each rewired net
foreach move $eco_moves {
    lassign $move name pin old new
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
        error "eco2: $name/$pin is on [[$iterm getNet] getName], not on $old"
    }
    eco2_move $iterm [eco2_net $new]
    puts "eco2: $name/$pin moved from $old to $new"
}

# Take the synchroniser first stages off their chains
# Each one's SI net passes to the next stage of its chain, and its scan
# enable and scan input go to the nearest spare tie net that has room. A tie
# net carries a constant, so it may come from a cluster of any domain.
proc eco2_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_file [open $eco2_start_chains]
set header {}
set chains [dict create]
foreach line [split [string trim [read $chain_file]] \n] {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[string match "chain *" $line]} {
        lassign $line - index domain - scan_in scan_out
        dict set chains $index [dict create domain $domain ports [list $scan_in $scan_out] flops {}]
    } else {
        dict with chains $index { lappend flops $line }
    }
}
close $chain_file
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_([a-z]+)_\d+_tie_\d+$} [$net getName] - domain]} {
        lappend tie_nets [list $net $domain]
    }
}
set off_chain 0
set restitched {}
dict for {index chain} $chains {
    set kept {}
    foreach name [dict get $chain flops] {
        if {![regexp $eco2_off_chain $name]} {
            lappend kept $name
            continue
        }
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        set chain_net [$si getNet]
        set next {}
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            error "eco2: $name drives [llength $next] scan inputs, not one"
        }
        eco2_move [lindex $next 0] $chain_net
        lappend restitched "[[[lindex $next 0] getInst] getName]/SI"

        # Tie both scan pins low from the nearest tie net with room
        lassign [eco2_center $inst] x y
        set best ""
        foreach entry $tie_nets {
            lassign $entry net domain
            if {[llength [$net getITerms]] - 1 + 2 > $spare_tie_fanout} continue
            lassign [eco2_center [[$net getFirstOutput] getInst]] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco2: no spare tie net has room for $name"
        }
        eco2_move [$inst findITerm SE] $best
        eco2_move $si $best
        puts [format "eco2: %s off chain %d, its scan pins on %s %.1f um away, %s now on %s" $name $index \
            [$best getName] [expr {$best_distance / double($dbu)}] \
            [[[lindex $next 0] getInst] getName] [$chain_net getName]]
        incr off_chain
    }
    dict set chains $index flops $kept
}
if {!$off_chain} {
    error "eco2: no synchroniser first stage found on a chain"
}
set chain_file [open $eco2_route_dir/scan_chains.txt w]
puts $chain_file [join $header \n]
dict for {index chain} $chains {
    lassign [dict get $chain ports] scan_in scan_out
    puts $chain_file "chain $index [dict get $chain domain] [llength [dict get $chain flops]] $scan_in $scan_out"
    puts $chain_file [join [dict get $chain flops] \n]
}
close $chain_file

# Free the wires of every touched net
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: [dict size $changed_nets] nets to route again: [lsort [dict keys $changed_nets]]"
set net_file [open $eco2_route_dir/8_eco2_nets.txt w]
puts $net_file [join [lsort [dict keys $changed_nets]] \n]
close $net_file

# Hold the wires of every other net. Without this the router's last
# iterations moved vias on M5 to M7 of three clock port nets, which the ECO
# does not touch.
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $changed_nets [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend held_nets $net
    }
}
puts "eco2: [llength $held_nets] other nets held"

# Route the touched nets on the lower layers alone
set_routing_layers -signal $eco2_signal_layers
global_route -end_incremental
detailed_route \
    -output_drc $eco2_route_dir/8_eco2_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
puts "eco2: [count_route_markers $eco2_route_dir/8_eco2_drc.rpt] violations left by the router"
foreach net $held_nets {
    $net setWireType ROUTED
}
set antennas [check_antennas -report_file $eco2_route_dir/8_eco2_antenna.rpt]
puts "eco2: $antennas antenna violations on the detailed routes"

# Check that no cell was added, removed, moved, turned or resized
set cell_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco2: cell $name added"
        incr cell_changes
        continue
    }
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        puts "eco2: cell $name moved, turned or resized"
        incr cell_changes
    }
    dict unset before $name
}
incr cell_changes [dict size $before]
if {$cell_changes} {
    error "eco2: $cell_changes cells added, removed, moved or resized"
}
puts "eco2: no cell added, removed, moved or resized"
check_placement -verbose

write_db $eco2_route_dir/8_eco2.odb
write_def $eco2_route_dir/8_eco2.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco2_route_dir/8_eco2.v

# Hand the inputs of the GDS merge to the layout editor
set file [open $eco2_route_dir/8_eco2.gds.json w]
puts $file [format {{"def": "%s", "gds": "%s", "tech": "%s", "lefs": [%s], "cell_gds": [%s], "allow_empty": "%s"}} \
    $eco2_route_dir/8_eco2.def $eco2_route_dir/8_eco2.gds $gds_technology \
    [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { string cat \" $lef \" }] ", "] \
    [join [lmap gds $gds_cells { string cat \" $gds \" }] ", "] \
    $gds_empty_cells]
close $file

# Extract again and time every mode at SS and FF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco2_route_dir/8_eco2.spef
read_spef $eco2_route_dir/8_eco2.spef
time_built_tree
set worst [report_scene_slack eco2]
puts [format "eco2: worst setup %.1f ps, worst hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]

# Report the touched paths
dict for {mode sdc} $mode_sdc {
    set_mode $mode
    unset_case_analysis [get_ports $held_ports]
}
foreach {name pin} [concat {*}[lmap move $eco_moves { lrange $move 0 1 }]] {
    report_checks -through [get_pins $name/$pin] -path_delay max -format end
}
foreach pin $restitched {
    report_checks -to [get_pins $pin] -path_delay min -scenes {ff_shift ss_shift} -format end
    report_checks -to [get_pins $pin] -path_delay min -scenes ff_shift -fields {slew cap} -digits 1
}
report_design_area
