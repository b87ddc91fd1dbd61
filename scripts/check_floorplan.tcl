# IOC floorplan and scan check

source flow/settings.tcl
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$result_dir/3_place.def"}]
set start_def [expr {[info exists ::env(START_DEF)] ? $::env(START_DEF) : "$result_dir/2_1_floorplan.def"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$result_dir/scan_chains.txt"}]
set failures 0

proc verdict {item passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Utilization at the start, with scan flops and taps, before any repair
if {[info exists ::env(START_UTILIZATION)]} {
    set start_utilization $::env(START_UTILIZATION)
}
puts "check: reading $start_def"
read_def $start_def
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set used [expr {$used + [cell_area $inst]}]
}
set utilization [expr {$used / $core_area}]
verdict "start utilization" [expr {abs($utilization - $start_utilization) <= 0.01}] \
    [format "%.2f%% (cells, taps and macros %.1f um2 over %.1f um2), target %.0f%% +/- 1" \
         [expr {100 * $utilization}] $used $core_area [expr {100 * $start_utilization}]]
odb::dbChip_destroy [[ord::get_db] getChip]

puts "check: reading $placed_def"
read_def $placed_def
set block [ord::get_db_block]
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top

# Outline
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
verdict "outline" [expr {abs($ratio - $core_aspect) <= 0.01}] \
    [format "core %.2f x %.2f um, %.3f:1, target %.2f:1" [expr {$core_right - $core_left}] \
         [expr {$core_top - $core_bottom}] $ratio $core_aspect]

# Core size, where the settings fix it
if {[info exists core_size]} {
    lassign $core_size planned_width planned_height
    set width [expr {$core_right - $core_left}]
    set height [expr {$core_top - $core_bottom}]
    verdict "core size" [expr {abs($width - $planned_width) < 0.001 && abs($height - $planned_height) < 0.001}] \
        [format "core %.3f x %.3f um, planned %.3f x %.3f um; die %.3f x %.3f um, %.1f um2" $width $height \
             $planned_width $planned_height [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
             [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]]
}

proc macro_of {wrapper} {
    return [[ord::get_db_block] findInst "$wrapper.u_macro"]
}

# Macro orientation of the mirrored pairs and the line store
set orient_of [dict create FN MY N R0]
set wrong {}
set placed 0
foreach {wrapper orientation} [concat $outbound_row $inbound_row $line_store_west FN $line_store_east N] {
    if {$wrapper eq "-"} continue
    set inst [macro_of $wrapper]
    if {$inst eq "NULL"} {
        lappend wrong "$wrapper missing"
        continue
    }
    incr placed
    if {[$inst getOrient] ne [dict get $orient_of $orientation]} {
        lappend wrong "$wrapper is [$inst getOrient], not $orientation"
    }
}
verdict "macro orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$placed macros as planned, pairs FN then N"}]

# Channel widths and back gaps within each crossing row
set narrow {}
set widths {}
foreach row [list $outbound_row $inbound_row] {
    set previous ""
    foreach {wrapper orientation} $row {
        if {$wrapper eq "-"} {
            set previous ""
            continue
        }
        set box [box_of [macro_of $wrapper]]
        if {$previous ne ""} {
            lassign $previous previous_box previous_orientation previous_wrapper
            set gap [expr {[lindex $box 0] - [lindex $previous_box 2]}]
            if {$previous_orientation eq "N" && $orientation eq "FN"} {
                if {$gap > $back_gap_max || $gap < 0} {
                    lappend narrow [format "back gap %s to %s is %.2f um" $previous_wrapper $wrapper $gap]
                }
            } else {
                lappend widths $gap
                if {$gap < $pair_channel_min} {
                    lappend narrow [format "channel %s to %s is %.2f um" $previous_wrapper $wrapper $gap]
                }
            }
            if {abs([lindex $box 1] - [lindex $previous_box 1]) > 0.001} {
                lappend narrow "$wrapper is out of line with $previous_wrapper"
            }
        }
        set previous [list $box $orientation $wrapper]
    }
}
# A row that starts facing west keeps its edge channel
foreach row [list $outbound_row $inbound_row] {
    if {[lindex $row 1] ne "N"} continue
    set first [lindex $row 0]
    set gap [expr {[lindex [box_of [macro_of $first]] 0] - $core_left}]
    if {abs($gap - $edge_channel) > 0.01} {
        lappend narrow [format "edge channel of %s is %.2f um, not %.2f um" $first $gap $edge_channel]
    }
}
verdict "channels" [expr {[llength $narrow] == 0}] \
    [expr {[llength $narrow] ? [join $narrow "; "] \
               : [format "%d channels of %.2f um or more, back gaps within %.1f um" \
                      [llength $widths] [tcl::mathfunc::min {*}$widths] $back_gap_max]}]

# Keep-outs around the macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [box_of $inst]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] left bottom right top
    foreach macro $macro_boxes {
        lassign $macro macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $macro_halo + 0.001 && $left < $macro_right + $macro_halo - 0.001
            && $top > $macro_bottom - $macro_halo + 0.001 && $bottom < $macro_top + $macro_halo - 0.001} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict "keep-outs" [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_halo um of a macro, such as [lindex $intruders 0]" \
               : "no cell within $macro_halo um of the [llength $macro_boxes] macros"}]

# Spare cells: each cluster whole, inputs tied low, flops clocked in their domain
if {[info exists spare_clusters]} {
    set spare_faults {}
    set spare_kinds [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> domain cluster kind number]} continue
        dict incr spare_kinds "$domain $kind"
        if {$kind eq "tielo"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "flop" && $pin in {CLK SE SI}} continue
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                lappend spare_faults "[$inst getName]/$pin is not tied low"
            }
        }
    }
    dict for {domain clusters} $spare_clusters {
        foreach {master_name count} $spare_cluster_cells {
            set kind [string tolower [regsub {x[0-9p]+$} [lindex [split $master_name _] 0] ""]]
            if {[string match SDF* $master_name]} {
                set kind flop
            }
            set found [expr {[dict exists $spare_kinds "$domain $kind"] ? [dict get $spare_kinds "$domain $kind"] : 0}]
            if {$found != $clusters * $count} {
                lappend spare_faults "$domain has $found spare $kind cells, not [expr {$clusters * $count}]"
            }
        }
    }
    set spare_total [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
    verdict "spare cells" [expr {[llength $spare_faults] == 0}] \
        [expr {[llength $spare_faults] ? [join [lrange $spare_faults 0 4] "; "] \
                   : "$spare_total cells in [tcl::mathop::+ {*}[dict values $spare_clusters]] clusters, every gate and flop input tied low"}]
}

