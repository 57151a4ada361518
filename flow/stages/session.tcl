set build_dir $env(BUILD_DIR)
set level $env(LEVEL)
set report_dir $build_dir/reports
file mkdir $report_dir
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/parasitics.tcl

proc read_timing_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# the flow times func with the scan controls free, so that shift paths get
# hold repair too; the sign-off modes hold them by case analysis
proc read_constraints {} {
    read_sdc $::env(SDC)
    uplevel #0 [list source $::env(FLOW_DIR)/settings.tcl]
    foreach port $::scan_control_ports {
        unset_case_analysis [get_ports $port]
    }
    # the scan controls only switch at the shift clock, 40 ns, five clk
    # periods; the sign-off modes time them there and hold them in func
    foreach port $::scan_control_ports {
        set_multicycle_path -setup 5 -from [get_ports $port]
        set_multicycle_path -hold 4 -from [get_ports $port]
    }
    # the flow's timer reads long wires faster than sign-off's, which takes
    # their capacitance 12% higher, so its repairs work to a lower slew limit
    if {[info exists ::flow_max_transition]} {
        set_max_transition $::flow_max_transition [current_design]
    }
    flow_earliest_inputs
    wire_rc
}

# the earliest input times at each corner's own mean clock arrival
# The constraints take the fast corner's mean for the earliest times in a
# session with both corners loaded, which at the slow corner reads every
# input 0.6 to 0.8 ns early; the hold repair then put 0.6 ns delay cells
# into inputs whose setup they broke (cfg_addr[4], sign-off of run so20a).
# The flow times the earliest inputs from a register at the mean arrival,
# which the timer places at each corner; sign-off's sessions, with one
# corner each, read the constraints' own times.
proc flow_earliest_inputs {} {
    if {![info exists ::flow_input_clocks] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    set asynchronous [get_ports $::flow_input_asynchronous]
    set left [lmap port [all_inputs -no_clocks] { expr {$port in $asynchronous ? [continue] : $port} }]
    set groups {}
    foreach {clock patterns} $::flow_input_clocks {
        if {$patterns eq "*"} {
            set ports $left
        } else {
            set ports [get_ports $patterns]
        }
        set left [lmap port $left { expr {$port in $ports ? [continue] : $port} }]
        lappend groups $clock $ports
    }
    foreach {clock ports} $groups {
        set reference [at_mean_arrival $clock]
        unset_input_delay -min -clock $clock $ports
        set_input_delay -min [earliest_offset $clock $reference] {*}$reference $ports
    }
}

# The timer takes a reference pin's early arrival for the earliest input
# times, which the early derate puts 26 ps ahead of the mean at the fast
# corner, where hold is signed off, so the offset gives that back.
proc earliest_offset {clock reference} {
    set at [lsearch $reference -reference_pin]
    if {$at < 0} {
        return 0.0
    }
    set pin [lindex $reference $at+1]
    with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
    set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
    set found [string first $head $text]
    if {$found < 0 || [scan [string range $text $found+[string length $head] end] %f:%f early late] != 2} {
        error "session: no fast arrival at [get_full_name $pin]"
    }
    expr {[mean_clock_arrival $clock fast] - $early}
}

# a partition's mean clock arrival inside, which its views stage writes
# beside its timing views
proc read_partition_clock {} {
    if {![info exists ::partition_master]} {
        return
    }
    set view [lsearch -inline $::env(SLOW_LIBS) "*/${::partition_master}_slow.lib"]
    if {$view eq ""} {
        error "session: no slow view of $::partition_master"
    }
    uplevel #0 [list source [file rootname $view].clock.tcl]
}

# the tool's own settings for the repairs, from the tool folder
proc repair_settings {} {
    if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
        uplevel #0 [list source $::env(REPAIR_HOOK)]
    }
}

proc open_stage {name} {
    read_timing_libraries
    read_db $::build_dir/$name.odb
    read_constraints
}

# a routed stage timed as sign-off times it: its extraction, read before the
# SDC and again after it, since an SDC that asks for clock arrivals keeps the
# wire models that it saw
proc open_routed {name spef} {
    set ::clock_tree_built 1
    read_timing_libraries
    read_db $::build_dir/$name.odb
    read_corner_spefs $spef
    read_constraints
    set_propagated_clock [all_clocks]
    read_corner_spefs $spef
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog -remove_cells $::fill_cells $::build_dir/$name.v
}

proc report_stage {name} {
    set prefix $::report_dir/$name
    report_checks -path_delay max -group_path_count 20 -format end -corner slow > $prefix.setup_ends.rpt
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 -corner slow > $prefix.setup_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format end -corner fast > $prefix.hold_ends.rpt
    with_output_to_variable setup_wns { report_worst_slack -max -digits 3 }
    with_output_to_variable setup_tns { report_tns -max -digits 3 }
    with_output_to_variable hold_wns { report_worst_slack -min -digits 3 }
    with_output_to_variable area { report_design_area }
    set summary [open $prefix.summary.rpt w]
    puts $summary "setup [string trim $setup_wns]"
    puts $summary "setup [string trim $setup_tns]"
    puts $summary "hold [string trim $hold_wns]"
    puts $summary [string trim $area]
    close $summary
    puts "summary of $name:\n[string trim $setup_wns]\n[string trim $setup_tns]\n[string trim $hold_wns]\n[string trim $area]"
}

