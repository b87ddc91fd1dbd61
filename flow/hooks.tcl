# IOC layout hooks

# Defaults for a tool that takes OpenROAD's commands alone. A tool with more
# to offer replaces them from the file that LAYOUT_HOOKS names.
set tree_options {}

proc skip_tree_nets {nets} {}

proc hold_net_layers {nets layers} {}

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
