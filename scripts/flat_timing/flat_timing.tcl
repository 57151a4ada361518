set title "flat timing"
source [file join [file dirname [info script]] session.tcl]
set paths_report $env(FLAT_REPORT_DIR)/$session.paths.rpt

switch -glob $corner {
    slow* { set side max }
    fast* { set side min }
    default { fail "corner $corner is neither slow nor fast"; finish }
}

set top_def $top_dir/layout/final.def
set budget_file $env(FLAT_BUDGETS)
set own_inputs [list $top_def $budget_file]
source [file join [file dirname [info script]] design.tcl]

# whole design
set worst ""
foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
    }
}
if {$worst eq ""} {
    fail "no timed path in the design"
    finish
}
set violations 0
set total 0.0
foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
        incr violations
        set total [expr {$total + [get_property $end slack]}]
    }
}
set check [dict get {max setup min hold} $side]
note ""
note "whole design, $check"
note [format "  worst slack %.3f ns, %s to %s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
note [format "  total negative slack %.3f ns over %d endpoints" $total $violations]
# a release may set a floor above zero (FLAT_SETUP_MIN, FLAT_HOLD_MIN, ns)
set floor 0.0
set floor_name [dict get {max FLAT_SETUP_MIN min FLAT_HOLD_MIN} $side]
if {[info exists ::env($floor_name)] && $::env($floor_name) ne ""} {
    set floor $::env($floor_name)
    note [format "  floor %.3f ns" $floor]
}
if {[get_property $worst slack] < $floor} {
    fail "whole design: $check slack [format %.3f [get_property $worst slack]] ns, under [format %.3f $floor] ns"
}
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_report

# port budgets, from the copy's mean clock arrival to the first cell inside
# it for an input, and from the required time at the last cell inside it for
# an output, so an output also pays the capture's setup or hold and skew
set entries {}
set table ""
set handle [open $budget_file]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[string match {\[*} $line]} {
        set table $line
        if {$table eq {[[timing.port]]}} {
            lappend entries {}
        }
    } elseif {$table eq {[[timing.port]]} && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
        lset entries end [dict merge [lindex $entries end] [list $key $value]]
    }
}
close $handle
set budget ""
foreach entry $entries {
    if {[dict exists $entry modes] && ![string match "*\"$mode\"*" [dict get $entry modes]]} {
        continue
    }
    if {[dict exists $entry name] && [dict get $entry name] ne {"*"}} {
        continue
    }
    set budget $entry
    break
}

# a budget is given in ns or in percent of the period
proc budget_range {budget direction period} {
    foreach {key scale} [list ${direction}_ns 1.0 ${direction}_pct [expr {$period / 100.0}]] {
        if {[dict exists $budget $key] &&
            [regexp {\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} [dict get $budget $key] -> low high]} {
            return [list [expr {$low * $scale}] [expr {$high * $scale}]]
        }
    }
    return {}
}
if {$budget eq ""} {
    fail "no port budget for mode $mode in $budget_file"
    finish
}
set input_range [budget_range $budget input $period]
set output_range [budget_range $budget output $period]
if {![llength $input_range] || ![llength $output_range]} {
    fail "no input or output budget for mode $mode in $budget_file"
    finish
}
set index [expr {$side eq "max" ? 1 : 0}]
set input_limit [lindex $input_range $index]
set output_limit [lindex $output_range $index]

