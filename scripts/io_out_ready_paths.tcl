# Setup slack of the io_out_ready paths on a sign-off run's layout

# Read sign-off's final database and its SS parasitics, named by ODB and SPEF
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
    read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Time FULL behind the built tree, as the layout flow does
set ::clock_tree_built 1
read_sdc constraints/ioc_full.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/ioc_full.sdc

# Report the worst path into the poisoned flag and into the sent-beat count
report_checks -from [get_ports io_out_ready] -to [get_pins -hierarchical {u_ob_xbuf.read_poisoned*/D}] \
    -path_delay max -format end
report_checks -from [get_ports io_out_ready] -to [get_pins -hierarchical {u_io_tx.count*/D}] \
    -path_delay max -format end -group_path_count 3
