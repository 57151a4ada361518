# Partition outputs at their budget
# A partition's timing view gives its outputs as early as its layout makes
# them, so the top is repaired as if each settled as late as the partition's
# constraints allow: the partition's mean clock arrival, which the views
# stage writes beside the views, plus the budget's settling time. Every
# stage that repairs the routed top reads them, since a stage without them
# lets the top's side of a partition output use the partition's share of
# the cycle (run signoff-19: 6.443 ns of the 6.0 ns budget at u_member3's
# wr_data[47], after the settle stage's slew repair).
proc partition_output_budgets {stage} {
    if {![info exists ::partition_output_settle]} {
        return
    }
    read_partition_clock
    set insertion [dict get $::partition_clock_arrival slow]
    set settle [expr {$insertion + ($::partition_output_settle + $::partition_output_margin) / $::late_derate}]
    foreach inst [get_cells -filter "ref_name == $::partition_master"] {
        set clock [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
        puts [format "%s: %s outputs at %.3f ns after its clock pin" $stage [get_full_name $inst] $settle]
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set_assigned_delay -cell -corner slow -max -from $clock -to $pin $settle
        }
    }
}

# the worst setup slack through each partition's outputs, with the budgets
# above in force
proc report_partition_outputs {stage} {
    if {![info exists ::partition_output_settle]} {
        return
    }
    foreach inst [get_cells -filter "ref_name == $::partition_master"] {
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "$stage: no timed path leaves [get_full_name $inst]"
        }
        set end [lindex $ends 0]
        puts [format "%s: %s outputs, worst setup slack %.3f ns at %s" $stage [get_full_name $inst] \
            [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
}
