include = "signoff/vcat_member.limits.toml"
design = "designs/vcat_member.json"

[files]
synth = "build/vcat_member/1_synth.v"
def = "build/vcat_member/6_final.def"
gds = "build/vcat_member/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcat_member.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_member.shift.sdc"]

# the partition's own budgets, which hold in each of its four places in the
# top: every port is registered inside, so the top takes most of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [-0.1, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 31.0]
output_ns = [-0.1, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's memories, which the bench of the partition in place simulates
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n enters through u_reset_sync, which asserts and releases on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode takes rst_n past u_reset_sync, and the tester holds it inactive through every shift"

# release 2.0's targets
[[goal]]
figure = "setup_slack_ns"
min = 0.200

[[goal]]
figure = "hold_slack_ns"
min = 0.050
