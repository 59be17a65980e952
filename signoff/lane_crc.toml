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
except = ["_17647_", "_17650_", "_17651_", "_17652_", "_17653_", "_17654_", "_17781_", "_17784_", "_17790_", "_17793_", "_17794_", "_17796_", "_17797_", "_17798_", "_17800_", "_17801_", "_17802_", "_17803_", "_17804_", "_17805_", "_17806_", "_17807_", "_17808_", "_17811_", "_17812_", "_17813_", "_17816_", "_17817_", "_17818_", "_17819_", "_17820_", "_17821_", "_17823_", "_17824_", "_17825_", "_17826_", "_17827_", "_17828_", "_17829_", "_17830_", "_17831_", "_17833_", "_17834_", "_17835_", "_17836_", "_17837_", "_17838_", "_17839_", "_17840_", "_17841_", "_17842_", "_17843_", "_17844_", "_17845_", "_17846_", "_17847_", "_17848_", "_17849_", "_17850_", "_17851_", "_17852_", "_17853_", "_17854_", "_17855_", "_17856_", "_17857_", "_17858_", "_17859_", "_17860_", "_17861_", "_17862_", "_17863_", "_17864_", "_17865_", "_17866_", "_17867_", "_17868_", "_17869_", "_17870_", "_17871_", "_17872_", "_17873_", "_17874_", "_17875_", "_17876_", "_17877_", "_17878_", "_17879_", "_17880_", "_17881_", "_17882_", "_17883_", "_17884_", "_17885_", "_17886_", "_17887_", "_17888_", "_17889_", "_17890_", "_17891_", "_17892_", "_17893_", "_17894_", "_17895_", "_22265_", "_22358_", "_22359_", "_22360_", "_22361_", "eco_clkbuf_1", "eco_clkbuf_10", "eco_clkbuf_11", "eco_clkbuf_12", "eco_clkbuf_13", "eco_clkbuf_14", "eco_clkbuf_15", "eco_clkbuf_16", "eco_clkbuf_17", "eco_clkbuf_18", "eco_clkbuf_19", "eco_clkbuf_2", "eco_clkbuf_20", "eco_clkbuf_21", "eco_clkbuf_22", "eco_clkbuf_23", "eco_clkbuf_24", "eco_clkbuf_25", "eco_clkbuf_26", "eco_clkbuf_27", "eco_clkbuf_28", "eco_clkbuf_29", "eco_clkbuf_3", "eco_clkbuf_4", "eco_clkbuf_5", "eco_clkbuf_6", "eco_clkbuf_7", "eco_clkbuf_8", "eco_clkbuf_9", "fanout7071", "fanout7072", "fanout7093", "rebuffer2053", "rebuffer2054", "rebuffer2055", "rebuffer2056", "rebuffer2842", "rebuffer2843", "rebuffer2844", "rebuffer2845", "rebuffer2846", "rebuffer2849", "rebuffer2850", "rebuffer4700", "rebuffer5781", "rebuffer5782", "u_tx.u_output.ahead_end_eof$_DFF_PN0_", "u_tx.u_output.ahead_end_seen$_DFF_PN0_", "u_tx.u_output.ahead_repeat_cont$_SDFF_PP0_", "u_tx.u_output.ahead_repeat_data[0]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[10]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[11]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[12]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[13]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[14]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[15]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[16]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[17]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[18]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[19]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[1]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[20]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[21]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[22]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[23]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[24]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[25]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[26]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[27]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[28]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[29]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[2]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[30]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[31]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[3]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[4]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[5]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[6]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[7]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[8]$_DFF_P_", "u_tx.u_output.ahead_repeat_data[9]$_DFF_P_", "u_tx.u_output.ahead_repeat_found$_DFF_PN0_", "u_tx.u_output.held$_DFFE_PN0P_", "u_tx.u_output.held_crc[0]$_DFFE_PP_", "u_tx.u_output.held_crc[10]$_DFFE_PP_", "u_tx.u_output.held_crc[11]$_DFFE_PP_", "u_tx.u_output.held_crc[12]$_DFFE_PP_", "u_tx.u_output.held_crc[13]$_DFFE_PP_", "u_tx.u_output.held_crc[14]$_DFFE_PP_", "u_tx.u_output.held_crc[15]$_DFFE_PP_", "u_tx.u_output.held_crc[16]$_DFFE_PP_", "u_tx.u_output.held_crc[17]$_DFFE_PP_", "u_tx.u_output.held_crc[18]$_DFFE_PP_", "u_tx.u_output.held_crc[19]$_DFFE_PP_", "u_tx.u_output.held_crc[1]$_DFFE_PP_", "u_tx.u_output.held_crc[20]$_DFFE_PP_", "u_tx.u_output.held_crc[21]$_DFFE_PP_", "u_tx.u_output.held_crc[22]$_DFFE_PP_", "u_tx.u_output.held_crc[23]$_DFFE_PP_", "u_tx.u_output.held_crc[24]$_DFFE_PP_", "u_tx.u_output.held_crc[25]$_DFFE_PP_", "u_tx.u_output.held_crc[26]$_DFFE_PP_", "u_tx.u_output.held_crc[27]$_DFFE_PP_", "u_tx.u_output.held_crc[28]$_DFFE_PP_", "u_tx.u_output.held_crc[29]$_DFFE_PP_", "u_tx.u_output.held_crc[2]$_DFFE_PP_", "u_tx.u_output.held_crc[30]$_DFFE_PP_", "u_tx.u_output.held_crc[31]$_DFFE_PP_", "u_tx.u_output.held_crc[3]$_DFFE_PP_", "u_tx.u_output.held_crc[4]$_DFFE_PP_", "u_tx.u_output.held_crc[5]$_DFFE_PP_", "u_tx.u_output.held_crc[6]$_DFFE_PP_", "u_tx.u_output.held_crc[7]$_DFFE_PP_", "u_tx.u_output.held_crc[8]$_DFFE_PP_", "u_tx.u_output.held_crc[9]$_DFFE_PP_", "u_tx.u_output.held_data[0]$_DFFE_PP_", "u_tx.u_output.held_data[10]$_DFFE_PP_", "u_tx.u_output.held_data[11]$_DFFE_PP_", "u_tx.u_output.held_data[12]$_DFFE_PP_", "u_tx.u_output.held_data[13]$_DFFE_PP_", "u_tx.u_output.held_data[14]$_DFFE_PP_", "u_tx.u_output.held_data[15]$_DFFE_PP_", "u_tx.u_output.held_data[16]$_DFFE_PP_", "u_tx.u_output.held_data[17]$_DFFE_PP_", "u_tx.u_output.held_data[18]$_DFFE_PP_", "u_tx.u_output.held_data[19]$_DFFE_PP_", "u_tx.u_output.held_data[1]$_DFFE_PP_", "u_tx.u_output.held_data[20]$_DFFE_PP_", "u_tx.u_output.held_data[21]$_DFFE_PP_", "u_tx.u_output.held_data[22]$_DFFE_PP_", "u_tx.u_output.held_data[23]$_DFFE_PP_", "u_tx.u_output.held_data[24]$_DFFE_PP_", "u_tx.u_output.held_data[25]$_DFFE_PP_", "u_tx.u_output.held_data[26]$_DFFE_PP_", "u_tx.u_output.held_data[27]$_DFFE_PP_", "u_tx.u_output.held_data[28]$_DFFE_PP_", "u_tx.u_output.held_data[29]$_DFFE_PP_", "u_tx.u_output.held_data[2]$_DFFE_PP_", "u_tx.u_output.held_data[30]$_DFFE_PP_", "u_tx.u_output.held_data[31]$_DFFE_PP_", "u_tx.u_output.held_data[3]$_DFFE_PP_", "u_tx.u_output.held_data[4]$_DFFE_PP_", "u_tx.u_output.held_data[5]$_DFFE_PP_", "u_tx.u_output.held_data[6]$_DFFE_PP_", "u_tx.u_output.held_data[7]$_DFFE_PP_", "u_tx.u_output.held_data[8]$_DFFE_PP_", "u_tx.u_output.held_data[9]$_DFFE_PP_", "u_tx.u_output.held_k[0]$_DFFE_PP_", "u_tx.u_output.held_k[1]$_DFFE_PP_", "u_tx.u_output.held_k[2]$_DFFE_PP_", "u_tx.u_output.held_k[3]$_DFFE_PP_", "u_tx.u_output.merge_align$_DFF_P_", "u_tx.u_output.merge_cont$_SDFF_PP0_", "u_tx.u_output.merge_ends_run$_DFF_P_", "u_tx.u_output.repeating$_DFFE_PN0P_", "u_tx.u_output.run_primitive[0]$_DFFE_PP_", "u_tx.u_output.run_primitive[10]$_DFFE_PP_", "u_tx.u_output.run_primitive[11]$_DFFE_PP_", "u_tx.u_output.run_primitive[12]$_DFFE_PP_", "u_tx.u_output.run_primitive[13]$_DFFE_PP_", "u_tx.u_output.run_primitive[14]$_DFFE_PP_", "u_tx.u_output.run_primitive[15]$_DFFE_PP_", "u_tx.u_output.run_primitive[16]$_DFFE_PP_", "u_tx.u_output.run_primitive[17]$_DFFE_PP_", "u_tx.u_output.run_primitive[18]$_DFFE_PP_", "u_tx.u_output.run_primitive[19]$_DFFE_PP_", "u_tx.u_output.run_primitive[1]$_DFFE_PP_", "u_tx.u_output.run_primitive[20]$_DFFE_PP_", "u_tx.u_output.run_primitive[21]$_DFFE_PP_", "u_tx.u_output.run_primitive[22]$_DFFE_PP_", "u_tx.u_output.run_primitive[23]$_DFFE_PP_", "u_tx.u_output.run_primitive[24]$_DFFE_PP_", "u_tx.u_output.run_primitive[25]$_DFFE_PP_", "u_tx.u_output.run_primitive[26]$_DFFE_PP_", "u_tx.u_output.run_primitive[27]$_DFFE_PP_", "u_tx.u_output.run_primitive[28]$_DFFE_PP_", "u_tx.u_output.run_primitive[29]$_DFFE_PP_", "u_tx.u_output.run_primitive[2]$_DFFE_PP_", "u_tx.u_output.run_primitive[30]$_DFFE_PP_", "u_tx.u_output.run_primitive[31]$_DFFE_PP_", "u_tx.u_output.run_primitive[3]$_DFFE_PP_", "u_tx.u_output.run_primitive[4]$_DFFE_PP_", "u_tx.u_output.run_primitive[5]$_DFFE_PP_", "u_tx.u_output.run_primitive[6]$_DFFE_PP_", "u_tx.u_output.run_primitive[7]$_DFFE_PP_", "u_tx.u_output.run_primitive[8]$_DFFE_PP_", "u_tx.u_output.run_primitive[9]$_DFFE_PP_"]
reason = "the CRC hold patch sweeps the gates of the cones that it replaces in the output path, and its new flops join the clock tree, some on new leaf buffers beside the released ones"

# Size of the ECO
#
# The patch replaces the cones of 43 registers of the output path and adds
# 141 registers: about 1,560 gates and flops from the patched synthesis, a
# leaf buffer for each 8 new flops that find no room on a released leaf, and
# the repair's buffers. No released cell may move. Every net with a new or
# moved pin is routed again, and sign-off also counts the nets beside them
# whose wires the router changed (3,032 at the run that set this bound).
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3300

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