# Pin sides by prefix, and pin layers within the signal layers
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
set high {}
set sides [dict create north 0 south 0 west 0]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    switch -regexp -- $name {
        {^mesh_} { set side north }
        {^io_} { set side south }
        {^(clk_|tclk$|rst_|reg_|scan_)} { set side west }
        default { set side none }
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            lassign [box_of $shape] left bottom right top
            set found [expr {abs($top - $die_top) < 0.001 ? "north"
                             : abs($bottom - $die_bottom) < 0.001 ? "south"
                             : abs($left - $die_left) < 0.001 ? "west"
                             : abs($right - $die_right) < 0.001 ? "east" : "inside"}]
            if {$found ne $side} {
                lappend misplaced "$name on $found"
            } else {
                dict incr sides $side
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
                lappend high "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side, such as [lrange $misplaced 0 2]" \
               : "north [dict get $sides north], south [dict get $sides south], west [dict get $sides west]"}]

# Pin order of the data slices over and under their macros
set stray {}
for {set slice 0} {$slice < 8} {incr slice} {
    lassign [box_of [macro_of u_ib_xbuf.u_data$slice]] left bottom right top
    foreach bus {io_in_data io_out_data mesh_wdat_data mesh_rdat_data} {
        set sum 0.0
        for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
            lassign [box_of [$block findBTerm "$bus\[$bit\]"]] pin_left pin_bottom pin_right pin_top
            set sum [expr {$sum + ($pin_left + $pin_right) / 2}]
        }
        set centre [expr {$sum / 64}]
        if {$centre < $left - $pair_channel_min || $centre > $right + $pair_channel_min} {
            lappend stray [format "%s slice %d centred at %.1f um, macro at %.1f to %.1f um" $bus $slice $centre $left $right]
        }
    }
}
verdict "pin order" [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? [join $stray "; "] : "each 64-bit data slice over or under its data macro"}]

