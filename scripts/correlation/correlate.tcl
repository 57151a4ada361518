set corr_view $env(CORR_VIEW)

# the flow's timer: its routed database, its own extraction scaled to both
# corners, the level's constraints with the flow's additions
if {$corr_view eq "flow"} {
    source [file dirname [info script]]/../../flow/stages/session.tcl
    open_routed $env(CORR_STAGE) $env(CORR_SPEF)
    set corners {slow fast}
    set scenes {slow fast}
} elseif {$corr_view eq "signoff"} {
    # sign-off's timer: one corner, its layout and extraction, the committed
    # constraints sourced from the project's root with the clock tree taken
    # as built, the extraction read again after them
    foreach lib $env(CORR_LIBS) {
        read_liberty $lib
    }
    read_db $env(CORR_DB)

    proc read_signoff_spef {} {
        set handle [open $::env(CORR_SPEF)]
        set divider /
        while {[gets $handle line] >= 0} {
            if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
        }
        close $handle
        sta::set_path_divider $divider
        read_spef $::env(CORR_SPEF)
        sta::set_path_divider /
    }
    read_signoff_spef

    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_MODE $env(CORR_MODE) SIGNOFF_CORNER $env(CORR_SIGNOFF_CORNER) SIGNOFF_ROLE $env(CORR_CORNER)] {
        set ::$name $value
        set ::env($name) $value
    }
    foreach sdc $env(CORR_SDC) {
        source $sdc
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_signoff_spef
    set corners [list $env(CORR_CORNER)]
    set scenes {{}}
} else {
    error "correlate: unknown view $corr_view"
}

set out [open $env(CORR_OUT) w]
puts $out "view\t$corr_view"

proc plain {name} {
    string map {\\ {}} $name
}

# a session with one corner takes no corner option
proc corner_option {option scene} {
    expr {$scene eq "" ? {} : [list $option $scene]}
}

# cells of the layout
# fillers are left out, since they are renamed where a cell is resized
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    puts $out "cell\t[plain [$inst getName]]\t[$master getName]"
}

# worst slack of every endpoint
# slow is timed for setup, fast for hold; an endpoint that several clocks
# reach keeps its worst slack
foreach corner $corners scene $scenes {
    set side [dict get {slow max fast min} $corner]
    set check [dict get {slow setup fast hold} $corner]
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                          {*}[corner_option -corner $scene]] {
        set role [$path_end check_role]
        if {$role ni [list $check "output $check"]} continue
        set pin [$path_end pin]
        set kind [expr {[$pin is_top_level_port] ? "output_$check" : $check}]
        set name [plain [get_full_name $pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $kind $name] || $slack < [lindex [dict get $worst $kind $name] 0]} {
            dict set worst $kind $name [list $slack [plain [get_full_name [get_property $path_end startpoint]]]]
        }
    }
    if {![dict size $worst]} {
        error "correlate: no $check path at $corner"
    }
    dict for {kind ends} $worst {
        dict for {name entry} $ends {
            puts $out [format "slack\t%s\t%s\t%.4f\t%s" $kind $name {*}$entry]
        }
    }
}

# clock arrival at every register, memory and partition clock pin
# the rising edge of the clock at the pin, late at slow and early at fast
foreach corner $corners scene $scenes {
    set side [dict get {slow late fast early} $corner]
    foreach pin [all_registers -clock_pins] {
        sta::redirect_string_begin
        report_arrival {*}[corner_option -scene $scene] -digits 6 $pin
        set text [sta::redirect_string_end]
        set arrival ""
        foreach line [split $text \n] {
            if {![regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} continue
            set time [expr {$side eq "late" ? $late : $early}]
            if {![string is double -strict $time]} continue
            if {$arrival eq "" || ($side eq "late" ? $time > $arrival : $time < $arrival)} {
                set arrival $time
            }
        }
        if {$arrival eq ""} continue
        set master [get_property [$pin instance] ref_name]
        if {[string match sg13g2_* $master]} {
            set kind register
        } elseif {[string match RM_* $master]} {
            set kind memory
        } else {
            set kind partition
        }
        puts $out [format "clock\t%s\t%s\t%s\t%.4f" $side [plain [get_full_name $pin]] $kind $arrival]
    }
}

# reference register of each output budget, as the timer holds it
set sdc_copy [file rootname $env(CORR_OUT)].sdc
write_sdc -no_timestamp $sdc_copy
set handle [open $sdc_copy]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_output_delay .* -max .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> pin port]} {
        puts $out "reference\t[plain $port]\t[plain $pin]"
    }
}
close $handle
close $out

# full paths to the pins named in CORR_DETAIL, for a look at a difference
if {[info exists env(CORR_DETAIL)] && $env(CORR_DETAIL) ne ""} {
    set detail [open [file rootname $env(CORR_OUT)].detail.rpt w]
    foreach corner $corners scene $scenes {
        set side [dict get {slow max fast min} $corner]
        foreach name $env(CORR_DETAIL) {
            set pins {}
            foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
                if {![llength $pins]} {
                    set pins [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
                }
            }
            if {![llength $pins]} {
                error "correlate: no pin $name"
            }
            sta::redirect_string_begin
            report_checks -to $pins -path_delay $side {*}[corner_option -corner $scene] \
                -format full_clock_expanded -fields {slew cap} -digits 4
            puts $detail [sta::redirect_string_end]
        }
    }
    close $detail
}
puts "correlate: $corr_view view of [join $corners { and }] written to $env(CORR_OUT)"
