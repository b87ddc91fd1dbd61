# IOC settings after placement of release 3.0, the 1 GHz speed grade
#
# Read after flow/settings_route.tcl when LAYOUT_VARIANT is "fast"; release
# 2.0's settings after placement come first.

source flow/settings_compact_route.tcl

# Timing repair after the tree
set cts_setup_margin 20

# Global route
set route_setup_margin 10
