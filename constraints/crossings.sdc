# IOC clock-domain crossings

# Bound every crossing by the shortest mission period of the mode
set mesh_period [get_property [get_clocks $mesh_clock] period]
set io_period [get_property [get_clocks $io_clock] period]
set crossing_bound [expr {min($mesh_period, $io_period)}]

# Synchronisers between the mesh, io and register domains
set first_stages [get_pins -filter "full_name !~ u_*_ckmux.*" {*sync*.stage[0]*/D}]
# Gray pointers and counters move one bit per source clock, so each bit must land within the shortest period on either side.
# In SHIFT every domain runs on tclk and these paths lie inside one clock. A first stage is either on a chain, where
# scan_en held at 1 deselects its D pin, or off the chains and drives only its second stage, a scan flop on a chain, which
# scan_en makes load SI (the floorplan check holds this). Nothing that arrives at these D pins in SHIFT therefore reaches a
# register or port, and neither exception can hide a shift fault.
set_max_delay -ignore_clock_latency $crossing_bound -to $first_stages
# A synchroniser first stage takes any arrival, so hold is not checked into it. In SHIFT its capture is unused, as above.
set_false_path -hold -to $first_stages

# Held data
set drop_flags [get_cells {u_ob_xbuf.drop[*]*}]
set drop_read [get_pins {u_ob_xbuf.read_drop*/D}]
# A slot's drop flag is written before the slot's pointer crosses to io and is read only after, so it needs just the crossing bound.
# In SHIFT the read registers are scan flops on a chain, and scan_en held at 1 makes them load SI instead of the flag.
set_max_delay -ignore_clock_latency $crossing_bound -from $drop_flags -to $drop_read
# The flag stands still while io samples it, so hold is not checked.
set_false_path -hold -from $drop_flags -to $drop_read

set ep_flags [get_cells {u_ob_xbuf.poisoned[*]*}]
set ep_read [get_pins {u_ob_xbuf.read_poisoned*/D}]
# A slot's poison flag is written at fill, before the slot's pointer crosses to io, so it needs just the crossing bound.
# In SHIFT the read registers are scan flops on a chain, and scan_en held at 1 makes them load SI instead of the flag.
set_max_delay -ignore_clock_latency $crossing_bound -from $ep_flags -to $ep_read
# The flag stands still while io samples it, so hold is not checked.
set_false_path -hold -from $ep_flags -to $ep_read

# Clock mux selects and enables
foreach {mux source} {u_mesh_ckmux clk_mesh u_io_ckmux clk_io_g5 u_reg_ckmux clk_reg} {
    set first_stages [get_pins "$mux.u_sync*.stage\[0\]*/D"]
    # The select and the other source's enable change only under quiesce, so one period of the mux's faster source bounds them.
    # These flops run on the mission sources in every mode, so only the register domain's switch has paths inside one clock
    # (clk_reg to clk_reg): its select is tied low, so from power-on its enables keep their reset values (enable_a 1,
    # enable_b 0) and no data into its first stages ever changes.
    set_max_delay -ignore_clock_latency [get_property [get_clocks $source] period] -to $first_stages
    # The switch's synchronisers take any arrival, so hold is not checked into them.
    set_false_path -hold -to $first_stages
}
