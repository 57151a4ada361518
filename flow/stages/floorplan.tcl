source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/scan.tcl

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_timing_libraries
read_verilog $env(NETLIST)
link_design $level
read_constraints

source $env(FLOW_DIR)/floorplan.tcl

swap_scan_flops

source $env(FLOW_DIR)/pdn.tcl

# spare cells where the level plans them
if {[file exists $env(FLOW_DIR)/spares.tcl]} {
    source $env(FLOW_DIR)/spares.tcl
    place_spare_groups
}

report_design_area
save_stage 2_floorplan
