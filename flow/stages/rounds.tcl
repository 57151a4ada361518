source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/budgets.tcl

# Rounds of repair on the routed layout, each routed and extracted again.
# The repair stage times its changed nets on estimates, and its incremental
# route led a repaired net of the bank request round bank 13, which the
# estimate had crossed: 1.1 ns lost in run alarm-1. The constraints are read
# on the repair stage's extraction, so that the port budgets follow the
# routed tree.
open_routed 5_repair $build_dir/5_repair.spef
set_dont_use $dont_use_cells
repair_settings
partition_output_budgets rounds
report_partition_outputs rounds
if {![info exists ::env(ROUNDS_HOOK)] || $::env(ROUNDS_HOOK) eq ""} {
    error "rounds: no routed repair named for the layout tool"
}
source $::env(ROUNDS_HOOK)

remove_fillers
routed_repair_rounds $rounds_setup_margin $rounds_hold_margin
report_partition_outputs rounds

filler_placement $fill_cells
global_connect
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/5_rounds.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $report_dir/5_rounds.antenna.rpt

save_stage 5_rounds
