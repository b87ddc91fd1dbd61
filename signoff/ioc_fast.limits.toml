# Flugelhorn-IOC 1 GHz speed grade on the compact outline: sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                  # M8 and M9 carry supply only
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram7_64x256 = 7.0
macro_mw.fakeram7_64x28 = 2.0

# Clocks: every mode creates all six, so that the clock switches' own flops are clocked.
# The speed grade runs the mesh PLL at 1000 MHz and its divided output at 500 MHz.
# Setup uncertainty is 3% of each period, hold 10 ps.
[[timing.clock]]
name = ["clk_mesh"]
modes = ["full", "half", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mesh_half"]
modes = ["full", "half", "shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_io_g5"]
modes = ["full", "half", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_io_g4"]
modes = ["full", "half", "shift"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_reg"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["tclk"]
modes = ["full", "half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Ports: the first entry that matches binds, so the catch-all comes last.
# Percentages are of the clock that the port's delay names in that mode.
[[timing.port]]
name = ["mesh_*"]
modes = ["full", "half"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["io_*"]
modes = ["full", "half"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["reg_*"]
modes = ["full", "half"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["full", "half", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: lines per 1000 fabric cycles, one direction at a time, from the workload run
# at the 1.0 ns fabric period (64 GB/s each way)
[[goal]]
figure = "bench_inbound_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_outbound_lines_per_kcycle"
min = 1000

# Outline: the compact derivative's die slot, which the speed grade keeps
[[goal]]
figure = "die_area_um2"
max = 27972

# The 1.25:1 rectangle of the specification, within 2%
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.225
max = 1.275
