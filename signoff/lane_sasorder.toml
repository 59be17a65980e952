# Lane partition, release 2.4

include = "signoff/lane.limits.toml"
design = "designs/lane_sasorder.json"
patience = 2

# The 2.4 RTL synthesized
[files]
synth = "build/sasorder/lane/synth.v"
def = "build/sasorder/lane/final.def"
gds = "build/sasorder/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# Port budgets, derived from the top's
[[timing.port]]
name = ["phy_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["cap_*"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["st_*", "desc_*", "cfg_*", "evt", "scan_in", "scan_out"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["rst_n", "scan_en"]
input_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["phy_tx_*", "cap_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30

[[allow]]
what = "unread_input"
names = ["desc_rsp_data[4]", "desc_rsp_data[5]", "desc_rsp_data[6]", "desc_rsp_data[7]", "desc_rsp_data[30]", "desc_rsp_data[31]"]
reason = "bits 4 to 7, 30 and 31 of a descriptor are reserved, and the whole descriptor word crosses the edge"

# The top's banks appear in the bench only
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# New layout on the 2.0 floorplan
#
# The lane is placed and routed again with its spare cell islands, as in
# release 2.1, so its ports, pins, pin order and outline are kept against the
# released 2.0 lane, whose pins releases 2.1 and 2.2 kept.
[frozen]
start = "build/store64/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 lays the lane out again with spare cell islands inside the 2.0 floorplan, with every pin in its 2.0 place"

# Sustained run with four lanes substituting at once, as at the top
[[goal]]
figure = "bench_store_dwords_per_cycle"
min = 4.0

[[goal]]
figure = "bench_lane_dwords_per_cycle"
min = 1.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 7

[[goal]]
figure = "bench_lost_dwords"
max = 0

# Power over the sustained window, the goal of releases 1.2 and 2.0
[[goal]]
figure = "power_mw"
max = 25.5

# Hold margin for a later metal-only fix, which cannot add a delay cell
[[goal]]
figure = "hold_slack_ns"
min = 0.05
