# Each register or port that misses, with where its time goes.
report_failing_paths -format tsv -slack_max 0 -file $::env(REPORTS_DIR)/place_failing.tsv
