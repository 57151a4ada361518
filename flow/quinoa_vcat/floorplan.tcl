set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# outline
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# notch
# The die is the bounding box of the L, so the framer's corner is taken out
# of the rows, the placement area and every routing layer.
set notch_clear_x [expr {$notch_x - $notch_clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $notch_y} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {int(($notch_clear_x * $dbu - $origin_x) / [$site getWidth])}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# deskew banks in facing pairs along the south edge, four columns in two
# rows, with the spine between the third and fourth columns under the notch
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $bank_masters} continue
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "bank macro [$inst getName] carries no g_bank index"
  }
  dict set banks $index [$inst getName]
}
if {[dict size $banks] != 16} {
  error "expected 16 deskew banks, found [dict size $banks]"
}
set bank_cell [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [microns [$bank_cell getWidth]]
set bank_height [microns [$bank_cell getHeight]]
set pair_height [expr {2 * ($bank_height + $macro_row_clearance) + $bank_channel_height}]

# A pair's channel starts on a row edge, and the banks stand just clear of
# the rails on its first and last rows.
proc pair_base {channel_y} {
  global core_y0 row_height bank_height macro_row_clearance
  set channel_y [expr {$core_y0 + [snap [expr {$channel_y - $core_y0}] $row_height]}]
  expr {$channel_y - $macro_row_clearance - $bank_height}
}

set column_a [snap [expr {$core_x0 + $bank_edge_gap + 0.47}] 0.48]
set column_b [snap [expr {$column_a + $bank_width + $bank_column_gap + 0.47}] 0.48]
set column_c [snap [expr {$column_b + $bank_width + $bank_column_gap + 0.47}] 0.48]
set column_d [snap [expr {$core_x1 - $bank_edge_gap - $bank_width}] 0.48]
set columns [list $column_a $column_b $column_c $column_d]
set spine_x0 [expr {$column_c + $bank_width}]
set spine_x1 $column_d
if {$spine_x1 - $spine_x0 < $spine_min_width} {
  error "the spine is [expr {$spine_x1 - $spine_x0}] um wide, less than $spine_min_width"
}
if {$spine_x0 < $notch_x} {
  error "the spine starts at $spine_x0 um, west of the notch"
}

set lower_row [pair_base [expr {$core_y0 + $bank_height + $macro_row_clearance + $row_height - 1e-3}]]
set upper_row [pair_base [expr {$lower_row + $pair_height + $bank_pair_gap + $bank_height + $macro_row_clearance + $row_height - 1e-3}]]
set banks_top [expr {$upper_row + $pair_height}]

set pairs {}
foreach y [list $lower_row $upper_row] {
  foreach x $columns {
    lappend pairs [list $x $y]
  }
}

# the lower bank is flipped so that both face the shared channel
foreach pair $pairs number {0 1 2 3 4 5 6 7} {
  lassign $pair x y
  set lower [dict get $banks [expr {2 * $number}]]
  set upper [dict get $banks [expr {2 * $number + 1}]]
  place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
  set channel_y0 [expr {$y + $bank_height + $macro_row_clearance}]
  set channel_y1 [expr {$channel_y0 + $bank_channel_height}]
  place_macro -macro_name $upper \
    -location [list $x [expr {$channel_y1 + $macro_row_clearance}]] -orientation R0 -exact
}

# partitions, 2x2 in the north-west corner above the hub strip
# The west column is mirrored, so that every partition's buses leave on the
# west channel or the pocket by the notch and reach the hub strip without
# crossing another partition.
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  $inst getName
}]]
if {$partitions ne {u_member0 u_member1 u_member2 u_member3}} {
  error "expected u_member0 to u_member3 of $partition_master, found: $partitions"
}
set partition_cell [[$block findInst u_member0] getMaster]
set partition_width [microns [$partition_cell getWidth]]
set partition_height [microns [$partition_cell getHeight]]

set block_x0 [snap [expr {$core_x0 + $west_channel_width}] 0.48]
set column_x [list $block_x0 [snap [expr {$block_x0 + $partition_width + $partition_channel}] 0.48]]
set upper_y [snap [expr {$core_y1 - $partition_top_gap - $partition_height}] 0.42]
set row_y [list [snap [expr {$upper_y - $partition_channel - $partition_height}] 0.42] $upper_y]
set partition_slot {u_member0 {0 1} u_member1 {1 1} u_member2 {0 0} u_member3 {1 0}}

foreach name $partitions {
  lassign [dict get $partition_slot $name] column row
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [dict get $partition_orientation $name]
}

