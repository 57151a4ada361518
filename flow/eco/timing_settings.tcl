# release 1.2: timing ECO on the routed top of release 1.1

# repair targets in the flow's timer (ECO chapter, release 1.2 plan)
set teco_setup_target 0.150
set teco_hold_target 0.060

# what the routed result must meet in the same timer: the release targets
# and the correlation's largest difference from sign-off (run corr-1: 12 ps
# on setup endpoints, 1 ps on hold endpoints)
set teco_setup_floor 0.112
set teco_hold_floor 0.041

# cells that keep their master: a flip-flop's larger master would change
# the load and wiring of its clock leaf
set teco_fixed_masters {sg13g2_sdf* sg13g2_df* sg13g2_dlygate* sg13g2_slgcp* sg13g2_lgcp* sg13g2_antenna* sg13g2_fill* sg13g2_decap* sg13g2_tie*}
set teco_fixed_names {clkbuf_* clkload*}

# rounds of sizing over the paths under the target
set teco_rounds 4

# rounds of rerouting the nets of router violations and antennas
set eco_route_rounds 3