# Signal layers, with only the supply above M7
set upper_signal [lindex [split $signal_layers -] end]
# Read the signal wires' layers from the DEF's net section, because the
# database gives a routed wire no list of shapes
set wired_high {}
set file [open $placed_def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
    set upper_layers [lmap layer [$tech getLayers] {
        expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing ? [$layer getName] : [continue]}
    }]
    foreach record [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $record -> name]} continue
        foreach layer $upper_layers {
            if {[regexp "(ROUTED|NEW)\\s+$layer\\s" $record]} {
                lappend wired_high $name
                break
            }
        }
    }
}
set layer_faults [concat $high $wired_high]
if {[[$tech findLayer $upper_signal] getRoutingLevel] > $top_routing} {
    lappend layer_faults "settings route signals up to $upper_signal"
}
verdict "routing layers" [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] \
               : "signal pins and wires on M1 to $top_signal_layer, signal layers $signal_layers"}]

# Scan chains from the chain list, their stitching and domains
proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    return [$net getFirstOutput]
}

# Trace a clock net back through clock gates and buffers to its mux; the
# answer is kept for each net, since thousands of registers share one
proc clock_domain {net} {
    global domain_of_net
    if {$net eq "NULL"} {
        return none
    }
    set name [$net getName]
    if {[info exists domain_of_net($name)]} {
        return $domain_of_net($name)
    }
    set domain none
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set cell [$driver getInst]
        foreach {root_domain root} $::clock_roots {
            if {[$cell getName] eq $root} {
                set domain $root_domain
            }
        }
        if {$domain eq "none"} {
            if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
                set domain [clock_domain [[$cell findITerm CLK] getNet]]
            } else {
                set inputs [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                if {[llength $inputs] == 1} {
                    set domain [clock_domain [[lindex $inputs 0] getNet]]
                }
            }
        }
    }
    set domain_of_net($name) $domain
    return $domain
}

# Walk back from a net through buffers and inverters, which repair may have
# put into the chain, to the net of the stage before; an odd count of
# inverters would turn the chain's data over, so it does not count as reached
proc reaches {net stage_net} {
    set inversions 0
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        if {$net eq $stage_net} {
            return [expr {$inversions % 2 == 0}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        set inputs [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1 || [[$cell getMaster] isSequential]} {
            return 0
        }
        if {[string match INV* [[$cell getMaster] getName]]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

set chains [dict create]
set current -1
set list_file [open $chain_file]
while {[gets $list_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> current domain length scan_in scan_out]} {
        dict set chains $current [dict create domain $domain length $length in $scan_in out $scan_out flops {}]
    } else {
        dict with chains $current { lappend flops $line }
    }
}
close $list_file

set scan_faults {}
set listed [dict create]
set counts [dict create]
dict for {index chain} $chains {
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} {
        lappend scan_faults "chain $index lists [llength $flops] flops, not [dict get $chain length]"
    }
    set domains {}
    set previous [[$block findBTerm [dict get $chain in]] getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend scan_faults "chain $index: $name is missing"
            break
        }
        dict set listed $name $index
        lappend domains [clock_domain [[$inst findITerm CLK] getNet]]
        if {[$inst findITerm SI] eq "NULL"} {
            lappend scan_faults "chain $index: $name has no scan input"
            break
        }
        if {![reaches [[$inst findITerm SI] getNet] $previous]} {
            lappend scan_faults "chain $index: $name does not take the previous stage"
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1 || $domains eq "none"} {
        lappend scan_faults "chain $index crosses domains $domains"
    } elseif {$domains ne [lindex $scan_chain_domains $index]} {
        lappend scan_faults "chain $index is in $domains, not in [lindex $scan_chain_domains $index] as the settings give"
    }
    dict incr counts [lindex $domains 0] [llength $flops]
    set reached [reaches [[$block findBTerm [dict get $chain out]] getNet] $previous]
    if {!$reached} {
        lappend scan_faults "chain $index does not reach [dict get $chain out]"
    }
}
# A scan flop taken off its chain by a metal-only ECO keeps its master, with
# SE and SI tied low
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    return [string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]
}
set unlisted 0
set held 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
        if {[tied_low [$inst findITerm SE]] && [tied_low [$inst findITerm SI]]} {
            incr held
        } else {
            incr unlisted
        }
    }
}
if {$unlisted} {
    lappend scan_faults "$unlisted scan flops are on no chain"
}
if {[dict size $chains] != $scan_chain_count} {
    lappend scan_faults "[dict size $chains] chains, not $scan_chain_count"
}

