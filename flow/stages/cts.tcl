source [file dirname [info script]]/session.tcl

open_stage 3_place
set_dont_use $dont_use_cells

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $report_dir/4_cts.tree.rpt

# port budgets now count from the tree's mean arrival
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -setup -corner slow > $report_dir/4_cts.skew.rpt
report_clock_skew -hold -corner fast >> $report_dir/4_cts.skew.rpt
report_stage 4_cts
report_logic_depth 4_cts 30
save_stage 4_cts
