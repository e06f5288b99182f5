report_failing_paths -format tsv -scene func_slow -max_count 200 -file $::stage_dir/failing_paths.tsv
