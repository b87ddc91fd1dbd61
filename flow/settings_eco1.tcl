# IOC settings of ECO 1 on the routed layout of release 1.0

# Inputs and results
set eco_start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/route"}]
set eco_start_db $eco_start_dir/7_eco.odb
set eco_start_spef $eco_start_dir/7_eco.spef
set eco_start_chains $eco_start_dir/scan_chains.txt
set eco_route_dir [expr {[info exists ::env(ECO_ROUTE_DIR)] ? $::env(ECO_ROUTE_DIR) : "build/eco1/route"}]
set eco_patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "build/eco1/patch/patch.tcl"}]

# Registers that stay off the chains, as in release 1.0: synchroniser first
# stages and the stages of a reset synchroniser
set eco_off_chain {stage\\\[0\\\]|^u_io_count_rst\.}

# A leaf of release 1.0 takes at most this many new registers, so that no
# leaf's slew and delay move far from the tree that was balanced
set eco_leaf_new_sinks 8

# Setup repair keeps the margin of placement on the new paths
set eco1_setup_margin 10             ;# ps
