name,figure,value
vcat_member,bench_cycles,312750
vcat_member,bench_egress_bytes_per_kcycle,649
vcat_member,bench_ingress_bytes_per_kcycle,666.7
vcat_member,cell_area_um2,102791
vcat_member,core_area_um2,451742
vcat_member,die_area_um2,470300
vcat_member,excepted_endpoints,710
vcat_member,exceptions,8
vcat_member,hold_slack_ns,0.132481
vcat_member,max_delays_ns,10.8
vcat_member,period_ns,8
vcat_member,power_mw,10.515
vcat_member,setup_slack_ns,0.281282
vcat_member,synth_cells,3687
vcat_member,timed_endpoints,5141
vcat_member,wire_length_um,354638
quinoa_vcat,bench_cycles,312750
quinoa_vcat,bench_egress_bytes_per_kcycle,649
quinoa_vcat,bench_ingress_bytes_per_kcycle,666.7
quinoa_vcat,cell_area_um2,993353
quinoa_vcat,core_area_um2,7.92399e+06
quinoa_vcat,die_area_um2,8.0204e+06
quinoa_vcat,excepted_endpoints,438
quinoa_vcat,exceptions,15
quinoa_vcat,hold_slack_ns,0.054223
quinoa_vcat,max_delays_ns,8
quinoa_vcat,period_ns,8
quinoa_vcat,power_mw,67.9222
quinoa_vcat,setup_slack_ns,0.122133
quinoa_vcat,synth_cells,27249
quinoa_vcat,timed_endpoints,41075
quinoa_vcat,wire_length_um,6.1726e+06
quinoa_vcat_eco,bench_cycles,312747
quinoa_vcat_eco,bench_egress_bytes_per_kcycle,649
quinoa_vcat_eco,bench_ingress_bytes_per_kcycle,666.7
quinoa_vcat_eco,cell_area_um2,1.00303e+06
quinoa_vcat_eco,core_area_um2,7.92399e+06
quinoa_vcat_eco,die_area_um2,8.0204e+06
quinoa_vcat_eco,excepted_endpoints,438
quinoa_vcat_eco,exceptions,15
quinoa_vcat_eco,hold_slack_ns,0.050844
quinoa_vcat_eco,max_delays_ns,8
quinoa_vcat_eco,period_ns,8
quinoa_vcat_eco,power_mw,68.4717
quinoa_vcat_eco,setup_slack_ns,0.017043
quinoa_vcat_eco,synth_cells,27865
quinoa_vcat_eco,timed_endpoints,41395
quinoa_vcat_eco,wire_length_um,6.23971e+06
quinoa_vcat_timing_eco,bench_cycles,312747
quinoa_vcat_timing_eco,bench_egress_bytes_per_kcycle,649
quinoa_vcat_timing_eco,bench_ingress_bytes_per_kcycle,666.7
quinoa_vcat_timing_eco,cell_area_um2,1.00307e+06
quinoa_vcat_timing_eco,core_area_um2,7.92399e+06
quinoa_vcat_timing_eco,die_area_um2,8.0204e+06
quinoa_vcat_timing_eco,excepted_endpoints,438
quinoa_vcat_timing_eco,exceptions,15
quinoa_vcat_timing_eco,hold_slack_ns,0.050844
quinoa_vcat_timing_eco,max_delays_ns,8
quinoa_vcat_timing_eco,period_ns,8
quinoa_vcat_timing_eco,power_mw,68.4717
quinoa_vcat_timing_eco,setup_slack_ns,0.173586
quinoa_vcat_timing_eco,synth_cells,27865
quinoa_vcat_timing_eco,timed_endpoints,41395
quinoa_vcat_timing_eco,wire_length_um,6.23971e+06
