# IOC layout settings

# Inputs
set design ioc
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/syn/ioc.synth.v"}]
set result_dir [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/pnr"}]
set mode_sdc [dict create]
foreach mode {full half} {
    set variable SDC_[string toupper $mode]
    dict set mode_sdc $mode [expr {[info exists ::env($variable)] ? $::env($variable) : "constraints/ioc_$mode.sdc"}]
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach master $macro_masters {
    lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Floorplan
set start_utilization 0.56
set core_aspect 1.25                 ;# width over height
set core_margin 1.62
set io_band_height 18.0
set pair_channel_min 14.0
set back_gap_max 2.8
set back_gap 0.0
set macro_halo 1.0
set row_min_width 14.0
set tap_distance 25.0

# Rows of crossing macros, west to east. FN faces its pins east, N west; a
# pair shares the channel between its pin edges, and "-" is a free slot.
set outbound_row {
    u_ob_xbuf.u_data0 FN u_ob_xbuf.u_data1 N u_ob_xbuf.u_data2 FN u_ob_xbuf.u_data3 N
    u_ob_xbuf.u_hdr0 FN u_ob_xbuf.u_hdr1 N - FN
    u_ob_xbuf.u_data4 FN u_ob_xbuf.u_data5 N u_ob_xbuf.u_data6 FN u_ob_xbuf.u_data7 N
}
set inbound_row {
    u_ib_xbuf.u_data0 FN u_ib_xbuf.u_data1 N u_ib_xbuf.u_data2 FN u_ib_xbuf.u_data3 N
    u_ib_xbuf.u_hdr0 FN u_ib_xbuf.u_hdr1 N u_ib_xbuf.u_be FN
    u_ib_xbuf.u_data4 FN u_ib_xbuf.u_data5 N u_ib_xbuf.u_data6 FN u_ib_xbuf.u_data7 N
}
set line_store_west u_merge.u_line_lo
set line_store_east u_merge.u_line_hi
set tag_macro u_tracker.u_tag
set tag_macro_drop 12.0              ;# from the north core edge to the macro's top

# Pins
set pin_layers_north_south {M5 M7}
set pin_layers_west {M4 M6}
set pin_length 0.8
set corner_keepout 2.0

# Power grid
set supply_width_m5 0.120
set supply_pitch_m5 5.400
set supply_pitch_macro_m5 2.090      ;# four pairs across a 128x64 register file
set supply_width_m6 0.288
set supply_pitch_m6 5.400
set supply_width_m8 0.800
set supply_pitch_m8 10.800
set supply_width_m9 0.800
set supply_pitch_m9 5.400
set upper_cut_pitch {0.34 0.10}
set upper_via_columns 2            ;# keeps the M7 pads of the M6 to M9 stacks within the 640 nm width limit
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.70
set macro_power [dict create fakeregfile_128x64 0.005 fakeram7_64x256 0.007 fakeram7_64x28 0.002]

# Scan
# Chain k keeps to the domain at index k. Two io chains have their pins in the io
# band, the register chain beside the register pins and the thirteen mesh chains
# above them. The port constraints repeat this list, because they must stand alone
# at the die top, and the floorplan check holds the two equal.
set scan_chain_domains {io io reg mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh mesh}
set scan_chain_count [llength $scan_chain_domains]
set scan_twins {
    DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_off_chain {^u_(mesh|io|reg)_ckmux\. ^u_[a-z]+_rst\. ^u_regs\.u_por_sync\.}
set clock_roots {mesh u_mesh_ckmux.u_gate_out io u_io_ckmux.u_gate_out reg u_reg_ckmux.u_gate_out}
set scan_enable_leaf_size 32
set scan_enable_trunk_size 12
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {clk_mesh clk_mesh_half clk_io_g5 clk_io_g4 clk_reg tclk}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set place_density 0.62
set setup_margin 0
# Flop and clock gate masters that repair must not choose
set sequential_other_vt {
    SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
set clock_cells {u_*_ckmux.u_gate_*}
set slvt_share_max 0.35

# A layout variant built beside this one, such as release 2.0's compact
# outline, names its own settings file, which overrides settings above. With
# no variant named, nothing here changes.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
    source flow/settings_$::env(LAYOUT_VARIANT).tcl
}
