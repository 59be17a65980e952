# Lane partition, release 1.1

include = "signoff/lane.limits.toml"
design = "designs/lane_crc.json"
patience = 2

# The patched RTL synthesized again, so that equivalence proves the ECO lane
# against the new function
[files]
synth = "build/eco/lane/synth.v"
def = "build/eco/lane/final.def"
gds = "build/eco/lane/final.gds"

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

# ECO on the 1.0 routed lane
#
# The except list is written by make eco-frozen-except from the ECO stage's
# list of the cells that it removes or moves and the flops that it adds.
[frozen]
start = "build/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the CRC hold patch removes and moves the cells of the registers it changes in lane_output and lane_tx, and its new flops join the clock tree"

# Size of the ECO, provisional until the patch is recorded
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 800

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
