# clk trunk of the top
# The root stands at the clk pin on the west edge, at the hub strip's floor.
# A main line runs east along the strip's floor to the spine's head, with
# branches up the west channel and the pocket to the partitions' clock pins,
# and down the gaps between bank columns and the spine to the pair channels.
# Each pair channel has a register tap and a memory tap at its middle, and
# the hub's registers are shared among taps along the strip.

set block [ord::get_db_block]

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { clock_microns $value }
}

proc instances_of {masters} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set inst
    }
}

# places from the floorplan
set clock_port [$block findBTerm clk]
lassign [box_microns [$clock_port getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set main_y [expr {($pin_y0 + $pin_y1) / 2}]

set banks [dict create]
foreach inst [instances_of $bank_masters] {
    if {![regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "clock: bank memory [$inst getName] has no bank index"
    }
    dict set banks $index $inst
}
set pairs [dict create]
dict for {index inst} $banks {
    set pair [expr {$index / 2}]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    dict lappend pairs $pair [list $x0 $y0 $x1 $y1]
}
set pair_places [dict create]
dict for {pair boxes} $pairs {
    lassign [lindex [lsort -real -index 1 $boxes] 0] x0 y0 x1 y1
    lassign [lindex [lsort -real -index 1 $boxes] end] u0 v0 u1 v1
    dict set pair_places $pair [list [expr {($x0 + $x1) / 2}] [expr {($y1 + $v0) / 2}] $x0 $x1]
}

# columns from west to east, and the free x between them
set columns [lsort -real -unique [lmap {pair place} $pair_places { lindex $place 2 }]]
set column_ends [lsort -real -unique [lmap {pair place} $pair_places { lindex $place 3 }]]
set gaps {}
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    lappend gaps [expr {([lindex $column_ends $index] + [lindex $columns [expr {$index + 1}]]) / 2}]
}
set row_places [lsort -real -unique [lmap {pair place} $pair_places { lindex $place 1 }]]
set lower_y [lindex $row_places 0]
set upper_y [lindex $row_places end]

set partitions [dict create]
foreach inst [instances_of [list $partition_master]] {
    lassign [box_microns [[$inst findITerm clk] getBBox]] x0 y0 x1 y1
    lassign [box_microns [$inst getBBox]] b0 c0 b1 c1
    set outward [expr {$x0 < ($b0 + $b1) / 2 ? -$clock_partition_offset : $clock_partition_offset}]
    dict set partitions [$inst getName] [list [expr {($x0 + $x1) / 2 + $outward}] [expr {($y0 + $y1) / 2}]]
}

# the trunk
# Repeaters stand on the main line at equal steps of at most the repeater
# distance. A branch takes the wire of the last main repeater before it, so
# a branch point costs no stage.
set root_x [expr {$pin_x1 + $clock_root_offset}]
clock_root clk $root_x $main_y
set spine_x [expr {([lindex $column_ends end-1] + [lindex $columns end]) / 2}]
set steps [expr {int(ceil(($spine_x - $root_x) / $clock_repeater_distance))}]
set main [list [list $root_x root]]
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$root_x + ($spine_x - $root_x) * $step / double($steps)}]
    clock_leg main_$step [lindex $main end 1] $x $main_y xy
    lappend main [list $x main_$step]
}

# the main node at or before a point of the line
proc upstream {main x} {
    set node root
    foreach entry $main {
        if {[lindex $entry 0] <= $x + 1.0} {
            set node [lindex $entry 1]
        }
    }
    return $node
}

# partitions: the west column from the root up the west channel, the east
# column from the main line up the pocket
dict for {name place} $partitions {
    lassign $place x y
    clock_tap $name [upstream $main $x] $x $y xy
}

# each row of pair channels from a gap or the spine, and from the row's node
# a register tap and a memory tap for each pair in it
set descents [dict create]
dict for {pair place} $pair_places {
    lassign $place x y
    set best ""
    foreach gx [list {*}[lrange $gaps 0 end-1] $spine_x] {
        if {$best eq "" || abs($gx - $x) < abs($best - $x)} {
            set best $gx
        }
    }
    dict lappend descents $best $pair
}
dict for {gx pair_list} $descents {
    foreach row_y [list $upper_y $lower_y] {
        set in_row [lmap pair $pair_list {
            if {abs([lindex [dict get $pair_places $pair] 1] - $row_y) > 1.0} continue
            set pair
        }]
        # a row with one pair takes its taps straight from the main line
        set from [upstream $main $gx]
        if {[llength $in_row] > 1} {
            set row [format "row_%.0f_%.0f" $gx $row_y]
            clock_leg $row $from $gx $row_y xy
            set from $row
        }
        foreach pair $in_row {
            lassign [dict get $pair_places $pair] x y
            clock_tap pair$pair $from $x $y xy $clock_tap_buffer
            clock_tap memory$pair $from [expr {$x + $clock_memory_tap_offset}] $y xy $clock_memory_buffer
        }
    }
}

# hub memories on a tap of their own at the spine's head
set hub_memories [instances_of [list $order_table_master $group_context_master]]
set centres [lmap inst $hub_memories { box_microns [$inst getBBox] }]
set hub_memory_x [expr {[tcl::mathop::+ {*}[lmap box $centres { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]] / [llength $centres]}]
set hub_memory_y [expr {[tcl::mathop::+ {*}[lmap box $centres { expr {([lindex $box 1] + [lindex $box 3]) / 2} }]] / [llength $centres]}]
clock_tap memory_hub [upstream $main $hub_memory_x] $hub_memory_x $hub_memory_y xy $clock_memory_buffer

# sinks to taps: partitions, bank memories, bank registers, hub memories
set clock_net [$clock_port getNet]
foreach iterm [clock_sinks $clock_net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        clock_take $name [list $iterm]
    } elseif {$master in $bank_masters} {
        regexp {^g_bank\\?\[(\d+)\\?\]} $name -> index
        clock_take memory[expr {$index / 2}] [list $iterm]
    } elseif {$master in [list $order_table_master $group_context_master]} {
        clock_take memory_hub [list $iterm]
    } elseif {[regexp {^g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        clock_take pair[expr {$index / 2}] [list $iterm]
    }
}

# the hub's registers and gates in groups along the strip, each with a tap
# at its centre of gravity, fed from the main node before it
clock_share $clock_net hub $clock_hub_taps [list upstream $main]

set left [clock_sinks $clock_net]
if {[llength $left]} {
    error "clock: [llength $left] sinks of clk on no tap"
}

# the clock gates of each register tap on a tap of their own
foreach tap [dict keys $clock_taps] {
    if {[string match memory* $tap] || [string match u_member* $tap]} continue
    clock_split_gates $tap $clock_gate_tap_buffer
}
