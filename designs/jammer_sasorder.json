{"top": "jammer",
 "files": ["build/sasorder/src/rtl/common/clock_gate.sv", "build/sasorder/src/rtl/common/reset_sync.sv", "build/sasorder/src/rtl/common/sram_1024x64.sv", "build/sasorder/src/rtl/common/sync_2ff.sv", "build/sasorder/src/rtl/lane/crc32_step.sv", "build/sasorder/src/rtl/lane/decode_8b10b.sv", "build/sasorder/src/rtl/lane/encode_8b10b.sv", "build/sasorder/src/rtl/lane/lane.sv", "build/sasorder/src/rtl/lane/lane_classifier.sv", "build/sasorder/src/rtl/lane/lane_decision.sv", "build/sasorder/src/rtl/lane/lane_decoder.sv", "build/sasorder/src/rtl/lane/lane_delay.sv", "build/sasorder/src/rtl/lane/lane_encoder.sv", "build/sasorder/src/rtl/lane/lane_fifo.sv", "build/sasorder/src/rtl/lane/lane_matcher.sv", "build/sasorder/src/rtl/lane/lane_output.sv", "build/sasorder/src/rtl/lane/lane_planner.sv", "build/sasorder/src/rtl/lane/lane_prim_loader.sv", "build/sasorder/src/rtl/lane/lane_reader.sv", "build/sasorder/src/rtl/lane/lane_regs.sv", "build/sasorder/src/rtl/lane/lane_rx.sv", "build/sasorder/src/rtl/lane/lane_tracker.sv", "build/sasorder/src/rtl/lane/lane_tx.sv", "build/sasorder/src/rtl/lane/lane_word_class.sv", "build/sasorder/src/rtl/lane/scrambler_step.sv", "build/sasorder/src/rtl/top/apb_bridge.sv", "build/sasorder/src/rtl/top/apb_slave.sv", "build/sasorder/src/rtl/top/desc_table.sv", "build/sasorder/src/rtl/top/event_counters.sv", "build/sasorder/src/rtl/top/irq_ctrl.sv", "build/sasorder/src/rtl/top/jammer.sv", "build/sasorder/src/rtl/top/lane_config.sv", "build/sasorder/src/rtl/top/lane_reset.sv", "build/sasorder/src/rtl/top/revision_code.sv", "build/sasorder/src/rtl/top/store_port.sv", "build/sasorder/src/rtl/top/store_return.sv"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 9.411, "target_ns": 9.411}, {"port": "apb_clk", "period_ns": 20, "target_ns": 20}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "jammer_tb", "files": ["build/sasorder/src/tb/model/jammer_model_pkg.sv", "build/sasorder/src/tb/jammer_tb_pkg.sv", "build/sasorder/src/tb/link_checker.sv", "build/sasorder/src/tb/jammer_tb.sv"], "inc": [], "data": [], "seconds": 40,
              "plusargs": ["+test=fc", "+test=sas", "+test=sata", "+test=errors", "+test=apb", "+test=fifo", "+test=slots", "+test=prim", "+test=desc", "+test=reset_core", "+test=reset_apb", "+test=workload"]},
 "spec": "doc/specification.rst", "model": "build/sasorder/src/tb/model/jammer_model_pkg.sv",
 "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "lane"], "platform": "ihp-sg13g2",
 "flow": {"config": "flow/layout.mk", "sdc": ["constraints/jammer_flow.sdc"]},
 "goal": {"figure": "area", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
