include = ["signoff/quinoa_vcat.limits.toml", "signoff/quinoa_vcat_eco.removed.toml"]
design = "designs/quinoa_vcat_eco.json"

[files]
synth = "build/quinoa_vcat_eco/1_synth.v"
def = "build/quinoa_vcat_eco/6_final.def"
gds = "build/quinoa_vcat_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quinoa_vcat.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quinoa_vcat.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "vcat_member"
lef = "build/vcat_member/views/vcat_member.lef"
gds = "build/vcat_member/6_final.gds"
lib = { slow = "build/vcat_member/views/vcat_member_slow.lib", typical = "build/vcat_member/views/vcat_member_typ.lib", fast = "build/vcat_member/views/vcat_member_fast.lib" }
report = "build/signoff/vcat_member/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins; rst_n enters u_clk_reset, presetn enters u_pclk_reset and u_bridge_reset, and scan_mode, low in this mode, is the only other load"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_bridge.ack"]
reason = "request and acknowledge levels of the four-phase APB handshake, each taken through a vcat_sync on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.event_request", "u_apb_slave.event_ack"]
reason = "four-phase handshake of each interrupt event, each level through a vcat_sync on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_write_data"]
reason = "held by the pclk side from before the request rises until the acknowledge is seen; the clk side captures them only after u_request_sync has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.ack_read_data", "u_apb_bridge.ack_error"]
reason = "held by the clk side from before the acknowledge rises until the request falls; the pclk side takes them only after u_ack_sync has seen the acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's own flip-flops are swapped to scan flip-flops after the floorplan and stitched into chains 16 to 23 after the first global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset of the APB address is ignored, as the interface says"

[frozen]
start = "build/quinoa_vcat/6_final.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "release 1.1 adds the group event registers to the routed top of release 1.0; the exceptions are the gates that the ECO removed as dead logic, each by name"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 6000
