# the routed top over exactly its die, so that mark_image.py can place a
# cell by its coordinates
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(BUILD_DIR)/6_final.def

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width 1200 $env(BUILD_DIR)/images/6_final_die.png
