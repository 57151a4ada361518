set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name problems} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name: [llength $problems] found, first [lrange $problems 0 4]"
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc box_microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set notch [list $notch_x $notch_y $die_width $die_height]

# outline
set die [box_microns [$block getDieArea]]
set problems {}
if {abs([lindex $die 2] - $die_width) > 0.01 || abs([lindex $die 3] - $die_height) > 0.01} {
  lappend problems "die $die differs from ${die_width} x ${die_height}"
}
set l_area [expr {($die_width * $die_height - $notch_width * $notch_height) / 1e6}]
if {$l_area > 7.0} {
  lappend problems [format "L area %.3f mm2" $l_area]
}
if {$notch_width < $die_width / 3.0 - 20.0 || $notch_height < 0.4 * $die_height - 20.0} {
  lappend problems "notch ${notch_width} x ${notch_height} smaller than a third of the width and 40% of the height"
}
result [format "outline L %.3f mm2" $l_area] $problems

# notch: nothing placed, no pin, no wire, every routing layer obstructed
set problems {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[overlaps [box_microns [$inst getBBox]] $notch]} {
    lappend problems [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_microns $box] $notch]} {
        lappend problems "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [overlaps [box_microns $wire_box] $notch]} {
      lappend problems [$net getName]
    }
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set covered [box_microns $box]
  if {[lindex $covered 0] <= $notch_x + 0.01 && [lindex $covered 1] <= $notch_y + 0.01 &&
      [lindex $covered 2] >= $die_width - 0.01 && [lindex $covered 3] >= $die_height - 0.01} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    lappend problems "[$layer getName] not obstructed"
  }
}
result "notch empty" $problems

# pin sides
set problems {}
set tolerance 1.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {$box eq "NULL"} {
    lappend problems "$name unplaced"
    continue
  }
  lassign [box_microns $box] x0 y0 x1 y1
  if {$y1 >= $die_height - $tolerance} {
    set side north
  } elseif {$y0 <= $tolerance} {
    set side south
  } elseif {$x0 <= $tolerance} {
    set side west
  } else {
    set side east
  }
  if {[string match {ing[0-3]_*} $name]} {
    set wanted north
  } elseif {[string match {egr_*} $name]} {
    set wanted south
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend problems "$name on $side"
  } elseif {[overlaps [list $x0 $y0 $x1 $y1] [list [expr {$notch_x - $tolerance}] [expr {$notch_y - $tolerance}] $die_width $die_height]]} {
    lappend problems "$name at the notch"
  }
}
result "pin sides" $problems

# partitions: orientation and plain channels of at most 30 um
set problems {}
set boxes {}
dict for {name orientation} $partition_orientation {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name missing"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "$name [$inst getOrient], not $orientation"
  }
  dict set boxes $name [box_microns [$inst getBBox]]
}
if {[dict size $boxes] == 4} {
  set channels [list \
    [expr {[lindex [dict get $boxes u_member1] 0] - [lindex [dict get $boxes u_member0] 2]}] \
    [expr {[lindex [dict get $boxes u_member3] 0] - [lindex [dict get $boxes u_member2] 2]}] \
    [expr {[lindex [dict get $boxes u_member0] 1] - [lindex [dict get $boxes u_member2] 3]}] \
    [expr {[lindex [dict get $boxes u_member1] 1] - [lindex [dict get $boxes u_member3] 3]}]]
  foreach channel $channels {
    if {$channel <= 0 || $channel > 30.0} {
      lappend problems [format "channel %.2f um" $channel]
    }
  }
  result [format "partition channels %s um" [lmap channel $channels {format %.2f $channel}]] $problems
} else {
  result "partitions" $problems
}

# srams: banks in facing pairs, hub memories facing the scheduler
set problems {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $bank_masters} {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      lappend problems "[$inst getName] has no bank index"
      continue
    }
    dict set banks $index $inst
  } elseif {$master eq $order_table_master && [$inst getOrient] ne [dict get $hub_memory_orientation order_table]} {
    lappend problems "[$inst getName] [$inst getOrient]"
  } elseif {$master eq $group_context_master && [$inst getOrient] ne [dict get $hub_memory_orientation group_context]} {
    lappend problems "[$inst getName] [$inst getOrient]"
  }
}
if {[dict size $banks] != 16} {
  lappend problems "[dict size $banks] banks"
}
for {set pair 0} {$pair < [dict size $banks] / 2} {incr pair} {
  set lower [dict get $banks [expr {2 * $pair}]]
  set upper [dict get $banks [expr {2 * $pair + 1}]]
  set lower_box [box_microns [$lower getBBox]]
  set upper_box [box_microns [$upper getBBox]]
  set channel [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" ||
      abs([lindex $lower_box 0] - [lindex $upper_box 0]) > 0.01 ||
      $channel < $bank_channel_height} {
    lappend problems "pair $pair: [$lower getOrient] under [$upper getOrient], channel [format %.2f $channel] um"
  }
}
result "bank pairs and hub memories" $problems

# memory pin edges: no row, and so no rail, nearer than pin_rail_clearance
set problems {}
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $bank_masters $group_context_master $order_table_master]} continue
  incr memories
  set box [box_microns [$inst getBBox]]
  set edge [lindex $box [expr {[$inst getOrient] eq "R0" ? 1 : 3}]]
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    if {$x1 <= [lindex $box 0] || $x0 >= [lindex $box 2]} continue
    if {min(abs($y0 - $edge), abs($y1 - $edge)) < $pin_rail_clearance - 0.005} {
      lappend problems "[$inst getName]: row [$row getName] at [format %.2f [expr {min(abs($y0 - $edge), abs($y1 - $edge))}]] um"
    }
  }
}
result "rails clear of $memories memory pin edges" $problems

# read path stations: each bank's registers, and its spine and return registers, in its pair's channel
set problems {}
set registers 0
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_bank\[([0-9]+)\]\.u_(bank|channel)\.} $plain -> index]} continue
  if {[[$inst getMaster] isBlock] || ![string match {*df*} [[$inst getMaster] getName]]} continue
  if {![dict exists $banks $index]} continue
  incr registers
  set pair [expr {$index / 2}]
  set lower_box [box_microns [[dict get $banks [expr {2 * $pair}]] getBBox]]
  set upper_box [box_microns [[dict get $banks [expr {2 * $pair + 1}]] getBBox]]
  set channel [list [lindex $lower_box 0] [lindex $lower_box 3] [lindex $upper_box 2] [lindex $upper_box 1]]
  if {![overlaps [box_microns [$inst getBBox]] $channel]} {
    lappend problems $plain
  }
}
if {!$registers} {
  lappend problems "no bank registers found"
}
result "bank registers in their pair channels ($registers)" $problems

# routing layers
set problems {}
set bottom_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$bottom_layer eq "NULL" || $top_layer eq "NULL"} {
  lappend problems "no routing layers set"
} elseif {[$top_layer getName] ne "Metal5" || [$bottom_layer getRoutingLevel] < 1} {
  lappend problems "signal layers [$bottom_layer getName] to [$top_layer getName]"
}
result "routing layers Metal1 to Metal5" $problems

puts "outline checks: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
