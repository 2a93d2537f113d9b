# ===========================================================================
# abstract.tcl : LEF abstract and pin list of one level
# ===========================================================================
set design  $::env(HANDOFF_DESIGN)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# ---------------------------------------------------------------------------
# Outline and pin shapes, in database units
# ---------------------------------------------------------------------------
# The LEF read-back and the pin order table compare against this list.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set channel [open $out_dir/$design.pins.tsv w]
puts $channel [join [list units [$block getDbUnitsPerMicron]] \t]
puts $channel [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
close $channel
