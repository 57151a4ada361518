# clock trunk
# The level's plan (flow/LEVEL/clock.tcl) names the trunk's buffers with
# their places and parents, and the sinks that each tap takes. The trunk is
# built here, the tool's tree builder then builds the leaves below each tap
# and below each clock gate, and the taps are padded to one arrival.

proc clock_dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc clock_microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc clock_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no [string tolower $direction] pin"
}

proc clock_place {inst x y} {
    set master [$inst getMaster]
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set px [expr {[clock_dbu $x] / $site_width * $site_width}]
    set py [clock_dbu $y]
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
}

# one trunk buffer: its input on the parent's net, its own output net
proc clock_node {name parent x y master} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "clock: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell clk_trunk_$name]
    set net [odb::dbNet_create $block clknet_trunk_$name]
    $net setSigType CLOCK
    [clock_pin $inst OUTPUT] connect $net
    [clock_pin $inst INPUT] connect $parent
    clock_place $inst $x $y
    dict set ::clock_nodes $name [list $inst $net $x $y]
    return $net
}

# the node that takes a new branch from a node: the node itself while its net
# drives fewer than clock_max_fanout inputs, else a splitter beside it, since
# the library's fanout limit of 8 binds the clock too
proc clock_parent {name} {
    lassign [dict get $::clock_nodes $name] inst net x y
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads < $::clock_max_fanout} {
        return $name
    }
    set splitter ${name}_split
    if {![dict exists $::clock_nodes $splitter]} {
        clock_node $splitter $net $x $y $::clock_trunk_buffer
        lappend ::clock_trunk_nets [lindex [dict get $::clock_nodes $splitter] 1]
    }
    return [clock_parent $splitter]
}

# a leg from a node to a point, with repeaters at most clock_repeater_distance
# apart, first along one axis and then the other; returns the net at its end
proc clock_leg {name from x y {order xy} {master ""}} {
    if {$master eq ""} {
        set master $::clock_trunk_buffer
    }
    lassign [dict get $::clock_nodes $from] inst net x0 y0
    if {$order eq "xy"} {
        set corners [list [list $x $y0] [list $x $y]]
    } else {
        set corners [list [list $x0 $y] [list $x $y]]
    }
    set points {}
    set cx $x0
    set cy $y0
    foreach corner $corners {
        lassign $corner nx ny
        set length [expr {abs($nx - $cx) + abs($ny - $cy)}]
        set steps [expr {int(ceil($length / $::clock_repeater_distance))}]
        for {set step 1} {$step <= $steps} {incr step} {
            lappend points [list [expr {$cx + ($nx - $cx) * $step / double($steps)}] \
                [expr {$cy + ($ny - $cy) * $step / double($steps)}]]
        }
        set cx $nx
        set cy $ny
    }
    if {![llength $points]} {
        lappend points [list $x $y]
    }
    set parent_name $from
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] px py
        set node [expr {$index == $count - 1 ? $name : "${name}_$index"}]
        set parent_name [clock_parent $parent_name]
        clock_node $node [lindex [dict get $::clock_nodes $parent_name] 1] $px $py $master
        lappend ::clock_trunk_nets [lindex [dict get $::clock_nodes $node] 1]
        set parent_name $node
    }
    return [lindex [dict get $::clock_nodes $name] 1]
}

# the root beside the clock port
proc clock_root {port x y} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set ::clock_nodes [dict create]
    set ::clock_trunk_nets {}
    set ::clock_taps [dict create]
    clock_node root [$bterm getNet] $x $y $::clock_root_buffer
    lappend ::clock_trunk_nets [lindex [dict get $::clock_nodes root] 1]
}

# a tap: a trunk node whose net takes sinks
proc clock_tap {name from x y {order xy} {master ""}} {
    set net [clock_leg $name $from $x $y $order $master]
    dict set ::clock_taps $name [list $net {}]
    set ::clock_trunk_nets [lsearch -all -inline -not -exact $::clock_trunk_nets $net]
    return $net
}

