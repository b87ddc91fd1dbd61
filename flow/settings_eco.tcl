# IOC settings of the ECO on the routed layout

# Sign-off read hold 6.4 ps worse than the flow's own extraction at the worst
# input port of the layout of commit a42cce5 (-3.1 ps against +3.3 ps), so
# the ECO keeps more in hand than routing did.
set eco_hold_margin 15               ;# ps
set eco_slew_margin 10               ;# percent of each slew limit
