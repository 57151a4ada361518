# Nets of the router's last violations routed again
# An incremental detailed route can end with a violation where more nets
# meet than a spot has tracks (run settle of release 2.1: one Metal4 short
# at u_member3's pin edge, between a changed net and a neighbour). The nets
# that the report names lose their wires and get new global and detailed
# routes, up to a given number of times; what is left stays in the report
# for the gate.
proc violation_nets {report} {
    set handle [open $report]
    set nets {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
    }
    close $handle
    lsort -unique $nets
}

proc reroute_violations {stage report bottom top attempts} {
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set names [violation_nets $report]
        if {![llength $names]} {
            return
        }
        puts "$stage: routing again [llength $names] nets named by the router's violations, attempt $attempt"
        global_route -start_incremental
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "$stage: no net $name, which the router's report names"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
    }
}
