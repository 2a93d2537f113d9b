# ===========================================================================
# pdn.tcl : stash slice power grid on M1 to M7
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails and M5/M6 straps feed the band and the channels. The M7 straps run
# over the whole die and are the slice's supply pins, leaving M8 and above
# to the SoC.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width \
  -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the deck's 45 nm, so the
# cuts get a pitch of 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, joined where the M7
# straps cross them.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# Line buffer grid
# ---------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across the macro, which the core's M5
# straps cross.
define_pdn_grid -name line_buffer -macro -cells $buffer_master -voltage_domains CORE \
  -halo [list $buffer_halo $buffer_halo $buffer_halo $buffer_halo]
add_pdn_connect -grid line_buffer -layers {M4 M5}

pdngen
