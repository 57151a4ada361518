name,figure,value
vcat_member,bench_cycles,309082
vcat_member,bench_egress_bytes_per_kcycle,648
vcat_member,bench_ingress_bytes_per_kcycle,666.7
vcat_member,cell_area_um2,93024.3
vcat_member,core_area_um2,423046
vcat_member,die_area_um2,440681
vcat_member,excepted_endpoints,646
vcat_member,exceptions,8
vcat_member,hold_slack_ns,0.025708
vcat_member,max_delays_ns,33.6
vcat_member,period_ns,8
vcat_member,power_mw,10.3968
vcat_member,setup_slack_ns,1.429
vcat_member,synth_cells,3629
vcat_member,timed_endpoints,4759
vcat_member,wire_length_um,312224