# sinks move from the clock's net to a tap's net
proc clock_take {tap iterms} {
    lassign [dict get $::clock_taps $tap] net sinks
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        lappend sinks $iterm
    }
    dict set ::clock_taps $tap [list $net $sinks]
}

# the clock pins that a net reaches: registers, memories and partitions
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] ne "NULL" && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# clock gates whose clock input a net drives, and their output nets
proc clock_gate_nets {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $::clock_gate_cells} continue
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set out [[clock_pin $inst OUTPUT] getNet]
            if {$out ne "NULL"} {
                lappend found $out
            }
        }
    }
    return $found
}

# the tap that drives a clock pin, found back through the tree's buffers
# and the clock gates
proc clock_tap_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match clk_trunk_* $name]} {
            set tap [string range $name 10 end]
            return [expr {[dict exists $::clock_taps $tap] ? $tap : ""}]
        }
        # a clock pin held by a tie cell, as on a spare flop, reaches no tap
        set inputs 0
        foreach pin [$driver getITerms] {
            incr inputs [$pin isInputSignal]
        }
        if {!$inputs} {
            return ""
        }
        if {[[$driver getMaster] getName] in $::clock_gate_cells} {
            set net [[$driver findITerm $::clock_gate_clock_pin] getNet]
        } else {
            set net [[clock_pin $driver INPUT] getNet]
        }
    }
    return ""
}

