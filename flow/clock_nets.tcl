# IOC clock network queries

proc clock_is_repeater {master} {
    if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_root_net {domain} {
    set root [dict get $::clock_roots $domain]
    set gate [[ord::get_db_block] findInst $root]
    if {$gate eq "NULL"} {
        error "clock root $root is missing"
    }
    return [[$gate findITerm Y] getNet]
}

# Walk a domain's tree from its mux and return {sinks leaves}: the clock pins
# of registers and macros, and the repeater-driven nets that reach registers
# without passing a clock gate.
proc clock_tree_walk {domain} {
    set sinks {}
    set leaves {}
    set pending [list [list [clock_root_net $domain] 0]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending end] net gated
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend sinks $iterm
            } elseif {[$master findMTerm GCLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [list [[$inst findITerm GCLK] getNet] 1]
                }
            } elseif {[$master isSequential]} {
                lappend sinks $iterm
                set drives_register 1
            } elseif {[clock_is_repeater $master]} {
                lappend pending [list [clock_output_net $inst] $gated]
            }
        }
        set driver [$net getFirstOutput]
        if {$drives_register && !$gated && $driver ne "NULL" && [clock_is_repeater [[$driver getInst] getMaster]]} {
            lappend leaves $net
        }
    }
    return [list $sinks $leaves]
}

proc clock_is_macro_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $::macro_clock_pins}]
}
