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

# Repair rounds on the routed layout: the second repairs what the first one's
# new cells broke on their routed loads, and is skipped when it finds nothing
set eco_rounds 2
