# Filter partition, speed grade 1300: the specification's limits
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at 1.3 GHz, scaled from 3 mW at 1.2 GHz by the access rate
[power.macro_mw]
fakeram_256x64 = 3.25

# Mesh clock, 1.3 GHz
[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# Scan shift, every scan clock
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline of release 1.1 kept: 168.264 x 168.480 um
[[goal]]
figure = "die_area_um2"
min = 28345.0
max = 28355.0
