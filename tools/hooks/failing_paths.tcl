# laypnr: where the time of each failing register goes (logic, wire or skew)
report_failing_paths -format tsv -slack_max 0 -file $::env(BUILD_DIR)/reports/failing_paths.tsv
