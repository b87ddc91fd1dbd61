# IOC clock tree

source flow/settings.tcl
source flow/settings_route.tcl
source flow/clock_nets.tcl
source flow/scan.tcl
source flow/timing.tcl
source flow/hooks.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
        read_liberty $lib
    }
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_modes
source $platform_dir/setRC.tcl
# Clock wires are estimated at M5 and M6 resistance, where the trunks are
# routed, not at the platform's 51 ohm/um.
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $route_dont_use
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Take the macro clock pins off the trees
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers, so they are hung on register leaves afterwards.
set root_domain [dict create]
foreach domain $clock_domains {
    dict set root_domain [[clock_root_net $domain] getName] $domain
}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [[$iterm getNet] getName]
        if {![dict exists $root_domain $net]} {
            error "[$inst getName]/$pin is on $net, which is no clock root"
        }
        lappend macro_clocks [list $iterm [dict get $root_domain $net]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the trees"

# Drive each port clock from a buffer at its pin
# The port's outside driver is weak for a wire of 100 um or more, so a strong
# buffer at the pin takes the wire. tclk gets one buffer for each mux, so
# that every domain has a wire of its own from the port.
set port_wires {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$pin_box xMin], [[$block getCoreArea] xMin]) / double($dbu) + 1.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {$port eq "tclk"} {
        foreach domain $clock_domains {
            # The mux gates are dont_touch, which also bars a buffer before
            # one of their pins, so the mark is lifted for the insertion.
            set gate [get_cells u_${domain}_ckmux.u_gate_t]
            unset_dont_touch $gate
            set buffer [insert_buffer -buffer_cell $clock_port_buffer -location [list $x $y] \
                            -load_pins [get_pins u_${domain}_ckmux.u_gate_t/A] \
                            -buffer_name ${port}_${domain}_drive -net_name ${port}_${domain}_wire]
            set_dont_touch $gate
            lappend port_wires [clock_output_net [$block findInst [get_name $buffer]]]
        }
    } else {
        set buffer [insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $port] -location [list $x $y] \
                        -buffer_name ${port}_drive -net_name ${port}_wire]
        lappend port_wires [clock_output_net [$block findInst [get_name $buffer]]]
    }
}

# Split each port wire halfway to its loads, where the settings ask for it
# The wire to a switch in the middle of the die is about 100 um long, and at
# 1 GHz the switch flops at its far end saw 67 ps of slew at TT, over the
# 60 ps limit.
if {[info exists clock_port_repeater]} {
    foreach wire $port_wires {
        # Keep the test clock's wires whole, because they feed only the
        # switches' NAND gates and a repeater took SHIFT's mesh insertion
        # delay past 350 ps
        if {[string match tclk_* [$wire getName]]} continue
        set driver [[$wire getFirstOutput] getInst]
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$wire getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        lassign [$driver getLocation] driver_x driver_y
        set x [expr {($driver_x + $sum_x / $loads) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / $loads) / 2.0 / $dbu}]
        set name [$wire getName]
        set repeater [insert_buffer -buffer_cell $clock_port_repeater -net [get_nets $name] -location [list $x $y] \
                          -buffer_name ${name}_repeater -net_name ${name}_far]
        lappend port_wires [clock_output_net [$block findInst [get_name $repeater]]]
        puts [format "cts: %s split at (%.1f, %.1f) um" $name $x $y]
    }
}
detailed_placement

# Route the port wires on M6 and M7 with a wide, spaced rule
create_ndr -name clock_port \
    -width [list M6:M7 $clock_port_width] \
    -spacing [list M6:M7 $clock_port_spacing]
set port_wire_names [lmap net $port_wires { $net getName }]
foreach name $port_wire_names {
    assign_ndr -ndr clock_port -net $name
    puts "cts: port wire $name on $clock_port_layers"
}
hold_net_layers $port_wire_names $clock_port_layers
# Keep each port wire one net up to its mux, so that the rule covers it whole.
skip_tree_nets [concat $clock_ports $port_wire_names]

