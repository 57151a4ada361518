# generic targets
set macro_halo 2.2
set check_macros {u_member0 MY u_member1 R0 u_member2 MY u_member3 R0 u_order_table* MX u_group_context* R0}
for {set bank 0} {$bank < 16} {incr bank} {
  dict set check_macros [format {g_bank\\\[%d\\\]*} $bank] [expr {$bank % 2 ? "R0" : "MX"}]
}
set check_pin_sides {
  ing* top
  egr_* bottom
  clk left rst_n left pclk left presetn left
  paddr* left psel left penable left pwrite left pwdata* left
  prdata* left pready left pslverr left irq left
  scan_* left
}
set check_top_layer Metal5

# the top's own targets: the L, its notch, the partition channels, the bank
# pairs and the read path stations
source [file join [file dirname [info script]] outline_checks.tcl]
