source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/clock.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/reroute.tcl

# The rounds' extraction reads the setup of some paths 0.1 to 0.2 ns better
# than sign-off's (run alarm-1), so the last paths are sized on the
# extraction that sign-off makes. Cells change size in place, registers
# change clock leaves within their tree, and only the nets that change are
# routed again.
open_routed 5_rounds $build_dir/5_rounds.spef
set_dont_use $dont_use_cells
repair_settings
partition_output_budgets settle
report_partition_outputs settle

set placed [placement_record]

remove_fillers
global_route -start_incremental

# registers across a memory from their clock leaf
# A leaf of a clock gate's tree can take a register that legalization put
# on the far side of a memory row, and its wire then runs round the row:
# group 41's time register read 228 ps of clock slew at sign-off's typical
# corner in run alarm-1, over the 150 ps limit. Such a register moves to the
# nearest leaf of the same tree on its own side, with the same number of
# inverters from the tree's root, so that its clock is the same signal.
set blocks [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]

proc crosses_block {x0 y0 x1 y1} {
    foreach box $::blocks {
        for {set step 1} {$step < 32} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 32.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 32.0}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the root of a clock net's tree (the first driver that is not a buffer or
# an inverter of the tree) and the number of inverters on the way
proc tree_root {net} {
    set inverters 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
            return [list $net $inverters]
        }
        set inst [$driver getInst]
        if {[string match *inv* [[$inst getMaster] getName]]} {
            incr inverters
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq ""} {
            return [list NULL $inverters]
        }
    }
}

# the nearest other leaf of a tree with room that reaches a pin without a
# block between them, or nothing
proc nearest_leaf {iterm net nets} {
    lassign [pin_point $iterm] sx sy
    set best ""
    foreach other $nets {
        if {$other eq $net || [llength [$other getITerms]] > $::cts_cluster_size} continue
        lassign [pin_point [net_driver $other]] ox oy
        if {[crosses_block $ox $oy $sx $sy]} continue
        set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $other $distance]
        }
    }
    lindex $best 0
}

proc move_to_leaf {iterm net target} {
    $iterm disconnect
    $iterm connect $target
    foreach changed [list $net $target] {
        set wire [$changed getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set leaves {}
foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} continue
    dict lappend leaves [tree_root $net] $net
}
set moved 0
dict for {root nets} $leaves {
    foreach net $nets {
        lassign [pin_point [net_driver $net]] dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            # only registers and clock gates move: a buffer of the tree can
            # drive the nearest leaf itself, and moving it there closed a
            # loop in a build of release 2.1's top
            if {[string match clkbuf* [[$iterm getInst] getName]]} continue
            lassign [pin_point $iterm] sx sy
            if {![crosses_block $dx $dy $sx $sy]} continue
            set target [nearest_leaf $iterm $net $nets]
            if {$target eq ""} continue
            puts "settle: [[$iterm getInst] getName] from [$net getName] to [$target getName]"
            move_to_leaf $iterm $net $target
            incr moved
        }
    }
}
puts "settle: $moved clock pins moved to a leaf on their side"

# the worst slew at a net's loads
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# full-rate clock buffers larger than their loads need
# The tree builder gave the gate taps' trees leaves and branches of buf_8
# and buf_16 that drive one or two pins, often a single clock gate a few
# microns away: in run alarm-2, 97 such buffers on the full-rate trees drew
# 1.55 mW at sign-off's workload, and the top's power went 0.29 mW over its
# goal. Each is taken down a size while its loads' slew stays within the
# leaves' bound below and their clock arrives at most settle_clock_delay later
# than before any buffer changed, so that the tree's balance holds.
set candidates {}
foreach net [[ord::get_db_block] getNets] {
    if {![string match *clknet_trunk* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    if {[llength [$net getITerms]] > 3} continue
    if {[[[$driver getInst] getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    lappend candidates [list $net [$driver getInst] $arrivals]
}
set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
set downsized 0
foreach candidate $candidates {
    lassign $candidate net inst arrivals
    while {1} {
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master]} break
        set next [dict get $smaller $master]
        replace_cell [$inst getName] $next
        set later 0.0
        set index 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set later [expr {max($later, [get_property $pin arrival_max_rise] - [lindex $arrivals $index])}]
            incr index
        }
        if {$later > $settle_clock_delay || [load_slew $net] > $settle_clock_slew} {
            replace_cell [$inst getName] $master
            break
        }
        puts [format "settle: %s %s to %s, its loads %.3f ns later" [$inst getName] $master $next $later]
        incr downsized
    }
}
puts "settle: $downsized full-rate clock buffers taken down a size"

# clock leaves over the slew limit
# Sign-off allows 150 ps of clock slew at the typical corner, which the slow
# corner reads 1.60 to 1.75 times as high; a leaf whose registers read more
# than the level's bound at the slow corner gets the next size of its
# driver (eight scheduler registers on an inverter leaf read 154 ps in run
# alarm-1). Handing registers to neighbouring leaves instead put those over
# the limit. A larger leaf loads its parent, and a sibling leaf then read
# 157 ps at sign-off (run alarm-2), so the leaves are read again after each
# pass.
set sizes {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set resized 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set sized 0
    dict for {root nets} $leaves {
        foreach net $nets {
            set worst [load_slew $net]
            if {$worst <= $settle_clock_slew} continue
            set driver [[net_driver $net] getInst]
            set master [[$driver getMaster] getName]
            set at [lsearch $sizes $master]
            if {$at < 0 || $at == 3 || $at == 7} continue
            set bigger [lindex $sizes [expr {$at + 1}]]
            puts [format "settle: %s %s to %s, %.3f ns at its registers" [$driver getName] $master $bigger $worst]
            replace_cell [$driver getName] $bigger
            incr sized
        }
    }
    incr resized $sized
    if {!$sized} break
}
puts "settle: $resized clock leaves sized up"


repair_timing -setup -setup_margin $settle_setup_margin -skip_buffering -skip_gate_cloning
join_regions
detailed_placement
# slew and load once more where the cells now stand, without margins or a
# wire length, so that only the nets over a limit change (a tie's wire to a
# memory's test input read 0.49 ns at the typical corner in run alarm-1,
# and buffers for wire length alone put a bank request 0.46 ns late)
repair_design
join_regions
detailed_placement
# the buffers of that repair drive long wires with the smallest size (two
# in a row put 2.4 ns on u_member3's wr_data[47] in run signoff-19), so the
# paths through them are sized once more
repair_timing -setup -setup_margin $settle_setup_margin -skip_buffering -skip_gate_cloning
join_regions
detailed_placement
check_placement
report_partition_outputs settle

set changed [unroute_changed $placed]
puts "settle: $changed cells resized or moved"
global_route -end_incremental

filler_placement $fill_cells
global_connect
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/5_settle.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
reroute_violations settle $report_dir/5_settle.drc.rpt $bottom $top 2
check_antennas -report_file $report_dir/5_settle.antenna.rpt

save_stage 5_settle
