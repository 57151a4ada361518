# the platform's RC script writes a tenth of the technology LEF's via
# resistances into the database, and the extractor reads them from there;
# sign-off puts the LEF's values back before it extracts (ECO chapter,
# release 1.2)
set eco_timing_dir [file dirname [file normalize [info script]]]

proc eco_kit_via_resistances {} {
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
        error "eco timing: no cut resistance in $::env(TECH_LEF)"
    }
    set tech [[ord::get_db] getTech]
    set changed {}
    dict for {name ohms} $values {
        set cut [$tech findLayer $name]
        if {$cut eq "NULL"} {
            error "eco timing: the database has no layer $name"
        }
        set before [$cut getResistance]
        $cut setResistance $ohms
        lappend changed "$name $before->$ohms"
    }
    puts "eco timing: cut resistances of the technology LEF restored: [join $changed {, }]"
}

# the wire estimates of the nets that a stage changes take the same values;
# set_layer_rc takes the library's resistance unit and writes ohms into the
# database, which is read back to be sure of the unit
proc eco_kit_via_estimates {} {
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "CUT" || [$layer getName] eq "Cont"} continue
        set ohms [$layer getResistance]
        set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
        if {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
            error "eco timing: set_layer_rc gave [$layer getName] [$layer getResistance] ohm for $ohms"
        }
    }
}

proc eco_timing_parasitics {spef} {
    eco_kit_via_resistances
    define_process_corner -ext_model_index 0 $::env(RCX_RULES)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    eco_read_corner_spefs $spef
}

# sign-off takes capacitance 12% high at the slow corner and 12% low at the
# fast one, and resistance as extracted
set eco_corner_capacitance {slow 1.12 fast 0.88}

proc eco_read_corner_spefs {spef {base ""}} {
    if {$base eq ""} {
        set base [file rootname $spef]
    }
    foreach {corner factor} $::eco_corner_capacitance {
        exec python3 $::eco_timing_dir/../scale_spef.py $spef $base.$corner.spef $factor
        read_spef -corner $corner $base.$corner.spef
    }
}
