# IOC settings of the ECO on the routed layout

# Sign-off read hold at most 9.6 ps worse than the flow's own extraction on
# the layout of commit d843a50, at the io inputs in SHIFT, and 1 ps worse on
# the mean register path (runs/hold-cells.rst). The ECO keeps that gap and
# 2 ps more in hand.
set eco_hold_margin 12               ;# ps
set eco_slew_margin 10               ;# percent of each slew limit

# M5 is blocked this far out into the channel over a macro pin whose net
# the router left with a marker, so that the pin is reached along M4
set eco_pin_channel_reach 0.250      ;# um

# Repair rounds on the routed layout, and a slew and load repair after each
# hold repair. Release 3.1 (the fast variant) takes two rounds and the repair
# after hold, since its first layout kept a hold buffer over the slew limit;
# the layouts of releases 1.0 and 2.0 keep one round without it, as they were
# built.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) eq "fast"} {
    set eco_rounds 2
    set eco_slew_after_hold 1
} else {
    set eco_rounds 1
    set eco_slew_after_hold 0
}
