# read path stations
# Each bank's input and output registers, and its spine and return registers,
# are kept to the first rows of the channel past the cut at its own pins. A
# spine register in the spine would send the bank's whole word along the
# pair channel, whose own tracks are the only way in, since nothing leaves
# Metal5 over a bank. The legalizer keeps every other cell
# out of such a region, so the middle rows stay free for ties, hold buffers
# and the stations' logic. The regions are made here because the scan swap
# before this script replaces every flop, which drops it from its group.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set row_pitch [[$first_row getSite] getHeight]
set row_base [lindex [$first_row getOrigin] 1]
set register_depth [expr {$register_rows * $row_pitch / double($dbu)}]

# the row edge at or beyond y, going up (1) or down (-1)
proc first_row_edge {y direction} {
  global row_pitch row_base
  set rows [expr {($y - $row_base) / double($row_pitch)}]
  set rows [expr {$direction > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  expr {$row_base + round($rows) * $row_pitch}
}

set members {}
set bank_boxes {}
set bank_of {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_bank\[([0-9]+)\]\.u_(bank|channel)\.} $plain -> index]} continue
  if {[[$inst getMaster] getName] in $bank_masters} {
    dict set bank_boxes $index [list [$inst getBBox] [$inst getOrient]]
  } else {
    dict lappend members $index $inst
  }
  dict set bank_of $inst $index
}

# the unnamed logic between a bank's own cells, such as the byte lane select,
# joins its bank: a cell all of whose drivers and loads belong to one bank
proc connected_banks {inst} {
  global bank_of
  set banks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {![dict exists $bank_of $cell]} {
        return {}
      }
      dict set banks [dict get $bank_of $cell] 1
    }
  }
  dict keys $banks
}
for {set pass 0} {$pass < 4} {incr pass} {
  set adopted 0
  foreach inst [$block getInsts] {
    if {[dict exists $bank_of $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set banks [connected_banks $inst]
    if {[llength $banks] == 1} {
      dict set bank_of $inst [lindex $banks 0]
      dict lappend members [lindex $banks 0] $inst
      incr adopted
    }
  }
  if {!$adopted} break
}
dict for {index placed} $bank_boxes {
  lassign $placed box orient
  if {![dict exists $members $index]} {
    error "no registers of g_bank\[$index\].u_bank found for its placement region"
  }
  set depth [expr {round($register_depth * $dbu)}]
  if {$orient eq "MX"} {
    set y0 [first_row_edge [expr {[$box yMax] + $pin_rail_clearance * $dbu}] 1]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [first_row_edge [expr {[$box yMin] - $pin_rail_clearance * $dbu}] -1]
    set y0 [expr {$y1 - $depth}]
  }
  set region [odb::dbRegion_create $block "bank${index}_registers"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region "bank${index}_registers"]
  foreach inst [dict get $members $index] {
    $group addInst $inst
  }
}

# reset synchronizers at their pin
# After its 6 ns port budget and the mean clock arrival, the bound on presetn
# leaves under a nanosecond for the wire, so its synchronizers and their scan
# bypass muxes are held beside the pin. Their outputs are ordinary timed paths.
dict for {port synchronizers} $pin_synchronizers {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port for its reset synchronizers"
  }
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set y0 [first_row_edge [expr {$pin_y - $synchronizer_rows * $row_pitch / 2}] -1]
  set y1 [expr {$y0 + $synchronizer_rows * $row_pitch}]
  set x0 [expr {round($core_margin_x * $dbu)}]
  set x1 [expr {$x0 + round($synchronizer_width * $dbu)}]
  set cells {}
  foreach name $synchronizers {
    foreach stage {first_stage second_stage} {
      set found [lmap inst [$block getInsts] {
        if {![string match "$name.$stage*" [$inst getName]]} continue
        set inst
      }]
      if {[llength $found] != 1} {
        error "expected one $name.$stage, found [llength $found]"
      }
      lappend cells {*}$found
    }
    set second_stage [lindex $found 0]
    foreach iterm [[[$second_stage findITerm Q] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A0" &&
          [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  set region [odb::dbRegion_create $block "${port}_synchronizers"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "${port}_synchronizers"]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "region ${port}_synchronizers: [llength $cells] cells"
}

# the APB slave beside its pins
# Its registers are the pclk domain's port registers, whose mean clock arrival
# starts the presetn budget. Left to the placer they sat by the pocket, 2 mm
# from the pclk pin, and the tree's 1.58 ns left presetn 0.08 ns to reach its
# synchronizers. The slave's registers are held at the west end of the strip.
set slave_cells [lmap inst [$block getInsts] {
  if {![string match "$apb_slave.*" [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set inst
}]
if {![llength $slave_cells]} {
  error "no cells of $apb_slave for its region"
}
set x0 [expr {round(($core_margin_x + $synchronizer_width) * $dbu)}]
set x1 [expr {$x0 + round($apb_slave_width * $dbu)}]
set region [odb::dbRegion_create $block apb_slave]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 [expr {round($hub_floor * $dbu)}] $x1 [expr {round($partitions_y0 * $dbu)}]
set group [odb::dbGroup_create $region apb_slave]
foreach inst $slave_cells {
  $group addInst $inst
}
puts "region apb_slave: [llength $slave_cells] cells"

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid on TopMetal1 and TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their own grid up to TopMetal1 pins
define_pdn_grid -name partition -macro -cells $partition_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# srams
# One VDD and VSS pair of Metal5 landings 12 um in from the pin edge and one
# 12 um in from the far edge cross the periphery and the array supply pins
# in either orientation, and leave the rest of Metal5 over the macro to
# signals.
set landing_spacing 2.0
set landing_pair [expr {2 * $sram_landing_width + $landing_spacing}]
set sram_heights {}
foreach cell [concat $bank_masters $order_table_master $group_context_master] {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} continue
  dict lappend sram_heights [expr {[$master getHeight] / double($dbu)}] $cell
}
dict for {height cells} $sram_heights {
  set grid "sram_[string map {. _} $height]"
  define_pdn_grid -name $grid -macro -cells $cells -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $sram_landing_width \
    -spacing $landing_spacing -offset [expr {12.0 - $landing_pair / 2}] \
    -pitch [expr {$height - 24.0}] -number_of_straps 2
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
