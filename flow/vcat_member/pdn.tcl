add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails to TopMetal1 straps, which are the supply pins; Metal5 stays free
# for the top's east-west signals except over the memories
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across the Metal4 supply pins, reached from the
# TopMetal1 straps above
define_pdn_grid -name memories -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
