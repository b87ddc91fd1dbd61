# IOC constraints, SHIFT mode, 1 GHz speed grade (release 3.0)

# Interface clocks and budgets
set mesh_clock tclk
set mesh_share 0.50
set io_clock tclk
set io_share 0.50
set reg_clock tclk
set reg_delay 5000

source constraints/fast/clocks.sdc

# Scan shift
# SHIFT holds scan_mode high, which opens the tclk gate of every clock mux.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# clk_mesh is switched off at the mesh mux in SHIFT.
set_case_analysis 0 [get_pins u_mesh_ckmux.u_gate_a/B]
# clk_mesh_half is switched off at the mesh mux in SHIFT.
set_case_analysis 0 [get_pins u_mesh_ckmux.u_gate_b/B]
# The mesh root takes tclk in SHIFT.
set_case_analysis 1 [get_pins u_mesh_ckmux.u_gate_t/B]
# The Gen5 clock is switched off at the io mux in SHIFT.
set_case_analysis 0 [get_pins u_io_ckmux.u_gate_a/B]
# The Gen4 clock is switched off at the io mux in SHIFT.
set_case_analysis 0 [get_pins u_io_ckmux.u_gate_b/B]
# The io root takes tclk in SHIFT.
set_case_analysis 1 [get_pins u_io_ckmux.u_gate_t/B]
# clk_reg is switched off at the register mux in SHIFT.
set_case_analysis 0 [get_pins u_reg_ckmux.u_gate_a/B]
# The unused second input of the register mux stays shut.
set_case_analysis 0 [get_pins u_reg_ckmux.u_gate_b/B]
# The register root takes tclk in SHIFT.
set_case_analysis 1 [get_pins u_reg_ckmux.u_gate_t/B]

source constraints/ports.sdc
source constraints/crossings.sdc