# Read the port constraints' own list of chain domains, which must equal the settings
set sdc_file [open constraints/ports.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set chain_domains \{([^\}]*)\}} $sdc_text -> sdc_domains]} {
    lappend scan_faults "constraints/ports.sdc sets no chain_domains"
} elseif {$sdc_domains ne $scan_chain_domains} {
    lappend scan_faults "the port constraints give the chains domains {$sdc_domains}, the settings {$scan_chain_domains}"
}
verdict "scan chains" [expr {[llength $scan_faults] == 0}] \
    [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 4] "; "] \
               : "[dict size $chains] chains, each within one domain, flops by domain: $counts[expr {$held ? ", $held scan flops off the chains with SE and SI tied low" : ""}]"}]

# The premise of the crossing exceptions in SHIFT: each synchroniser first
# stage in a domain is either on a chain, where scan_en deselects its D pin,
# or drives, through buffers and inverters alone, only the D pin of a flop on
# a chain; the held data's read registers are on a chain
proc flop_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {[$master isSequential]} {
                lappend loads "[$cell getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads "[$cell getName]/[[$iterm getMTerm] getName] (logic)"
            }
        }
    }
    return $loads
}
set sync_faults {}
set first_count 0
set chained_first 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {sync.*\.stage\\?\[0\\?\]} $name] || [string match u_*_ckmux.* $name]} continue
    if {![[$inst getMaster] isSequential]} continue
    incr first_count
    if {[dict exists $listed $name]} {
        incr chained_first
        continue
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm Q]}]
    set loads [flop_loads [$output getNet]]
    if {[llength $loads] != 1 || ![regexp {^(.*)/D$} [lindex $loads 0] -> second] || ![dict exists $listed $second]} {
        lappend sync_faults "$name drives $loads"
    }
}
# From release 2.1 no synchroniser first stage may stand on a chain
if {[info exists ::env(SCAN_FIRST_STAGES_OFF)] && $::env(SCAN_FIRST_STAGES_OFF)} {
    set chained_names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {sync.*\.stage\\?\[0\\?\]} $name] && ![string match u_*_ckmux.* $name] &&
            [dict exists $listed $name]} {
            lappend chained_names $name
        }
    }
    verdict "synchroniser first stages off the chains" [expr {[llength $chained_names] == 0 && $first_count > 0}] \
        [expr {[llength $chained_names] ? "[llength $chained_names] on a chain: [join [lrange $chained_names 0 4] {, }]" \
                   : "none of $first_count on a chain"}]
}
set read_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_ob_xbuf\.read_(drop|poisoned)} $name] || ![[$inst getMaster] isSequential]} continue
    incr read_count
    if {![dict exists $listed $name]} {
        lappend sync_faults "$name is on no chain"
    }
}
verdict "crossing exceptions in SHIFT" [expr {[llength $sync_faults] == 0 && $first_count > 0 && $read_count > 0}] \
    [expr {[llength $sync_faults] ? [join [lrange $sync_faults 0 4] "; "] \
               : "$first_count synchroniser first stages: [expr {$first_count - $chained_first}] off the chains, each driving only a chained flop's D, $chained_first on a chain; $read_count held-data read registers on chains"}]

if {$failures} {
    puts "check: $failures items missed"
    exit 1
}
puts "check: every item passed"
