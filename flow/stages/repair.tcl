source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/budgets.tcl

# the routed layout is repaired once more against its own extraction, made
# as sign-off makes it; only the nets that change are routed again
open_routed 5_route $build_dir/5_route.spef
set_dont_use $dont_use_cells
repair_settings
report_stage 5_route
report_gates 5_route $report_dir/5_route.drc.rpt

partition_output_budgets repair

set placed [placement_record]

remove_fillers
global_route -start_incremental

# the clock's taps padded again from the extraction, since the routed trunk
# and leaves moved the eastern taps up to 0.37 ns later than the tree
# stage's estimate (run lead-d)
clock_find_taps
if {[dict size $clock_taps]} {
    clock_pad_routed $clock_pad_tolerance
}
# slew and load keep a margin beyond the capacitance above
repair_design -max_wire_length $max_wire_length -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
# a hold buffer that the legalizer carried away from a full channel can
# leave its load a long wire (a memory's enable read 1.4 ns of slew behind
# one in run clock-3), so where a level asks for it slew and load are
# repaired again where the cells now stand
set after_legalizing [expr {[info exists repair_after_legalizing] && $repair_after_legalizing}]
if {$after_legalizing} {
    # without margins, so that only the nets over a limit change and are
    # routed again
    repair_design -max_wire_length $max_wire_length
    join_regions
    detailed_placement
}
check_placement

set changed [unroute_changed $placed]
puts "repair: $changed cells added, resized or moved"
global_route -end_incremental
# the nets routed again get the route stage's antenna repair, where a level
# asks for the repair after legalizing: in run clock-3 the nets that the
# second repair changed broke antenna rules on 31 nets
if {$after_legalizing} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
}

filler_placement $fill_cells
global_connect

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/5_repair.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $report_dir/5_repair.antenna.rpt

save_stage 5_repair
