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
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["br_hint_header[8]", "br_hint_header[9]", "br_hint_header[10]", "br_hint_header[11]",
          "br_hint_header[12]", "br_hint_header[13]", "mesh_upd_addr[8]", "mesh_upd_addr[9]",
          "mesh_upd_addr[10]", "mesh_upd_addr[11]", "mesh_upd_addr[12]", "mesh_upd_addr[13]"]
reason = "address bits 13:8 select the slice, which every address reaching this slice matches, so the slice neither checks nor stores them (datasheet, address map)"

[[allow]]
what   = "unread_input"
names  = ["br_hint_header[52]", "br_hint_header[53]", "br_hint_header[54]", "br_hint_header[55]",
          "br_hint_header[56]", "br_hint_header[57]", "br_hint_header[58]", "br_hint_header[59]",
          "br_hint_header[60]", "br_hint_header[61]", "br_hint_header[62]", "br_hint_header[63]"]
reason = "header bits 63:52 are reserved and ignored (datasheet, bridge interface)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "NONSEQ and SEQ transfers are handled alike, and write data bits 30:27 fall in no register field"

[[allow]]
what   = "latch"
names  = ["scan_lockup_9"]
reason = "lockup latch where chain 9 passes from the fabric domain's flops to the mesh domain's, so that shift keeps hold across the two trees"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"

