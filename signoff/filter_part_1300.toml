# ===========================================================================
# filter_part_1300.toml : sign-off configuration of the filter partition,
# speed grade 1300
# ===========================================================================
include = "signoff/filter_part_1300.limits.toml"
design  = "designs/filter_part.json"

# ---------------------------------------------------------------------------
# Partition bench
# ---------------------------------------------------------------------------
# The partition alone at its ports. Its requests spend each queue credit in
# the cycle of the credit's pulse, two cycles before the top can.
[[extra_bench]]
top      = "filter_part_tb"
files    = ["tb/filter_part_tb.sv"]
plusargs = ["+test=limit +seed=1", "+test=limit +seed=2", "+test=spread +seed=3"]

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
[files]
synth = "build/filter_part_1300/synth/filter_part.v"
def   = "build/filter_part_1300/final/final.def"
gds   = "build/filter_part_1300/final/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/filter_part_1300/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/filter_part_1300/scan.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top drives and loads every partition port from its own registers
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Of the 769 ps mesh period, the partition keeps its released shares, 190 ps
# for inputs and 180 ps for outputs, and the top level takes the rest
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.579]
output_ns = [0.0, 0.589]

# In shift, the partition keeps the same shares of the 10 ns period
[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 9.81]
output_ns = [0.0, 9.82]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first placement, so functional mode is compared with both test controls low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition's clock gates open on scan_en, so scan_mode is a port for the top's scan controls that nothing inside reads"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
# The workload runs at the grade's mesh period
workload = "+test=workload +period_ns=0.769"
