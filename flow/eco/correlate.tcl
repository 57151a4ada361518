# one routed top timed in one of the set-ups of the ECO chapter's
# correlation (CORR_VIEW flow, nominal, extracted, rcx, spef or signoff)
source [file dirname [info script]]/../stages/session.tcl
source [file dirname [info script]]/timing.tcl

set corr_view $env(CORR_VIEW)
set out [open $env(CORR_OUT) w]

if {$corr_view eq "signoff"} {
    read_timing_libraries
    read_db $env(CORR_DB)
    read_spef -corner slow $env(CORR_SPEF)
    read_spef -corner fast $env(CORR_FAST_SPEF)
    set clock_tree_built 1
    read_sdc $env(SDC)
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_spef -corner slow $env(CORR_SPEF)
    read_spef -corner fast $env(CORR_FAST_SPEF)
} else {
    # the repair set-up of releases 1.0 and 1.1 reads the SPEF after the SDC,
    # that of release 1.2 before it, as sign-off does
    set clock_tree_built 1
    read_timing_libraries
    read_db $env(CORR_DB)
    if {$corr_view eq "rcx"} {
        eco_read_corner_spefs $env(CORR_SPEF) $build_dir/corr_rcx
    }
    read_constraints
    set_propagated_clock [all_clocks]
    switch $corr_view {
        flow {
            foreach {corner factor} [list slow [expr {1 + $routed_capacitance_spread}] fast [expr {1 - $routed_capacitance_spread}]] {
                exec python3 [file dirname [info script]]/../scale_spef.py \
                    $env(CORR_SPEF) $build_dir/corr_$corner.spef $factor
                read_spef -corner $corner $build_dir/corr_$corner.spef
            }
        }
        nominal {
            foreach corner {slow fast} {
                read_spef -corner $corner $env(CORR_SPEF)
            }
        }
        spef {
            read_spef -corner slow $env(CORR_SPEF)
            read_spef -corner fast $env(CORR_FAST_SPEF)
        }
        extracted {
            eco_timing_parasitics $build_dir/corr_extracted.spef
        }
        rcx {
            eco_kit_via_resistances
            eco_read_corner_spefs $env(CORR_SPEF) $build_dir/corr_rcx
        }
        default {
            error "correlate: unknown view $corr_view"
        }
    }
    source [file dirname [info script]]/settle.tcl
}

proc pin_named {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        set pins [get_ports -quiet $pattern]
    }
    if {![llength $pins]} {
        error "correlate: no pin $name"
    }
    return $pins
}

puts $out "view\t$corr_view"
puts $out "worst\tsetup\t[format %.4f [worst_slack -max -corner slow]]"
puts $out "worst\thold\t[format %.4f [worst_slack -min -corner fast]]"

set handle [open $env(CORR_ENDS)]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line check name
    if {$name eq ""} continue
    set side [expr {$check eq "hold" ? "min" : "max"}]
    set corner [expr {$check eq "hold" ? "fast" : "slow"}]
    set path_end [find_timing_paths -to [pin_named $name] -path_delay $side -corner $corner]
    if {$path_end eq ""} {
        error "correlate: no $check path to $name"
    }
    set start [get_full_name [$path_end startpoint]]
    puts $out [format "end\t%s\t%s\t%.4f\t%s" $check $name [sta::time_sta_ui [$path_end slack]] $start]
}
close $handle

# clock arrival, latest rising edge at the slow corner, at every register and
# macro clock pin
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set kind [expr {[string match sg13g2_* $master] ? "register" : "macro"}]
    puts $out [format "clock\t%s\t%s\t%s\t%.4f" $kind [get_full_name $pin] $master $arrival]
}

# the launch clock path of each detail pin, stage by stage
if {[info exists env(CORR_DETAIL)]} {
    foreach name $env(CORR_DETAIL) {
        set path_end [find_timing_paths -from [pin_named $name] -path_delay max -corner slow]
        if {$path_end eq ""} {
            error "correlate: no path from $name"
        }
        with_output_to_variable text {
            report_checks -from [pin_named $name] -path_delay max -corner slow \
                -format full_clock_expanded -fields {slew cap} -digits 4
        }
        foreach line [split $text \n] {
            puts $out "stage\t$name\t$line"
        }
    }
}
close $out
puts "correlate: $corr_view written to $env(CORR_OUT)"
