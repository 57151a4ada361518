source [file dirname [info script]]/session.tcl

set clock_tree_built 1
open_stage 5_repair
set_propagated_clock [all_clocks]

check_placement
save_stage 6_final

# the extractor drops the router's patches, so it runs after the database is saved
define_process_corner -ext_model_index 0 $env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
write_spef $build_dir/6_final.spef
report_stage 6_final
report_logic_depth 6_final 30
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt
