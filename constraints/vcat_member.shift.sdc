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

set period 40.0
# every port is registered inside, so the top takes most of the period
set input_budget [expr {0.775 * $period}]
set output_budget [expr {0.75 * $period}]
# outputs stay put for 0.1 ns past the mean clock arrival, because the top's
# shortest path from a partition output to its capture register is 0.04 ns
# short of hold on its own
set output_hold -0.1

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift: scan_en high selects the scan data of every scan flop and
# scan_mode high takes the reset straight from the pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# the write buses of the west column cross the east column on Metal5, 900 um
# with no place for a buffer, so their drivers inside are sized for it
set_load 0.4 [get_ports wr_*]

set clk_late [budget_mean clk max]
set clk_early [budget_mean clk min]

# ingress
set ingress [get_ports {ing_data* ing_member* ing_v5 ing_k4 ing_valid}]
set_input_delay -clock clk -max [expr {$input_budget + $clk_late}] $ingress
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $ingress

# member words to the write lane
set writes [get_ports {wr_valid wr_kind wr_group* wr_slot* wr_base* wr_time* wr_data*}]
set_output_delay -clock clk -max [expr {$output_budget - $clk_late}] $writes
set_output_delay -clock clk -min [expr {$output_hold - $clk_early}] $writes

# register access
set requests [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay -clock clk -max [expr {$input_budget + $clk_late}] $requests
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $requests
set responses [get_ports {cfg_rdata* cfg_ack cfg_alarm}]
set_output_delay -clock clk -max [expr {$output_budget - $clk_late}] $responses
set_output_delay -clock clk -min [expr {$output_hold - $clk_early}] $responses

# scan
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay -clock clk -max [expr {$input_budget + $clk_late}] $scan_inputs
set_input_delay -clock clk -min [expr {0.0 + $clk_early}] $scan_inputs
set_output_delay -clock clk -max [expr {$output_budget - $clk_late}] [get_ports scan_out*]
set_output_delay -clock clk -min [expr {$output_hold - $clk_early}] [get_ports scan_out*]

# reset
# in shift scan_mode takes rst_n past u_reset_sync to the reset pins, and
# the tester holds it inactive through every shift, so it is asynchronous
# here too and only its wires are bounded, to the partition's share
set_max_delay -ignore_clock_latency [expr {$period - $input_budget}] -from [get_ports rst_n]
# held inactive while the clock runs, so no hold check applies
set_false_path -hold -from [get_ports rst_n]