# worst paths at the slow corner with the number of cells on each
proc report_logic_depth {name count} {
    set out [open $::report_dir/$name.depth.rpt w]
    puts $out [format "%-9s %-6s %-50s %s" slack depth startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack -corner slow] {
        set startpoint [$path_end startpoint]
        set endpoint [$path_end endpoint]
        set ends [lmap pin [list $startpoint $endpoint] { $pin instance }]
        set cells {}
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && $inst ni $ends} {
                lappend cells $inst
            }
        }
        puts $out [format "%-9.3f %-6d %-50s %s" [sta::time_sta_ui [$path_end slack]] \
            [llength [lsort -unique $cells]] [get_full_name $startpoint] [get_full_name $endpoint]]
    }
    close $out
}

# what CI holds a routed level to, one line per check: name, figure, verdict
proc report_gates {name drc_report} {
    set block [ord::get_db_block]
    set lines {}

    set setup [worst_slack -max -corner slow]
    lappend lines [list setup_slack [format %.3f $setup] [expr {$setup >= 0 ? "pass" : "fail"}]]
    set hold [worst_slack -min -corner fast]
    lappend lines [list hold_slack [format %.3f $hold] [expr {$hold >= 0 ? "pass" : "fail"}]]

    # an endpoint that only a set_max_delay bounds is timed, though
    # check_setup lists it
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
    # the layout timer also lists an input port that drives nothing (paddr[1:0]
    # of the word-aligned apb), which is no endpoint of any path
    set open 0
    set unused {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
            continue
        }
        # spare flip-flops keep their clock pins tied, so no clock reaches them
        if {[info exists ::spare_prefix] && [string match $::spare_prefix* $pin_name]} {
            continue
        }
        set bterm [$block findBTerm $pin_name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            lappend unused $pin_name
            continue
        }
        set pins [get_pins -quiet $pin_name]
        if {![llength $pins] || ![llength [find_timing_paths -to $pins]]} {
            incr open
        }
    }
    lappend lines [list unconstrained $open [expr {$open == 0 ? "pass" : "fail"}]]
    if {[llength $unused]} {
        puts "$name: input ports without loads, not counted as endpoints: [join $unused]"
    }

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    lappend lines [list unrouted_nets $unrouted [expr {$unrouted == 0 ? "pass" : "fail"}]]

    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        set violations [regexp -all {violation type} [read $file]]
        close $file
    }
    lappend lines [list router_violations $violations [expr {$violations == 0 ? "pass" : "fail"}]]

    set antennas [check_antennas]
    lappend lines [list antenna_nets $antennas [expr {$antennas == 0 ? "pass" : "fail"}]]

    foreach supply {VDD VSS} {
        set broken [catch {check_power_grid -net $supply}]
        lappend lines [list grid_$supply $broken [expr {$broken == 0 ? "pass" : "fail"}]]
    }

    set out [open $::report_dir/$name.gates.rpt w]
    foreach line $lines {
        puts $out [join $line " "]
    }
    close $out
}

# cells that the repairs add where a placement region lies join its group,
# since the legalizer keeps every cell outside a region's group out of it
# and would carry a buffer placed there far from its net
# each cell's master, place and orientation, to find what a repair changed
proc placement_record {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $placed
}

# nets of cells that were added, resized or moved lose their wires, so that
# the end of an incremental session routes them again; returns the count
proc unroute_changed {placed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] &&
            [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    return $changed
}

# cells that the placer put inside a placement region join the region's
# group, so that legalizing does not carry them out of it; a cell joins only
# while the group's cells fill at most region_join_fill of the region's
# area. In the place stage of release 2.1's top the bank register regions
# came to 0.67 to 0.71 by joining, and the 454 um2 region of the presetn
# synchronizers from 0.70 to 0.90, with a write lane register among its
# joined cells, which the legalizer then could not place.
set region_join_fill 0.75
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    set room {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} continue
        set group [lindex $groups 0]
        set area 0.0
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
            set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
        set used 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
        dict set room $group [expr {$area * $::region_join_fill - $used}]
    }
    if {![llength $boxes]} {
        return
    }
    set joined 0
    set refused 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {NONE FIRM LOCKED COVER}} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set master [$inst getMaster]
                set size [expr {double([$master getWidth]) * [$master getHeight]}]
                if {$size > [dict get $room $group]} {
                    incr refused
                } else {
                    $group addInst $inst
                    dict set room $group [expr {[dict get $room $group] - $size}]
                    incr joined
                }
                break
            }
        }
    }
    puts "join_regions: $joined cells, $refused refused for want of room"
}
