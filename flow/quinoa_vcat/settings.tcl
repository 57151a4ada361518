# constraints in the flow
# scan_mode stays low in the flow: it only steers the reset synchronizer
# bypass, and shift mode holds both resets released
set scan_control_ports {scan_en}
# the clock of each input's earliest time, and every input's earliest time
# at 0.0 ns, as the constraints give them; the resets have none
set flow_input_clocks {pclk {paddr[*] psel penable pwrite pwdata[*] scan_in[23]} clk *}
set flow_input_asynchronous {rst_n presetn}

# floorplan: the die plan's L, as its bounding box with the framer's notch
# at the north-east corner
set die_width 3400.32
set die_height 2358.72
set notch_width 1131.84
set notch_height 945.00
set notch_clearance 5.0
set core_margin_x 9.60
set core_margin_y 7.56

# floorplan: partitions
set partition_master vcat_member
set partition_channel 29.5
set partition_orientation {u_member0 MY u_member1 R0 u_member2 MY u_member3 R0}
set partition_top_gap 11.34
set channel_open_end 150.0
set west_channel_width 160.32
set pocket_min_width 240.0

# floorplan: deskew banks in facing pairs
set bank_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set bank_channel_height 109.62
set macro_row_clearance 0.60
set bank_pair_gap 5.0
set bank_column_gap 20.16
set bank_edge_gap 5.0
# rows keep clear of every macro, so that a cell's NWell stands 1.8 um from a
# memory's NWell and 3.2 um from its buried layer, which sign-off reads as
# other nets because it takes the memories as black boxes
set macro_halo_x 3.4
set macro_halo_y 2.2
set spine_min_width 150.0
set hub_strip_min_height 200.0
set register_rows 9
set pin_rail_clearance 2.0

# floorplan: reset synchronizers held at their pin
set pin_synchronizers {presetn {u_pclk_reset u_bridge_reset}}
set synchronizer_width 30.0
set synchronizer_rows 4
set apb_slave u_apb_slave
set apb_slave_width 150.0

# floorplan: hub memories
set order_table_master RM_IHPSG13_1P_512x16_c2_bm_bist
set group_context_master RM_IHPSG13_1P_64x64_c2_bm_bist
set hub_memory_offset 20.0
set hub_memory_gap 20.0
set hub_memory_orientation {order_table MX group_context R0}

# floorplan: pins
set pin_pitch_north 0.96
set pin_pitch_south 1.92
set pin_pitch_west 2.52
set hub_pin_offset 10.0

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
set scan_chains {clk {16 17 18 19 20 21 22} pclk {23}}
set scan_never_last {*first_stage*}
set scan_out_buffer sg13g2_buf_2

# placement
# the weakest buffer and inverter are barred at the top: repairs from the
# estimated wires put them on 0.3 pF nets in the hub strip, 2 ns slower once
# extracted
set dont_use_cells {sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_1 sg13g2_inv_1}
set place_density 0.65
set place_seed 1
# a 2 mm wire on one buffer read 2.9 ns of slew at sign-off's corner, where
# the flow's estimate gave 1.3 ns
set max_wire_length 800
# a nand4_1 on 0.11 pF read 1.95 ns of slew at sign-off and missed setup
set flow_max_transition 2.0

# clock tree: trunk and taps (floorplan chapter, clock structure)
set clock_root_buffer sg13g2_buf_16
set clock_trunk_buffer sg13g2_buf_16
set clock_memory_buffer sg13g2_buf_8
# register and gate taps drive only their tree's root beside them, and run
# at the full clock: the smallest buffer that drives it (run clock-3)
set clock_tap_buffer sg13g2_buf_4
set clock_gate_tap_buffer sg13g2_buf_4
set clock_trunk_layers Metal3:Metal5
set clock_repeater_distance 1300.0
set clock_max_fanout 7
set clock_root_offset 15.0
set clock_partition_offset 20.0
set clock_memory_tap_offset 20.0
# ten hub taps: each tap costs a tap cell, a root and a chain of delay
# cells at the full clock (run clock-3), and with eight one tap took the
# hub strip's west two thirds once the alarm counter grew (run alarm-1)
set clock_hub_taps 10
set clock_other_ports {pclk}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_clock_pin CLK
set clock_macro_pins {A_CLK clk}
# delay cells for the taps' chains, largest first, with their delay at the
# slow corner on a light load: a sg13g2_dlygate4sd3_1 takes the power of a
# sg13g2_buf_4 for five times its delay (run clock-3); the first cell of a
# chain, which drives the leg's wire, is a plain buffer
set clock_delay_cells {{sg13g2_dlygate4sd3_1 0.65} {sg13g2_dlygate4sd2_1 0.38} {sg13g2_dlygate4sd1_1 0.29} {sg13g2_buf_4 0.13}}
set clock_pad_first {sg13g2_buf_8 0.12}
# chains beside the trunk node before each tap, out of the full channels
set clock_pad_at_parent 1
set clock_pad_tolerance 0.04
set clock_pad_rounds 16
set clock_memory_lead 0.1

