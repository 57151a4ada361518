source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/scan.tcl
source $env(ECO_SETTINGS)
source $env(ECO_EDITS)
source [file dirname [info script]]/../eco/route.tcl

set clock_tree_built 1
read_timing_libraries
read_db $env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# the start: every cell with its master and place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# and every net's wiring, to find the nets that the router moved as well
proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start_wiring {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set start_wiring [$net getName] [wiring $net]
    }
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# cells of release 1.0 keep their size and place; repairs may add buffers
# and size the new cells
proc hold_start {state} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start [$inst getName]]} continue
        if {$state} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                dict set ::locked [$inst getName] 1
            }
        } else {
            $inst setDoNotTouch 0
            if {[dict exists $::locked [$inst getName]]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc eco_master {name} {
    if {[dict exists $::eco_master_swap $name]} {
        set name [dict get $::eco_master_swap $name]
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

# a net of the edits: new, a port's, a driver's output, or a net of release 1.0
proc eco_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        port {
            set net [port_net $name]
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name in the database"
            }
        }
        leaf {
            set iterm [[inst_of $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_out_[llength [$::block getNets]]"]
                $iterm connect $net
            }
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    return $net
}

proc connect_pin {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set net [eco_net $reference]
    $iterm connect $net
    touch $net
}

remove_fillers
global_route -start_incremental

# new flip-flops, as scan flip-flops from the start
set enable [port_net $scan_enable_port]
set added {}
foreach entry $eco_added {
    lassign $entry name master pins
    if {![dict exists $scan_twins $master]} {
        error "eco: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [eco_master [dict get $scan_twins $master]] $name]
    lappend added $inst
    [$inst findITerm SCE] connect $enable
}

# gates of the cones
set cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    lappend cells $inst
    dict for {pin reference} $pins {
        connect_pin $inst $pin $reference
    }
}
foreach inst $added entry $eco_added {
    dict for {pin reference} [lindex $entry 2] {
        connect_pin $inst $pin $reference
    }
}

# changed registers take their data from the new cones; clock and reset stay
set dead_roots {}
foreach entry $eco_changed {
    lassign $entry name pins
    set inst [inst_of $name]
    set old [[$inst findITerm D] getNet]
    lappend dead_roots $old
    connect_pin $inst D [dict get $pins D]
}

# gates of release 1.0 that now drive nothing, back from the old data nets
set removed {}
set work [lmap net $dead_roots { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set live 1
        }
    }
    if {$live} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            touch $input
            lappend work [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $added] flip-flops and [llength $cells] gates added, [llength $removed] dead gates removed"

# a gate of release 1.0 whose net now also feeds new cells keeps its own
# load: a new buffer beside it takes the new loads, since the gate itself
# may not be resized
set isolated 0
set isolators {}
set new_names [dict create]
foreach inst [concat $added $cells] {
    dict set new_names [$inst getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match eco_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads] || [dict exists $new_names [$driver getName]]} continue
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} continue
    incr isolated
    set buffer [odb::dbInst_create $block [eco_master $eco_tree_buffer] "eco_isolate_$isolated"]
    set branch [odb::dbNet_create $block "eco_isolate_net_$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus LOCKED
    lappend isolators $buffer
    touch $net
}
puts "eco: $isolated gates of release 1.0 feed their new loads through a buffer"

# first places: the mean of the placed cells on each pin's net, over a few
# rounds so that gates between new cells settle between their neighbours;
# loads count three times, so that a cone gathers towards the register that
# it feeds
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set new_cells [concat $added $cells]
set spot {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > 2 * $eco_fanout_limit} continue
            set weight [expr {[$iterm isOutputSignal] ? 3 : 1}]
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $spot [$peer getName]]} {
                    lassign [dict get $spot [$peer getName]] px py
                } elseif {[$peer getPlacementStatus] in {PLACED LOCKED FIRM}} {
                    lassign [centre_of $peer] px py
                } else {
                    continue
                }
                set x [expr {$x + $weight * $px}]
                set y [expr {$y + $weight * $py}]
                incr count $weight
            }
        }
        if {$count} {
            dict set spot [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $spot [$inst getName]]} {
        error "eco: no placed neighbour for [$inst getName]"
    }
    lassign [dict get $spot [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# the placer then spreads the new cells from there by wire length, timing
# and congestion, with every cell of release 1.0 locked in place
set locked {}
hold_start 1
global_placement -incremental -skip_io -timing_driven -routability_driven \
    -density $eco_place_density -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0
# the buffers beside gates of release 1.0 stay there, and the legalizer
# finds them a free site
foreach buffer $isolators {
    $buffer setPlacementStatus PLACED
}
set new_cells [concat $new_cells $isolators]

# nets of release 1.0 that branch through buffers: a new load joins the
# nearest net of the same tree that has room
proc tree_nets {net} {
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set match 0
            foreach pattern $::eco_tree_buffers {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    set match 1
                }
            }
            if {!$match} continue
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre_of [$iterm getInst]]
        }
    }
    return ""
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the register clock pins on a net
proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr count
        }
    }
    return $count
}

