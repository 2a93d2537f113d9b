# ===========================================================================
# stash_slice_1300.toml : sign-off configuration of the top level, speed
# grade 1300
# ===========================================================================
include = "signoff/stash_slice_1300.limits.toml"
design  = "design.json"
# The functional-mode audit at SS times each of the 1,390 ports in two
# passes, and had not finished after 180 minutes at patience 3 (run
# stash_slice_signoff_3, about 4.5 hours estimated from its progress).
patience = 8.0

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
[files]
synth = "build/stash_slice_1300/synth/stash_slice.v"
def   = "build/stash_slice_1300/final/final.def"
gds   = "build/stash_slice_1300/final/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stash_slice_1300/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/stash_slice_1300/scan.sdc"]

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
lef  = "build/filter_part_1300/abstract/filter_part.lef"
gds  = "build/filter_part_1300/final/final.gds"
lib  = { slow = "build/filter_part_1300/abstract/filter_part_slow.lib", typical = "build/filter_part_1300/abstract/filter_part_typical.lib", fast = "build/filter_part_1300/abstract/filter_part_fast.lib" }

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_counter_cdc.acknowledge", "u_regs.u_counter_cdc.held_word", "u_regs.u_counter_cdc.request",
          "u_regs.u_settings_cdc.acknowledge", "u_regs.u_settings_cdc.held_word", "u_regs.u_settings_cdc.request",
          "u_regs.u_settings_cdc.held_pulse"]
reason = "settings and counter words, and the clear bits beside the settings, cross bit by bit through two-stage synchronizers, behind a four-phase request and acknowledge"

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
# The workload runs at the grade's mesh period
workload = "+test=workload +seed=1 +period_ns=0.769"

