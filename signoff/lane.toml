# Lane partition

include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 2

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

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
names = ["desc_rsp_data[4]", "desc_rsp_data[5]", "desc_rsp_data[6]", "desc_rsp_data[7]", "desc_rsp_data[29]", "desc_rsp_data[30]", "desc_rsp_data[31]"]
reason = "bits 4 to 7 and 29 to 31 of a descriptor are reserved, and the whole descriptor word crosses the edge"

# The top's banks appear in the bench only
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
