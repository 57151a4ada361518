set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(NUM_THREADS)

# libraries, slow corner first so it sets the units
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# scan twins exist only for the plain reset flops, so everything else that
# holds state is barred, as are pads, fill, delay and tri-state cells
set_dont_use -quiet $env(SYNTH_DONT_USE)

# the clock gate wrapper instantiates the library's own test-enabled gate
unset_dont_use -quiet sg13g2_slgcp_1

set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    set blackboxes $env(SYNTH_BLACKBOXES)
}
set boxes {}
foreach box $blackboxes {
    lappend boxes -blackbox $box
}
# the bits of unpacked arrays are named as the sign-off rtl check reads the
# RTL, counted over the whole array (phase[0] to phase[127]) and not by element
read_rtl -top $env(SYNTH_TOP) -include rtl -arrays bits {*}$boxes -ignore_assertions $env(SYNTH_RTL)

# registers keep their names and places for the equivalence proof and the
# sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -format end > $out/worst_ends.rpt
report_checks -path_count 5 > $out/worst_paths.rpt
write_netlist $env(SYNTH_NETLIST)
