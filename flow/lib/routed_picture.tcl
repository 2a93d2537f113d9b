# ===========================================================================
# routed_picture.tcl : layout picture of a routed block
# ===========================================================================
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps cover the whole block, so they stay hidden and the
# signal wires show over the cells and macros.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
