# clocks, both at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift: scan enable high through the whole mode
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# the tester holds both resets released while it shifts, because with the
# synchronizers bypassed a reset edge would clear every chain at once
set_case_analysis 1 [get_ports {rst_n presetn}]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# port budgets count from the mean clock arrival at the registers, as plain
# times: the slow corner's mean for the latest times and the fast corner's
# for the earliest, so that a session with both corners loaded (the flow
# names them slow and fast) gives every port the times that a session with
# one corner gives it; an input arrives its delay after the mean, and an
# output is captured the period less its delay after it
proc budget_mean {clock side} {
    if {[catch {mean_clock_arrival $clock} mean]} {
        set mean [mean_clock_arrival $clock [dict get {max slow min fast} $side]]
    }
    return $mean
}
set clk_late [budget_mean clk max]
set clk_early [budget_mean clk min]
set pclk_late [budget_mean pclk max]
set pclk_early [budget_mean pclk min]

# data ports, 30% of the period
set clk_inputs [get_ports {ing0_* ing1_* ing2_* ing3_* egr_ready}]
set_input_delay -clock clk -max [expr {12.0 + $clk_late}] $clk_inputs
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $clk_inputs
set clk_outputs [get_ports {egr_data[*] egr_group[*] egr_valid}]
set_output_delay -clock clk -max [expr {12.0 - $clk_late}] $clk_outputs
set_output_delay -clock clk -min [expr {0.0 - $clk_early}] $clk_outputs
set pclk_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay -clock pclk -max [expr {12.0 + $pclk_late}] $pclk_inputs
set_input_delay -clock pclk -min [expr {0.0 + $pclk_early}] $pclk_inputs
set pclk_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay -clock pclk -max [expr {12.0 - $pclk_late}] $pclk_outputs
set_output_delay -clock pclk -min [expr {0.0 - $pclk_early}] $pclk_outputs

# scan chains; chain 23 holds the pclk flops
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay -clock clk -max [expr {12.0 + $clk_late}] $clk_scan_in
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $clk_scan_in
set_output_delay -clock clk -max [expr {12.0 - $clk_late}] $clk_scan_out
set_output_delay -clock clk -min [expr {0.0 - $clk_early}] $clk_scan_out
set_input_delay -clock pclk -max [expr {12.0 + $pclk_late}] [get_ports {scan_in[23]}]
set_input_delay -clock pclk -min [expr {0.0 + $pclk_early}] [get_ports {scan_in[23]}]
set_output_delay -clock pclk -max [expr {12.0 - $pclk_late}] [get_ports {scan_out[23]}]
set_output_delay -clock pclk -min [expr {0.0 - $pclk_early}] [get_ports {scan_out[23]}]

# clk and pclk crossings
# no chain mixes the clocks, and the functional crossings end on a vcat_sync
# or on handshake-held data as in functional mode, so they keep the same bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the clocks come from separate tester channels with no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
