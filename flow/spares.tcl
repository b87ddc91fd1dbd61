# IOC spare cells for metal-only ECOs
#
# Spare clusters are spread over each clock domain near its registers. Every
# cell's name starts with "spare_", then the domain, the cluster and the kind,
# so that scripts and reports can tell spares from function cells:
#   spare_<domain>_<cluster>_<kind>_<n>
# Gate inputs are tied low by the cluster's own tie cells, and gate outputs
# are left open. A spare scan flop has its clock pin on its domain's clock
# root before the tree is built, so that the tree builder hangs it on a leaf
# like any register; its D pin is tied low, and the scan stitch puts it on a
# chain of its domain like any other scan flop. A metal-only ECO that uses a
# spare flop moves its D pin from the tie net to the new logic and loads its
# QN, which already drives the next scan input of its chain; clock and scan
# need no new connection.

# Cut a list of {item x y} into count groups of about equal size by place,
# always across the longer side
proc spare_split {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Short kind of a spare master, for its name
proc spare_kind {master_name} {
    set base [lindex [split $master_name _] 0]
    if {[string match SDF* $base]} {
        return flop
    }
    return [string tolower [regsub {x[0-9p]+$} $base ""]]
}

# Create the clusters and report them
proc spare_cells_insert {} {
    global spare_clusters spare_cluster_cells spare_tie_cell spare_tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set domain_of [scan_domains]
    set registers [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $domain_of $name]} continue
        lassign [scan_location $inst] x y
        dict lappend registers [dict get $domain_of $name] [list $inst $x $y]
    }
    set tie_master [$db findMaster $spare_tie_cell]
    set tie_pin [[lindex [lmap mterm [$tie_master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}
    }] 0] getName]
    set created 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    dict for {domain count} $spare_clusters {
        set root [clock_root_net $domain]
        set cluster 0
        foreach group [spare_split [dict get $registers $domain] $count] {
            # Stand the cluster on the register nearest the group's centre
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            set best ""
            foreach item $group {
                set distance [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $item
                    set best_distance $distance
                }
            }
            lassign $best - x y
            set prefix [format "spare_%s_%02d" $domain $cluster]
            set tie_count 0
            set tie_net ""
            set tie_loads $spare_tie_fanout
            set members {}
            foreach {master_name number} $spare_cluster_cells {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "no spare master $master_name"
                }
                set kind [spare_kind $master_name]
                for {set n 0} {$n < $number} {incr n} {
                    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    lappend members $inst
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                        set pin [[$iterm getMTerm] getName]
                        if {$kind eq "flop" && $pin eq "CLK"} {
                            $iterm connect $root
                            continue
                        }
                        # The stitch connects a flop's scan pins
                        if {$kind eq "flop" && $pin in {SE SI}} continue
                        if {$tie_loads >= $spare_tie_fanout} {
                            set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$tie_count]
                            $tie setLocation $x $y
                            $tie setPlacementStatus PLACED
                            lappend members $tie
                            set tie_net [odb::dbNet_create $block ${prefix}_tie_$tie_count]
                            [$tie findITerm $tie_pin] connect $tie_net
                            incr tie_count
                            set tie_loads 0
                        }
                        $iterm connect $tie_net
                        incr tie_loads
                    }
                }
            }
            foreach inst $members {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                incr created
                # Gates and ties are held, so that no repair takes or buffers them;
                # flops stay free, for the tree builder must connect them
                if {[spare_kind [$master getName]] ne "flop"} {
                    set_dont_touch [get_cells [$inst getName]]
                }
            }
            for {set t 0} {$t < $tie_count} {incr t} {
                set_dont_touch [get_nets ${prefix}_tie_$t]
            }
            puts [format "spares: %s at (%.1f, %.1f) um, %d cells" $prefix \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $members]]
            incr cluster
        }
    }
    puts [format "spares: %d cells in %d clusters, %.1f um2" $created \
              [tcl::mathop::+ {*}[dict values $spare_clusters]] $area]
}
