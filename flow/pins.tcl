# IOC pin placement

source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $result_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc macro_box {wrapper} {
    set inst [[ord::get_db_block] findInst "$wrapper.u_macro"]
    if {$inst eq "NULL"} {
        error "no macro under $wrapper"
    }
    return [box_um $inst]
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer_name value axis} {
    global block tech dbu
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spread ports evenly over a stretch of one edge, alternating the layers
proc spread_pins {ports edge from to layers} {
    global die_left die_right die_bottom die_top pin_length tech dbu
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        # Clock ports take the upper layer, for the clock route to the mux
        if {[string match clk_* $port] || $port eq "tclk"} {
            set layer [lindex $layers end]
        }
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            top {
                set location [list [on_track $layer $along x] [expr {$die_top - $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            bottom {
                set location [list [on_track $layer $along x] [expr {$die_bottom + $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            left {
                set location [list [expr {$die_left + $pin_length / 2}] [on_track $layer $along y]]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc bus_bits {bus first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}

# Interleave two buses bit by bit
proc bus_pairs {first_bus second_bus low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$first_bus\[$bit\]" "$second_bus\[$bit\]"
    }
    return $bits
}

# Give each slice the stretch from its macro's back edge into the channel that
# its pins face: half of it where a mirrored partner shares it, all of it where
# the neighbour turns its back. The slice's bits then sit over and under it.
proc slice_span {wrapper} {
    global inbound_row core_left core_right
    set names [lmap {name orientation} $inbound_row { set name }]
    set orientations [lmap {name orientation} $inbound_row { set orientation }]
    set slot [lsearch $names $wrapper]
    lassign [macro_box $wrapper] left bottom right top
    if {[lindex $orientations $slot] eq "FN"} {
        set neighbour [lindex $names [expr {$slot + 1}]]
        if {$neighbour eq ""} {
            return [list $left $core_right]
        }
        set far [lindex [macro_box $neighbour] 0]
        set share [expr {[lindex $orientations $slot+1] eq "N" ? 0.5 : 1.0}]
        return [list $left [expr {$right + $share * ($far - $right)}]]
    }
    set neighbour [lindex $names [expr {$slot - 1}]]
    if {$slot == 0} {
        return [list $core_left $right]
    }
    set far [lindex [macro_box $neighbour] 2]
    set share [expr {[lindex $orientations $slot-1] eq "FN" ? 0.5 : 1.0}]
    return [list [expr {$left - $share * ($left - $far)}] $right]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Data slices over and under their macros
for {set slice 0} {$slice < 8} {incr slice} {
    lassign [slice_span u_ib_xbuf.u_data$slice] from to
    set low [expr {64 * $slice}]
    set high [expr {$low + 63}]
    spread_pins [bus_pairs io_in_data io_out_data $low $high] bottom $from $to $pin_layers_north_south
    spread_pins [bus_pairs mesh_wdat_data mesh_rdat_data $low $high] top $from $to $pin_layers_north_south
}

# Headers under the header macros, byte enables and handshakes under the byte-enable macro
lassign [slice_span u_ib_xbuf.u_hdr0] from to
spread_pins [bus_pairs io_in_hdr io_out_hdr 0 63] bottom $from $to $pin_layers_north_south
set middle_from $from
lassign [slice_span u_ib_xbuf.u_hdr1] from to
spread_pins [bus_pairs io_in_hdr io_out_hdr 64 127] bottom $from $to $pin_layers_north_south
lassign [slice_span u_ib_xbuf.u_be] from to
spread_pins [concat io_in_valid io_in_ready [bus_bits io_in_be 0 63] io_out_valid io_out_ready] \
    bottom $from $to $pin_layers_north_south
set middle_to $to

# Fabric channel control on the north edge between the data slices
set mesh_control {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match mesh_* $name] && ![regexp {^mesh_(wdat|rdat)_data\[} $name]} {
        lappend mesh_control $name
    }
}
set mesh_control [lsort -dictionary $mesh_control]
spread_pins $mesh_control top $middle_from $middle_to $pin_layers_north_south

# West edge pins go only where no macro stands flush with that edge, in the io
# band and between the inbound row and the line store
set io_window_top [lindex [macro_box u_ob_xbuf.u_data0] 1]
set west_window_bottom [lindex [macro_box u_ib_xbuf.u_data0] 3]
set west_window_top [lindex [macro_box $line_store_west] 1]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set reg_ports [lsort -dictionary [lmap port [$block getBTerms] {
    expr {[string match reg_* [$port getName]] ? [$port getName] : [continue]}
}]]

# Sort the scan pins by the domain of their chain
set scan_pins [dict create io {} reg {} mesh {}]
set chain 0
foreach domain $scan_chain_domains {
    dict lappend scan_pins $domain "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
}
set io_scan [dict get $scan_pins io]
set mesh_scan [dict get $scan_pins mesh]
set mesh_split [expr {2 * ([llength $mesh_scan] / 4)}]

# Order the west edge from south to north, half the mesh chains under the register group
set io_window [concat [lrange $io_scan 0 1] clk_io_g5 clk_io_g4 rst_io_n [lrange $io_scan 2 end]]
set west_window [concat [lrange $mesh_scan 0 [expr {$mesh_split - 1}]] rst_reg_n scan_mode scan_en clk_reg tclk \
                     [dict get $scan_pins reg] $reg_ports clk_mesh clk_mesh_half rst_mesh_n \
                     [lrange $mesh_scan $mesh_split end]]
spread_pins $io_window left [expr {$core_bottom + $corner_keepout}] [expr {$io_window_top - $macro_halo}] $pin_layers_west
spread_pins $west_window left [expr {$west_window_bottom + $macro_halo}] [expr {$west_window_top - $macro_halo}] $pin_layers_west

# Check that every port has a place
set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE" || [llength [$port getBPins]] == 0} {
        lappend missing [$port getName]
    }
}
if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 9]"
}

write_db $result_dir/2_2_pins.odb
write_def $result_dir/2_2_pins.def
