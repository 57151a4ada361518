source [file dirname [info script]]/session.tcl

set clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
repair_settings

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# a diode beside each input of a partition, because its abstract carries no
# antenna figures and the top would not see a long wire into it
if {[info exists port_diodes] && $port_diodes} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $antenna_diode]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [odb::dbInst_create $block $diode "port_diode_[incr added]"]
        [$inst findITerm A] connect $net
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    puts "route: $added port diodes"
    join_regions
    detailed_placement
    global_connect
}

global_route -congestion_report_file $report_dir/5_route.congestion.rpt

global_route -start_incremental
estimate_parasitics -global_routing
# extracted wires load more than the global route estimates
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# hold buffers can land away from their loads, so slew and load are
# repaired again with them in place; the few hold ends that this moves get
# a last pass with a smaller margin, since a full pass after it spent 500
# buffers and broke setup by 1.5 ns on the bank request
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin_last
join_regions
detailed_placement
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# fill before the detailed route, without decaps, which break Metal1 rules
filler_placement $fill_cells
global_connect

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/5_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file $report_dir/5_route.antenna.rpt

save_stage 5_route