# Build one tree behind each mux
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# Find the point in the channel that a macro clock pin faces
proc channel_point {iterm} {
    global block dbu macro_channel_reach macro_channel_search
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {abs($x - [$box xMax]) < abs($x - [$box xMin])}]
    set gap ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= $y || [$other_box yMin] >= $y} continue
        set distance [expr {$east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$distance >= 0 && $distance <= $macro_channel_search * $dbu && ($gap eq "" || $distance < $gap)} {
            set gap $distance
        }
    }
    if {$gap eq ""} {
        set gap [expr {round($macro_channel_reach * $dbu) * 2}]
    }
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    return [list [expr {$east ? $edge + $gap / 2 : $edge - $gap / 2}] $y]
}

# Hang the macro clock pins on the register trees
# A macro clock pin loads 25 fF, too much to add to a register leaf, so the
# pins of one domain in one channel (both macros of a pair) get a leaf buffer
# of their own there. It is fed from the nearest net that drives register
# leaves, which clocks the macros at the registers' level.
set feeds [dict create]
foreach domain $clock_domains {
    set nets [dict create]
    foreach leaf [lindex [clock_tree_walk $domain] 1] {
        foreach iterm [[[$leaf getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    # A variant may feed the macros from further up, to clock them ahead of
    # the registers that write them
    if {[info exists macro_feed_levels]} {
        for {set level 1} {$level < $macro_feed_levels} {incr level} {
            set upper [dict create]
            dict for {name net} $nets {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![clock_is_repeater [[$driver getInst] getMaster]]} {
                    dict set upper $name $net
                    continue
                }
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal]} {
                        dict set upper [[$iterm getNet] getName] [$iterm getNet]
                    }
                }
            }
            set nets $upper
        }
    }
    dict set feeds $domain [dict values $nets]
    puts "cts: $domain tree has [dict size $nets] nets that drive ungated register leaves"
}
set groups [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm domain
    lassign [channel_point $iterm] x y
    dict lappend groups [list $domain [expr {round($x / double($dbu))}] [expr {round($y / double($dbu))}]] $iterm
}
dict for {key iterms} $groups {
    lassign $key domain x y
    set best ""
    foreach net [dict get $feeds $domain] {
        # A variant measures to the nearest pin of the net rather than its driver
        set points [list [[[$net getFirstOutput] getInst] getLocation]]
        if {[info exists macro_feed_nearest_pin] && $macro_feed_nearest_pin} {
            set points [lmap iterm [$net getITerms] { [$iterm getInst] getLocation }]
        }
        foreach point $points {
            lassign $point feed_x feed_y
            set distance [expr {abs($feed_x / double($dbu) - $x) + abs($feed_y / double($dbu) - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set pins {}
    foreach iterm $iterms {
        $iterm connect $best
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins -location [list $x $y] \
                    -buffer_name ${domain}_macro_clock -net_name ${domain}_macro_clock]
    # Route the short net into the macro pins with the default rule, because
    # the tree's double spacing can't be kept beside the pins.
    set leaf [clock_output_net [$block findInst [get_name $buffer]]]
    $leaf setNonDefaultRule NULL
    puts [format "cts: %s at (%d, %d) um on a %s leaf buffer under %s, %.1f um from its driver" \
              [join [lmap pin $pins { get_full_name $pin }]] $x $y $domain [$best getName] $best_distance]
}

# Order the scan chains by leaf
scan_order_by_leaf $route_dir/scan_chains.txt
detailed_placement

# Time the built tree with the port budgets taken from it
estimate_parasitics -placement
time_built_tree
report_scene_slack cts

# Repair slew and setup at SS
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# Repair hold with LVT buffers and delay cells alone
set before [instance_names]
set_dont_use $hold_barred_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_limit
unset_dont_use $hold_barred_cells
set_dont_use $route_dont_use
report_added_cells cts "hold cells" $before

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_scene_slack cts
report_clock_latency -digits 1
report_cts -out_file $route_dir/4_cts_tree.rpt

write_db $route_dir/4_cts.odb
write_def $route_dir/4_cts.def
