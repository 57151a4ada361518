# clk trunk of the partition
# The root stands at the clk pin in the middle of the east edge, and the
# tool's tree for every register and clock gate hangs from it, since the
# registers lie within 800 um of the pin. The two memories have a tap of
# their own on the port beside the root, between their clock pins, so that
# their clock comes ahead of the registers' by one buffer.

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [clock_microns [$pin_box xMin]]
set pin_y [clock_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# memories
set memory_pins {}
foreach iterm [clock_sinks $clock_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_pins $iterm
    }
}
set xs [lmap iterm $memory_pins { clock_microns [[$iterm getBBox] xMin] }]
set memory_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]

clock_root clk [expr {$pin_x - $clock_root_offset}] $pin_y
clock_node memory $clock_net $memory_x $pin_y $clock_memory_buffer
dict set clock_taps memory [list [lindex [dict get $clock_nodes memory] 1] {}]
clock_take memory $memory_pins

# registers and clock gates on the root
dict set clock_taps root [list [lindex [dict get $clock_nodes root] 1] {}]
set clock_trunk_nets {}
clock_take root [clock_sinks $clock_net]

set left [clock_sinks $clock_net]
if {[llength $left]} {
    error "clock: [llength $left] sinks of clk on no tap"
}
