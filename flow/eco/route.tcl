# incremental routing of an edited layout, with the cells of the start held
# in place: detailed routing, then rounds in which the nets of each router
# violation and each antenna lose their wires and are routed again

proc eco_nets_of_violations {report} {
    set names {}
    if {![file exists $report]} {
        error "eco: the router wrote no violation report $report"
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $file
    return [dict keys $names]
}

proc eco_nets_of_antennas {report} {
    set names {}
    if {![file exists $report]} {
        error "eco: the antenna check wrote no report $report"
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

proc eco_destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc eco_detailed_route {name} {
    set bottom [lindex [split $::signal_layers -] 0]
    set top [lindex [split $::signal_layers -] 1]
    # a report left from an earlier round must not stand in for this one's
    file delete -force $::report_dir/$name.drc.rpt $::report_dir/$name.antenna.rpt
    detailed_route -output_drc $::report_dir/$name.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    check_antennas -report_file $::report_dir/$name.antenna.rpt
    foreach report [list $::report_dir/$name.drc.rpt $::report_dir/$name.antenna.rpt] {
        if {![file exists $report]} {
            error "eco: no report $report after routing"
        }
    }
}

# the routed nets that change in a round are kept for the record
proc eco_route_clean {name rounds} {
    eco_detailed_route $name
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [eco_nets_of_violations $::report_dir/$name.drc.rpt]
        set antennas [eco_nets_of_antennas $::report_dir/$name.antenna.rpt]
        if {![llength $violations] && ![llength $antennas]} {
            break
        }
        puts "eco: round $round, [llength $violations] nets in router violations, [llength $antennas] antenna nets"
        foreach net [concat $violations $antennas] {
            dict set ::touched $net 1
        }
        remove_fillers
        global_route -start_incremental
        eco_destroy_wires [concat $violations $antennas]
        global_route -end_incremental
        if {[llength $antennas]} {
            repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
            check_placement
        }
        filler_placement $::fill_cells
        global_connect
        eco_detailed_route $name
    }
}
