# IOC constraints, FULL mode, 1 GHz speed grade (release 3.0)

# Interface clocks and budgets
set mesh_clock clk_mesh
set mesh_share 0.45
set io_clock clk_io_g5
set io_share 0.50
set reg_clock clk_reg
set reg_delay 5000

source constraints/fast/clocks.sdc

# Mission sources
# FULL holds scan_mode low, which shuts the tclk gate of every clock mux.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops and clock gates take their functional inputs in FULL.
set_case_analysis 0 [get_ports scan_en]
# The mesh root takes clk_mesh in FULL.
set_case_analysis 1 [get_pins u_mesh_ckmux.u_gate_a/B]
# clk_mesh_half is switched off at the mesh mux in FULL.
set_case_analysis 0 [get_pins u_mesh_ckmux.u_gate_b/B]
# tclk is switched off at the mesh mux in FULL.
set_case_analysis 0 [get_pins u_mesh_ckmux.u_gate_t/B]
# The io root takes the Gen5 clock in FULL.
set_case_analysis 1 [get_pins u_io_ckmux.u_gate_a/B]
# The Gen4 clock is switched off at the io mux in FULL.
set_case_analysis 0 [get_pins u_io_ckmux.u_gate_b/B]
# tclk is switched off at the io mux in FULL.
set_case_analysis 0 [get_pins u_io_ckmux.u_gate_t/B]
# The register root takes clk_reg in FULL.
set_case_analysis 1 [get_pins u_reg_ckmux.u_gate_a/B]
# The unused second input of the register mux stays shut.
set_case_analysis 0 [get_pins u_reg_ckmux.u_gate_b/B]
# tclk is switched off at the register mux in FULL.
set_case_analysis 0 [get_pins u_reg_ckmux.u_gate_t/B]

source constraints/ports.sdc

source constraints/crossings.sdc
