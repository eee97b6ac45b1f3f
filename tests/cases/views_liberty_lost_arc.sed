# Slice fast view with its first maximum clock tree path written as a minimum one
0,/timing_type : max_clock_tree_path;/s//timing_type : min_clock_tree_path;/
