# spare cell groups
# Every point of the rows lies within spare_radius of a group. The grid
# pitch is the side of a square whose half diagonal is the radius less
# spare_margin, which allows for a group's move off its tile's centre to
# the nearest free rows.
set spare_radius 200.0
set spare_margin 20.0
set spare_rows 4

# master and count of each group; ties are added to drive the inputs
set spare_cells {
    sg13g2_sdfrbpq_1 4
    sg13g2_inv_2 4
    sg13g2_inv_4 4
    sg13g2_buf_2 4
    sg13g2_buf_4 4
    sg13g2_nand2_1 6
    sg13g2_nor2_1 6
    sg13g2_xor2_1 4
    sg13g2_mux2_1 4
    sg13g2_a21oi_1 4
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# the flops' resets are tied inactive and every other input low, the clock
# included, so that the clock tree finds no sinks among them
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
