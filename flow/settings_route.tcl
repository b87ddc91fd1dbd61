# IOC settings after placement

# Inputs and results
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$route_dir/3_place.odb"}]
dict set mode_sdc shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/ioc_shift.sdc"}]
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                   SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
        lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
set typical_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
# The macros have one typical view, which serves every corner.
foreach master $macro_masters {
    lappend fast_libs $platform_dir/lib/NLDM/$master.lib
    lappend typical_libs $platform_dir/lib/NLDM/$master.lib
}

# Clock tree
set clock_domains {mesh io reg}
set clock_ports {clk_mesh clk_mesh_half clk_io_g5 clk_io_g4 clk_reg tclk}
set clock_port_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 60                ;# ps, leaving the rest of the limit to the macro pins
set clock_wire_layers {M6 M5}        ;# horizontal, vertical
set clock_trunk_layers M5-M7
set clock_port_layers M6-M7
# M6 and M7 take only the widths 32, 160, 288 nm and up, and the deck
# forbids even multiples of 32 nm, so the port wires take 160 nm with twice
# the 72 nm spacing that the rules ask of a wide wire.
set clock_port_width 0.160
set clock_port_spacing 0.144
set macro_clock_pins {wclk rclk clk}
set macro_channel_search 40.0        ;# um to the macro that a pin edge faces
set macro_channel_reach 7.0          ;# um from a pin edge when no macro faces it

# Timing repair after the tree
# Buffers and delay cells take LVT alone, so that neither setup nor hold
# repair adds an RVT or SLVT one.
set route_dont_use [concat $dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL HB*_ASAP7_75t_R HB*_ASAP7_75t_SL}]
set cts_setup_margin 10
# Hold repair before routing fixes the bulk on estimated wires, and the ECO on
# the extracted routes keeps the margin that sign-off needs. Hold repair may
# not take a path below 20 ps of setup, because a hold cell on the trunk of
# io_out_ready once took 28 ps from the thinnest setup path.
set cts_hold_margin 5                ;# ps
set hold_setup_margin 20             ;# ps
set hold_buffer_limit 30             ;# percent of the cells
set hold_barred_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Macro pin access
set pin_blockage_reach 0.080         ;# um of M5 blocked from a macro pin column into the macro
set pin_blockage_margin 0.005        ;# um blocked toward the channel

# Global route
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_setup_margin 0
set route_hold_margin 5              ;# ps
set route_slew_margin 10             ;# percent of each slew limit kept for extraction
set held_ports {scan_en scan_mode}
set layer_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

# Detailed route
set route_end_iteration 64

# Fill and finish
# Each threshold flavour has its own implant, so every flavour brings its own filler.
set filler_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set gds_cells [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
set gds_empty_cells {fake.*}
set gds_technology $platform_dir/KLayout/asap7.lyt

# A layout variant's settings after placement override those above
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""
    && [file exists flow/settings_$::env(LAYOUT_VARIANT)_route.tcl]} {
    source flow/settings_$::env(LAYOUT_VARIANT)_route.tcl
}
