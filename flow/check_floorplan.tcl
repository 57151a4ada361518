source [file dirname [info script]]/stages/session.tcl
source [file dirname [info script]]/stages/scan.tcl

set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok name text} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} {
        incr ::failures
    }
}

proc area_um2 {box} {
    expr {double([$box dx]) * [$box dy] / $::micron / $::micron}
}

# utilization: cells, taps and macros over the core
if {[info exists check_utilization]} {
    lassign $check_utilization target tolerance
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    set percent [expr {100 * $used / [area_um2 [$block getCoreArea]]}]
    verdict [expr {abs($percent - $target) <= $tolerance}] utilization [format "%.1f%% (target %s +- %s)" $percent $target $tolerance]
}

# macros: orientation and keep-out
if {[info exists check_macros]} {
    dict for {pattern orientation} $check_macros {
        set found 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
                continue
            }
            incr found
            verdict [expr {[$inst getOrient] eq $orientation}] orientation "[$inst getName] [$inst getOrient] (wanted $orientation)"
            set box [$inst getBBox]
            set halo [expr {round($macro_halo * $micron)}]
            set intruders 0
            foreach other [$block getInsts] {
                if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} {
                    continue
                }
                set cell [$other getBBox]
                if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
                    [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                    incr intruders
                }
            }
            verdict [expr {$intruders == 0}] keep-out "[$inst getName]: $intruders cells within $macro_halo um"
        }
        verdict [expr {$found == 1}] macro "$found instances match $pattern"
    }
}

# pin sides
if {[info exists check_pin_sides]} {
    set die [$block getDieArea]
    dict for {pattern side} $check_pin_sides {
        set wrong {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr count
            set box [$bterm getBBox]
            set edge [dict create \
                bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}] \
                left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
            if {![dict get $edge $side]} {
                lappend wrong [$bterm getName]
            }
        }
        verdict [expr {$count > 0 && ![llength $wrong]}] pin-side "$pattern on $side: $count pins, [llength $wrong] elsewhere [lrange $wrong 0 4]"
    }
}

# routing layers
if {[info exists check_top_layer]} {
    set top_number [[[ord::get_db_tech] findLayer $check_top_layer] getRoutingLevel]
    set highest [lindex [split $signal_layers -] 1]
    verdict [expr {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] <= $top_number}] signal-layers "$signal_layers (at most $check_top_layer)"
    set above 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                    incr above
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
                incr above
                break
            }
        }
    }
    verdict [expr {$above == 0}] top-layer "$above pins or nets above $check_top_layer"
}

# scan chains: walk each from its input to its output through buffers
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

if {[info exists scan_chains]} {
    set chained 0
    dict for {clock indexes} $scan_chains {
        foreach index $indexes {
            set bterm [$block findBTerm "$scan_in_port\[$index\]"]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                verdict 0 chain-$index "no net on $scan_in_port\[$index\]"
                continue
            }
            set net [$bterm getNet]
            set clocks {}
            set length 0
            set end ""
            set last ""
            while {$length <= 100000} {
                set loads [chain_loads $net]
                set flops [lsearch -all -inline -index 0 $loads flop]
                set ports [lsearch -all -inline -index 0 $loads port]
                if {[llength $flops] == 1} {
                    set last [lindex $flops 0 1]
                    lappend clocks [clock_port [$last findITerm CLK]]
                    incr length
                    set net [[$last findITerm Q] getNet]
                } else {
                    # the last flop may also drive a functional output (pready)
                    foreach port $ports {
                        if {[lindex $port 1] eq "$scan_out_port\[$index\]"} {
                            set end [lindex $port 1]
                        }
                    }
                    if {$end eq "" && [llength $flops] == 0 && [llength $ports] == 1} {
                        set end [lindex $ports 0 1]
                    }
                    break
                }
            }
            set clocks [lsort -unique $clocks]
            set ends_safe 1
            foreach pattern $scan_never_last {
                if {$last ne "" && [string match $pattern [$last getName]]} {
                    set ends_safe 0
                }
            }
            incr chained $length
            verdict [expr {$length > 0 && $end eq "$scan_out_port\[$index\]"}] chain-$index "$length flops, ends at [expr {$end eq "" ? "nothing" : $end}]"
            verdict [expr {$clocks eq [list $clock]}] chain-$index-clock "clocks {$clocks} (wanted $clock)"
            verdict $ends_safe chain-$index-last "last flop [expr {$last eq "" ? "none" : [$last getName]}]"
        }
    }
    set total [llength [scan_flops]]
    verdict [expr {$chained == $total}] chains-complete "$chained of $total scan flops on chains"
}

if {[file exists $env(FLOW_DIR)/spares.tcl]} {
    source [file dirname [info script]]/spare_check.tcl
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
