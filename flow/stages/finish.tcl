source [file dirname [info script]]/session.tcl

set clock_tree_built 1
open_stage $env(FINISH_FROM)
set_propagated_clock [all_clocks]

check_placement
save_stage 6_final