# the clock's rise arrival at a pin, midway between early and late, at one
# corner, as the port budgets take it
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock: no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# mean arrival of each tap's sinks at the slow corner: registers at their
# clock pins, memories at theirs, and a partition at its pin plus its own
# mean arrival inside
proc clock_tap_arrivals {} {
    set block [ord::get_db_block]
    set sums [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $::clock_gate_cells || [$master isBlock]} continue
        set tap [clock_tap_of $iterm]
        if {$tap ne ""} {
            dict lappend sums $tap [clock_arrival $pin slow]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $::clock_macro_pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set tap [clock_tap_of $iterm]
            if {$tap eq ""} continue
            set time [clock_arrival [sta::find_pin "[$inst getName]/$name"] slow]
            if {[info exists ::partition_master] && [[$inst getMaster] getName] eq $::partition_master} {
                set time [expr {$time + [dict get $::partition_clock_arrival slow]}]
            }
            dict lappend sums $tap $time
        }
    }
    set means [dict create]
    dict for {tap times} $sums {
        dict set means $tap [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $means
}

proc clock_report {file title} {
    set means [clock_tap_arrivals]
    set out [open $file a]
    puts $out "$title"
    puts $out [format "  %-16s %8s %8s %8s %6s" tap mean earliest latest sinks]
    foreach tap [lsort [dict keys $means]] {
        lassign [dict get $means $tap] mean low high count
        puts $out [format "  %-16s %8.3f %8.3f %8.3f %6d" $tap $mean $low $high $count]
    }
    close $out
    return $means
}

# the latest register tap's mean arrival, and a tap's deficit against it:
# a memory tap aims the lead earlier
proc clock_latest {means} {
    tcl::mathfunc::max {*}[lmap {tap figures} $means {
        if {[string match memory* $tap]} continue
        lindex $figures 0
    }]
}

proc clock_deficit {tap figures latest} {
    set target $latest
    if {[string match memory* $tap]} {
        set target [expr {$latest - $::clock_memory_lead}]
    }
    expr {$target - [lindex $figures 0]}
}

# the largest delay cell that fits a deficit, as {cell delay}, or nothing
proc clock_pad_cell {deficit} {
    foreach entry $::clock_delay_cells {
        if {[lindex $entry 1] <= $deficit} {
            return $entry
        }
    }
    return {}
}

# the cell for a deficit at a tap; a tap's first delay cell is a plain
# buffer (clock_pad_first, else the last of clock_delay_cells), since it
# stays last in the chain and drives the leg's wire, on whose slew a delay
# cell's delay grows far beyond its table's light-load figure (run lead-i)
proc clock_pad_pick {deficit first} {
    if {$first} {
        set entry [lindex $::clock_delay_cells end]
        if {[info exists ::clock_pad_first]} {
            set entry $::clock_pad_first
        }
        return [expr {[lindex $entry 1] <= $deficit ? $entry : {}}]
    }
    clock_pad_cell $deficit
}

# a delay cell in a tap's chain: at the tap's input, beside the tap; or,
# where a level sets clock_pad_at_parent, at the chain's head beside the
# trunk node before it, since the tap's channel may have no free site near
# the tap, and a delay cell that the legalizer carries away puts a long wire
# inside the chain (run clock-3). There the tap's first delay cell, a plain
# buffer, stays last in the chain and drives the leg's wire.
proc clock_pad_insert {tap cell prefix} {
    lassign [dict get $::clock_nodes $tap] inst net x y
    set head $inst
    if {[info exists ::clock_pad_at_parent] && $::clock_pad_at_parent} {
        # the chain's head, and the trunk node before it
        while 1 {
            set driver ""
            foreach iterm [[[clock_pin $head INPUT] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} break
            set head $driver
        }
        # a tap on the clock port itself keeps its chain beside the tap
        if {$driver ne ""} {
            set box [$driver getBBox]
            set x [clock_microns [$box xMin]]
            set y [clock_microns [$box yMin]]
        }
    }
    set input [clock_pin $head INPUT]
    set name ${prefix}${tap}_[incr ::clock_pad_count($tap)]
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] \
        -load_pins [list "[$head getName]/[[$input getMTerm] getName]"] \
        -location [list $x $y] -buffer_name $name -net_name $name
}

# early taps get delay cells at their input until each lies within the
# tolerance of its target: the latest register tap at the start, less the
# lead that a memory tap keeps; a cell goes in only where its delay fits the
# deficit, so no tap passes the target
proc clock_pad_taps {tolerance rounds {estimate 1}} {
    set added 0
    set latest ""
    for {set round 0} {$round < $rounds} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        set means [clock_tap_arrivals]
        if {$latest eq ""} {
            set latest [clock_latest $means]
        }
        set padded 0
        dict for {tap figures} $means {
            set deficit [clock_deficit $tap $figures $latest]
            if {$deficit <= $tolerance} continue
            set entry [clock_pad_pick $deficit [expr {![info exists ::clock_pad_count($tap)]}]]
            if {![llength $entry]} continue
            clock_pad_insert $tap [lindex $entry 0] clk_pad_
            incr padded
            incr added
        }
        if {!$padded} break
    }
    puts "clock: $added delay cells at the taps"
    return $added
}

# the same from one timing of the routed layout: each early tap gets the
# chain of delay cells whose delays from the settings fill its deficit,
# since the extraction does not see the new cells until the next stage
proc clock_pad_routed {tolerance} {
    set ::clock_pad_swapped 0
    set means [clock_tap_arrivals]
    set latest [clock_latest $means]
    set added 0
    dict for {tap figures} $means {
        set deficit [clock_deficit $tap $figures $latest]
        set deficit [clock_pad_swap $tap $deficit $tolerance]
        set first [expr {![llength [clock_pad_chain $tap]]}]
        while {$deficit > $tolerance} {
            set entry [clock_pad_pick $deficit $first]
            set first 0
            if {![llength $entry]} break
            clock_pad_insert $tap [lindex $entry 0] clk_pad_routed_
            set deficit [expr {$deficit - [lindex $entry 1]}]
            incr added
        }
    }
    puts [format "clock: %d delay cells at the taps, %d swapped, latest register tap %.3f ns" $added $::clock_pad_swapped $latest]
    return $added
}