# clock tree: leaves
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# The trees behind the clock gates carry a clock only while their gate is
# open, which under the workload's activity is seldom: they are built of the
# largest buffer, for the least time behind each gate. The taps' trees run
# at the full clock: inverters, one stage where a buffer has two, the
# smallest that hold a slew of 0.15 ns at the registers (run clock-3).
set cts_gate_options {-sink_clustering_buffer sg13g2_buf_16 -tree_buf sg13g2_buf_16}
# The trees of the gate taps reach few sinks, clock gates far apart whose
# own trees differ in time, and are built of buffers that keep their time
# on the routed wire.
set cts_gate_tap_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_gate_tap_root_buffer sg13g2_buf_8
set cts_tap_buffers {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set cts_tap_root_buffer sg13g2_buf_4
set cts_tap_options {-sink_clustering_buffer sg13g2_inv_2 -tree_buf sg13g2_inv_4}
set cts_tap_max_slew 0.15
set cts_cluster_size 8
set cts_max_skew 0.15
# repair margins
# The route stage's extraction read the worst setup 0.55 to 0.67 ns below
# the tree stage's estimate (runs lead-c, lead-d, lead-f), which only the
# routed repair can take back, so the stages before routing keep 0.2 ns. The
# routed repair times the layout as sign-off does and works to the release
# target (0.15 ns) with 0.05 ns for the correlation's aim of 20 ps and
# the nets that it routes again. Hold keeps 0.1 ns: the target of 0.05 ns,
# and the memories' hold inputs, where 0.03 ns left nothing at sign-off.
set setup_margin 0.2
set setup_margin_routed 0.20
set routed_limit_margin 30
set hold_margin 0.1
# a partition promises its outputs 1.76 ns after its mean clock arrival
# (period, less setup uncertainty and its output budget), and the routed
# repair holds the top to that; the timer derates the figure once more
set partition_output_settle 1.76
set late_derate 1.05
# flat timing takes the top's output reference at the mean clock arrival of
# every register, the partitions' included, which lies 0.14 ns before that
# of the top's registers alone
set partition_output_margin 0.15
set hold_margin_last 0.05
# slew and load repaired again after the routed repair's legalization: the
# channel of banks 12 and 13 is nearly full, and a hold buffer carried out
# of it left bank 13's memory enable 1.4 ns of slew (run clock-3)
set repair_after_legalizing 1
# routed closing: the rounds aim past the target by what their extraction
# reads better than sign-off's (0.1 to 0.2 ns at the ports and the
# register file's paths in run alarm-1); settle sizes to the target and
# 0.1 ns for the correlation and the nets that it routes again
set rounds_setup_margin 0.4
set rounds_hold_margin 0.1
set settle_setup_margin 0.25
# slow corner clock slew at the registers beyond which settle sizes a leaf's
# driver up: sign-off's 150 ps at the typical corner read 0.240 to 0.263 ns
# there (1.60 to 1.75 times, run alarm-2)
set settle_clock_slew 0.235
# how much later a full-rate clock buffer's loads may be clocked when settle
# takes the buffer down a size (run alarm-2)
set settle_clock_delay 0.02

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustment 0.3
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power grid
set rail_width 0.44
set top_strap_width 2.20
set top_strap_pitch 50.40
set top_strap_offset 13.60
set sram_landing_width 3.0
# a routed tap's delay cells may grow in place, where a new cell could find
# no site near its net: from, to, delay gained at the slow corner (ns)
set clock_pad_swaps {{sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 0.27} {sg13g2_buf_4 sg13g2_dlygate4sd2_1 0.25} {sg13g2_buf_4 sg13g2_dlygate4sd1_1 0.16} {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 0.09}}
