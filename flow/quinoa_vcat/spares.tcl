# spare cell groups
# Every point of the rows lies within spare_radius of a group. The grid
# pitch is the side of a square whose half diagonal is the radius less
# spare_margin, which allows for a group's move off its tile's centre to
# the nearest free rows. A tile that the groups placed before it already
# cover gets none.
set spare_radius 200.0
set spare_margin 20.0
set spare_rows 4
set spare_skip_covered 1

# pair channels
# The middle rows of a pair channel hold the ties of the memories' test and
# mask pins, the hold buffers into the memories and, at the channel's
# middle, the pair's register and memory taps. The grid therefore places no
# group at a channel's height. Each channel gets two groups of its own
# instead, at a quarter and three quarters of its length, one in each bank's
# register region on the rows that face the middle, and a channel end that
# faces the spine gets a third, in the upper bank's region. A group in a
# region moves only the bank's own registers, which the region holds anyway.
set spare_channel_masters $bank_masters
set spare_channel_groups 2
set spare_channel_clearance 120.0
set spare_channel_open_end 100.0

# the spine's head
# The hub's logic gathers where the spine meets the strip, and what a group
# pushes out of there goes down the spine into the middle rows of the pair
# beside it in column C, the fullest of the top. With a grid group in the
# spine beside bank 13 and others low in the strip they filled to 97%, and
# a hold buffer into bank 13 was legalized in the strip above the bank. No
# group stands in the spine beside the upper banks, nor in the strip's
# lowest spare_head_depth from column C to the order table. The spine there
# is reached from the groups at the ends of the upper channels beside it
# and from a strip group above the kept rows, which meet only while the
# depth stays under about 160 um.
set spare_head_depth 100.0
set head_banks [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $bank_masters} continue
    $inst getBBox
}]
set head_columns [lsort -integer -unique [lmap box $head_banks {$box xMin}]]
set head_bank_width [tcl::mathfunc::max {*}[lmap box $head_banks {$box dx}]]
set head_spine {}
foreach west [lrange $head_columns 0 end-1] east [lrange $head_columns 1 end] {
    set width [expr {$east - $west - $head_bank_width}]
    if {$head_spine eq "" || $width > [lindex $head_spine 0]} {
        set head_spine [list $width $west $east]
    }
}
lassign [lrange $head_spine 1 2] head_column spine_east
set spine_west [expr {$head_column + $head_bank_width}]
set banks_top [tcl::mathfunc::max {*}[lmap box $head_banks {$box yMax}]]
set upper_channel_top [tcl::mathfunc::max {*}[lmap box $head_banks {
    expr {[$box yMax] < $banks_top ? [continue] : [$box yMin]}
}]]
set order_table_west [tcl::mathfunc::min {*}[lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $order_table_master ? [[$inst getBBox] xMin] : [continue]}
}]]
set head_micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set spare_quiet_boxes [lmap box [list \
    [list $spine_west $upper_channel_top $spine_east $banks_top] \
    [list $head_column $banks_top $order_table_west [expr {$banks_top + round($spare_head_depth * $head_micron)}]]] {
    lmap value $box {expr {$value / $head_micron}}
}]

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