set upper_left [[$block findInst u_member0] getBBox]
set upper_right [[$block findInst u_member1] getBBox]
set lower_left [[$block findInst u_member2] getBBox]
set lower_right [[$block findInst u_member3] getBBox]
set partitions_x0 [microns [$upper_left xMin]]
set partitions_x1 [microns [$lower_right xMax]]
set partitions_y0 [microns [$lower_right yMin]]
set pocket_x0 $partitions_x1
set pocket_x1 [expr {$notch_x - $notch_clearance}]
if {$pocket_x1 - $pocket_x0 < $pocket_min_width} {
  error "partitions of ${partition_width} um leave a pocket of [expr {$pocket_x1 - $pocket_x0}] um by the notch"
}
set strip_height [expr {$partitions_y0 - $banks_top}]
if {$strip_height < $hub_strip_min_height} {
  error "partitions of ${partition_height} um leave a hub strip of $strip_height um over the banks"
}
puts [format "floorplan: spine %.2f to %.2f, bank rows end at %.2f, hub strip %.2f high, pocket %.2f to %.2f" \
  $spine_x0 $spine_x1 $banks_top $strip_height $pocket_x0 $pocket_x1]

# hub memories at the spine's head, under the notch
# The scheduler takes the order table's output straight into a register, and
# the table's access leaves about 1 ns of the period, so the table stands on
# the strip's floor beside the spine's head with its pins up. The group
# context lies along the notch's floor with its pins down, so that both face
# the scheduler between them.
set group_context [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_context_master} continue
  $inst getName
}]
set order_table [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $order_table_master} continue
  $inst getName
}]
if {[llength $group_context] != 1 || [llength $order_table] != 1} {
  error "expected one group context and one order table, found '$group_context' and '$order_table'"
}
set context_cell [[$block findInst $group_context] getMaster]
set table_cell [[$block findInst $order_table] getMaster]
set hub_floor [expr {$banks_top + $bank_pair_gap}]
set table_x [snap [expr {$spine_x1 + $hub_memory_offset}] 0.48]
place_macro -macro_name $order_table -location [list $table_x $hub_floor] -orientation MX -exact
set context_width [microns [$context_cell getWidth]]
set context_height [microns [$context_cell getHeight]]
set context_x [snap [expr {$core_x1 - $context_width}] 0.48]
set context_y [expr {$core_y0 + [snap [expr {$notch_y - $notch_clearance - $context_height - $core_y0}] $row_height] - $macro_row_clearance}]
place_macro -macro_name $group_context -location [list $context_x $context_y] -orientation R0 -exact
if {$context_x < $spine_x0} {
  error "the group context reaches west of the spine"
}
if {$hub_floor + [microns [$table_cell getHeight]] + $hub_memory_gap > $context_y} {
  error "the order table reaches the group context"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows
# Row pieces narrower than one set of TopMetal1 straps could miss both
# supplies, so they are dropped, which also empties the partition channels.
set row_min_width [expr {$top_strap_pitch + $top_strap_width}]
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# rows clear of the memories' pin edges
# Every rail carries a via stack up to TopMetal1 under each strap, and on the
# rail 0.6 um from a memory's pin edge those stacks shut in the Metal2 pins
# below the strap. Rows with a rail nearer than pin_rail_clearance to the pin
# edge are cut back along the memory, so the first rail stands a row away.
set site_width [$site getWidth]
set sram_masters [concat $bank_masters $order_table_master $group_context_master]
set clearance [expr {round($pin_rail_clearance * $dbu)}]
set row_pieces 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {set pin_edge [$box yMin]}
    MX {set pin_edge [$box yMax]}
    default {error "memory [$inst getName] is [$inst getOrient], expected R0 or MX"}
  }
  set cut_x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set cut_x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $cut_x0 || [$row_box xMin] >= $cut_x1} continue
    if {abs([$row_box yMin] - $pin_edge) >= $clearance && abs([$row_box yMax] - $pin_edge) >= $clearance} continue
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set end_x [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $origin_x) / $site_width}]
    if {$west_sites * $site_width >= $row_min_width * $dbu} {
      odb::dbRow_create $block "${name}_[incr row_pieces]" $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$origin_x + (($cut_x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end_x - $east_x) / $site_width}]
    if {$east_sites * $site_width >= $row_min_width * $dbu} {
      odb::dbRow_create $block "${name}_[incr row_pieces]" $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# channels between partitions carry wires only
create_blockage -region [list \
  [microns [$upper_left xMin]] [microns [$lower_left yMax]] \
  [microns [$upper_right xMax]] [microns [$upper_left yMin]]]

# no long wire between partitions
# The channels between the partitions have no rows, so a net that ran along
# one would have no place for a repeater: a write bus of u_member1 took the
# row channel 1.9 mm west on one buffer and read 3.2 ns of slew at sign-off.
# Both channels are closed to signal routing but for the row channel's ends,
# where the lower row's ingress pins are reached.
set wiring_layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
set channel_boxes [list \
  [list [expr {[$upper_left xMin] + round($channel_open_end * $dbu)}] [$lower_left yMax] \
        [expr {[$upper_right xMax] - round($channel_open_end * $dbu)}] [$upper_left yMin]] \
  [list [$upper_left xMax] [$lower_left yMin] [$upper_right xMin] [$upper_left yMax]]]
foreach box $channel_boxes {
  foreach layer $wiring_layers {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# no wire over a partition
# Every partition net has a way round through the west channel or the pocket,
# where there are rows for repeaters, so Metal5 over the partitions is closed
# to the top's wires.
set crossing_layer [$tech findLayer Metal5]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $crossing_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# pins
proc place_pin_row {ports layer edge start pitch} {
  global die_width die_height
  set position $start
  foreach port $ports {
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc ports_matching {patterns} {
  global block
  set found {}
  foreach pattern $patterns {
    set names [lmap bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      $bterm getName
    }]
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# ingress: the upper partitions' buses straight above their pins, the lower
# ones' above the west channel or the pocket, which lead down to their pins
set vertical_channels [list \
  [list $core_x0 $partitions_x0] \
  [list $pocket_x0 $pocket_x1]]
foreach name $partitions {
  set partition [$block findInst $name]
  set number [string index $name end]
  set targets {}
  foreach port [ports_matching [list "ing${number}_*"]] {
    set inner [string map [list "ing${number}_" "ing_"] $port]
    set iterm [$partition findITerm $inner]
    if {$iterm eq "NULL"} {
      error "$name has no pin $inner for port $port"
    }
    set box [$iterm getBBox]
    dict set targets $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[lindex [dict get $partition_slot $name] 1] == 1} {
    dict for {port x} $targets {
      place_pin_row [list $port] Metal2 north [snap $x 0.48] 0
    }
    continue
  }
  set middle [expr {[tcl::mathop::+ {*}[dict values $targets]] / [dict size $targets]}]
  set nearest {}
  foreach channel $vertical_channels {
    lassign $channel x0 x1
    set distance [expr {max($x0 - $middle, $middle - $x1, 0)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x0 $x1]
    }
  }
  lassign $nearest distance x0 x1
  set ports [lsort -dictionary [dict keys $targets]]
  if {$middle < $x0} {
    place_pin_row $ports Metal2 north [snap [expr {$x0 + 2.0}] 0.48] $pin_pitch_north
  } else {
    place_pin_row $ports Metal2 north [snap [expr {$x1 - 2.0}] 0.48] [expr {-$pin_pitch_north}]
  }
}

# egress at the foot of the spine
set egress [ports_matching {egr_data* egr_group* egr_valid egr_ready}]
place_pin_row $egress Metal2 south \
  [snap [expr {($spine_x0 + $spine_x1 - [llength $egress] * $pin_pitch_south) / 2}] 0.48] $pin_pitch_south

# west edge: the chains of the west column beside it, and the apb, clocks,
# resets, the top's chains and the east column's chains, which come round
# through the pocket and the hub strip, at the strip's height
proc chain_ports {first last} {
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend ports {*}[ports_matching [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]]
  }
  return $ports
}
set hub_ports [concat \
  [ports_matching {clk rst_n scan_en scan_mode pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}] \
  [chain_ports 16 23] [chain_ports 4 7] [chain_ports 12 15]]
place_pin_row $hub_ports Metal3 west [snap [expr {$hub_floor + $hub_pin_offset}] 0.42] $pin_pitch_west
foreach {row first last} {1 0 3 0 8 11} {
  set middle [expr {[lindex $row_y $row] + $partition_height / 2}]
  set ports [chain_ports $first $last]
  place_pin_row $ports Metal3 west \
    [snap [expr {$middle - [llength $ports] * $pin_pitch_west / 2}] 0.42] $pin_pitch_west
}
set hub_pins_top [expr {$hub_floor + $hub_pin_offset + [llength $hub_ports] * $pin_pitch_west}]
if {$hub_pins_top > [lindex $row_y 0] + $partition_height / 2 - 8 * $pin_pitch_west} {
  error "the west edge pins at the hub strip reach the lower partition's chains"
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place in the pin plan: $unplaced"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