# spare flip-flops (spare_*) have their clock pins tied and are no registers
# of the function
set clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[string match spare_* [file tail [get_full_name [get_property $pin instance]]]] ? [continue] : $pin}
}]
set rows {}
set clocks {}
set held {}
foreach member $members {
    set prefix $member/
    set length [string length $prefix]

    set sum 0.0
    set count 0
    foreach pin $clock_pins {
        if {[string equal -length $length $prefix [get_full_name $pin]] && ![get_property [get_property $pin instance] is_macro]} {
            set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        fail "$member: no registers found"
        continue
    }
    set latency [expr {$sum / $count}]

    set entering ""
    set leaving ""
    set input_used ""
    set output_used ""
    set input_pin ""
    set output_pin ""
    foreach pin [get_pins $member/*] {
        set name [get_property $pin name]
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            if {[llength [get_property $pin clocks]]} {
                lappend clocks $name
            } elseif {[llength [find_timing_paths -through $pin -path_delay $side -unconstrained]]} {
                fail "$member/$name: unconstrained"
            } else {
                lappend held $name
            }
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set points [get_property $end points]
        set inside [lmap point $points { string equal -length $length $prefix [get_full_name [get_property $point pin]] }]
        if {[get_property $pin direction] eq "input"} {
            set crossing [lsearch -exact -start 1 $inside 1]
            if {$crossing < 1 || [lindex $inside $crossing-1]} {
                fail "$member/$name: the worst path does not enter the copy"
                continue
            }
            set used [expr {[get_property [lindex $points $crossing] arrival] - $latency}]
            if {$entering eq "" || $slack < $entering} {
                set entering $slack
            }
            if {$input_used eq "" || ($side eq "max" ? $used > $input_used : $used < $input_used)} {
                set input_used $used
                set input_pin $pin
            }
        } else {
            set crossing [expr {[lsearch -exact $inside 0] - 1}]
            if {$crossing < 0} {
                fail "$member/$name: the worst path does not leave the copy"
                continue
            }
            set required [get_property [lindex $points $crossing] required]
            if {$side eq "max"} {
                set used [expr {$period + $latency - $setup_uncertainty - $required}]
            } else {
                set used [expr {$latency + $hold_uncertainty - $required}]
            }
            if {$leaving eq "" || $slack < $leaving} {
                set leaving $slack
            }
            if {$output_used eq "" || ($side eq "max" ? $used > $output_used : $used < $output_used)} {
                set output_used $used
                set output_pin $pin
            }
        }
    }
    if {$entering eq "" || $leaving eq ""} {
        fail "$member: no timed path enters or leaves the copy"
        continue
    }
    if {$side eq "max"} {
        set met [expr {$input_used <= $input_limit && $output_used <= $output_limit}]
    } else {
        set met [expr {$input_used >= $input_limit && $output_used >= $output_limit}]
    }
    lappend rows [list $member $latency $entering $leaving $input_used [get_property $input_pin name] \
        $output_used [get_property $output_pin name] $met]
    if {!$met} {
        fail "$member: port budget missed"
    }
    if {$entering < 0 || $leaving < 0} {
        fail "$member: negative slack at the boundary"
    }
    foreach pin [list $input_pin $output_pin] {
        report_checks -through $pin -path_delay $side -format full_clock_expanded -digits 3 >> $paths_report
    }
}

note ""
if {$side eq "max"} {
    note [format "partition ports, setup: latest input and longest output against %.3f and %.3f ns" $input_limit $output_limit]
} else {
    note [format "partition ports, hold: earliest input and shortest output against %.3f and %.3f ns" $input_limit $output_limit]
}
note [format "  %-9s %7s %8s %8s %8s  %-22s %8s  %-22s %s" copy clock "in slack" "out slack" input pin output pin budget]
foreach row $rows {
    lassign $row member latency entering leaving input_used input_pin output_used output_pin met
    note [format "  %-9s %7.3f %8.3f %8.3f %8.3f  %-22s %8.3f  %-22s %s" $member $latency $entering $leaving \
        $input_used $input_pin $output_used $output_pin [expr {$met ? "met" : "MISSED"}]]
}
note "  pins not timed: clocks [lsort -unique $clocks], held constant [lsort -unique $held]"

# bank memories and the request register, by placement
set handle [open $top_def]
set places {}
set scale 1000.0
set in_components 0
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set scale [expr {double($units)}]
    } elseif {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && ([string first u_scheduler.request_read_row $line] >= 0 || [string first .u_sram.u_macro $line] >= 0) &&
              [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orientation]} {
        dict set places [string map {\\ {}} $name] [list $master [expr {$x / $scale}] [expr {$y / $scale}] $orientation]
    }
}
close $handle

set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set request_x 0.0
set request_y 0.0
set request_count 0
set banks {}
dict for {name place} $places {
    lassign $place master x y orientation
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        fail "no LEF for $master of $name"
        continue
    }
    set width [expr {[$cell getWidth] / $micron}]
    set height [expr {[$cell getHeight] / $micron}]
    if {$orientation in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    set x [expr {$x + $width / 2}]
    set y [expr {$y + $height / 2}]
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.g_sram\.u_sram\.u_macro$} $name -> bank]} {
        dict set banks $bank [list $x $y]
    } elseif {[string match u_scheduler.request_read_row* $name]} {
        set request_x [expr {$request_x + $x}]
        set request_y [expr {$request_y + $y}]
        incr request_count
    }
}
if {$request_count == 0 || ![dict size $banks]} {
    fail "the request register or the bank memories are not placed in $top_def"
    finish
}
set request_x [expr {$request_x / $request_count}]
set request_y [expr {$request_y / $request_count}]
set distances {}
dict for {bank center} $banks {
    lassign $center x y
    lappend distances [list $bank [expr {abs($x - $request_x) + abs($y - $request_y)}]]
}
set distances [lsort -real -decreasing -index 1 $distances]
lassign [lindex $distances 0] farthest reach
lassign [dict get $banks $farthest] bank_x bank_y

# seven stations of a read for every bank; the write data registers are
# left out, because a read does not pass them
set labels {"request to spine" "spine to bank input" "bank input to memory" "memory to bank output"
    "bank output to channel return" "channel return to hub return" "hub return to reassembly"}
set summary {}
set details {}
foreach entry $distances {
    lassign $entry number distance
    set bank [format {g_bank\[%d\]} $number]
    set stations [list \
        [list [list u_scheduler.request_read_* u_scheduler.request_write_select*] \
            [list $bank.u_channel.spine_valid* $bank.u_channel.spine_row* $bank.u_channel.spine_lane* $bank.u_channel.u_spine_gate.*]] \
        [list [list $bank.u_channel.spine_valid* $bank.u_channel.spine_write* $bank.u_channel.spine_row* $bank.u_channel.spine_lane*] \
            [list $bank.u_bank.sram_enable* $bank.u_bank.sram_write* $bank.u_bank.sram_address* $bank.u_bank.access_lane* $bank.u_bank.u_input_gate.*]] \
        [list [list $bank.u_bank.sram_enable* $bank.u_bank.sram_write* $bank.u_bank.sram_address*] [list $bank.u_bank.g_sram.u_sram.u_macro]] \
        [list [list $bank.u_bank.g_sram.u_sram.u_macro] [list $bank.u_bank.read_data*]] \
        [list [list $bank.u_bank.read_*] [list $bank.u_channel.return_byte*]] \
        [list [list $bank.u_channel.return_byte*] [list u_reassembly.hub_byte*]] \
        [list [list u_reassembly.hub_byte*] [list u_reassembly.word_data*]]]
    set slacks {}
    set cycle 0
    foreach station $stations label $labels {
        lassign $station from to
        incr cycle
        set sources [get_cells -quiet $from]
        set targets [get_cells -quiet $to]
        if {![llength $sources] || ![llength $targets]} {
            fail "bank $number, cycle $cycle ($label): no cells match [join $from {, }] or [join $to {, }]"
            lappend slacks ""
            continue
        }
        set ends [find_timing_paths -from $sources -to $targets -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "bank $number, cycle $cycle ($label): no timed path"
            lappend slacks ""
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        lappend slacks $slack
        if {$slack < 0} {
            fail "bank $number, cycle $cycle ($label): $check slack [format %.3f $slack] ns"
        }
        if {$number == $farthest} {
            lappend details [list $cycle $label $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            report_checks -from $sources -to $targets -path_delay $side -format full_clock_expanded -digits 3 >> $paths_report
        }
    }
    lappend summary [list $number $distance $slacks]
}

note ""
note [format "read path of bank %d, the farthest: %.0f um from the request register (%.0f, %.0f) to its memory (%.0f, %.0f)" \
    $farthest $reach $request_x $request_y $bank_x $bank_y]
note [format "  %-5s %-30s %8s  %-48s %s" cycle station slack startpoint endpoint]
foreach detail $details {
    note [format "  %-5d %-30s %8.3f  %-48s %s" {*}$detail]
}
note ""
note "read path of every bank, $check slack by cycle"
note [format "  %-4s %8s  %7s %7s %7s %7s %7s %7s %7s" bank "um" 1 2 3 4 5 6 7]
foreach row $summary {
    lassign $row number distance slacks
    set figures [lmap slack $slacks { if {$slack eq ""} { string cat none } else { format %.3f $slack } }]
    note [format "  %-4d %8.0f  %7s %7s %7s %7s %7s %7s %7s" $number $distance {*}$figures]
}

finish
