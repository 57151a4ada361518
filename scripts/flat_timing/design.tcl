# inputs, with the files that the sourcing script adds in own_inputs
set netlists [list $member_dir/layout/final.v $top_dir/layout/final.v]
set top_spef $top_dir/parasitics/$corner.spef
set member_spef $member_dir/parasitics/$corner.spef
set sdc $env(FLAT_SDC)
foreach file [concat $netlists $top_spef $member_spef $own_inputs $sdc $env(FLAT_LEFS) $env(FLAT_LIBS)] {
    if {![file readable $file]} {
        fail "missing input $file"
        finish
    }
}
note "$title, mode $mode, corner $corner"
note "top: $top_dir"
note "partition: $member_dir"

# design, linked through the partition's netlist
foreach lef $env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
if {[llength [get_lib_cells -quiet */vcat_member]]} {
    fail "a timing view of vcat_member was read, so the partition would not be timed from its netlist"
    finish
}
foreach netlist $netlists {
    read_verilog $netlist
}
read_checked link_design -hier quinoa_vcat

foreach member $members {
    set instance [get_cells -quiet $member]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        fail "$member is not linked to the partition's netlist"
        finish
    }
}
set leaves 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        fail "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
    }
}
note "linked: $leaves cells"

# parasitics of the top and of each copy
read_checked read_spef $top_spef
foreach member $members {
    read_checked read_spef -path $member $member_spef
}

# a driver without parasitics passes only where its net has no load, such
# as a memory output bit that nothing reads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
    finish
}
set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
set unloaded 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {![llength $driver]} {
        set driver [get_ports -quiet $pattern]
    }
    if {![llength $driver]} {
        fail "unannotated driver $name is not found"
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
        fail "net of $name has $loads loads and no parasitics"
    } else {
        incr unloaded
    }
}
if {$partial > 0} {
    fail "$partial drivers have parasitics on part of their net"
}
note "parasitics: $unannotated drivers without, $unloaded of them with no load, $partial in part"

# constraints as sign-off reads them, with the clock tree built and 5% OCV
set ::clock_tree_built 1
read_checked read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_sdc -no_timestamp $env(FLAT_REPORT_DIR)/$session.sdc
set handle [open $env(FLAT_REPORT_DIR)/$session.sdc]
set effective [read $handle]
close $handle
if {![regexp {set_timing_derate -early (\S+)} $effective -> early] || abs($early - 0.95) > 1e-6 ||
    ![regexp {set_timing_derate -late (\S+)} $effective -> late] || abs($late - 1.05) > 1e-6} {
    fail "the constraints do not derate cells and nets by 5% early and late"
}
if {![regexp {set_clock_uncertainty -setup (\S+) clk\n} $effective -> setup_uncertainty] ||
    ![regexp {set_clock_uncertainty -hold (\S+) clk\n} $effective -> hold_uncertainty]} {
    fail "no setup and hold uncertainty on clk"
    finish
}
set period [get_property [get_clocks clk] period]
note [format "clk period %.3f ns, uncertainty %.3f setup, %.3f hold" $period $setup_uncertainty $hold_uncertainty]

