set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc port_names {patterns} {
    lsort [lmap port [get_ports $patterns] { get_name $port }]
}

# cell area once the flops are scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline: the memories span the west part of the north and south edges,
# and the ingress strip beside them reaches the north edge
set context [find_macro $context_memory]
set pack [find_macro $pack_memory]
set memory_width [expr {[[$context getMaster] getWidth] / $micron}]
set memory_height [expr {[[$context getMaster] getHeight] / $micron}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set core_width [expr {ceil(($memory_width + $macro_halo + $ingress_strip) / $site_width) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space $die_margin

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# tracks on the cells' grid rather than the kit's
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# memories: context memory on the north edge with its pins facing south,
# pack memory on the south edge mirrored so its pins face north
place_macro -macro_name [$context getName] -orientation R0 -exact \
    -location [list $core_left [expr {$core_top - $memory_height}]]
place_macro -macro_name [$pack getName] -orientation MX -exact \
    -location [list $core_left $core_bottom]
foreach memory [list $context $pack] {
    $memory setPlacementStatus FIRM
}

# keep-out round the memories
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: ingress on the north edge over the strip, the rest on the east edge
set logic_bottom [expr {$core_bottom + $memory_height + $macro_halo}]
set logic_top [expr {$core_top - $memory_height - $macro_halo}]
set logic_middle [expr {($logic_bottom + $logic_top) / 2}]
set strip_left [expr {$core_left + $memory_width + $macro_halo}]
set ingress [port_names ing_*]
set writes [port_names wr_*]
set register_access [port_names cfg_*]
set controls [port_names {clk rst_n scan_*}]

# east edge, bottom to top: member words, clock, reset and scan, register
# access; each group gets every second Metal3 track and a fifth to spare
set pin_pitch [expr {2 * 0.42 * 1.2}]
set controls_bottom [expr {$logic_middle - [llength $controls] * $pin_pitch / 2}]
set controls_top [expr {$logic_middle + [llength $controls] * $pin_pitch / 2}]
set writes_bottom [expr {$controls_bottom - [llength $writes] * $pin_pitch}]
set access_top [expr {$controls_top + [llength $register_access] * $pin_pitch}]
# the ingress pins keep release 1.2's places, which the top's ingress pins
# above u_member0 and u_member1 follow, so that the top's pins stay put
set die_top [expr {[[$block getDieArea] yMax] / $micron}]
dict for {name x} $ingress_pin_places {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_top] -force_to_die_boundary
}
set_io_pin_constraint -pin_names $writes -region right:[format %.2f-%.2f $writes_bottom $controls_bottom]
set_io_pin_constraint -pin_names $controls -region right:[format %.2f-%.2f $controls_bottom $controls_top]
set_io_pin_constraint -pin_names $register_access -region right:[format %.2f-%.2f $controls_top $access_top]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $signal_layers -clock $clock_layers
