# Wimberley-DRR four-lane grade: sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned 50,000 placed cells; ceiling at twice the estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

# M8 and M9 belong to the die top's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Gray pointer and counter crossings, one d2d_clk period
[timing]
max_delay_ns = 0.8

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["d2d_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# command stream, west edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# local output, south edge
[[timing.port]]
name = ["loc_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# die-to-die adapter, east edge, against d2d_clk
[[timing.port]]
name = ["d2d_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# straps and other functional-mode ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# macro power at full load, for the IR analysis
[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_64x256 = 6.0


# throughput at LANES = 4, the top of the accepted range:
# one chunk per ceil(25 / 4) = 7 core_clk cycles
[[goal]]
figure = "bench_chunk_cycles"
max = 7.0

# outline at the grade's freeze: 54% starting utilization of its frozen netlist
# (273.132 x 195.480 um, 53,392 um2)
[[goal]]
figure = "die_area_um2"
max = 53400.0