# The SoC's straps feed the slice where they cross its M7 straps, on a
# 40 um grid.
# feed points: begin
# Written by scripts/feed_points.py from the top's final DEF; do not edit.
sources.VDD = [["M7", 8.080, 10.000], ["M7", 8.080, 50.000], ["M7", 8.080, 90.000], ["M7", 8.080, 130.000], ["M7", 8.080, 170.000], ["M7", 8.080, 210.000], ["M7", 8.080, 250.000], ["M7", 8.080, 290.000], ["M7", 8.080, 330.000], ["M7", 8.080, 370.000], ["M7", 8.080, 410.000], ["M7", 48.080, 10.000], ["M7", 48.080, 50.000], ["M7", 48.080, 90.000], ["M7", 48.080, 130.000], ["M7", 48.080, 170.000], ["M7", 48.080, 210.000], ["M7", 48.080, 250.000], ["M7", 48.080, 290.000], ["M7", 48.080, 330.000], ["M7", 48.080, 370.000], ["M7", 48.080, 410.000], ["M7", 88.080, 10.000], ["M7", 88.080, 50.000], ["M7", 88.080, 90.000], ["M7", 88.080, 130.000], ["M7", 88.080, 170.000], ["M7", 88.080, 210.000], ["M7", 88.080, 250.000], ["M7", 88.080, 290.000], ["M7", 88.080, 330.000], ["M7", 88.080, 370.000], ["M7", 88.080, 410.000], ["M7", 128.080, 10.000], ["M7", 128.080, 50.000], ["M7", 128.080, 90.000], ["M7", 128.080, 130.000], ["M7", 128.080, 170.000], ["M7", 128.080, 210.000], ["M7", 128.080, 250.000], ["M7", 128.080, 290.000], ["M7", 128.080, 330.000], ["M7", 128.080, 370.000], ["M7", 128.080, 410.000], ["M7", 168.080, 10.000], ["M7", 168.080, 50.000], ["M7", 168.080, 90.000], ["M7", 168.080, 130.000], ["M7", 168.080, 170.000], ["M7", 168.080, 210.000], ["M7", 168.080, 250.000], ["M7", 168.080, 290.000], ["M7", 168.080, 330.000], ["M7", 168.080, 370.000], ["M7", 168.080, 410.000], ["M7", 208.080, 10.000], ["M7", 208.080, 50.000], ["M7", 208.080, 90.000], ["M7", 208.080, 130.000], ["M7", 208.080, 170.000], ["M7", 208.080, 210.000], ["M7", 208.080, 250.000], ["M7", 208.080, 290.000], ["M7", 208.080, 330.000], ["M7", 208.080, 370.000], ["M7", 208.080, 410.000], ["M7", 248.080, 10.000], ["M7", 248.080, 50.000], ["M7", 248.080, 90.000], ["M7", 248.080, 130.000], ["M7", 248.080, 170.000], ["M7", 248.080, 210.000], ["M7", 248.080, 250.000], ["M7", 248.080, 290.000], ["M7", 248.080, 330.000], ["M7", 248.080, 370.000], ["M7", 248.080, 410.000], ["M7", 288.080, 10.000], ["M7", 288.080, 50.000], ["M7", 288.080, 90.000], ["M7", 288.080, 130.000], ["M7", 288.080, 170.000], ["M7", 288.080, 210.000], ["M7", 288.080, 250.000], ["M7", 288.080, 290.000], ["M7", 288.080, 330.000], ["M7", 288.080, 370.000], ["M7", 288.080, 410.000], ["M7", 328.080, 10.000], ["M7", 328.080, 50.000], ["M7", 328.080, 90.000], ["M7", 328.080, 130.000], ["M7", 328.080, 170.000], ["M7", 328.080, 210.000], ["M7", 328.080, 250.000], ["M7", 328.080, 290.000], ["M7", 328.080, 330.000], ["M7", 328.080, 370.000], ["M7", 328.080, 410.000], ["M7", 368.080, 10.000], ["M7", 368.080, 50.000], ["M7", 368.080, 90.000], ["M7", 368.080, 130.000], ["M7", 368.080, 170.000], ["M7", 368.080, 210.000], ["M7", 368.080, 250.000], ["M7", 368.080, 290.000], ["M7", 368.080, 330.000], ["M7", 368.080, 370.000], ["M7", 368.080, 410.000]]
sources.VSS = [["M7", 33.080, 30.000], ["M7", 33.080, 70.000], ["M7", 33.080, 110.000], ["M7", 33.080, 150.000], ["M7", 33.080, 190.000], ["M7", 33.080, 230.000], ["M7", 33.080, 270.000], ["M7", 33.080, 310.000], ["M7", 33.080, 350.000], ["M7", 33.080, 390.000], ["M7", 33.080, 430.000], ["M7", 73.080, 30.000], ["M7", 73.080, 70.000], ["M7", 73.080, 110.000], ["M7", 73.080, 150.000], ["M7", 73.080, 190.000], ["M7", 73.080, 230.000], ["M7", 73.080, 270.000], ["M7", 73.080, 310.000], ["M7", 73.080, 350.000], ["M7", 73.080, 390.000], ["M7", 73.080, 430.000], ["M7", 113.080, 30.000], ["M7", 113.080, 70.000], ["M7", 113.080, 110.000], ["M7", 113.080, 150.000], ["M7", 113.080, 190.000], ["M7", 113.080, 230.000], ["M7", 113.080, 270.000], ["M7", 113.080, 310.000], ["M7", 113.080, 350.000], ["M7", 113.080, 390.000], ["M7", 113.080, 430.000], ["M7", 153.080, 30.000], ["M7", 153.080, 70.000], ["M7", 153.080, 110.000], ["M7", 153.080, 150.000], ["M7", 153.080, 190.000], ["M7", 153.080, 230.000], ["M7", 153.080, 270.000], ["M7", 153.080, 310.000], ["M7", 153.080, 350.000], ["M7", 153.080, 390.000], ["M7", 153.080, 430.000], ["M7", 193.080, 30.000], ["M7", 193.080, 70.000], ["M7", 193.080, 110.000], ["M7", 193.080, 150.000], ["M7", 193.080, 190.000], ["M7", 193.080, 230.000], ["M7", 193.080, 270.000], ["M7", 193.080, 310.000], ["M7", 193.080, 350.000], ["M7", 193.080, 390.000], ["M7", 193.080, 430.000], ["M7", 233.080, 30.000], ["M7", 233.080, 70.000], ["M7", 233.080, 110.000], ["M7", 233.080, 150.000], ["M7", 233.080, 190.000], ["M7", 233.080, 230.000], ["M7", 233.080, 270.000], ["M7", 233.080, 310.000], ["M7", 233.080, 350.000], ["M7", 233.080, 390.000], ["M7", 233.080, 430.000], ["M7", 273.080, 30.000], ["M7", 273.080, 70.000], ["M7", 273.080, 110.000], ["M7", 273.080, 150.000], ["M7", 273.080, 190.000], ["M7", 273.080, 230.000], ["M7", 273.080, 270.000], ["M7", 273.080, 310.000], ["M7", 273.080, 350.000], ["M7", 273.080, 390.000], ["M7", 273.080, 430.000], ["M7", 313.080, 30.000], ["M7", 313.080, 70.000], ["M7", 313.080, 110.000], ["M7", 313.080, 150.000], ["M7", 313.080, 190.000], ["M7", 313.080, 230.000], ["M7", 313.080, 270.000], ["M7", 313.080, 310.000], ["M7", 313.080, 350.000], ["M7", 313.080, 390.000], ["M7", 313.080, 430.000], ["M7", 353.080, 30.000], ["M7", 353.080, 70.000], ["M7", 353.080, 110.000], ["M7", 353.080, 150.000], ["M7", 353.080, 190.000], ["M7", 353.080, 230.000], ["M7", 353.080, 270.000], ["M7", 353.080, 310.000], ["M7", 353.080, 350.000], ["M7", 353.080, 390.000], ["M7", 353.080, 430.000]]
# feed points: end
