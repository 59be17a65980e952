# Jammer top level, release 2.4

include = "signoff/jammer.limits.toml"
design = "designs/jammer_sasorder.json"
patience = 4

[files]
synth = "build/sasorder/jammer/synth.v"
def = "build/sasorder/jammer/final.def"
gds = "build/sasorder/jammer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jammer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jammer_shift.sdc"]

# Port budgets in scan shift, as in the functional mode
[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["cap*"]
modes = ["shift"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "scan_mode"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name = ["core_clk", "apb_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["phy_*"]
load_ff = 10

[[timing.port]]
name = ["cap*"]
load_ff = 40

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every access is a dword, so the two low address bits are ignored"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The 2.4 lane, judged by its own run
[[macro]]
name = "lane"
lef = "build/sasorder/lane/views/lane.lef"
gds = "build/sasorder/lane/final.gds"
lib = { slow_1p08V_125C = "build/sasorder/lane/views/lane_slow_1p08V_125C.lib", typ_1p20V_25C = "build/sasorder/lane/views/lane_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/sasorder/lane/views/lane_fast_1p32V_m40C.lib" }
report = "build/signoff/lane_sasorder/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through a reset_sync in its own clock domain"

# APB handshake and interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_bridge.ready", "u_apb_bridge.ack", "u_apb_reset.stage2", "u_irq_ctrl.irq_core"]
reason = "the request and acknowledge toggles, the core ready flag, the synchronized APB reset and the interrupt each pass through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr", "u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_bridge.response_data"]
reason = "address, write data and read data are held stable while their toggle crosses, and are captured only after it is seen"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# New layout on the 2.0 floorplan
#
# The top is placed and routed again with its spare cell islands and the
# revision code, so its ports, pins, pin order and outline are kept against
# the released 2.0 top.
[frozen]
start = "build/store64/jammer/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 lays the top out again with spare cell islands and the revision code inside the 2.0 floorplan, with every pin in its 2.0 place"

# Power over the sustained window with the four 2.4 lanes, the goal of release 2.0
[[goal]]
figure = "power_mw"
max = 133.0

# Hold margin for a later metal-only fix, which cannot add a delay cell
[[goal]]
figure = "hold_slack_ns"
min = 0.05
