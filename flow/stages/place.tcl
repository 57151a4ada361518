source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/scan.tcl

open_stage 2_floorplan
set_dont_use $dont_use_cells

# first placement only gives the flops their places for stitching
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

join_regions
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
report_logic_depth 3_place 30
save_stage 3_place
