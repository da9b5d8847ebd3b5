# LLC tile, class-of-service revision: the specification's limits, in the base revision's outline

kind = "block"
kit = "asap7"
cells = 108000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram7_2048x39 = 5.0, fakeram_256x128 = 4.0 }

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# North and south links
[[timing.port]]
name = ["north_*", "south_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# East and west links
[[timing.port]]
name = ["east_*", "west_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register port
[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Straps, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Macros placed
[[goal]]
figure = "macro_area_um2"
min = 57000

# Sustained read hits, cycles per hit
[[goal]]
figure = "bench_hit_interval_cycles"
max = 5.0

# Uncontended read hit, request head in to first data flit out
[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Uncontended pass-through flit, in to out
[[goal]]
figure = "bench_pass_latency_cycles"
max = 4

# Outline fixed at base RTL freeze: a core of 320.922 x 267.84 um (44% utilization) inside a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 88520
