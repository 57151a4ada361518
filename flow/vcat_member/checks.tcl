set check_utilization {63.0 2}
set check_macros {u_context_memory* R0 u_pack_memory* MX}
set check_pin_sides {ing_* top wr_* right cfg_* right clk right rst_n right scan_* right}
set check_top_layer Metal4
