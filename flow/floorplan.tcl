# IOC floorplan

source flow/settings.tcl
source flow/scan.tcl

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Measure cell area with every scan candidate at its twin's size
set candidates [scan_candidates]
set twin_of [dict create]
foreach candidate $candidates {
    dict set twin_of [[lindex $candidate 0] getName] [lindex $candidate 1]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[dict exists $twin_of [$inst getName]]} {
        set cell_area [expr {$cell_area + [area_um2 [dict get $twin_of [$inst getName]]]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}

# Size the core for the starting utilization, wider than tall, unless the
# settings fix the core's size, as a variant with a given outline does
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
    set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macro of a RAM wrapper
proc macro_of {wrapper} {
    set inst [[ord::get_db_block] findInst "$wrapper.u_macro"]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no macro under $wrapper"
    }
    return $inst
}

proc put_macro {wrapper x y orientation} {
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return $inst
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set macro_width [expr {[[[macro_of u_ib_xbuf.u_data0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[macro_of u_ib_xbuf.u_data0] getMaster] getHeight] / double($dbu)}]

# Work out the channel width of the crossing rows
set slot_count [expr {[llength $inbound_row] / 2}]
set back_gaps 0
set channels 0
set orientations [lmap {name orientation} $inbound_row { set orientation }]
for {set slot 0} {$slot < $slot_count - 1} {incr slot} {
    if {[lindex $orientations $slot] eq "N" && [lindex $orientations $slot+1] eq "FN"} {
        incr back_gaps
    } else {
        incr channels
    }
}
if {[lindex $orientations end] eq "FN"} {
    incr channels
}
# A row that starts with N faces its first macro's pins west, into a channel
# of its own along the core's west edge
set free_width [expr {$core_width - $slot_count * $macro_width - $back_gaps * $back_gap}]
if {[lindex $orientations 0] eq "N"} {
    set free_width [expr {$free_width - $edge_channel}]
    puts [format "floorplan: west edge channel of %.2f um" $edge_channel]
}
set channel [expr {$free_width / $channels}]
puts [format "floorplan: %d crossing slots, %d channels of %.2f um, %d back gaps of %.2f um" \
          $slot_count $channels $channel $back_gaps $back_gap]
if {$channel < $pair_channel_min + 2 * $macro_halo} {
    error [format "channel of %.2f um is under %.2f um with halos" $channel [expr {$pair_channel_min + 2 * $macro_halo}]]
}

# Lay out the outbound row on the io band and the inbound row above it
proc place_row {row y} {
    global core_left macro_width channel back_gap edge_channel
    set x $core_left
    if {[lindex $row 1] eq "N"} {
        set x [expr {$x + $edge_channel}]
    }
    set previous ""
    set placed {}
    foreach {wrapper orientation} $row {
        if {$previous ne ""} {
            set x [expr {$x + $macro_width + ($previous eq "N" && $orientation eq "FN" ? $back_gap : $channel)}]
        }
        if {$wrapper ne "-"} {
            lappend placed [put_macro $wrapper $x $y [expr {$orientation eq "FN" ? "MY" : "R0"}]]
        }
        set previous $orientation
    }
    return $placed
}
# Macros stand on multiples of 2.16 um, where the cell rows and the M4 tracks
# line up, so that every macro pin lies on a track.
set row_grid [expr {$row_height * 8}]
set outbound_y [expr {ceil(($core_bottom + $io_band_height) / $row_grid) * $row_grid}]
set inbound_y [expr {$outbound_y + ceil($macro_height / $row_grid) * $row_grid}]
set crossing_macros [concat [place_row $outbound_row $outbound_y] [place_row $inbound_row $inbound_y]]

# Put the line store in the north corners, pins facing the middle
set store_master [[macro_of $line_store_west] getMaster]
set store_width [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set store_y [expr {floor(($core_top - $store_height) / $row_grid) * $row_grid}]
put_macro $line_store_west $core_left $store_y MY
put_macro $line_store_east [expr {$core_right - $store_width}] $store_y R0

# Put the tag macro between them, under the tracker
set tag_master [[macro_of $tag_macro] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_x [expr {($core_left + $core_right - $tag_width) / 2}]
set tag_y [expr {floor(($core_top - $tag_macro_drop - $tag_height) / $row_grid) * $row_grid}]
put_macro $tag_macro $tag_x $tag_y R0

# Cut the rows around the macros and place the taps. Row pieces under the
# least width would get no tap, so they are dropped rather than left bare.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# Swap the plain flops for their scan twins
scan_swap $candidates

# Report the start
report_design_area
write_db $result_dir/2_1_floorplan.odb
write_def $result_dir/2_1_floorplan.def
