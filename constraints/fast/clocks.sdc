# IOC clocks of the 1 GHz speed grade (release 3.0)

# Mesh PLL, at 1000 MHz and its divided output at 500 MHz; setup uncertainty 3% of each period
create_clock -name clk_mesh -period 1000 [get_ports clk_mesh]
set_clock_uncertainty -setup 30 [get_clocks clk_mesh]
create_clock -name clk_mesh_half -period 2000 [get_ports clk_mesh_half]
set_clock_uncertainty -setup 60 [get_clocks clk_mesh_half]

# Controller PLL
create_clock -name clk_io_g5 -period 1000 [get_ports clk_io_g5]
set_clock_uncertainty -setup 30 [get_clocks clk_io_g5]
create_clock -name clk_io_g4 -period 2000 [get_ports clk_io_g4]
set_clock_uncertainty -setup 60 [get_clocks clk_io_g4]

# Register port
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]

# Scan shift
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]

# Hold margin on every clock
set_clock_uncertainty -hold 10 [all_clocks]

# Derate cells and nets for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical Liberty view, so their delays are derated by 10% each way.
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The two mission sources of each mux get no clock group. Case analysis already lets only one reach each
# root, and a physically exclusive group would also cut the switch's own enable handshake between the two
# sources, which must keep its set_max_delay bound.