# The SoC's straps feed the slice where they cross its M7 straps, on a
# 40 um grid.
# feed points: begin
# Written by scripts/feed_points.py from the top's final DEF; do not edit.
sources.VDD = [["M7", 5.580, 10.000], ["M7", 5.580, 50.000], ["M7", 5.580, 90.000], ["M7", 5.580, 130.000], ["M7", 5.580, 170.000], ["M7", 5.580, 210.000], ["M7", 5.580, 250.000], ["M7", 5.580, 290.000], ["M7", 5.580, 330.000], ["M7", 5.580, 370.000], ["M7", 5.580, 410.000], ["M7", 10.580, 10.000], ["M7", 10.580, 50.000], ["M7", 10.580, 90.000], ["M7", 10.580, 130.000], ["M7", 10.580, 170.000], ["M7", 10.580, 210.000], ["M7", 10.580, 250.000], ["M7", 10.580, 290.000], ["M7", 10.580, 330.000], ["M7", 10.580, 370.000], ["M7", 10.580, 410.000], ["M7", 15.580, 10.000], ["M7", 15.580, 50.000], ["M7", 15.580, 90.000], ["M7", 15.580, 130.000], ["M7", 15.580, 170.000], ["M7", 15.580, 210.000], ["M7", 15.580, 250.000], ["M7", 15.580, 290.000], ["M7", 15.580, 330.000], ["M7", 15.580, 370.000], ["M7", 15.580, 410.000], ["M7", 20.580, 10.000], ["M7", 20.580, 50.000], ["M7", 20.580, 90.000], ["M7", 20.580, 130.000], ["M7", 20.580, 170.000], ["M7", 20.580, 210.000], ["M7", 20.580, 250.000], ["M7", 20.580, 290.000], ["M7", 20.580, 330.000], ["M7", 20.580, 370.000], ["M7", 20.580, 410.000], ["M7", 25.580, 10.000], ["M7", 25.580, 50.000], ["M7", 25.580, 90.000], ["M7", 25.580, 130.000], ["M7", 25.580, 170.000], ["M7", 25.580, 210.000], ["M7", 25.580, 250.000], ["M7", 25.580, 290.000], ["M7", 25.580, 330.000], ["M7", 25.580, 370.000], ["M7", 25.580, 410.000], ["M7", 30.580, 10.000], ["M7", 30.580, 50.000], ["M7", 30.580, 90.000], ["M7", 30.580, 130.000], ["M7", 30.580, 170.000], ["M7", 30.580, 210.000], ["M7", 30.580, 250.000], ["M7", 30.580, 290.000], ["M7", 30.580, 330.000], ["M7", 30.580, 370.000], ["M7", 30.580, 410.000], ["M7", 35.580, 10.000], ["M7", 35.580, 50.000], ["M7", 35.580, 90.000], ["M7", 35.580, 130.000], ["M7", 35.580, 170.000], ["M7", 35.580, 210.000], ["M7", 35.580, 250.000], ["M7", 35.580, 290.000], ["M7", 35.580, 330.000], ["M7", 35.580, 370.000], ["M7", 35.580, 410.000], ["M7", 40.580, 10.000], ["M7", 40.580, 50.000], ["M7", 40.580, 90.000], ["M7", 40.580, 130.000], ["M7", 40.580, 170.000], ["M7", 40.580, 210.000], ["M7", 40.580, 250.000], ["M7", 40.580, 290.000], ["M7", 40.580, 330.000], ["M7", 40.580, 370.000], ["M7", 40.580, 410.000], ["M7", 45.580, 10.000], ["M7", 45.580, 50.000], ["M7", 45.580, 90.000], ["M7", 45.580, 130.000], ["M7", 45.580, 170.000], ["M7", 45.580, 210.000], ["M7", 45.580, 250.000], ["M7", 45.580, 290.000], ["M7", 45.580, 330.000], ["M7", 45.580, 370.000], ["M7", 45.580, 410.000], ["M7", 50.580, 10.000], ["M7", 50.580, 50.000], ["M7", 50.580, 90.000], ["M7", 50.580, 130.000], ["M7", 50.580, 170.000], ["M7", 50.580, 210.000], ["M7", 50.580, 250.000], ["M7", 50.580, 290.000], ["M7", 50.580, 330.000], ["M7", 50.580, 370.000], ["M7", 50.580, 410.000], ["M7", 55.580, 10.000], ["M7", 55.580, 50.000], ["M7", 55.580, 90.000], ["M7", 55.580, 130.000], ["M7", 55.580, 170.000], ["M7", 55.580, 210.000], ["M7", 55.580, 250.000], ["M7", 55.580, 290.000], ["M7", 55.580, 330.000], ["M7", 55.580, 370.000], ["M7", 55.580, 410.000], ["M7", 60.580, 10.000], ["M7", 60.580, 50.000], ["M7", 60.580, 90.000], ["M7", 60.580, 130.000], ["M7", 60.580, 170.000], ["M7", 60.580, 210.000], ["M7", 60.580, 250.000], ["M7", 60.580, 290.000], ["M7", 60.580, 330.000], ["M7", 60.580, 370.000], ["M7", 60.580, 410.000], ["M7", 65.580, 10.000], ["M7", 65.580, 50.000], ["M7", 65.580, 90.000], ["M7", 65.580, 130.000], ["M7", 65.580, 170.000], ["M7", 65.580, 210.000], ["M7", 65.580, 250.000], ["M7", 65.580, 290.000], ["M7", 65.580, 330.000], ["M7", 65.580, 370.000], ["M7", 65.580, 410.000], ["M7", 70.580, 10.000], ["M7", 70.580, 50.000], ["M7", 70.580, 90.000], ["M7", 70.580, 130.000], ["M7", 70.580, 170.000], ["M7", 70.580, 210.000], ["M7", 70.580, 250.000], ["M7", 70.580, 290.000], ["M7", 70.580, 330.000], ["M7", 70.580, 370.000], ["M7", 70.580, 410.000], ["M7", 75.580, 10.000], ["M7", 75.580, 50.000], ["M7", 75.580, 90.000], ["M7", 75.580, 130.000], ["M7", 75.580, 170.000], ["M7", 75.580, 210.000], ["M7", 75.580, 250.000], ["M7", 75.580, 290.000], ["M7", 75.580, 330.000], ["M7", 75.580, 370.000], ["M7", 75.580, 410.000], ["M7", 80.580, 10.000], ["M7", 80.580, 50.000], ["M7", 80.580, 90.000], ["M7", 80.580, 130.000], ["M7", 80.580, 170.000], ["M7", 80.580, 210.000], ["M7", 80.580, 250.000], ["M7", 80.580, 290.000], ["M7", 80.580, 330.000], ["M7", 80.580, 370.000], ["M7", 80.580, 410.000], ["M7", 85.580, 10.000], ["M7", 85.580, 50.000], ["M7", 85.580, 90.000], ["M7", 85.580, 130.000], ["M7", 85.580, 170.000], ["M7", 85.580, 210.000], ["M7", 85.580, 250.000], ["M7", 85.580, 290.000], ["M7", 85.580, 330.000], ["M7", 85.580, 370.000], ["M7", 85.580, 410.000], ["M7", 90.580, 10.000], ["M7", 90.580, 50.000], ["M7", 90.580, 90.000], ["M7", 90.580, 130.000], ["M7", 90.580, 170.000], ["M7", 90.580, 210.000], ["M7", 90.580, 250.000], ["M7", 90.580, 290.000], ["M7", 90.580, 330.000], ["M7", 90.580, 370.000], ["M7", 90.580, 410.000], ["M7", 95.580, 10.000], ["M7", 95.580, 50.000], ["M7", 95.580, 90.000], ["M7", 95.580, 130.000], ["M7", 95.580, 170.000], ["M7", 95.580, 210.000], ["M7", 95.580, 250.000], ["M7", 95.580, 290.000], ["M7", 95.580, 330.000], ["M7", 95.580, 370.000], ["M7", 95.580, 410.000], ["M7", 100.580, 10.000], ["M7", 100.580, 50.000], ["M7", 100.580, 90.000], ["M7", 100.580, 130.000], ["M7", 100.580, 170.000], ["M7", 100.580, 210.000], ["M7", 100.580, 250.000], ["M7", 100.580, 290.000], ["M7", 100.580, 330.000], ["M7", 100.580, 370.000], ["M7", 100.580, 410.000], ["M7", 105.580, 10.000], ["M7", 105.580, 50.000], ["M7", 105.580, 90.000], ["M7", 105.580, 130.000], ["M7", 105.580, 170.000], ["M7", 105.580, 210.000], ["M7", 105.580, 250.000], ["M7", 105.580, 290.000], ["M7", 105.580, 330.000], ["M7", 105.580, 370.000], ["M7", 105.580, 410.000], ["M7", 110.580, 10.000], ["M7", 110.580, 50.000], ["M7", 110.580, 90.000], ["M7", 110.580, 130.000], ["M7", 110.580, 170.000], ["M7", 110.580, 210.000], ["M7", 110.580, 250.000], ["M7", 110.580, 290.000], ["M7", 110.580, 330.000], ["M7", 110.580, 370.000], ["M7", 110.580, 410.000], ["M7", 115.580, 10.000], ["M7", 115.580, 50.000], ["M7", 115.580, 90.000], ["M7", 115.580, 130.000], ["M7", 115.580, 170.000], ["M7", 115.580, 210.000], ["M7", 115.580, 250.000], ["M7", 115.580, 290.000], ["M7", 115.580, 330.000], ["M7", 115.580, 370.000], ["M7", 115.580, 410.000], ["M7", 120.580, 10.000], ["M7", 120.580, 50.000], ["M7", 120.580, 90.000], ["M7", 120.580, 130.000], ["M7", 120.580, 170.000], ["M7", 120.580, 210.000], ["M7", 120.580, 250.000], ["M7", 120.580, 290.000], ["M7", 120.580, 330.000], ["M7", 120.580, 370.000], ["M7", 120.580, 410.000], ["M7", 125.580, 10.000], ["M7", 125.580, 50.000], ["M7", 125.580, 90.000], ["M7", 125.580, 130.000], ["M7", 125.580, 170.000], ["M7", 125.580, 210.000], ["M7", 125.580, 250.000], ["M7", 125.580, 290.000], ["M7", 125.580, 330.000], ["M7", 125.580, 370.000], ["M7", 125.580, 410.000], ["M7", 130.580, 10.000], ["M7", 130.580, 50.000], ["M7", 130.580, 90.000], ["M7", 130.580, 130.000], ["M7", 130.580, 170.000], ["M7", 130.580, 210.000], ["M7", 130.580, 250.000], ["M7", 130.580, 290.000], ["M7", 130.580, 330.000], ["M7", 130.580, 370.000], ["M7", 130.580, 410.000], ["M7", 135.580, 10.000], ["M7", 135.580, 50.000], ["M7", 135.580, 90.000], ["M7", 135.580, 130.000], ["M7", 135.580, 170.000], ["M7", 135.580, 210.000], ["M7", 135.580, 250.000], ["M7", 135.580, 290.000], ["M7", 135.580, 330.000], ["M7", 135.580, 370.000], ["M7", 135.580, 410.000], ["M7", 140.580, 10.000], ["M7", 140.580, 50.000], ["M7", 140.580, 90.000], ["M7", 140.580, 130.000], ["M7", 140.580, 170.000], ["M7", 140.580, 210.000], ["M7", 140.580, 250.000], ["M7", 140.580, 290.000], ["M7", 140.580, 330.000], ["M7", 140.580, 370.000], ["M7", 140.580, 410.000], ["M7", 145.580, 10.000], ["M7", 145.580, 50.000], ["M7", 145.580, 90.000], ["M7", 145.580, 130.000], ["M7", 145.580, 170.000], ["M7", 145.580, 210.000], ["M7", 145.580, 250.000], ["M7", 145.580, 290.000], ["M7", 145.580, 330.000], ["M7", 145.580, 370.000], ["M7", 145.580, 410.000], ["M7", 150.580, 10.000], ["M7", 150.580, 50.000], ["M7", 150.580, 90.000], ["M7", 150.580, 130.000], ["M7", 150.580, 170.000], ["M7", 150.580, 210.000], ["M7", 150.580, 250.000], ["M7", 150.580, 290.000], ["M7", 150.580, 330.000], ["M7", 150.580, 370.000], ["M7", 150.580, 410.000], ["M7", 155.580, 10.000], ["M7", 155.580, 50.000], ["M7", 155.580, 90.000], ["M7", 155.580, 130.000], ["M7", 155.580, 170.000], ["M7", 155.580, 210.000], ["M7", 155.580, 250.000], ["M7", 155.580, 290.000], ["M7", 155.580, 330.000], ["M7", 155.580, 370.000], ["M7", 155.580, 410.000], ["M7", 160.580, 10.000], ["M7", 160.580, 50.000], ["M7", 160.580, 90.000], ["M7", 160.580, 130.000], ["M7", 160.580, 170.000], ["M7", 160.580, 210.000], ["M7", 160.580, 250.000], ["M7", 160.580, 290.000], ["M7", 160.580, 330.000], ["M7", 160.580, 370.000], ["M7", 160.580, 410.000], ["M7", 165.580, 10.000], ["M7", 165.580, 50.000], ["M7", 165.580, 90.000], ["M7", 165.580, 130.000], ["M7", 165.580, 170.000], ["M7", 165.580, 210.000], ["M7", 165.580, 250.000], ["M7", 165.580, 290.000], ["M7", 165.580, 330.000], ["M7", 165.580, 370.000], ["M7", 165.580, 410.000], ["M7", 170.580, 10.000], ["M7", 170.580, 50.000], ["M7", 170.580, 90.000], ["M7", 170.580, 130.000], ["M7", 170.580, 170.000], ["M7", 170.580, 210.000], ["M7", 170.580, 250.000], ["M7", 170.580, 290.000], ["M7", 170.580, 330.000], ["M7", 170.580, 370.000], ["M7", 170.580, 410.000], ["M7", 175.580, 10.000], ["M7", 175.580, 50.000], ["M7", 175.580, 90.000], ["M7", 175.580, 130.000], ["M7", 175.580, 170.000], ["M7", 175.580, 210.000], ["M7", 175.580, 250.000], ["M7", 175.580, 290.000], ["M7", 175.580, 330.000], ["M7", 175.580, 370.000], ["M7", 175.580, 410.000], ["M7", 180.580, 10.000], ["M7", 180.580, 50.000], ["M7", 180.580, 90.000], ["M7", 180.580, 130.000], ["M7", 180.580, 170.000], ["M7", 180.580, 210.000], ["M7", 180.580, 250.000], ["M7", 180.580, 290.000], ["M7", 180.580, 330.000], ["M7", 180.580, 370.000], ["M7", 180.580, 410.000], ["M7", 185.580, 10.000], ["M7", 185.580, 50.000], ["M7", 185.580, 90.000], ["M7", 185.580, 130.000], ["M7", 185.580, 170.000], ["M7", 185.580, 210.000], ["M7", 185.580, 250.000], ["M7", 185.580, 290.000], ["M7", 185.580, 330.000], ["M7", 185.580, 370.000], ["M7", 185.580, 410.000], ["M7", 190.580, 10.000], ["M7", 190.580, 50.000], ["M7", 190.580, 90.000], ["M7", 190.580, 130.000], ["M7", 190.580, 170.000], ["M7", 190.580, 210.000], ["M7", 190.580, 250.000], ["M7", 190.580, 290.000], ["M7", 190.580, 330.000], ["M7", 190.580, 370.000], ["M7", 190.580, 410.000], ["M7", 195.580, 10.000], ["M7", 195.580, 50.000], ["M7", 195.580, 90.000], ["M7", 195.580, 130.000], ["M7", 195.580, 170.000], ["M7", 195.580, 210.000], ["M7", 195.580, 250.000], ["M7", 195.580, 290.000], ["M7", 195.580, 330.000], ["M7", 195.580, 370.000], ["M7", 195.580, 410.000], ["M7", 200.580, 10.000], ["M7", 200.580, 50.000], ["M7", 200.580, 90.000], ["M7", 200.580, 130.000], ["M7", 200.580, 170.000], ["M7", 200.580, 210.000], ["M7", 200.580, 250.000], ["M7", 200.580, 290.000], ["M7", 200.580, 330.000], ["M7", 200.580, 370.000], ["M7", 200.580, 410.000], ["M7", 205.580, 10.000], ["M7", 205.580, 50.000], ["M7", 205.580, 90.000], ["M7", 205.580, 130.000], ["M7", 205.580, 170.000], ["M7", 205.580, 210.000], ["M7", 205.580, 250.000], ["M7", 205.580, 290.000], ["M7", 205.580, 330.000], ["M7", 205.580, 370.000], ["M7", 205.580, 410.000], ["M7", 210.580, 10.000], ["M7", 210.580, 50.000], ["M7", 210.580, 90.000], ["M7", 210.580, 130.000], ["M7", 210.580, 170.000], ["M7", 210.580, 210.000], ["M7", 210.580, 250.000], ["M7", 210.580, 290.000], ["M7", 210.580, 330.000], ["M7", 210.580, 370.000], ["M7", 210.580, 410.000], ["M7", 215.580, 10.000], ["M7", 215.580, 50.000], ["M7", 215.580, 90.000], ["M7", 215.580, 130.000], ["M7", 215.580, 170.000], ["M7", 215.580, 210.000], ["M7", 215.580, 250.000], ["M7", 215.580, 290.000], ["M7", 215.580, 330.000], ["M7", 215.580, 370.000], ["M7", 215.580, 410.000], ["M7", 220.580, 10.000], ["M7", 220.580, 50.000], ["M7", 220.580, 90.000], ["M7", 220.580, 130.000], ["M7", 220.580, 170.000], ["M7", 220.580, 210.000], ["M7", 220.580, 250.000], ["M7", 220.580, 290.000], ["M7", 220.580, 330.000], ["M7", 220.580, 370.000], ["M7", 220.580, 410.000], ["M7", 225.580, 10.000], ["M7", 225.580, 50.000], ["M7", 225.580, 90.000], ["M7", 225.580, 130.000], ["M7", 225.580, 170.000], ["M7", 225.580, 210.000], ["M7", 225.580, 250.000], ["M7", 225.580, 290.000], ["M7", 225.580, 330.000], ["M7", 225.580, 370.000], ["M7", 225.580, 410.000], ["M7", 230.580, 10.000], ["M7", 230.580, 50.000], ["M7", 230.580, 90.000], ["M7", 230.580, 130.000], ["M7", 230.580, 170.000], ["M7", 230.580, 210.000], ["M7", 230.580, 250.000], ["M7", 230.580, 290.000], ["M7", 230.580, 330.000], ["M7", 230.580, 370.000], ["M7", 230.580, 410.000], ["M7", 235.580, 10.000], ["M7", 235.580, 50.000], ["M7", 235.580, 90.000], ["M7", 235.580, 130.000], ["M7", 235.580, 170.000], ["M7", 235.580, 210.000], ["M7", 235.580, 250.000], ["M7", 235.580, 290.000], ["M7", 235.580, 330.000], ["M7", 235.580, 370.000], ["M7", 235.580, 410.000], ["M7", 240.580, 10.000], ["M7", 240.580, 50.000], ["M7", 240.580, 90.000], ["M7", 240.580, 130.000], ["M7", 240.580, 170.000], ["M7", 240.580, 210.000], ["M7", 240.580, 250.000], ["M7", 240.580, 290.000], ["M7", 240.580, 330.000], ["M7", 240.580, 370.000], ["M7", 240.580, 410.000], ["M7", 245.580, 10.000], ["M7", 245.580, 50.000], ["M7", 245.580, 90.000], ["M7", 245.580, 130.000], ["M7", 245.580, 170.000], ["M7", 245.580, 210.000], ["M7", 245.580, 250.000], ["M7", 245.580, 290.000], ["M7", 245.580, 330.000], ["M7", 245.580, 370.000], ["M7", 245.580, 410.000], ["M7", 250.580, 10.000], ["M7", 250.580, 50.000], ["M7", 250.580, 90.000], ["M7", 250.580, 130.000], ["M7", 250.580, 170.000], ["M7", 250.580, 210.000], ["M7", 250.580, 250.000], ["M7", 250.580, 290.000], ["M7", 250.580, 330.000], ["M7", 250.580, 370.000], ["M7", 250.580, 410.000], ["M7", 255.580, 10.000], ["M7", 255.580, 50.000], ["M7", 255.580, 90.000], ["M7", 255.580, 130.000], ["M7", 255.580, 170.000], ["M7", 255.580, 210.000], ["M7", 255.580, 250.000], ["M7", 255.580, 290.000], ["M7", 255.580, 330.000], ["M7", 255.580, 370.000], ["M7", 255.580, 410.000], ["M7", 260.580, 10.000], ["M7", 260.580, 50.000], ["M7", 260.580, 90.000], ["M7", 260.580, 130.000], ["M7", 260.580, 170.000], ["M7", 260.580, 210.000], ["M7", 260.580, 250.000], ["M7", 260.580, 290.000], ["M7", 260.580, 330.000], ["M7", 260.580, 370.000], ["M7", 260.580, 410.000], ["M7", 265.580, 10.000], ["M7", 265.580, 50.000], ["M7", 265.580, 90.000], ["M7", 265.580, 130.000], ["M7", 265.580, 170.000], ["M7", 265.580, 210.000], ["M7", 265.580, 250.000], ["M7", 265.580, 290.000], ["M7", 265.580, 330.000], ["M7", 265.580, 370.000], ["M7", 265.580, 410.000], ["M7", 270.580, 10.000], ["M7", 270.580, 50.000], ["M7", 270.580, 90.000], ["M7", 270.580, 130.000], ["M7", 270.580, 170.000], ["M7", 270.580, 210.000], ["M7", 270.580, 250.000], ["M7", 270.580, 290.000], ["M7", 270.580, 330.000], ["M7", 270.580, 370.000], ["M7", 270.580, 410.000], ["M7", 275.580, 10.000], ["M7", 275.580, 50.000], ["M7", 275.580, 90.000], ["M7", 275.580, 130.000], ["M7", 275.580, 170.000], ["M7", 275.580, 210.000], ["M7", 275.580, 250.000], ["M7", 275.580, 290.000], ["M7", 275.580, 330.000], ["M7", 275.580, 370.000], ["M7", 275.580, 410.000], ["M7", 280.580, 10.000], ["M7", 280.580, 50.000], ["M7", 280.580, 90.000], ["M7", 280.580, 130.000], ["M7", 280.580, 170.000], ["M7", 280.580, 210.000], ["M7", 280.580, 250.000], ["M7", 280.580, 290.000], ["M7", 280.580, 330.000], ["M7", 280.580, 370.000], ["M7", 280.580, 410.000], ["M7", 285.580, 10.000], ["M7", 285.580, 50.000], ["M7", 285.580, 90.000], ["M7", 285.580, 130.000], ["M7", 285.580, 170.000], ["M7", 285.580, 210.000], ["M7", 285.580, 250.000], ["M7", 285.580, 290.000], ["M7", 285.580, 330.000], ["M7", 285.580, 370.000], ["M7", 285.580, 410.000], ["M7", 290.580, 10.000], ["M7", 290.580, 50.000], ["M7", 290.580, 90.000], ["M7", 290.580, 130.000], ["M7", 290.580, 170.000], ["M7", 290.580, 210.000], ["M7", 290.580, 250.000], ["M7", 290.580, 290.000], ["M7", 290.580, 330.000], ["M7", 290.580, 370.000], ["M7", 290.580, 410.000], ["M7", 295.580, 10.000], ["M7", 295.580, 50.000], ["M7", 295.580, 90.000], ["M7", 295.580, 130.000], ["M7", 295.580, 170.000], ["M7", 295.580, 210.000], ["M7", 295.580, 250.000], ["M7", 295.580, 290.000], ["M7", 295.580, 330.000], ["M7", 295.580, 370.000], ["M7", 295.580, 410.000], ["M7", 300.580, 10.000], ["M7", 300.580, 50.000], ["M7", 300.580, 90.000], ["M7", 300.580, 130.000], ["M7", 300.580, 170.000], ["M7", 300.580, 210.000], ["M7", 300.580, 250.000], ["M7", 300.580, 290.000], ["M7", 300.580, 330.000], ["M7", 300.580, 370.000], ["M7", 300.580, 410.000], ["M7", 305.580, 10.000], ["M7", 305.580, 50.000], ["M7", 305.580, 90.000], ["M7", 305.580, 130.000], ["M7", 305.580, 170.000], ["M7", 305.580, 210.000], ["M7", 305.580, 250.000], ["M7", 305.580, 290.000], ["M7", 305.580, 330.000], ["M7", 305.580, 370.000], ["M7", 305.580, 410.000], ["M7", 310.580, 10.000], ["M7", 310.580, 50.000], ["M7", 310.580, 90.000], ["M7", 310.580, 130.000], ["M7", 310.580, 170.000], ["M7", 310.580, 210.000], ["M7", 310.580, 250.000], ["M7", 310.580, 290.000], ["M7", 310.580, 330.000], ["M7", 310.580, 370.000], ["M7", 310.580, 410.000], ["M7", 315.580, 10.000], ["M7", 315.580, 50.000], ["M7", 315.580, 90.000], ["M7", 315.580, 130.000], ["M7", 315.580, 170.000], ["M7", 315.580, 210.000], ["M7", 315.580, 250.000], ["M7", 315.580, 290.000], ["M7", 315.580, 330.000], ["M7", 315.580, 370.000], ["M7", 315.580, 410.000], ["M7", 320.580, 10.000], ["M7", 320.580, 50.000], ["M7", 320.580, 90.000], ["M7", 320.580, 130.000], ["M7", 320.580, 170.000], ["M7", 320.580, 210.000], ["M7", 320.580, 250.000], ["M7", 320.580, 290.000], ["M7", 320.580, 330.000], ["M7", 320.580, 370.000], ["M7", 320.580, 410.000], ["M7", 325.580, 10.000], ["M7", 325.580, 50.000], ["M7", 325.580, 90.000], ["M7", 325.580, 130.000], ["M7", 325.580, 170.000], ["M7", 325.580, 210.000], ["M7", 325.580, 250.000], ["M7", 325.580, 290.000], ["M7", 325.580, 330.000], ["M7", 325.580, 370.000], ["M7", 325.580, 410.000], ["M7", 330.580, 10.000], ["M7", 330.580, 50.000], ["M7", 330.580, 90.000], ["M7", 330.580, 130.000], ["M7", 330.580, 170.000], ["M7", 330.580, 210.000], ["M7", 330.580, 250.000], ["M7", 330.580, 290.000], ["M7", 330.580, 330.000], ["M7", 330.580, 370.000], ["M7", 330.580, 410.000], ["M7", 335.580, 10.000], ["M7", 335.580, 50.000], ["M7", 335.580, 90.000], ["M7", 335.580, 130.000], ["M7", 335.580, 170.000], ["M7", 335.580, 210.000], ["M7", 335.580, 250.000], ["M7", 335.580, 290.000], ["M7", 335.580, 330.000], ["M7", 335.580, 370.000], ["M7", 335.580, 410.000], ["M7", 340.580, 10.000], ["M7", 340.580, 50.000], ["M7", 340.580, 90.000], ["M7", 340.580, 130.000], ["M7", 340.580, 170.000], ["M7", 340.580, 210.000], ["M7", 340.580, 250.000], ["M7", 340.580, 290.000], ["M7", 340.580, 330.000], ["M7", 340.580, 370.000], ["M7", 340.580, 410.000], ["M7", 345.580, 10.000], ["M7", 345.580, 50.000], ["M7", 345.580, 90.000], ["M7", 345.580, 130.000], ["M7", 345.580, 170.000], ["M7", 345.580, 210.000], ["M7", 345.580, 250.000], ["M7", 345.580, 290.000], ["M7", 345.580, 330.000], ["M7", 345.580, 370.000], ["M7", 345.580, 410.000], ["M7", 350.580, 10.000], ["M7", 350.580, 50.000], ["M7", 350.580, 90.000], ["M7", 350.580, 130.000], ["M7", 350.580, 170.000], ["M7", 350.580, 210.000], ["M7", 350.580, 250.000], ["M7", 350.580, 290.000], ["M7", 350.580, 330.000], ["M7", 350.580, 370.000], ["M7", 350.580, 410.000], ["M7", 355.580, 10.000], ["M7", 355.580, 50.000], ["M7", 355.580, 90.000], ["M7", 355.580, 130.000], ["M7", 355.580, 170.000], ["M7", 355.580, 210.000], ["M7", 355.580, 250.000], ["M7", 355.580, 290.000], ["M7", 355.580, 330.000], ["M7", 355.580, 370.000], ["M7", 355.580, 410.000], ["M7", 360.580, 10.000], ["M7", 360.580, 50.000], ["M7", 360.580, 90.000], ["M7", 360.580, 130.000], ["M7", 360.580, 170.000], ["M7", 360.580, 210.000], ["M7", 360.580, 250.000], ["M7", 360.580, 290.000], ["M7", 360.580, 330.000], ["M7", 360.580, 370.000], ["M7", 360.580, 410.000], ["M7", 365.580, 10.000], ["M7", 365.580, 50.000], ["M7", 365.580, 90.000], ["M7", 365.580, 130.000], ["M7", 365.580, 170.000], ["M7", 365.580, 210.000], ["M7", 365.580, 250.000], ["M7", 365.580, 290.000], ["M7", 365.580, 330.000], ["M7", 365.580, 370.000], ["M7", 365.580, 410.000], ["M7", 370.580, 10.000], ["M7", 370.580, 50.000], ["M7", 370.580, 90.000], ["M7", 370.580, 130.000], ["M7", 370.580, 170.000], ["M7", 370.580, 210.000], ["M7", 370.580, 250.000], ["M7", 370.580, 290.000], ["M7", 370.580, 330.000], ["M7", 370.580, 370.000], ["M7", 370.580, 410.000], ["M7", 375.580, 10.000], ["M7", 375.580, 50.000], ["M7", 375.580, 90.000], ["M7", 375.580, 130.000], ["M7", 375.580, 170.000], ["M7", 375.580, 210.000], ["M7", 375.580, 250.000], ["M7", 375.580, 290.000], ["M7", 375.580, 330.000], ["M7", 375.580, 370.000], ["M7", 375.580, 410.000]]
sources.VSS = [["M7", 3.080, 30.000], ["M7", 3.080, 70.000], ["M7", 3.080, 110.000], ["M7", 3.080, 150.000], ["M7", 3.080, 190.000], ["M7", 3.080, 230.000], ["M7", 3.080, 270.000], ["M7", 3.080, 310.000], ["M7", 3.080, 350.000], ["M7", 3.080, 390.000], ["M7", 3.080, 430.000], ["M7", 8.080, 30.000], ["M7", 8.080, 70.000], ["M7", 8.080, 110.000], ["M7", 8.080, 150.000], ["M7", 8.080, 190.000], ["M7", 8.080, 230.000], ["M7", 8.080, 270.000], ["M7", 8.080, 310.000], ["M7", 8.080, 350.000], ["M7", 8.080, 390.000], ["M7", 8.080, 430.000], ["M7", 13.080, 30.000], ["M7", 13.080, 70.000], ["M7", 13.080, 110.000], ["M7", 13.080, 150.000], ["M7", 13.080, 190.000], ["M7", 13.080, 230.000], ["M7", 13.080, 270.000], ["M7", 13.080, 310.000], ["M7", 13.080, 350.000], ["M7", 13.080, 390.000], ["M7", 13.080, 430.000], ["M7", 18.080, 30.000], ["M7", 18.080, 70.000], ["M7", 18.080, 110.000], ["M7", 18.080, 150.000], ["M7", 18.080, 190.000], ["M7", 18.080, 230.000], ["M7", 18.080, 270.000], ["M7", 18.080, 310.000], ["M7", 18.080, 350.000], ["M7", 18.080, 390.000], ["M7", 18.080, 430.000], ["M7", 23.080, 30.000], ["M7", 23.080, 70.000], ["M7", 23.080, 110.000], ["M7", 23.080, 150.000], ["M7", 23.080, 190.000], ["M7", 23.080, 230.000], ["M7", 23.080, 270.000], ["M7", 23.080, 310.000], ["M7", 23.080, 350.000], ["M7", 23.080, 390.000], ["M7", 23.080, 430.000], ["M7", 28.080, 30.000], ["M7", 28.080, 70.000], ["M7", 28.080, 110.000], ["M7", 28.080, 150.000], ["M7", 28.080, 190.000], ["M7", 28.080, 230.000], ["M7", 28.080, 270.000], ["M7", 28.080, 310.000], ["M7", 28.080, 350.000], ["M7", 28.080, 390.000], ["M7", 28.080, 430.000], ["M7", 33.080, 30.000], ["M7", 33.080, 70.000], ["M7", 33.080, 110.000], ["M7", 33.080, 150.000], ["M7", 33.080, 190.000], ["M7", 33.080, 230.000], ["M7", 33.080, 270.000], ["M7", 33.080, 310.000], ["M7", 33.080, 350.000], ["M7", 33.080, 390.000], ["M7", 33.080, 430.000], ["M7", 38.080, 30.000], ["M7", 38.080, 70.000], ["M7", 38.080, 110.000], ["M7", 38.080, 150.000], ["M7", 38.080, 190.000], ["M7", 38.080, 230.000], ["M7", 38.080, 270.000], ["M7", 38.080, 310.000], ["M7", 38.080, 350.000], ["M7", 38.080, 390.000], ["M7", 38.080, 430.000], ["M7", 43.080, 30.000], ["M7", 43.080, 70.000], ["M7", 43.080, 110.000], ["M7", 43.080, 150.000], ["M7", 43.080, 190.000], ["M7", 43.080, 230.000], ["M7", 43.080, 270.000], ["M7", 43.080, 310.000], ["M7", 43.080, 350.000], ["M7", 43.080, 390.000], ["M7", 43.080, 430.000], ["M7", 48.080, 30.000], ["M7", 48.080, 70.000], ["M7", 48.080, 110.000], ["M7", 48.080, 150.000], ["M7", 48.080, 190.000], ["M7", 48.080, 230.000], ["M7", 48.080, 270.000], ["M7", 48.080, 310.000], ["M7", 48.080, 350.000], ["M7", 48.080, 390.000], ["M7", 48.080, 430.000], ["M7", 53.080, 30.000], ["M7", 53.080, 70.000], ["M7", 53.080, 110.000], ["M7", 53.080, 150.000], ["M7", 53.080, 190.000], ["M7", 53.080, 230.000], ["M7", 53.080, 270.000], ["M7", 53.080, 310.000], ["M7", 53.080, 350.000], ["M7", 53.080, 390.000], ["M7", 53.080, 430.000], ["M7", 58.080, 30.000], ["M7", 58.080, 70.000], ["M7", 58.080, 110.000], ["M7", 58.080, 150.000], ["M7", 58.080, 190.000], ["M7", 58.080, 230.000], ["M7", 58.080, 270.000], ["M7", 58.080, 310.000], ["M7", 58.080, 350.000], ["M7", 58.080, 390.000], ["M7", 58.080, 430.000], ["M7", 63.080, 30.000], ["M7", 63.080, 70.000], ["M7", 63.080, 110.000], ["M7", 63.080, 150.000], ["M7", 63.080, 190.000], ["M7", 63.080, 230.000], ["M7", 63.080, 270.000], ["M7", 63.080, 310.000], ["M7", 63.080, 350.000], ["M7", 63.080, 390.000], ["M7", 63.080, 430.000], ["M7", 68.080, 30.000], ["M7", 68.080, 70.000], ["M7", 68.080, 110.000], ["M7", 68.080, 150.000], ["M7", 68.080, 190.000], ["M7", 68.080, 230.000], ["M7", 68.080, 270.000], ["M7", 68.080, 310.000], ["M7", 68.080, 350.000], ["M7", 68.080, 390.000], ["M7", 68.080, 430.000], ["M7", 73.080, 30.000], ["M7", 73.080, 70.000], ["M7", 73.080, 110.000], ["M7", 73.080, 150.000], ["M7", 73.080, 190.000], ["M7", 73.080, 230.000], ["M7", 73.080, 270.000], ["M7", 73.080, 310.000], ["M7", 73.080, 350.000], ["M7", 73.080, 390.000], ["M7", 73.080, 430.000], ["M7", 78.080, 30.000], ["M7", 78.080, 70.000], ["M7", 78.080, 110.000], ["M7", 78.080, 150.000], ["M7", 78.080, 190.000], ["M7", 78.080, 230.000], ["M7", 78.080, 270.000], ["M7", 78.080, 310.000], ["M7", 78.080, 350.000], ["M7", 78.080, 390.000], ["M7", 78.080, 430.000], ["M7", 83.080, 30.000], ["M7", 83.080, 70.000], ["M7", 83.080, 110.000], ["M7", 83.080, 150.000], ["M7", 83.080, 190.000], ["M7", 83.080, 230.000], ["M7", 83.080, 270.000], ["M7", 83.080, 310.000], ["M7", 83.080, 350.000], ["M7", 83.080, 390.000], ["M7", 83.080, 430.000], ["M7", 88.080, 30.000], ["M7", 88.080, 70.000], ["M7", 88.080, 110.000], ["M7", 88.080, 150.000], ["M7", 88.080, 190.000], ["M7", 88.080, 230.000], ["M7", 88.080, 270.000], ["M7", 88.080, 310.000], ["M7", 88.080, 350.000], ["M7", 88.080, 390.000], ["M7", 88.080, 430.000], ["M7", 93.080, 30.000], ["M7", 93.080, 70.000], ["M7", 93.080, 110.000], ["M7", 93.080, 150.000], ["M7", 93.080, 190.000], ["M7", 93.080, 230.000], ["M7", 93.080, 270.000], ["M7", 93.080, 310.000], ["M7", 93.080, 350.000], ["M7", 93.080, 390.000], ["M7", 93.080, 430.000], ["M7", 98.080, 30.000], ["M7", 98.080, 70.000], ["M7", 98.080, 110.000], ["M7", 98.080, 150.000], ["M7", 98.080, 190.000], ["M7", 98.080, 230.000], ["M7", 98.080, 270.000], ["M7", 98.080, 310.000], ["M7", 98.080, 350.000], ["M7", 98.080, 390.000], ["M7", 98.080, 430.000], ["M7", 103.080, 30.000], ["M7", 103.080, 70.000], ["M7", 103.080, 110.000], ["M7", 103.080, 150.000], ["M7", 103.080, 190.000], ["M7", 103.080, 230.000], ["M7", 103.080, 270.000], ["M7", 103.080, 310.000], ["M7", 103.080, 350.000], ["M7", 103.080, 390.000], ["M7", 103.080, 430.000], ["M7", 108.080, 30.000], ["M7", 108.080, 70.000], ["M7", 108.080, 110.000], ["M7", 108.080, 150.000], ["M7", 108.080, 190.000], ["M7", 108.080, 230.000], ["M7", 108.080, 270.000], ["M7", 108.080, 310.000], ["M7", 108.080, 350.000], ["M7", 108.080, 390.000], ["M7", 108.080, 430.000], ["M7", 113.080, 30.000], ["M7", 113.080, 70.000], ["M7", 113.080, 110.000], ["M7", 113.080, 150.000], ["M7", 113.080, 190.000], ["M7", 113.080, 230.000], ["M7", 113.080, 270.000], ["M7", 113.080, 310.000], ["M7", 113.080, 350.000], ["M7", 113.080, 390.000], ["M7", 113.080, 430.000], ["M7", 118.080, 30.000], ["M7", 118.080, 70.000], ["M7", 118.080, 110.000], ["M7", 118.080, 150.000], ["M7", 118.080, 190.000], ["M7", 118.080, 230.000], ["M7", 118.080, 270.000], ["M7", 118.080, 310.000], ["M7", 118.080, 350.000], ["M7", 118.080, 390.000], ["M7", 118.080, 430.000], ["M7", 123.080, 30.000], ["M7", 123.080, 70.000], ["M7", 123.080, 110.000], ["M7", 123.080, 150.000], ["M7", 123.080, 190.000], ["M7", 123.080, 230.000], ["M7", 123.080, 270.000], ["M7", 123.080, 310.000], ["M7", 123.080, 350.000], ["M7", 123.080, 390.000], ["M7", 123.080, 430.000], ["M7", 128.080, 30.000], ["M7", 128.080, 70.000], ["M7", 128.080, 110.000], ["M7", 128.080, 150.000], ["M7", 128.080, 190.000], ["M7", 128.080, 230.000], ["M7", 128.080, 270.000], ["M7", 128.080, 310.000], ["M7", 128.080, 350.000], ["M7", 128.080, 390.000], ["M7", 128.080, 430.000], ["M7", 133.080, 30.000], ["M7", 133.080, 70.000], ["M7", 133.080, 110.000], ["M7", 133.080, 150.000], ["M7", 133.080, 190.000], ["M7", 133.080, 230.000], ["M7", 133.080, 270.000], ["M7", 133.080, 310.000], ["M7", 133.080, 350.000], ["M7", 133.080, 390.000], ["M7", 133.080, 430.000], ["M7", 138.080, 30.000], ["M7", 138.080, 70.000], ["M7", 138.080, 110.000], ["M7", 138.080, 150.000], ["M7", 138.080, 190.000], ["M7", 138.080, 230.000], ["M7", 138.080, 270.000], ["M7", 138.080, 310.000], ["M7", 138.080, 350.000], ["M7", 138.080, 390.000], ["M7", 138.080, 430.000], ["M7", 143.080, 30.000], ["M7", 143.080, 70.000], ["M7", 143.080, 110.000], ["M7", 143.080, 150.000], ["M7", 143.080, 190.000], ["M7", 143.080, 230.000], ["M7", 143.080, 270.000], ["M7", 143.080, 310.000], ["M7", 143.080, 350.000], ["M7", 143.080, 390.000], ["M7", 143.080, 430.000], ["M7", 148.080, 30.000], ["M7", 148.080, 70.000], ["M7", 148.080, 110.000], ["M7", 148.080, 150.000], ["M7", 148.080, 190.000], ["M7", 148.080, 230.000], ["M7", 148.080, 270.000], ["M7", 148.080, 310.000], ["M7", 148.080, 350.000], ["M7", 148.080, 390.000], ["M7", 148.080, 430.000], ["M7", 153.080, 30.000], ["M7", 153.080, 70.000], ["M7", 153.080, 110.000], ["M7", 153.080, 150.000], ["M7", 153.080, 190.000], ["M7", 153.080, 230.000], ["M7", 153.080, 270.000], ["M7", 153.080, 310.000], ["M7", 153.080, 350.000], ["M7", 153.080, 390.000], ["M7", 153.080, 430.000], ["M7", 158.080, 30.000], ["M7", 158.080, 70.000], ["M7", 158.080, 110.000], ["M7", 158.080, 150.000], ["M7", 158.080, 190.000], ["M7", 158.080, 230.000], ["M7", 158.080, 270.000], ["M7", 158.080, 310.000], ["M7", 158.080, 350.000], ["M7", 158.080, 390.000], ["M7", 158.080, 430.000], ["M7", 163.080, 30.000], ["M7", 163.080, 70.000], ["M7", 163.080, 110.000], ["M7", 163.080, 150.000], ["M7", 163.080, 190.000], ["M7", 163.080, 230.000], ["M7", 163.080, 270.000], ["M7", 163.080, 310.000], ["M7", 163.080, 350.000], ["M7", 163.080, 390.000], ["M7", 163.080, 430.000], ["M7", 168.080, 30.000], ["M7", 168.080, 70.000], ["M7", 168.080, 110.000], ["M7", 168.080, 150.000], ["M7", 168.080, 190.000], ["M7", 168.080, 230.000], ["M7", 168.080, 270.000], ["M7", 168.080, 310.000], ["M7", 168.080, 350.000], ["M7", 168.080, 390.000], ["M7", 168.080, 430.000], ["M7", 173.080, 30.000], ["M7", 173.080, 70.000], ["M7", 173.080, 110.000], ["M7", 173.080, 150.000], ["M7", 173.080, 190.000], ["M7", 173.080, 230.000], ["M7", 173.080, 270.000], ["M7", 173.080, 310.000], ["M7", 173.080, 350.000], ["M7", 173.080, 390.000], ["M7", 173.080, 430.000], ["M7", 178.080, 30.000], ["M7", 178.080, 70.000], ["M7", 178.080, 110.000], ["M7", 178.080, 150.000], ["M7", 178.080, 190.000], ["M7", 178.080, 230.000], ["M7", 178.080, 270.000], ["M7", 178.080, 310.000], ["M7", 178.080, 350.000], ["M7", 178.080, 390.000], ["M7", 178.080, 430.000], ["M7", 183.080, 30.000], ["M7", 183.080, 70.000], ["M7", 183.080, 110.000], ["M7", 183.080, 150.000], ["M7", 183.080, 190.000], ["M7", 183.080, 230.000], ["M7", 183.080, 270.000], ["M7", 183.080, 310.000], ["M7", 183.080, 350.000], ["M7", 183.080, 390.000], ["M7", 183.080, 430.000], ["M7", 188.080, 30.000], ["M7", 188.080, 70.000], ["M7", 188.080, 110.000], ["M7", 188.080, 150.000], ["M7", 188.080, 190.000], ["M7", 188.080, 230.000], ["M7", 188.080, 270.000], ["M7", 188.080, 310.000], ["M7", 188.080, 350.000], ["M7", 188.080, 390.000], ["M7", 188.080, 430.000], ["M7", 193.080, 30.000], ["M7", 193.080, 70.000], ["M7", 193.080, 110.000], ["M7", 193.080, 150.000], ["M7", 193.080, 190.000], ["M7", 193.080, 230.000], ["M7", 193.080, 270.000], ["M7", 193.080, 310.000], ["M7", 193.080, 350.000], ["M7", 193.080, 390.000], ["M7", 193.080, 430.000], ["M7", 198.080, 30.000], ["M7", 198.080, 70.000], ["M7", 198.080, 110.000], ["M7", 198.080, 150.000], ["M7", 198.080, 190.000], ["M7", 198.080, 230.000], ["M7", 198.080, 270.000], ["M7", 198.080, 310.000], ["M7", 198.080, 350.000], ["M7", 198.080, 390.000], ["M7", 198.080, 430.000], ["M7", 203.080, 30.000], ["M7", 203.080, 70.000], ["M7", 203.080, 110.000], ["M7", 203.080, 150.000], ["M7", 203.080, 190.000], ["M7", 203.080, 230.000], ["M7", 203.080, 270.000], ["M7", 203.080, 310.000], ["M7", 203.080, 350.000], ["M7", 203.080, 390.000], ["M7", 203.080, 430.000], ["M7", 208.080, 30.000], ["M7", 208.080, 70.000], ["M7", 208.080, 110.000], ["M7", 208.080, 150.000], ["M7", 208.080, 190.000], ["M7", 208.080, 230.000], ["M7", 208.080, 270.000], ["M7", 208.080, 310.000], ["M7", 208.080, 350.000], ["M7", 208.080, 390.000], ["M7", 208.080, 430.000], ["M7", 213.080, 30.000], ["M7", 213.080, 70.000], ["M7", 213.080, 110.000], ["M7", 213.080, 150.000], ["M7", 213.080, 190.000], ["M7", 213.080, 230.000], ["M7", 213.080, 270.000], ["M7", 213.080, 310.000], ["M7", 213.080, 350.000], ["M7", 213.080, 390.000], ["M7", 213.080, 430.000], ["M7", 218.080, 30.000], ["M7", 218.080, 70.000], ["M7", 218.080, 110.000], ["M7", 218.080, 150.000], ["M7", 218.080, 190.000], ["M7", 218.080, 230.000], ["M7", 218.080, 270.000], ["M7", 218.080, 310.000], ["M7", 218.080, 350.000], ["M7", 218.080, 390.000], ["M7", 218.080, 430.000], ["M7", 223.080, 30.000], ["M7", 223.080, 70.000], ["M7", 223.080, 110.000], ["M7", 223.080, 150.000], ["M7", 223.080, 190.000], ["M7", 223.080, 230.000], ["M7", 223.080, 270.000], ["M7", 223.080, 310.000], ["M7", 223.080, 350.000], ["M7", 223.080, 390.000], ["M7", 223.080, 430.000], ["M7", 228.080, 30.000], ["M7", 228.080, 70.000], ["M7", 228.080, 110.000], ["M7", 228.080, 150.000], ["M7", 228.080, 190.000], ["M7", 228.080, 230.000], ["M7", 228.080, 270.000], ["M7", 228.080, 310.000], ["M7", 228.080, 350.000], ["M7", 228.080, 390.000], ["M7", 228.080, 430.000], ["M7", 233.080, 30.000], ["M7", 233.080, 70.000], ["M7", 233.080, 110.000], ["M7", 233.080, 150.000], ["M7", 233.080, 190.000], ["M7", 233.080, 230.000], ["M7", 233.080, 270.000], ["M7", 233.080, 310.000], ["M7", 233.080, 350.000], ["M7", 233.080, 390.000], ["M7", 233.080, 430.000], ["M7", 238.080, 30.000], ["M7", 238.080, 70.000], ["M7", 238.080, 110.000], ["M7", 238.080, 150.000], ["M7", 238.080, 190.000], ["M7", 238.080, 230.000], ["M7", 238.080, 270.000], ["M7", 238.080, 310.000], ["M7", 238.080, 350.000], ["M7", 238.080, 390.000], ["M7", 238.080, 430.000], ["M7", 243.080, 30.000], ["M7", 243.080, 70.000], ["M7", 243.080, 110.000], ["M7", 243.080, 150.000], ["M7", 243.080, 190.000], ["M7", 243.080, 230.000], ["M7", 243.080, 270.000], ["M7", 243.080, 310.000], ["M7", 243.080, 350.000], ["M7", 243.080, 390.000], ["M7", 243.080, 430.000], ["M7", 248.080, 30.000], ["M7", 248.080, 70.000], ["M7", 248.080, 110.000], ["M7", 248.080, 150.000], ["M7", 248.080, 190.000], ["M7", 248.080, 230.000], ["M7", 248.080, 270.000], ["M7", 248.080, 310.000], ["M7", 248.080, 350.000], ["M7", 248.080, 390.000], ["M7", 248.080, 430.000], ["M7", 253.080, 30.000], ["M7", 253.080, 70.000], ["M7", 253.080, 110.000], ["M7", 253.080, 150.000], ["M7", 253.080, 190.000], ["M7", 253.080, 230.000], ["M7", 253.080, 270.000], ["M7", 253.080, 310.000], ["M7", 253.080, 350.000], ["M7", 253.080, 390.000], ["M7", 253.080, 430.000], ["M7", 258.080, 30.000], ["M7", 258.080, 70.000], ["M7", 258.080, 110.000], ["M7", 258.080, 150.000], ["M7", 258.080, 190.000], ["M7", 258.080, 230.000], ["M7", 258.080, 270.000], ["M7", 258.080, 310.000], ["M7", 258.080, 350.000], ["M7", 258.080, 390.000], ["M7", 258.080, 430.000], ["M7", 263.080, 30.000], ["M7", 263.080, 70.000], ["M7", 263.080, 110.000], ["M7", 263.080, 150.000], ["M7", 263.080, 190.000], ["M7", 263.080, 230.000], ["M7", 263.080, 270.000], ["M7", 263.080, 310.000], ["M7", 263.080, 350.000], ["M7", 263.080, 390.000], ["M7", 263.080, 430.000], ["M7", 268.080, 30.000], ["M7", 268.080, 70.000], ["M7", 268.080, 110.000], ["M7", 268.080, 150.000], ["M7", 268.080, 190.000], ["M7", 268.080, 230.000], ["M7", 268.080, 270.000], ["M7", 268.080, 310.000], ["M7", 268.080, 350.000], ["M7", 268.080, 390.000], ["M7", 268.080, 430.000], ["M7", 273.080, 30.000], ["M7", 273.080, 70.000], ["M7", 273.080, 110.000], ["M7", 273.080, 150.000], ["M7", 273.080, 190.000], ["M7", 273.080, 230.000], ["M7", 273.080, 270.000], ["M7", 273.080, 310.000], ["M7", 273.080, 350.000], ["M7", 273.080, 390.000], ["M7", 273.080, 430.000], ["M7", 278.080, 30.000], ["M7", 278.080, 70.000], ["M7", 278.080, 110.000], ["M7", 278.080, 150.000], ["M7", 278.080, 190.000], ["M7", 278.080, 230.000], ["M7", 278.080, 270.000], ["M7", 278.080, 310.000], ["M7", 278.080, 350.000], ["M7", 278.080, 390.000], ["M7", 278.080, 430.000], ["M7", 283.080, 30.000], ["M7", 283.080, 70.000], ["M7", 283.080, 110.000], ["M7", 283.080, 150.000], ["M7", 283.080, 190.000], ["M7", 283.080, 230.000], ["M7", 283.080, 270.000], ["M7", 283.080, 310.000], ["M7", 283.080, 350.000], ["M7", 283.080, 390.000], ["M7", 283.080, 430.000], ["M7", 288.080, 30.000], ["M7", 288.080, 70.000], ["M7", 288.080, 110.000], ["M7", 288.080, 150.000], ["M7", 288.080, 190.000], ["M7", 288.080, 230.000], ["M7", 288.080, 270.000], ["M7", 288.080, 310.000], ["M7", 288.080, 350.000], ["M7", 288.080, 390.000], ["M7", 288.080, 430.000], ["M7", 293.080, 30.000], ["M7", 293.080, 70.000], ["M7", 293.080, 110.000], ["M7", 293.080, 150.000], ["M7", 293.080, 190.000], ["M7", 293.080, 230.000], ["M7", 293.080, 270.000], ["M7", 293.080, 310.000], ["M7", 293.080, 350.000], ["M7", 293.080, 390.000], ["M7", 293.080, 430.000], ["M7", 298.080, 30.000], ["M7", 298.080, 70.000], ["M7", 298.080, 110.000], ["M7", 298.080, 150.000], ["M7", 298.080, 190.000], ["M7", 298.080, 230.000], ["M7", 298.080, 270.000], ["M7", 298.080, 310.000], ["M7", 298.080, 350.000], ["M7", 298.080, 390.000], ["M7", 298.080, 430.000], ["M7", 303.080, 30.000], ["M7", 303.080, 70.000], ["M7", 303.080, 110.000], ["M7", 303.080, 150.000], ["M7", 303.080, 190.000], ["M7", 303.080, 230.000], ["M7", 303.080, 270.000], ["M7", 303.080, 310.000], ["M7", 303.080, 350.000], ["M7", 303.080, 390.000], ["M7", 303.080, 430.000], ["M7", 308.080, 30.000], ["M7", 308.080, 70.000], ["M7", 308.080, 110.000], ["M7", 308.080, 150.000], ["M7", 308.080, 190.000], ["M7", 308.080, 230.000], ["M7", 308.080, 270.000], ["M7", 308.080, 310.000], ["M7", 308.080, 350.000], ["M7", 308.080, 390.000], ["M7", 308.080, 430.000], ["M7", 313.080, 30.000], ["M7", 313.080, 70.000], ["M7", 313.080, 110.000], ["M7", 313.080, 150.000], ["M7", 313.080, 190.000], ["M7", 313.080, 230.000], ["M7", 313.080, 270.000], ["M7", 313.080, 310.000], ["M7", 313.080, 350.000], ["M7", 313.080, 390.000], ["M7", 313.080, 430.000], ["M7", 318.080, 30.000], ["M7", 318.080, 70.000], ["M7", 318.080, 110.000], ["M7", 318.080, 150.000], ["M7", 318.080, 190.000], ["M7", 318.080, 230.000], ["M7", 318.080, 270.000], ["M7", 318.080, 310.000], ["M7", 318.080, 350.000], ["M7", 318.080, 390.000], ["M7", 318.080, 430.000], ["M7", 323.080, 30.000], ["M7", 323.080, 70.000], ["M7", 323.080, 110.000], ["M7", 323.080, 150.000], ["M7", 323.080, 190.000], ["M7", 323.080, 230.000], ["M7", 323.080, 270.000], ["M7", 323.080, 310.000], ["M7", 323.080, 350.000], ["M7", 323.080, 390.000], ["M7", 323.080, 430.000], ["M7", 328.080, 30.000], ["M7", 328.080, 70.000], ["M7", 328.080, 110.000], ["M7", 328.080, 150.000], ["M7", 328.080, 190.000], ["M7", 328.080, 230.000], ["M7", 328.080, 270.000], ["M7", 328.080, 310.000], ["M7", 328.080, 350.000], ["M7", 328.080, 390.000], ["M7", 328.080, 430.000], ["M7", 333.080, 30.000], ["M7", 333.080, 70.000], ["M7", 333.080, 110.000], ["M7", 333.080, 150.000], ["M7", 333.080, 190.000], ["M7", 333.080, 230.000], ["M7", 333.080, 270.000], ["M7", 333.080, 310.000], ["M7", 333.080, 350.000], ["M7", 333.080, 390.000], ["M7", 333.080, 430.000], ["M7", 338.080, 30.000], ["M7", 338.080, 70.000], ["M7", 338.080, 110.000], ["M7", 338.080, 150.000], ["M7", 338.080, 190.000], ["M7", 338.080, 230.000], ["M7", 338.080, 270.000], ["M7", 338.080, 310.000], ["M7", 338.080, 350.000], ["M7", 338.080, 390.000], ["M7", 338.080, 430.000], ["M7", 343.080, 30.000], ["M7", 343.080, 70.000], ["M7", 343.080, 110.000], ["M7", 343.080, 150.000], ["M7", 343.080, 190.000], ["M7", 343.080, 230.000], ["M7", 343.080, 270.000], ["M7", 343.080, 310.000], ["M7", 343.080, 350.000], ["M7", 343.080, 390.000], ["M7", 343.080, 430.000], ["M7", 348.080, 30.000], ["M7", 348.080, 70.000], ["M7", 348.080, 110.000], ["M7", 348.080, 150.000], ["M7", 348.080, 190.000], ["M7", 348.080, 230.000], ["M7", 348.080, 270.000], ["M7", 348.080, 310.000], ["M7", 348.080, 350.000], ["M7", 348.080, 390.000], ["M7", 348.080, 430.000], ["M7", 353.080, 30.000], ["M7", 353.080, 70.000], ["M7", 353.080, 110.000], ["M7", 353.080, 150.000], ["M7", 353.080, 190.000], ["M7", 353.080, 230.000], ["M7", 353.080, 270.000], ["M7", 353.080, 310.000], ["M7", 353.080, 350.000], ["M7", 353.080, 390.000], ["M7", 353.080, 430.000], ["M7", 358.080, 30.000], ["M7", 358.080, 70.000], ["M7", 358.080, 110.000], ["M7", 358.080, 150.000], ["M7", 358.080, 190.000], ["M7", 358.080, 230.000], ["M7", 358.080, 270.000], ["M7", 358.080, 310.000], ["M7", 358.080, 350.000], ["M7", 358.080, 390.000], ["M7", 358.080, 430.000], ["M7", 363.080, 30.000], ["M7", 363.080, 70.000], ["M7", 363.080, 110.000], ["M7", 363.080, 150.000], ["M7", 363.080, 190.000], ["M7", 363.080, 230.000], ["M7", 363.080, 270.000], ["M7", 363.080, 310.000], ["M7", 363.080, 350.000], ["M7", 363.080, 390.000], ["M7", 363.080, 430.000], ["M7", 368.080, 30.000], ["M7", 368.080, 70.000], ["M7", 368.080, 110.000], ["M7", 368.080, 150.000], ["M7", 368.080, 190.000], ["M7", 368.080, 230.000], ["M7", 368.080, 270.000], ["M7", 368.080, 310.000], ["M7", 368.080, 350.000], ["M7", 368.080, 390.000], ["M7", 368.080, 430.000], ["M7", 373.080, 30.000], ["M7", 373.080, 70.000], ["M7", 373.080, 110.000], ["M7", 373.080, 150.000], ["M7", 373.080, 190.000], ["M7", 373.080, 230.000], ["M7", 373.080, 270.000], ["M7", 373.080, 310.000], ["M7", 373.080, 350.000], ["M7", 373.080, 390.000], ["M7", 373.080, 430.000]]
# feed points: end
