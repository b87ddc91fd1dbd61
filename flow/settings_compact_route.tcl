# IOC settings after placement of release 2.0, the compact outline
#
# Read after flow/settings_route.tcl when LAYOUT_VARIANT is "compact".

# Macro clock leaves are fed two levels above the register leaves, from the
# net with the nearest pin, so that the macros are clocked with the
# registers that write them, not a leaf buffer and a long wire later
set macro_feed_levels 2
set macro_feed_nearest_pin 1
