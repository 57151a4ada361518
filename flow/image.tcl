set stage $env(STAGE)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(BUILD_DIR)/$stage.def

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1200 $env(BUILD_DIR)/images/$stage.png
