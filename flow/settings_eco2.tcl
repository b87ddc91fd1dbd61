# IOC settings of ECO 2, metal only, on the routed layout of release 2.0

# Inputs and results
set eco2_start_dir [expr {[info exists ::env(ECO2_START_DIR)] ? $::env(ECO2_START_DIR) : "build/compact/route"}]
set eco2_start_db $eco2_start_dir/7_eco.odb
set eco2_start_spef $eco2_start_dir/7_eco.spef
set eco2_start_chains $eco2_start_dir/scan_chains.txt
set eco2_route_dir [expr {[info exists ::env(ECO2_ROUTE_DIR)] ? $::env(ECO2_ROUTE_DIR) : "build/eco2/route"}]
set eco2_patch [expr {[info exists ::env(ECO2_PATCH)] ? $::env(ECO2_PATCH) : "build/eco2/patch/patch.tcl"}]

# Synchroniser first stages that release 2.0 left on a chain
set eco2_off_chain {\.u_sync_[a-z_]+\.stage\\?\[0\\?\]}

# The touched nets are routed on M2 to M4 alone, so that M5 and up keep
# their masks
set eco2_signal_layers M2-M4
