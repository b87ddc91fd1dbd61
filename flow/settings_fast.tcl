# IOC layout settings of release 3.0, the 1 GHz speed grade
#
# Read after flow/settings.tcl when LAYOUT_VARIANT is "fast". Release 3.0
# keeps release 2.0's compact outline, floorplan and spare cells, so it reads
# those settings first; every setting not named below is release 2.0's.

source flow/settings_compact.tcl

# Scan
# The register domain's first stages of the clock switches' enables stay off
# the chains, as the scan rule asks. Their source is a switch flop, which
# belongs to no domain, so the stitch's own crossing test does not find them.
lappend scan_off_chain {^u_regs\.u_sync_(io|mesh)_on_b\.stage\\?\[0\\?\]}

# Placement
# Setup repair at placement aims 40 ps past zero, because on release 2.1's
# netlist the worst slack fell by 76 ps from placement to the built tree
set setup_margin 40
