# Layout hooks for laypnr

# Bound the skew, hold no tree back for another's hold, and drive the sink
# clusters with the leaf buffer
set tree_options [list -max_skew $clock_max_skew -no_tree_balance -sink_clustering_buffer $clock_leaf_buffer]

# Aim the leaves at the settings' slew, where they give one
if {[info exists clock_max_slew]} {
    lappend tree_options -max_slew $clock_max_slew
}

# Leave these nets out of the tree
proc skip_tree_nets {nets} {
    set_cts_config -skip_nets $nets
}

# Hold nets to a range of routing layers
proc hold_net_layers {nets layers} {
    foreach net $nets {
        set_net_routing -layers $layers [get_nets $net]
    }
}
