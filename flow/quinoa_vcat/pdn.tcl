# read path stations
# Each bank's input and output registers are kept to the rows of the channel
# next to its own pins. The legalizer keeps every other cell out of such a
# region, so the middle rows stay free for ties, hold buffers and the
# stations' logic. The regions are made here because the scan swap before
# this script replaces every flop, which drops it from its group.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set register_depth [expr {$register_rows * $row_height}]
set members {}
set bank_boxes {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_bank\[([0-9]+)\]\.u_bank\.} $plain -> index]} continue
  if {[[$inst getMaster] getName] in $bank_masters} {
    dict set bank_boxes $index [list [$inst getBBox] [$inst getOrient]]
  } else {
    dict lappend members $index $inst
  }
}
dict for {index placed} $bank_boxes {
  lassign $placed box orient
  if {![dict exists $members $index]} {
    error "no registers of g_bank\[$index\].u_bank found for its placement region"
  }
  set margin [expr {round($macro_row_clearance * $dbu)}]
  set depth [expr {round($register_depth * $dbu)}]
  if {$orient eq "MX"} {
    set y0 [expr {[$box yMax] + $margin}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[$box yMin] - $margin}]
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
