# IOC synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# Read the SS libraries, LVT first so that flops and clock cells default to it
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout views for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Aim 5% late beyond the constraints' own derate, which placement and repair use up
set_layout_estimate -figures {derate 0.05}

# Bar the cells that the flow bars, flops without a scan twin and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Keep flops on LVT, the flavour of the clock tree
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and flatten the RTL
read_rtl -top ioc {*}$rtl_files
link_design ioc

# Keep the hand-placed clock cells
set_dont_touch [get_cells {u_*_ckmux.u_gate_*}]
set_dont_touch [get_cells {*.u_icg}]

# Time against the mode's constraints, which source the sign-off helper for port budgets.
# The speed grade's constraints in constraints/fast/ source the shared parts in constraints/,
# so that folder may be read too; for the constraints in constraints/ it adds nothing.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

# Map, keeping the inner stages as hints for the equivalence check
synthesize -stages $out_dir/stages
report_results

# Write the netlist and reports
write_netlist $out_dir/ioc.synth.v
report_estimate -path_count 4 > $out_dir/ioc.synth.estimate.txt
report_cell_usage -flat > $out_dir/ioc.synth.cells.txt

# Summarise cells by threshold flavour
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours [dict get {L LVT R RVT SL SLVT} $flavour]
        incr cells
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    }
}
set summary [open $out_dir/ioc.synth.summary.txt w]
puts $summary [format "cells  %6d  %9.1f um2" $cells $cell_area]
puts $summary [format "macros %6d  %9.1f um2" $macros $macro_area]
dict for {flavour count} $flavours {
    puts $summary [format "  %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
