# Stash target selector top level, speed grade 1300: the specification's limits
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at 1.3 GHz, scaled from 5 mW at 1.2 GHz by the access rate
[power.macro_mw]
fakeram7_64x256 = 5.42

# Mesh clock, 1.3 GHz
[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# Fabric clock, asynchronous to the mesh clock
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

# Scan shift, every scan clock
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# West, abutting I/O bridge
[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# East, mesh stop across a channel
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
load_ff = 8.0

# South, AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# Throughput, one hint and one update a cycle
[[goal]]
figure = "bench_hint_rate_pct"
min = 99.0

[[goal]]
figure = "bench_update_rate_pct"
min = 99.0

# Hint to stash request, uncontended
[[goal]]
figure = "bench_stash_latency_cycles"
max = 9

# Outline of release 1.1 kept: 376.704 x 442.800 um
[[goal]]
figure = "die_area_um2"
min = 166800.0
max = 166810.0
