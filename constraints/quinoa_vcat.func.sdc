# clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan held off in functional operation
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps both reset synchronizers in the reset path
set_case_analysis 0 [get_ports scan_mode]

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

# ingress from the low-order pointer processor
set ingress [get_ports {ing0_* ing1_* ing2_* ing3_*}]
set_input_delay -clock clk -max [expr {3.6 + $clk_late}] $ingress
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $ingress

# egress to the GFP decapsulator
set egress [get_ports {egr_data[*] egr_group[*] egr_valid}]
set_output_delay -clock clk -max [expr {4.0 - $clk_late}] $egress
set_output_delay -clock clk -min [expr {0.0 - $clk_early}] $egress
set_input_delay -clock clk -max [expr {4.0 + $clk_late}] [get_ports egr_ready]
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] [get_ports egr_ready]

# apb
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay -clock pclk -max [expr {9.0 + $pclk_late}] $apb_inputs
set_input_delay -clock pclk -min [expr {0.0 + $pclk_early}] $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay -clock pclk -max [expr {9.0 - $pclk_late}] $apb_outputs
set_output_delay -clock pclk -min [expr {0.0 - $pclk_early}] $apb_outputs

# scan chains, 30% of the chain's clock; chain 23 holds the pclk flops
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay -clock clk -max [expr {2.4 + $clk_late}] $clk_scan_in
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $clk_scan_in
set_output_delay -clock clk -max [expr {2.4 - $clk_late}] $clk_scan_out
set_output_delay -clock clk -min [expr {0.0 - $clk_early}] $clk_scan_out
set_input_delay -clock pclk -max [expr {6.0 + $pclk_late}] [get_ports {scan_in[23]}]
set_input_delay -clock pclk -min [expr {0.0 + $pclk_early}] [get_ports {scan_in[23]}]
set_output_delay -clock pclk -max [expr {6.0 - $pclk_late}] [get_ports {scan_out[23]}]
set_output_delay -clock pclk -min [expr {0.0 - $pclk_early}] [get_ports {scan_out[23]}]

# scan controls
# The flow lifts the case analysis on scan_en so that shift paths get hold
# repair, and every scan enable pin is then timed from this budget.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay -clock clk -max [expr {2.4 + $clk_late}] $scan_controls
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $scan_controls

# resets
# rst_n and presetn are asserted asynchronously and each meets a reset
# synchronizer first, so the pin only needs its wire bounded to one clk
# period, from the pin, as in the partition. A port budget inside the bound
# would count the mean clock arrival too, which the designed tree puts at
# about 2.5 ns, and left the wire to the partitions' synchronizers 0.26 ns
# short (run lead-h).
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the synchronizer's first stage may capture either value, so no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# every path between the two domains ends on a vcat_sync or on data that the
# four-phase handshake holds steady until the other side has synchronized the
# request or the acknowledge, so one clk period bounds the skew between bits
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
