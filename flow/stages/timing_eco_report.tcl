source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco/timing.tcl
source $env(TECO_SETTINGS)

# the routed ECO timed from its own extraction as sign-off makes it, with
# the partitions as their timing views give them, as at sign-off; flat timing
# checks their ports
set clock_tree_built 1
read_timing_libraries
read_db $build_dir/6_final.odb
eco_read_corner_spefs $env(TECO_SPEF) $build_dir/6_final_rcx
read_constraints
eco_kit_via_resistances
set_propagated_clock [all_clocks]
eco_read_corner_spefs $env(TECO_SPEF) $build_dir/6_final_rcx

report_stage 6_final
report_logic_depth 6_final 30
report_checks -path_delay max -slack_max $teco_setup_target -group_path_count 50 -corner slow \
    -fields {slew cap fanout} -digits 3 > $report_dir/6_final.short_paths.rpt
report_gates 6_final $report_dir/6_final.drc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical.rpt

# the release targets, less the correlation's difference from sign-off, on
# the endpoints of registers, memories and partitions; a port's budget counts
# from a reference register that this session picks over both corners, where
# sign-off's picks it at one (run corr-1)
set block [ord::get_db_block]
proc worst_inside {side corner} {
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 200 -sort_by_slack] {
        if {[$::block findBTerm [get_full_name [$path_end pin]]] eq "NULL"} {
            return [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
        }
    }
    error "timing eco report: no $side path to a register, memory or partition"
}
lassign [worst_inside max slow] setup setup_end
lassign [worst_inside min fast] hold hold_end
set out [open $report_dir/6_final.gates.rpt a]
puts $out [list setup_target [format %.3f $setup] [expr {$setup >= $teco_setup_floor ? "pass" : "fail"}]]
puts $out [list hold_target [format %.3f $hold] [expr {$hold >= $teco_hold_floor ? "pass" : "fail"}]]
close $out
set out [open $report_dir/6_final.summary.rpt a]
puts $out "setup inside [format %.3f $setup] at $setup_end"
puts $out "hold inside [format %.3f $hold] at $hold_end"
puts $out "setup at the fast corner [format %.3f [worst_slack -max -corner fast]]"
puts $out "hold at the slow corner [format %.3f [worst_slack -min -corner slow]]"
close $out
