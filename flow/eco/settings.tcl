# release 1.1: group event registers on the routed top of release 1.0

# the weakest buffer and inverter are barred at the top, so the copied cones
# take the next size
set eco_master_swap {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
}

# the new flip-flops join the shortest clk chain, which ends in the register
# file
set eco_scan_chain 22

# a new load joins a net of its buffer tree within this distance, else a new
# buffer (for a clock sink, a leaf buffer fed from a leaf's parent); nets keep
# the library's fanout limit
set eco_clock_reach 60.0
set eco_fanout_limit 8

# buffer trees that the new loads may join anywhere along
set eco_tree_buffers {sg13g2_buf_*}
set eco_tree_buffer sg13g2_buf_4

# rounds of rerouting the nets of router violations and antennas
set eco_route_rounds 3


# target density of the placer as it spreads the new cells among the locked
# ones, a little above the top's 68% after release 1.0's repairs
set eco_place_density 0.75

# a gate of release 1.0 on a short path is tried at a larger size only where
# its output slew exceeds this (ns)
set eco_sizing_slew 0.4
