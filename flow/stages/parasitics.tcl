# wire parasitics as sign-off takes them
set parasitics_dir [file dirname [file normalize [info script]]]

# via resistances from the technology LEF
# The platform's RC script writes a tenth of the technology LEF's cut
# resistances into the database (2 ohm for Via1 to Via4 against 20), and the
# extractor reads them from there. On the clock trunks of release 1.1 that
# put a stage at 971 ohm where sign-off read 2,449, and the flow's timer saw
# the clock up to 0.24 ns early (run corr-1).
proc kit_via_resistances {} {
    set handle [open $::env(TECH_LEF)]
    set text [read $handle]
    close $handle
    set values [dict create]
    set layer ""
    set type ""
    foreach line [split $text \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set type ""
        } elseif {$layer ne "" && [regexp {^TYPE\s+(\S+)\s*;} $line -> kind]} {
            set type $kind
        } elseif {$layer ne "" && $type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set values $layer $ohms
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
            set layer ""
        }
    }
    if {![dict size $values]} {
        error "parasitics: no cut resistance in $::env(TECH_LEF)"
    }
    set tech [[ord::get_db] getTech]
    dict for {name ohms} $values {
        set cut [$tech findLayer $name]
        if {$cut eq "NULL"} {
            error "parasitics: the database has no layer $name"
        }
        $cut setResistance $ohms
    }
    return $values
}

# the estimates of unrouted and globally routed wires take the same values;
# set_layer_rc takes the library's resistance unit and writes ohms into the
# database, which is read back to be sure of the unit
proc kit_via_estimates {} {
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT" || [$layer getName] eq "Cont"} continue
        set ohms [$layer getResistance]
        set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
        if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
            error "parasitics: set_layer_rc gave [$layer getName] [$layer getResistance] ohm for $ohms"
        }
    }
}

# the platform's layer figures, then the LEF's vias in the database and in
# the estimates
proc wire_rc {} {
    uplevel #0 [list source $::env(RC_TCL)]
    kit_via_resistances
    kit_via_estimates
}

# sign-off takes capacitance 12% high at the slow corner and 12% low at the
# fast one, and resistance as extracted
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_spefs {spef {base ""}} {
    if {$base eq ""} {
        set base [file rootname $spef]
    }
    foreach corner {slow fast} {
        set factor [dict get $::corner_capacitance $corner]
        exec python3 $::parasitics_dir/../scale_spef.py $spef $base.$corner.spef $factor
        read_spef -corner $corner $base.$corner.spef
    }
}