# the delay cells already at a tap's input, from the tap back along its chain
proc clock_pad_chain {tap} {
    lassign [dict get $::clock_nodes $tap] inst
    set chain {}
    while 1 {
        set net [[clock_pin $inst INPUT] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}

# a routed tap's deficit met first by larger delay cells in place of its
# chain's own, since a swap of like footprints needs no new site in a full
# channel, where a new cell could land far from its net; returns the deficit
# left
proc clock_pad_swap {tap deficit tolerance} {
    if {![info exists ::clock_pad_swaps]} {
        return $deficit
    }
    # the chain's last cell, on the leg's wire, stays a plain buffer
    foreach inst [lrange [clock_pad_chain $tap] 1 end] {
        set swapped 1
        while {$swapped && $deficit > $tolerance} {
            set swapped 0
            set master [[$inst getMaster] getName]
            foreach swap $::clock_pad_swaps {
                lassign $swap from to gain
                if {$from ne $master || $gain > $deficit + $tolerance} continue
                $inst swapMaster [[ord::get_db] findMaster $to]
                set deficit [expr {$deficit - $gain}]
                incr ::clock_pad_swapped
                set swapped 1
                break
            }
        }
    }
    return $deficit
}

# the taps of a built trunk, for the stages after the tree: trunk buffers
# whose net reaches a sink other than the trunk's own cells
proc clock_find_taps {} {
    set ::clock_taps [dict create]
    set ::clock_nodes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clk_trunk_* $name]} continue
        set net [[clock_pin $inst OUTPUT] getNet]
        set box [$inst getBBox]
        dict set ::clock_nodes [string range $name 10 end] [list $inst $net \
            [clock_microns [$box xMin]] [clock_microns [$box yMin]]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![string match clk_trunk_* [[$iterm getInst] getName]] && ![string match clk_pad_* [[$iterm getInst] getName]]} {
                dict set ::clock_taps [string range $name 10 end] [list $net {}]
                break
            }
        }
    }
}

# the sinks left on a net in groups by x, each on a tap at its centre of
# gravity, fed from the node that a proc names for that place
proc clock_share {net prefix count parent_of} {
    set sinks {}
    foreach iterm [clock_sinks $net] {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [clock_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [clock_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set sinks [lsort -real -index 1 $sinks]
    set share [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set group 0} {$group < $count} {incr group} {
        set members [lrange $sinks [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
        if {![llength $members]} break
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        clock_tap $prefix$group [{*}$parent_of $x] $x $y xy $::clock_tap_buffer
        clock_take $prefix$group [lmap member $members { lindex $member 0 }]
    }
}

# the node whose net drives a node's input
proc clock_parent_of {name} {
    lassign [dict get $::clock_nodes $name] inst
    set net [[clock_pin $inst INPUT] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {[string match clk_trunk_* $driver]} {
            return [string range $driver 10 end]
        }
    }
    error "clock: $name has no trunk node before it"
}

# the clock gates that a tap took move to a tap of their own, fed from the
# same node and standing at the gates' centre, so that the tap's own tree
# carries registers only: the trees behind the gates then run while the
# register tap waits at its input, on one chain of delay cells, instead of
# in padding levels on every branch of its tree
proc clock_split_gates {tap master} {
    lassign [dict get $::clock_taps $tap] net sinks
    set gates {}
    set others {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] getName] in $::clock_gate_cells} {
            lappend gates $iterm
        } else {
            lappend others $iterm
        }
    }
    if {![llength $gates] || ![llength $others]} {
        return
    }
    set xs {}
    set ys {}
    foreach iterm $gates {
        set box [[$iterm getInst] getBBox]
        lappend xs [clock_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [clock_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set parent [clock_parent_of $tap]
    dict set ::clock_taps $tap [list $net $others]
    clock_tap ${tap}_gates $parent $x $y xy $master
    clock_take ${tap}_gates $gates
}
