# ===========================================================================
# place_end.tcl : laypnr's breakdown of late paths after placement
# ===========================================================================
report_failing_paths -format tsv -slack_max 20 -max_count 200 -file $stage_dir/place.late_paths.tsv
