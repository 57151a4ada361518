# Power of a level's clock network at the full clock rate, for comparing
# clock structures while a layout is built: every cell that clk reaches
# through buffers, inverters and delay cells, and the registers, memories
# and clock gates on those nets, at the typical corner with the clock's own
# activity (one rise and one fall a period). Trees behind the clock gates
# are left out, because under the workload their gates are shut nearly
# always, and so are data pins' activities, which the timer sets by default.
# The sign-off power check, with the workload's activity, is the judge; this
# is an estimate for one layout against another.
#
# Inputs (environment):
#   CLOCK_POWER_LIBS   typical Liberty files, cells first
#   CLOCK_POWER_DB     the layout's database
#   CLOCK_POWER_SPEF   its extracted parasitics, or empty for estimates
#   CLOCK_POWER_PERIOD clk's period, ns
#   CLOCK_POWER_GATES  clock gate cells
foreach lib $env(CLOCK_POWER_LIBS) {
    read_liberty $lib
}
read_db $env(CLOCK_POWER_DB)
create_clock -name clk -period $env(CLOCK_POWER_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
if {$env(CLOCK_POWER_SPEF) ne ""} {
    read_spef $env(CLOCK_POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# the kind of a clock network cell by its name and master
proc kind {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match clk_trunk_* $name]} { return trunk }
    if {[string match clk_pad_* $name]} { return pad }
    if {[string match clkbuf* $name]} { return tree }
    if {[$master getName] in $::env(CLOCK_POWER_GATES)} { return gate }
    if {[$master isBlock]} { return macro }
    if {[$master isSequential]} { return register }
    return other
}

set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_power: no clk port or net"
    exit 1
}
set todo [list [$port getNet]]
set seen [dict create]
set power [dict create]
set count [dict create]
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [kind $inst]
        # the clock goes on through the network's own cells only
        if {$kind in {trunk pad tree other}} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend todo [$pin getNet]
                }
            }
        }
        set figures [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
        if {[llength $figures] != 4} {
            puts "clock_power: no power for [$inst getName]"
            exit 1
        }
        dict incr count $kind
        if {![dict exists $power $kind]} {
            dict set power $kind 0.0
        }
        dict set power $kind [expr {[dict get $power $kind] + [lindex $figures 3]}]
    }
}

set total 0.0
puts [format "%-10s %6s %9s" kind cells mW]
foreach kind {trunk pad tree gate register macro other} {
    if {![dict exists $count $kind]} continue
    set mw [expr {[dict get $power $kind] * 1e3}]
    puts [format "%-10s %6d %9.3f" $kind [dict get $count $kind] $mw]
    if {$kind ne "macro"} {
        set total [expr {$total + $mw}]
    }
}
puts [format "%-10s %6s %9.3f" "total" "" $total]
puts "(total without the memories and partitions, whose clock pins' power their own figures hold)"
