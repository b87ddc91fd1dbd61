# Hold cells by class

# A hold cell is an instance that hold repair named hold*. Its chain runs
# through delay cells and buffers to the sinks that it protects, and back to
# the first driver of another kind. The class goes by the sinks first, then by
# the driver: a macro input, a scan input fed by a flop, a register with an
# input port in its fan-in, a register path, and any other. This measures;
# it judges nothing.

source flow/settings.tcl
source flow/settings_route.tcl
set routed_def [expr {[info exists ::env(ROUTED_DEF)] ? $::env(ROUTED_DEF) : "$route_dir/7_eco.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $routed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_cell {inst} {
    return [string match hold* [$inst getName]]
}

proc is_passed {inst} {
    return [regexp {^(HB[0-9]|BUF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Walk back through delay cells and buffers to the source of the chain
proc chain_source {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        if {![is_passed $driver]} {
            if {[[$driver getMaster] isBlock]} {
                return macro
            }
            if {[[$driver getMaster] isSequential]} {
                return flop
            }
            return logic
        }
        set net [input_net $driver]
    }
    return none
}

# Collect the sink pins beyond a chain, passing delay cells and buffers
proc chain_sinks {inst} {
    set sinks {}
    set nets [list [output_net $inst]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] > 0} {
            lappend sinks port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_passed $sink]} {
                lappend nets [output_net $sink]
                continue
            }
            set master [$sink getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend sinks macro
            } elseif {[$master isSequential] && $pin eq "SI"} {
                lappend sinks scan
            } elseif {[$master isSequential]} {
                lappend sinks flop
            } else {
                lappend sinks logic
            }
        }
    }
    return [lsort -unique $sinks]
}

# Tell whether an input port reaches a net through logic, clock and
# test ports aside
proc port_in_cone {net} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] && [dict size $seen] < 5000} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $::cone_ports_aside} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return 0
}
set cone_ports_aside [concat $clock_ports $held_ports {rst_mesh_n rst_io_n rst_reg_n}]

# Classify every hold cell
set classes {macro scan port register other}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set sinks [chain_sinks $inst]
    set source [chain_source $inst]
    if {"macro" in $sinks} {
        set class macro
    } elseif {$sinks eq "scan"} {
        set class scan
    } elseif {$source eq "port"} {
        set class port
    } elseif {[port_in_cone [input_net $inst]]} {
        set class port
    } elseif {"flop" in $sinks} {
        set class register
    } else {
        set class other
    }
    set master [$inst getMaster]
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report the classes
set total 0
set total_area 0.0
puts [format "hold cells: %-10s %7s %10s" class cells "area um2"]
foreach class $classes {
    puts [format "hold cells: %-10s %7d %10.1f" $class $count($class) $area($class)]
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts [format "hold cells: %-10s %7d %10.1f" total $total $total_area]