proc join_nearest {iterm {leaf_only 0}} {
    set root [$iterm getNet]
    set here [centre_of [$iterm getInst]]
    set best ""
    set best_distance 1e18
    foreach net [tree_nets $root] {
        if {$net eq $root && [llength [tree_nets $root]] > 1 && $leaf_only} continue
        if {$leaf_only && ![clock_sinks $net]} continue
        if {[load_count $net] >= $::eco_fanout_limit} continue
        set point [driver_centre $net]
        if {$point eq ""} continue
        set gap [distance $point $here]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return [list $best $best_distance]
}

# clock sinks: a leaf net within reach with room, else a new leaf buffer
# driven from the parent of the nearest leaf
set clock_port_net [port_net clk]
set clock_nets [tree_nets $clock_port_net]
set leaf_buffers 0
foreach inst $added {
    set iterm [$inst findITerm CLK]
    lassign [join_nearest $iterm 1] net gap
    if {$net ne "" && $gap <= $eco_clock_reach * $microns} {
        $iterm disconnect
        $iterm connect $net
        touch $net
        continue
    }
    set here [centre_of $inst]
    set nearest ""
    set nearest_distance 1e18
    foreach candidate $clock_nets {
        if {![clock_sinks $candidate]} continue
        set driver ""
        foreach pin [$candidate getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
        if {[load_count [[$driver findITerm A] getNet]] >= $eco_fanout_limit} continue
        set gap [distance [centre_of $driver] $here]
        if {$gap < $nearest_distance} {
            set nearest $candidate
            set nearest_distance $gap
            set nearest_driver $driver
        }
    }
    if {$nearest eq ""} {
        error "eco: no leaf of the clock tree has a parent with room for [$inst getName]"
    }
    set driver $nearest_driver
    set parent [[$driver findITerm A] getNet]
    incr leaf_buffers
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_leaf_$leaf_buffers"]
    set leaf [odb::dbNet_create $block "eco_clock_leaf_net_$leaf_buffers"]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {int([lindex $here 0])}] [expr {int([lindex $here 1])}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend clock_nets $leaf
    touch $parent
    $iterm disconnect
    $iterm connect $leaf
    touch $leaf
}
puts "eco: $leaf_buffers clock leaf buffers added"

# other loads of the new gates and flip-flops on buffered nets of release
# 1.0: the nearest net of the tree with room within reach, else a new buffer
# there, fed from the nearest net of the tree with room; the buffers that the
# ECO added keep their inputs, which could otherwise join their own outputs
set tree_buffers 0
set full_trees 0
foreach inst [concat $added $cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} continue
        if {[string match eco_* [$net getName]]} continue
        if {[llength [tree_nets $net]] == 1 && [load_count $net] <= $eco_fanout_limit} continue
        lassign [join_nearest $iterm] best gap
        # a tree that is full everywhere is left to the design repair below
        if {$best eq ""} {
            incr full_trees
            continue
        }
        # only the large trees (reset, scan enable) get a new branch
        if {$gap > $eco_clock_reach * $microns && [llength [tree_nets $net]] > $eco_fanout_limit} {
            incr tree_buffers
            set here [centre_of $inst]
            set buffer [odb::dbInst_create $block [eco_master $eco_tree_buffer] "eco_tree_buffer_$tree_buffers"]
            set branch [odb::dbNet_create $block "eco_tree_net_$tree_buffers"]
            [$buffer findITerm A] connect $best
            [$buffer findITerm X] connect $branch
            $buffer setLocation [expr {int([lindex $here 0])}] [expr {int([lindex $here 1])}]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            touch $best
            set best $branch
        }
        if {$best ne $net} {
            touch $net
            $iterm disconnect
            $iterm connect $best
            touch $best
        }
    }
}
puts "eco: $tree_buffers buffers added to trees of release 1.0, $full_trees loads left on full trees"

