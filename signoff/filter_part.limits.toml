# Filter partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0

# Mesh clock
[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift, every scan clock
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline fixed at RTL freeze: 168.26 x 168.48 um, at 62% utilization
[[goal]]
figure = "die_area_um2"
min = 28345.0
max = 28355.0
