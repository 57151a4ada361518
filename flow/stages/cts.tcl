source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/clock.tcl

open_stage 3_place
set_dont_use $dont_use_cells
repair_settings
read_partition_clock

# the level's trunk and taps, then the tool's tree below each tap and
# below every clock gate, on the other clocks as they stand
source $env(FLOW_DIR)/clock.tcl
detailed_placement
create_ndr -name clock_trunk -width [list $clock_trunk_layers *2] -spacing [list $clock_trunk_layers *2]
foreach net $clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# the trees behind the clock gates first, so that the trees of the taps
# see the time behind each gate and balance it against their registers
set block [ord::get_db_block]
set tap_nets {}
set gate_tap_nets {}
dict for {tap entry} $clock_taps {
    if {[string match memory* $tap] || [llength [lindex $entry 1]] <= 1} continue
    if {[string match *_gates $tap]} {
        lappend gate_tap_nets [lindex $entry 0]
    } else {
        lappend tap_nets [lindex $entry 0]
    }
}
foreach port $clock_other_ports {
    lappend tap_nets [[$block findBTerm $port] getNet]
}
# A level's settings may give each kind of tree cells and options of its
# own: the trees behind the gates (cts_gate_options), those of the taps that
# carry clock gates alone (cts_gate_tap_buffers, _root_buffer, _options) and
# those of the other taps (cts_tap_buffers, _root_buffer, _options); else
# all take cts_buffers and cts_root_buffer.
foreach {name value} [list cts_gate_options {} \
    cts_gate_tap_buffers $cts_buffers cts_gate_tap_root_buffer $cts_root_buffer cts_gate_tap_options {} \
    cts_tap_buffers $cts_buffers cts_tap_root_buffer $cts_root_buffer cts_tap_options {}] {
    if {![info exists $name]} {
        set $name $value
    }
}
# the layout tool's own options for each kind of tree come from its hook
# (tools/), which defines cts_tool_options; without one, none
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
    source $::env(CTS_HOOK)
}
if {![llength [info procs cts_tool_options]]} {
    proc cts_tool_options {kind} { return {} }
}
set gate_nets [clock_gate_nets [concat $gate_tap_nets $tap_nets]]
clock_tree_synthesis -clk_nets [lmap net $gate_nets { $net getName }] -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size -apply_ndr none \
    {*}$cts_gate_options {*}[cts_tool_options gate]
if {[llength $gate_tap_nets]} {
    clock_tree_synthesis -clk_nets [lmap net $gate_tap_nets { $net getName }] -buf_list $cts_gate_tap_buffers \
        -root_buf $cts_gate_tap_root_buffer -sink_clustering_size $cts_cluster_size \
        -apply_ndr none {*}$cts_gate_tap_options {*}[cts_tool_options gate_tap]
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] -buf_list $cts_tap_buffers \
    -root_buf $cts_tap_root_buffer -sink_clustering_size $cts_cluster_size -apply_ndr none \
    {*}$cts_tap_options {*}[cts_tool_options tap]
report_cts -out_file $report_dir/4_cts.tree.rpt

# port budgets now count from the tree's mean arrival
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the taps padded to one arrival
file delete $report_dir/4_cts.taps.rpt
clock_report $report_dir/4_cts.taps.rpt "tap arrivals at slow, ns, as built"
clock_pad_taps $clock_pad_tolerance $clock_pad_rounds
clock_report $report_dir/4_cts.taps.rpt "tap arrivals at slow, ns, padded"
detailed_placement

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
