# constraints in the flow
set scan_control_ports {scan_en scan_mode}
# the clock of each input's earliest time, and every input's earliest time
# at 0.0 ns, as the constraints give them; the resets have none
set flow_input_clocks {clk *}
set flow_input_asynchronous {rst_n}

# floorplan
set core_utilization 0.598
set die_margin {7.56 7.56 4.80 4.80}
set macro_halo 10.0
set ingress_strip 103.68
set context_memory u_context_memory*
set pack_memory u_pack_memory*

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk {0 1 2 3}}
set scan_never_last {*first_stage*}
set scan_out_buffer sg13g2_buf_2

# placement
set dont_use_cells {sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}
set place_density 0.70
set place_seed 1
# a 2 mm wire on one buffer read 2.9 ns of slew at sign-off's corner, where
# the flow's estimate gave 1.3 ns
set max_wire_length 800

# pins: the ingress pins' x in um, at release 1.2's places
set ingress_pin_places {
    ing_data[0] 799.68 ing_k4 800.64 ing_member[0] 801.60 ing_member[1] 802.56
    ing_member[2] 803.52 ing_data[2] 804.48 ing_member[3] 805.44 ing_data[1] 806.40
    ing_data[3] 807.36 ing_data[4] 808.32 ing_data[5] 809.28 ing_data[6] 810.24
    ing_data[7] 811.20 ing_member[4] 812.16 ing_member[5] 813.12 ing_member[6] 814.08
    ing_v5 815.04 ing_valid 816.00
}

# clock tree: trunk and taps (floorplan chapter, clock structure)
set clock_root_buffer sg13g2_buf_16
set clock_trunk_buffer sg13g2_buf_16
set clock_memory_buffer sg13g2_buf_8
set clock_trunk_layers Metal3:Metal4
set clock_repeater_distance 1300.0
set clock_max_fanout 7
set clock_root_offset 15.0
set clock_other_ports {}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_clock_pin CLK
set clock_macro_pins {A_CLK}
set clock_delay_cells {{sg13g2_buf_4 0.13}}
set clock_pad_tolerance 0.04
set clock_pad_rounds 16
set clock_memory_lead 0.1

# clock tree: leaves
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.15
# repair margins
# The route stage's extraction read the worst setup 0.55 to 0.67 ns below
# the tree stage's estimate (runs lead-c, lead-d, lead-f), which only the
# routed repair can take back, so the stages before routing keep 0.2 ns. The
# routed repair times the layout as sign-off does and works to the release
# target (0.20 ns) with 0.05 ns for the correlation's aim of 20 ps and
# the nets that it routes again. Hold keeps 0.1 ns: the target of 0.05 ns,
# and the memories' hold inputs, where 0.03 ns left nothing at sign-off.
set setup_margin 0.2
set setup_margin_routed 0.25
set routed_limit_margin 30
set hold_margin 0.1
set hold_margin_last 0.05

# routing
set signal_layers Metal2-Metal4
set clock_layers Metal3-Metal4
set layer_adjustment 0.3
set antenna_diode sg13g2_antennanp
set port_diodes 1
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 50.0
set sram_strap_width 2.0
set sram_strap_pitch 12.0

# abstract
set abstract_crossing_layers Metal5
