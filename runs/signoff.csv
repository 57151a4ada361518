name,figure,value
vcat_member,bench_cycles,312747
vcat_member,bench_egress_bytes_per_kcycle,649
vcat_member,bench_ingress_bytes_per_kcycle,666.7
vcat_member,cell_area_um2,111909
vcat_member,core_area_um2,451742
vcat_member,die_area_um2,470300
vcat_member,excepted_endpoints,710
vcat_member,exceptions,8
vcat_member,hold_slack_ns,0.130175
vcat_member,max_delays_ns,10.8
vcat_member,period_ns,8
vcat_member,power_mw,10.6018
vcat_member,setup_slack_ns,0.27875
vcat_member,synth_cells,3690
vcat_member,timed_endpoints,5141
vcat_member,wire_length_um,343631
quinoa_vcat,bench_cycles,312747
quinoa_vcat,bench_egress_bytes_per_kcycle,649
quinoa_vcat,bench_ingress_bytes_per_kcycle,666.7
quinoa_vcat,cell_area_um2,1.20847e+06
quinoa_vcat,core_area_um2,7.92399e+06
quinoa_vcat,die_area_um2,8.0204e+06
quinoa_vcat,excepted_endpoints,436
quinoa_vcat,exceptions,15
quinoa_vcat,hold_slack_ns,0.102256
quinoa_vcat,max_delays_ns,8
quinoa_vcat,period_ns,8
quinoa_vcat,power_mw,68.9692
quinoa_vcat,setup_slack_ns,0.191473
quinoa_vcat,synth_cells,29977
quinoa_vcat,timed_endpoints,43795
quinoa_vcat,wire_length_um,6.57528e+06
