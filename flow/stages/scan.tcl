proc scan_flops {} {
    set twins [dict values $::scan_twins]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $twins && ![is_spare $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net $::scan_enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} {
            continue
        }
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $master]]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master getName] ni [dict values $::scan_twins]} {
            lappend left "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $left]} {
        error "scan: [llength $left] registers have no scan twin: [lrange $left 0 9]"
    }
    puts "scan: $swapped flip-flops swapped to scan flip-flops"
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            error "scan: [[$iterm getInst] getName] has no clock"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set next ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next $input
            }
        }
        if {$next eq ""} {
            error "scan: clock net [$net getName] comes from [[$driver getMaster] getName], which is no buffer or clock gate"
        }
        set net [$next getNet]
    }
    error "scan: clock of [[$iterm getInst] getName] not found"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cut the flops into column strips of equal count, then walk each strip in
# rows of alternating direction
proc order_chains {flops count} {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]
    set row_height [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set rows {}
        foreach entry $strip {
            dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
        }
        set order {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {!$forward} {
                set line [lreverse $line]
            }
            lappend order {*}[lmap entry $line { lindex $entry 0 }]
            set forward [expr {!$forward}]
        }
        lappend chains $order
    }
    return $chains
}

# a chain must not end on the first stage of a synchronizer
proc move_safe_flop_last {order} {
    set last [[lindex $order end] getName]
    set unsafe 0
    foreach pattern $::scan_never_last {
        if {[string match $pattern $last]} {
            set unsafe 1
        }
    }
    if {!$unsafe} {
        return $order
    }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        set match 0
        foreach pattern $::scan_never_last {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            set safe [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $safe]]
        }
    }
    error "scan: every flop of a chain is a synchronizer stage"
}

proc drive_scan_out {port from_net location} {
    set block [ord::get_db_block]
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            set inputs [lmap input [$old getITerms] { expr {[$input isInputSignal] ? [$input getNet] : "NULL"} }]
            odb::dbInst_destroy $old
            foreach input_net $inputs {
                if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 1} {
                    continue
                }
                set tie [lindex [$input_net getITerms] 0]
                if {[$tie isOutputSignal]} {
                    odb::dbInst_destroy [$tie getInst]
                    odb::dbNet_destroy $input_net
                }
            }
        }
    }
    set name "scan_out_buffer_[regsub -all {[^0-9]} $port {}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] $name]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {} {
    set groups {}
    foreach inst [scan_flops] {
        dict lappend groups [clock_port [$inst findITerm CLK]] $inst
    }
    foreach clock [dict keys $groups] {
        if {![dict exists $::scan_chains $clock]} {
            error "scan: flops on $clock, which has no chains"
        }
    }
    set report [open $::report_dir/scan_chains.rpt w]
    dict for {clock indexes} $::scan_chains {
        if {![dict exists $groups $clock]} {
            error "scan: no flops on $clock"
        }
        set chains [order_chains [dict get $groups $clock] [llength $indexes]]
        foreach index $indexes order $chains {
            set order [move_safe_flop_last $order]
            set previous [port_net "$::scan_in_port\[$index\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set previous [[$inst findITerm Q] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create [ord::get_db_block] "scan_net_[$inst getName]"]
                    [$inst findITerm Q] connect $previous
                }
            }
            set last [lindex $order end]
            drive_scan_out "$::scan_out_port\[$index\]" $previous [centre $last]
            puts $report "chain $index clock $clock flops [llength $order] first [[lindex $order 0] getName] last [$last getName]"
        }
    }
    close $report
}
