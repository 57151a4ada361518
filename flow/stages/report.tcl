source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/clock.tcl

# a routed stage's reports and gates from its own extraction
set stage $env(STAGE)
open_routed $stage $build_dir/$stage.spef

report_stage $stage
report_logic_depth $stage 30
report_gates $stage $report_dir/$stage.drc.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt
report_clock_skew -setup -corner slow > $report_dir/$stage.skew.rpt
report_clock_skew -hold -corner fast >> $report_dir/$stage.skew.rpt

# the clock taps' arrivals as extracted
read_partition_clock
clock_find_taps
if {[dict size $clock_taps]} {
    file delete $report_dir/$stage.taps.rpt
    clock_report $report_dir/$stage.taps.rpt "tap arrivals at slow, ns, extracted"
}
