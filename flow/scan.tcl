# IOC scan insertion

source flow/clock_nets.tcl

proc scan_is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# Map every register to the clock mux whose output reaches its clock pin
proc scan_domains {} {
    set domain_of [dict create]
    foreach {domain root} $::clock_roots {
        foreach iterm [lindex [clock_tree_walk $domain] 0] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                dict set domain_of [$inst getName] $domain
            }
        }
    }
    return $domain_of
}

# Find the register that drives a net, through buffers and inverters
proc scan_source_register {net} {
    while {$net ne "NULL"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return NULL
        }
        set driver [$output getInst]
        set master [$driver getMaster]
        if {[$master isBlock]} {
            return NULL
        }
        if {[$master isSequential]} {
            return $driver
        }
        if {![clock_is_repeater $master]} {
            return NULL
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# List the registers that get a scan twin, each as {instance twin domain}
proc scan_candidates {} {
    set db [ord::get_db]
    set domain_of [scan_domains]
    set candidates {}
    set skipped [dict create "in a clock mux or reset synchroniser" 0 "synchroniser first stage" 0 \
                     "no scan twin" 0 "no clock domain" 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [scan_is_clock_gate $master]} continue
        set name [$inst getName]
        set off_chain 0
        foreach pattern $::scan_off_chain {
            if {[regexp $pattern $name]} {
                set off_chain 1
            }
        }
        if {$off_chain} {
            dict incr skipped "in a clock mux or reset synchroniser"
            continue
        }
        if {![dict exists $domain_of $name]} {
            dict incr skipped "no clock domain"
            continue
        }
        set domain [dict get $domain_of $name]
        if {![regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> base suffix]
            || ![dict exists $::scan_twins $base]} {
            dict incr skipped "no scan twin"
            continue
        }
        set source [scan_source_register [[$inst findITerm D] getNet]]
        if {$source ne "NULL" && [dict exists $domain_of [$source getName]]
            && [dict get $domain_of [$source getName]] ne $domain} {
            dict incr skipped "synchroniser first stage"
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $base]$suffix]
        if {$twin eq "NULL"} {
            dict incr skipped "no scan twin"
            continue
        }
        lappend candidates [list $inst $twin $domain]
    }
    dict for {reason count} $skipped {
        puts "scan: $count registers stay off the chains: $reason"
    }
    return $candidates
}

# Swap each candidate for its scan twin, keeping name and nets
proc scan_swap {candidates} {
    set block [ord::get_db_block]
    set count 0
    foreach candidate $candidates {
        lassign $candidate inst twin domain
        set name [$inst getName]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        incr count
    }
    puts "scan: $count registers swapped for scan twins"
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc scan_output_or_new_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Order a band of flops out along its upper half and back along its lower half
proc scan_order_band {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $by_y $half end]]
    set falling {}
    set rising {}
    foreach flop [concat $upper $lower] {
        if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    # Falling-edge flops shift first, so that no bit passes two flops in one cycle.
    return [concat $falling $rising]
}

# Stitch the scan flops into chains by place, each within the domain that the settings give it
proc scan_stitch {chain_file} {
    set block [ord::get_db_block]
    set domain_of [scan_domains]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {![dict exists $domain_of $name]} {
            error "scan flop $name has no clock domain"
        }
        lassign [scan_location $inst] x y
        dict lappend flops [dict get $domain_of $name] [list $inst $x $y]
    }
    foreach domain [lsort -unique $::scan_chain_domains] {
        if {![dict exists $flops $domain]} {
            error "the settings give chains to the $domain domain, which has no scan flops"
        }
    }

    # Cut each domain into bands from south to north, one for each of its chains in index order
    set chains {}
    dict for {domain members} $flops {
        set indices [lsearch -all -exact $::scan_chain_domains $domain]
        if {![llength $indices]} {
            error "the settings give no chain to the $domain domain"
        }
        set share [llength $indices]
        set by_y [lsort -integer -index 2 $members]
        set size [llength $by_y]
        for {set band 0} {$band < $share} {incr band} {
            set first [expr {$band * $size / $share}]
            set last [expr {($band + 1) * $size / $share - 1}]
            lappend chains [list [lindex $indices $band] $domain [scan_order_band [lrange $by_y $first $last]]]
        }
    }

    # Connect the chains and list them
    set scan_en [scan_port_net scan_en]
    set list_file [open $chain_file w]
    puts $list_file "# chain index, domain, length, ports; then the flops from scan_in to scan_out"
    puts $list_file "# every SDFH and SDFL stage passes the complement of its SI to QN"
    foreach chain [lsort -integer -index 0 $chains] {
        lassign $chain index domain ordered
        set previous [scan_port_net "scan_in\[$index\]"]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_en
            set previous [scan_output_or_new_net $inst QN]
        }

        # Drive the scan output from its own buffer, dropping the tie-off it had
        set port [$block findBTerm "scan_out\[$index\]"]
        set old_net [$port getNet]
        if {$old_net ne "NULL"} {
            $port disconnect
            if {[llength [$old_net getITerms]] <= 1} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
        set out_net [odb::dbNet_create $block "scan_out_net_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $port connect $out_net
        lassign [scan_location [lindex $ordered end 0]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts $list_file "chain $index $domain [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
        foreach flop $ordered {
            puts $list_file [[lindex $flop 0] getName]
        }
        puts "scan: chain $index in $domain holds [llength $ordered] flops"
    }
    close $list_file
}

# Split loads in two by place until each group is small enough
proc scan_split {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [scan_split [lrange $sorted $half end] $size]]
}

