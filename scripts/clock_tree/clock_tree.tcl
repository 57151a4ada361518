set title "clock tree"
set shared [file join [file dirname [info script]] .. flat_timing]
source [file join $shared session.tcl]
set paths_report $env(FLAT_REPORT_DIR)/$session.paths.rpt
file delete $paths_report

# limits on clk, held at the slow corner only
set insertion_limit $env(CLOCK_TREE_INSERTION_MAX)
set skew_limit $env(CLOCK_TREE_SKEW_MAX)
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]} {
    fail "limits are not numbers: insertion '$insertion_limit', skew '$skew_limit'"
    finish
}
set limited [string match slow* $corner]

set own_inputs {}
source [file join $shared design.tcl]

# sinks: every edge-triggered register and memory clock pin, the partitions'
# included; clock gates are latches and are left out
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    # spare flip-flops have their clock pins tied and are no sinks
    if {[string match spare_* [file tail [get_full_name [get_property $pin instance]]]]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {![llength $clocks]} {
        fail "$name: no clock arrives"
        continue
    }
    if {[llength $clocks] > 1} {
        fail "$name: reached by [join $clocks { and }]"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$name: no arrival of [lindex $clocks 0]"
        continue
    }
    if {![regexp {^(u_member\d)/} $name -> group] && ![regexp {^(g_bank\[\d+\])\.} $name -> group]} {
        set group hub
        set cell [get_property [get_property $pin instance] liberty_cell]
        if {[get_property $cell is_memory] && [regexp {^u_(order_table|group_context)\.} $name]} {
            set group tables
        }
    }
    dict lappend sinks [lindex $clocks 0] [list $name $group $arrival]
}
if {![dict exists $sinks clk]} {
    fail "no sink of clk"
    finish
}

# the latest path of the rising edge to a sink, which must end at the
# arrival read from the pin
proc clock_path {clock name arrival} {
    set pin [get_pins $name]
    set text ""
    with_output_to_variable text {
        report_path -max -format full_clock_expanded -digits 3 $pin rise
    }
    set handle [open $::paths_report a]
    puts $handle $text
    close $handle
    set steps {}
    set started 0
    foreach line [split $text \n] {
        if {!$started} {
            set started [regexp {^-+$} $line]
            continue
        }
        if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time what]} {
            fail "path to $name: cannot read '$line'"
            return {}
        }
        lappend steps [list $delay $time $what]
        if {[string first "$name " $what] == 0} {
            if {abs($time - $arrival) > 0.002} {
                fail "path to $name ends at $time ns, its arrival is [format %.3f $arrival] ns"
            }
            return $steps
        }
    }
    fail "no path of $clock to $name"
    return {}
}

# figures of one set of sinks: count, earliest, latest, skew, mean
proc spread {entries} {
    set ordered [lsort -real -index 2 $entries]
    set earliest [lindex $ordered 0]
    set latest [lindex $ordered end]
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 2]}]
    }
    return [list [llength $entries] $earliest $latest \
        [expr {[lindex $latest 2] - [lindex $earliest 2]}] [expr {$sum / [llength $entries]}]]
}

set order [list u_member0 u_member1 u_member2 u_member3]
for {set bank 0} {$bank < 16} {incr bank} {
    lappend order "g_bank\[$bank\]"
}
lappend order tables hub

foreach clock [lsort [dict keys $sinks]] {
    set entries [dict get $sinks $clock]
    lassign [spread $entries] count earliest latest skew mean
    set first_name [lindex $earliest 0]
    set first [lindex $earliest 2]
    set last_name [lindex $latest 0]
    set last [lindex $latest 2]

    note ""
    note "$clock: late arrival of the rising edge at $count sinks"
    note [format "  insertion %.3f to %.3f ns, skew %.3f ns, mean %.3f ns" $first $last $skew $mean]
    note [format "  earliest  %.3f  %s" $first $first_name]
    note [format "  latest    %.3f  %s" $last $last_name]
    if {$clock eq "clk"} {
        set headline [format "clk %.3f to %.3f ns, skew %.3f ns" $first $last $skew]
        if {$limited} {
            note [format "  limits    insertion %.3f ns, skew %.3f ns" $insertion_limit $skew_limit]
            if {$last > $insertion_limit} {
                fail [format "clk insertion %.3f ns at %s, over %.3f ns" $last $last_name $insertion_limit]
            }
            if {$skew > $skew_limit} {
                fail [format "clk skew %.3f ns, over %.3f ns" $skew $skew_limit]
            }
        }
    }

    note ""
    note [format "  %-10s %6s %9s %9s %7s %7s  %s" group sinks earliest latest skew mean "latest sink"]
    set groups {}
    foreach entry $entries {
        dict lappend groups [lindex $entry 1] $entry
    }
    foreach group $order {
        if {![dict exists $groups $group]} {
            continue
        }
        lassign [spread [dict get $groups $group]] count early late group_skew mean
        note [format "  %-10s %6d %9.3f %9.3f %7.3f %7.3f  %s" $group $count \
            [lindex $early 2] [lindex $late 2] $group_skew $mean [lindex $late 0]]
    }

    foreach {label name arrival} [list latest $last_name $last earliest $first_name $first] {
        note ""
        note "  path to the $label sink, $name"
        note [format "  %7s %7s  %s" delay time point]
        foreach step [clock_path $clock $name $arrival] {
            note [format "  %7.3f %7.3f  %s" {*}$step]
        }
    }
}

finish
