# ===========================================================================
# stash_slice.toml : sign-off configuration of the top level
# ===========================================================================
include = "signoff/stash_slice.limits.toml"
design  = "design.json"
patience = 3.0

# The layout stage whose DEF is judged: final, or an earlier one by -D
[vars]
stage = "final"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
[files]
synth = "build/stash_slice/synth/stash_slice.v"
def   = "build/stash_slice/$stage/$stage.def"
gds   = "build/stash_slice/final/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stash_slice/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/stash_slice/scan.sdc"]

# Scan ports in functional mode, where only the chain ends are timed
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The tester takes 30% of the shift period on each side of every port
[[timing.port]]
name       = "*"
modes      = ["scan"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "filter_part"
lef  = "build/filter_part/abstract/filter_part.lef"
gds  = "build/filter_part/final/final.gds"
lib  = { slow = "build/filter_part/abstract/filter_part_slow.lib", typical = "build/filter_part/abstract/filter_part_typical.lib", fast = "build/filter_part/abstract/filter_part_fast.lib" }

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_counter_cdc.acknowledge", "u_regs.u_counter_cdc.held_word", "u_regs.u_counter_cdc.request",
          "u_regs.u_settings_cdc.acknowledge", "u_regs.u_settings_cdc.held_word", "u_regs.u_settings_cdc.request"]
reason = "settings and counter words cross bit by bit through two-stage synchronizers, behind a four-phase request and acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_mesh_n"]
to     = ["u_rst_mesh.stage1", "u_rst_mesh.stage2"]
modes  = ["func"]
reason = "the mesh reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_rst_fabric.stage1", "u_rst_fabric.stage2"]
modes  = ["func"]
reason = "the fabric reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_rst_fabric.stage2", "u_rst_mesh.stage2"]
reason = "each domain's synchronized reset state enters the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["strap_slice_id"]
reason = "the slice number only changes while the mesh domain is held in reset"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first placement, so functional mode is compared with both test controls low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
