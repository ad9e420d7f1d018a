# Ostia-HJT slice: the specification's limits

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned size
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# macro power counted into the static drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# core clock, 820 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.0366]

# AXI4-Lite clock, half the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.439
uncertainty_ns = [0.008, 0.0732]

# scan shift, 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "build_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "probe_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "match_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# sustained throughput of the workload run
[[goal]]
figure = "bench_probe_keys_per_kcycle"
min = 1000

[[goal]]
figure = "bench_build_keys_per_kcycle"
min = 500

# outline at the 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 48300
