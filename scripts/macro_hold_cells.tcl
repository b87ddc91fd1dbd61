# Count the hold cells ahead of the SRAM macros' inputs on the routed layout
#
# A macro input's hold cells are the delay cells on the path back from the pin,
# through delay cells and buffers, up to the first cell of another kind. Buffers
# are passed but not counted, because repair adds them for slew and setup too. This counts them for each
# macro master, with their area, as the design review asks (hold buffers on
# macro inputs in cells, area and channel width). It measures; it judges nothing.

source flow/settings.tcl
source flow/settings_route.tcl
set routed_def [expr {[info exists ::env(ROUTED_DEF)] ? $::env(ROUTED_DEF) : "$route_dir/6_final.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $routed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_cell {inst} {
    return [regexp {^HB[0-9]} [[$inst getMaster] getName]]
}

proc is_passed {inst} {
    return [regexp {^(HB[0-9]|BUF)} [[$inst getMaster] getName]]
}

# The driving instance of a net, or "" if a port or nothing drives it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set counted [dict create]
set per_master [dict create]
set pins 0
set pins_with_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} continue
        incr pins
        set chain 0
        set net [$iterm getNet]
        while {[set driver [driver_of $net]] ne "" && [is_passed $driver]} {
            if {[is_hold_cell $driver] && ![dict exists $counted [$driver getName]]} {
                dict set counted [$driver getName] [$master getName]
                incr chain
            }
            set input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
            set net [$input getNet]
            if {$net eq "NULL"} break
        }
        if {$chain} {
            incr pins_with_cells
        }
    }
}
set area 0.0
dict for {name macro_master} $counted {
    set master [[$block findInst $name] getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    dict incr per_master $macro_master
}
puts [format "macro hold cells: %d cells, %.1f um2, ahead of %d of %d macro data, address and enable pins" \
          [dict size $counted] $area $pins_with_cells $pins]
dict for {macro_master count} $per_master {
    puts "macro hold cells: $macro_master $count"
}
