# options of the layout tool's own tree builder, beyond OpenROAD's, for each
# kind of tree that the clock tree stage builds (gate, gate_tap, tap):
# -max_skew bounds the skew, which the builder otherwise spends on timing,
# at the level's cts_max_skew; -max_slew sets the slew that the trees of the
# register taps aim at on their registers, where a level gives
# cts_tap_max_slew, in place of the libraries' pace
proc cts_tool_options {kind} {
    set options [list -max_skew $::cts_max_skew]
    if {$kind eq "tap" && [info exists ::cts_tap_max_slew]} {
        lappend options -max_slew $::cts_tap_max_slew
    }
    return $options
}
