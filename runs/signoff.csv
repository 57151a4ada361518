name,figure,value
quinoa_vcat,bench_cycles,309082
quinoa_vcat,bench_egress_bytes_per_kcycle,648
quinoa_vcat,bench_ingress_bytes_per_kcycle,666.7
quinoa_vcat,cell_area_um2,713527
quinoa_vcat,core_area_um2,7.92399e+06
quinoa_vcat,die_area_um2,8.0204e+06
quinoa_vcat,excepted_endpoints,438
quinoa_vcat,exceptions,15
quinoa_vcat,hold_slack_ns,0.065329
quinoa_vcat,max_delays_ns,8
quinoa_vcat,period_ns,8
quinoa_vcat,power_mw,63.5471
quinoa_vcat,setup_slack_ns,0.448011
quinoa_vcat,synth_cells,25239
quinoa_vcat,timed_endpoints,31979
quinoa_vcat,wire_length_um,3.42499e+06
vcat_member,bench_cycles,309082
vcat_member,bench_egress_bytes_per_kcycle,648
vcat_member,bench_ingress_bytes_per_kcycle,666.7
vcat_member,cell_area_um2,93129.5
vcat_member,core_area_um2,432517
vcat_member,die_area_um2,450262
vcat_member,excepted_endpoints,646
vcat_member,exceptions,8
vcat_member,hold_slack_ns,0.079837
vcat_member,max_delays_ns,12
vcat_member,period_ns,8
vcat_member,power_mw,10.2746
vcat_member,setup_slack_ns,0.446232
vcat_member,synth_cells,3628
vcat_member,timed_endpoints,4759
vcat_member,wire_length_um,306812
