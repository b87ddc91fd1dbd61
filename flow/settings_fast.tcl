# IOC layout settings of release 3.0, the 1 GHz speed grade
#
# Read after flow/settings.tcl when LAYOUT_VARIANT is "fast". Release 3.0
# keeps release 2.0's compact outline, floorplan and spare cells, so it reads
# those settings first; every setting not named below is release 2.0's.

source flow/settings_compact.tcl

# Placement
# Setup repair at placement aims 40 ps past zero, because on release 2.1's
# netlist the worst slack fell by 76 ps from placement to the built tree
set setup_margin 40
