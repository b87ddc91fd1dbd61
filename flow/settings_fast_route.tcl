# IOC settings after placement of release 3.0, the 1 GHz speed grade
#
# Read after flow/settings_route.tcl when LAYOUT_VARIANT is "fast"; release
# 2.0's settings after placement come first.

source flow/settings_compact_route.tcl

# Clock tree
# Each clock port wire gets a second strong buffer halfway to its switch, to
# keep the switch flops' clock slew at TT under 60 ps at 1 GHz
set clock_port_repeater BUFx16f_ASAP7_75t_L
# The leaves aim at 30 ps of slew, under the default 37.5 ps, so that more
# and nearer leaf buffers keep the mesh tree's insertion delay in HALF at SS
# under the 350 ps limit
set clock_max_slew 30                ;# ps

# Timing repair after the tree
set cts_setup_margin 20
# Hold repair may take a path down to 5 ps of setup, under the 10 ps that
# repair after global routing aims for, so that endpoints left between 5 and
# 20 ps of setup still get their hold cells
set hold_setup_margin 5

# Global route
set route_setup_margin 10
