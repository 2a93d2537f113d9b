# ===========================================================================
# route_end.tcl : laypnr's breakdown of late paths after routing
# ===========================================================================
report_failing_paths -format tsv -slack_max 20 -max_count 200 -file $stage_dir/route.late_paths.tsv