# scan: the new flip-flops follow the chain flip-flop nearest to them; a
# chain may pass through buffers, delay cells and inverter pairs
proc scan_successor {net} {
    set work [list $net]
    for {set index 0} {$index < [llength $work]} {incr index} {
        foreach iterm [[lindex $work $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}
set chain {}
set next [scan_successor [port_net "$scan_in_port\[$eco_scan_chain\]"]]
while {$next ne ""} {
    set flop [$next getInst]
    lappend chain $flop
    set next [scan_successor [[$flop findITerm Q] getNet]]
}
puts "eco: chain $eco_scan_chain has [llength $chain] flip-flops"
set x 0.0
set y 0.0
foreach inst $added {
    lassign [centre_of $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
}
set middle [list [expr {$x / [llength $added]}] [expr {$y / [llength $added]}]]
set after ""
set after_distance 1e18
foreach flop [lrange $chain 0 end-1] {
    set gap [distance [centre_of $flop] $middle]
    if {$gap < $after_distance} {
        set after $flop
        set after_distance $gap
    }
}
set successor [scan_successor [[$after findITerm Q] getNet]]
set scan_net [$successor getNet]
[$successor getInst] setDoNotTouch 0
$successor disconnect
touch $scan_net
# nearest neighbour order from the chain flip-flop
set order {}
set left $added
set here [centre_of $after]
while {[llength $left]} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $left]} {incr index} {
        set gap [distance [centre_of [lindex $left $index]] $here]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set here [centre_of $inst]
    set left [lreplace $left $best $best]
}
foreach inst $order {
    [$inst findITerm SCD] connect $scan_net
    touch $scan_net
    set scan_net [[$inst findITerm Q] getNet]
}
$successor connect $scan_net
[$successor getInst] setDoNotTouch 1
touch $scan_net
puts "eco: [llength $order] flip-flops after [$after getName] in chain $eco_scan_chain, [expr {[llength $chain] + [llength $order]}] in all"
set chains_in [open $env(ECO_START_REPORTS)/scan_chains.rpt]
set chains_out [open $report_dir/scan_chains.rpt w]
foreach line [split [string trimright [read $chains_in]] \n] {
    if {[regexp "^chain $eco_scan_chain clock (\\S+) flops (\\d+) (.*)$" $line -> clock count rest]} {
        set line "chain $eco_scan_chain clock $clock flops [expr {$count + [llength $order]}] $rest"
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out

# a site of room on each side of a new cell leaves the router pin access in
# the crowded hub strip
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
join_regions
detailed_placement
check_placement

# repairs see only the new cells and the nets whose pins changed, so that the
# wires of release 1.0 that stay as they are keep their buffers
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]] || [string match eco_* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
if {[info exists env(ECO_REPAIR_HOOK)] && $env(ECO_REPAIR_HOOK) ne ""} {
    source $env(ECO_REPAIR_HOOK)
}
repair_design -max_wire_length $max_wire_length -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $setup_margin_routed
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement
foreach net $held_nets {
    $net setDoNotTouch 0
}

# nets of new, moved or resized cells and of changed pins are routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] &&
        [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells added, moved or resized, $rerouted nets routed again"
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect
eco_route_clean 6_eco $eco_route_rounds
hold_start 0

set summary [open $report_dir/6_eco.changes.rpt w]
puts $summary "flip-flops added [llength $added]"
puts $summary "gates added [llength $cells]"
puts $summary "clock leaf buffers added $leaf_buffers"
puts $summary "tree buffers added $tree_buffers"
puts $summary "buffers beside gates of release 1.0 $isolated"
puts $summary "dead gates removed [llength $removed]"
puts $summary "chain $eco_scan_chain flip-flops [expr {[llength $chain] + [llength $order]}]"
puts $summary "cells added, moved or resized $changed"
puts $summary "nets routed again [dict size $touched]"
foreach name $removed {
    puts $summary "removed $name"
}
close $summary

# what the repair stage may change: the new cells and the nets routed again
set free [open $build_dir/6_eco.free.tcl w]
puts $free "# generated by flow/stages/function_eco.tcl"
puts $free "set eco_free_cells {"
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        puts $free "    [list [$inst getName]]"
    }
}
puts $free "}"
# nets whose wiring the router changed around the new cells may change too
set moved 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched $name]} continue
    if {![dict exists $start_wiring $name] || [dict get $start_wiring $name] ne [wiring $net]} {
        dict set touched $name 1
        incr moved
    }
}
puts "eco: [dict size $touched] nets routed again, $moved of them only by the router"
puts $free "set eco_free_nets {"
foreach name [dict keys $touched] {
    puts $free "    [list $name]"
}
puts $free "}"
close $free

save_stage 6_eco
define_process_corner -ext_model_index 0 $env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
write_spef $build_dir/6_eco.spef
report_stage 6_eco
report_gates 6_eco $report_dir/6_eco.drc.rpt
