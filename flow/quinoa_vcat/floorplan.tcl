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

# partitions, 2x2 in the north-west corner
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

# deskew banks in facing pairs: six in two rows of three east of the spine,
# two along the south edge under the partitions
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

set spine_x0 $partitions_x1
set spine_x1 [snap [expr {$partitions_x1 + $spine_width}] 0.48]
set columns {}
for {set column 0} {$column < 3} {incr column} {
  lappend columns [snap [expr {$spine_x1 + $column * ($bank_width + $bank_column_gap)}] 0.48]
}
if {[lindex $columns end] + $bank_width > $core_x1} {
  error "partitions of ${partition_width} um push bank column C past the core"
}
set upper_row [pair_base [expr {$notch_y - $notch_clearance - $bank_height - $macro_row_clearance - $bank_channel_height}]]
set lower_row [pair_base [expr {$upper_row - $bank_pair_gap - $bank_channel_height - $macro_row_clearance - $bank_height}]]
set hub_top [expr {$lower_row - $bank_pair_gap}]

set south_row [pair_base [expr {$core_y0 + $bank_height + $macro_row_clearance + $row_height - 1e-3}]]
set south_west [snap [expr {$partitions_x0 + $bank_pair_gap}] 0.48]
set south_east [snap [expr {$south_west + $bank_width + $bank_pair_gap}] 0.48]
if {$south_row + $pair_height + $bank_pair_gap > $partitions_y0} {
  error "partitions of ${partition_height} um leave no room for the south bank row"
}

set pairs [list [list $south_west $south_row] [list $south_east $south_row]]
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

# hub memories on the south edge under the bank rows, pins facing north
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
set context_x [snap [expr {$spine_x1 + $hub_memory_offset}] 0.48]
set table_x [snap [expr {$context_x + [microns [$context_cell getWidth]] + $hub_memory_gap}] 0.48]
place_macro -macro_name $group_context -location [list $context_x $core_y0] -orientation MX -exact
place_macro -macro_name $order_table -location [list $table_x $core_y0] -orientation MX -exact
if {$core_y0 + [microns [$table_cell getHeight]] + $hub_memory_gap > $hub_top} {
  error "the order table reaches into the bank rows"
}
if {$table_x + [microns [$table_cell getWidth]] > $core_x1} {
  error "the order table ends past the core"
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
# Buffers in the channel between the partition rows drew the west column's
# buses down the 29 um vertical channel; kept out, those buses cross the
# east column on Metal5 at the height of their pins.
create_blockage -region [list \
  [microns [$upper_left xMin]] [microns [$lower_left yMax]] \
  [microns [$upper_right xMax]] [microns [$upper_left yMin]]]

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
# ones' above the vertical channel nearest to their pins
set vertical_channels [list \
  [list $core_x0 [microns [$upper_left xMin]]] \
  [list [microns [$upper_left xMax]] [microns [$upper_right xMin]]] \
  [list $spine_x0 [expr {$notch_x - $notch_clearance}]]]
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

# egress below the hub
set egress [ports_matching {egr_data* egr_group* egr_valid egr_ready}]
place_pin_row $egress Metal2 south \
  [snap [expr {$spine_x0 - $egress_pin_offset - [llength $egress] * $pin_pitch_south}] 0.48] $pin_pitch_south

# west edge: each partition's chains beside it, and the apb, clocks, resets
# and the top's own chains beside the hub
set chains_by_row {{} {} {}}
for {set chain 0} {$chain < 24} {incr chain} {
  set row [expr {$chain < 8 ? 2 : ($chain < 16 ? 1 : 0)}]
  set ports [ports_matching [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]]
  lset chains_by_row $row [concat [lindex $chains_by_row $row] $ports]
}
set hub_ports [concat \
  [ports_matching {clk rst_n scan_en scan_mode pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}] \
  [lindex $chains_by_row 0]]
place_pin_row $hub_ports Metal3 west [snap [expr {$core_y0 + $hub_pin_offset}] 0.42] $pin_pitch_west
foreach row {1 2} {
  set middle [expr {[lindex $row_y [expr {$row - 1}]] + $partition_height / 2}]
  set ports [lindex $chains_by_row $row]
  place_pin_row $ports Metal3 west \
    [snap [expr {$middle - [llength $ports] * $pin_pitch_west / 2}] 0.42] $pin_pitch_west
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place in the pin plan: $unplaced"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
