source [file dirname [info script]]/session.tcl

set clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

remove_fillers
global_route -start_incremental
source $env(ECO_SCRIPT)
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement
global_route -end_incremental

filler_placement $fill_cells
global_connect

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/7_eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $report_dir/7_eco.antenna.rpt

save_stage 7_eco

define_process_corner -ext_model_index 0 $env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_stage 7_eco
