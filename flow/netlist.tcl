# IOC netlist of a layout stage

source flow/settings.tcl
set stage $::env(STAGE)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $result_dir/$stage.odb

# Leave out the taps, which hold no logic
write_verilog -remove_cells [list $tap_master] $result_dir/$stage.v