# Buffer scan_en by place, with leaf buffers for the flops and trunk buffers above them
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_net [scan_port_net scan_en]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [scan_location [$iterm getInst]] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set level 0
    set size $::scan_enable_leaf_size
    set master [$db findMaster $::scan_enable_leaf_buffer]
    while {[llength $loads] > $::scan_enable_trunk_size} {
        set drivers {}
        foreach group [scan_split $loads $size] {
            set name "scan_en_buffer_${level}_[llength $drivers]"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "scan_en_net_${level}_[llength $drivers]"]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $port_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list [$buffer findITerm A] $x $y]
        }
        puts "scan: scan_en level $level has [llength $drivers] buffers"
        set loads $drivers
        set size $::scan_enable_trunk_size
        set master [$db findMaster $::scan_enable_trunk_buffer]
        incr level
    }
}

# Follow a chain net through repeaters to the next scan input, or to the
# scan output port. Returns the scan input, or for the port the pin on the
# first net that leads there (the port itself when it is on that net), and
# the repeaters passed on the way.
proc scan_next_stage {net port} {
    set repeaters {}
    set pending [list [list $net ""]]
    set first $net
    while {[llength $pending]} {
        lassign [lindex $pending 0] net entry
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list port [expr {$entry eq "" ? $bterm : $entry}] $repeaters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list scan $iterm $repeaters]
            }
            if {[clock_is_repeater $master] && ![string match scan_en_* [$inst getName]]} {
                lappend repeaters $inst
                lappend pending [list [clock_output_net $inst] [expr {$entry eq "" ? $iterm : $entry}]]
            }
        }
    }
    return [list none NULL $repeaters]
}

# Order each chain again by clock leaf once the tree is built
# Stitching by place puts about half of the hops between flops on different
# leaves, and those hops need hold cells in SHIFT. The flops of one chain are
# grouped by the net on their clock pin, falling-edge groups first, and the
# groups keep the order in which the placed chain visited them.
proc scan_order_by_leaf {chain_file} {
    set block [ord::get_db_block]
    set list_file [open $chain_file w]
    puts $list_file "# chain index, domain, length, ports; then the flops from scan_in to scan_out"
    puts $list_file "# every SDFH and SDFL stage passes the complement of its SI to QN"
    set unloaded {}
    set cross_before 0
    set cross_after 0
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
        # Walk the placed chain from its scan input
        set head [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set net $head
        while 1 {
            lassign [scan_next_stage $net "scan_out\[$index\]"] kind iterm repeaters
            if {$kind eq "none"} {
                error "chain $index breaks after [llength $flops] flops"
            }
            set unloaded [concat $unloaded $repeaters]
            if {$kind eq "port"} {
                break
            }
            if {![llength $flops]} {
                set head [$iterm getNet]
            }
            set inst [$iterm getInst]
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }

        # Group the flops by leaf and order the groups
        set groups [dict create]
        set previous_leaf ""
        set position 0
        foreach inst $flops {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr cross_before
            }
            set previous_leaf $leaf
            set falling [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
            dict lappend groups [list $falling $leaf] [list $inst $position]
            incr position
        }
        set keys {}
        dict for {key members} $groups {
            set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
            lappend keys [list [lindex $key 0] $mean $key]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keys]] {
            foreach member [dict get $groups [lindex $entry 2]] {
                lappend ordered [lindex $member 0]
            }
        }
        if {[llength $ordered] != [llength $flops]} {
            error "chain $index lost flops while ordering"
        }
        # Keep the last flop last, because the path from it to scan_out may
        # pass a buffer that also drives mission logic.
        set last [lindex $flops end]
        set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]

        # Connect the chain in the new order
        set previous $head
        set previous_leaf ""
        foreach inst $ordered {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr cross_after
            }
            set previous_leaf $leaf
        }
        if {$previous ne [[$last findITerm QN] getNet]} {
            error "chain $index does not end on its last flop"
        }

        set domain [lindex $::scan_chain_domains $index]
        puts $list_file "chain $index $domain [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
        foreach inst $ordered {
            puts $list_file [$inst getName]
        }
        puts "scan: chain $index in $domain holds [llength $ordered] flops in [dict size $groups] leaf groups"
    }
    close $list_file

    # Remove the repeaters that served only the old hops
    set removed 0
    set pending [lsort -unique $unloaded]
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach name [lmap inst $pending { $inst getName }] {
            set inst [$block findInst $name]
            set output [clock_output_net $inst]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set changed 1
            } else {
                lappend kept $inst
            }
        }
        set pending $kept
    }
    puts "scan: hops between leaves $cross_before before and $cross_after after ordering, $removed repeaters removed"
}
