# the layout tool's own repair of a routed layout: each round repairs on the
# tool's extraction, routes the changed nets and extracts again, and a round
# that loses is taken back; -all_gains lets a round route for any gain
proc routed_repair_rounds {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains
}
