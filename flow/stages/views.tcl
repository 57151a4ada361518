source [file dirname [info script]]/session.tcl

set view $env(VIEW)
uplevel #0 [list source $env(FLOW_DIR)/settings.tcl]
set views $build_dir/views

if {$view eq "lef"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$level.lef

    # the layers that the top may cross get obstructions only where supply
    # straps run, in place of the whole die
    set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set lef [open $views/$level.lef]
    set text [read $lef]
    close $lef
    if {![info exists abstract_crossing_layers]} {
        set abstract_crossing_layers {}
    }
    # the strap's obstruction is widened, because the router keeps only the
    # plain spacing from an obstruction and a strap wants the wide-metal one
    set abstract_margin 0.1
    set die [[ord::get_db_block] getDieArea]
    set die_x [expr {[$die xMax] / $micron}]
    set die_y [expr {[$die yMax] / $micron}]
    foreach layer $abstract_crossing_layers {
        set rects {}
        foreach net [[ord::get_db_block] getNets] {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    set shapes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
                    foreach box $shapes {
                        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                            continue
                        }
                        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                            [expr {max([$box xMin] / $micron - $abstract_margin, 0.0)}] \
                            [expr {max([$box yMin] / $micron - $abstract_margin, 0.0)}] \
                            [expr {min([$box xMax] / $micron + $abstract_margin, $die_x)}] \
                            [expr {min([$box yMax] / $micron + $abstract_margin, $die_y)}]]
                    }
                }
            }
        }
        set rects [lsort -unique $rects]
        if {![regsub "(LAYER $layer ;\n)\\s*RECT\[^\n\]*\n" $text "\\1[join $rects \n]\n" text]} {
            error "views: no obstruction on $layer in the abstract"
        }
    }
    set lef [open $views/$level.lef w]
    puts -nonewline $lef $text
    close $lef
    exit
}

# one corner in the session, so the model gets that corner's delays alone;
# the extraction is scaled to the corner as sign-off scales it
set corner_libs [dict create slow $env(SLOW_LIBS) typ $env(TYP_LIBS) fast $env(FAST_LIBS)]
foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
}
read_db $build_dir/6_final.odb
exec python3 $parasitics_dir/../scale_spef.py $build_dir/6_final.spef $views/6_final.$view.spef \
    [dict get $corner_capacitance $view]
read_spef $views/6_final.$view.spef
set clock_tree_built 1
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]
read_spef $views/6_final.$view.spef
write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

# the mean clock arrival at the registers, which the port budgets count from
set handle [open $views/${level}_$view.clock.tcl w]
puts $handle "# written by the views stage from the routed layout"
puts $handle [format "dict set partition_clock_arrival %s %.4f" $view [mean_clock_arrival clk]]
close $handle
