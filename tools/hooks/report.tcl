# Where the time of the nearest-critical registers goes (logic, wire or skew), for the RTL owners.
report_failing_paths -format tsv -slack_max 100 -max_count 50 -file $::stage_dir/failing.tsv
