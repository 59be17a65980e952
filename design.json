{"top": "jammer",
 "files": ["rtl/common/clock_gate.sv", "rtl/common/reset_sync.sv", "rtl/common/sram_512x64.sv", "rtl/common/sync_2ff.sv", "rtl/lane/crc32_step.sv", "rtl/lane/decode_8b10b.sv", "rtl/lane/encode_8b10b.sv", "rtl/lane/lane.sv", "rtl/lane/lane_classifier.sv", "rtl/lane/lane_decision.sv", "rtl/lane/lane_decoder.sv", "rtl/lane/lane_delay.sv", "rtl/lane/lane_encoder.sv", "rtl/lane/lane_fifo.sv", "rtl/lane/lane_matcher.sv", "rtl/lane/lane_output.sv", "rtl/lane/lane_planner.sv", "rtl/lane/lane_prim_loader.sv", "rtl/lane/lane_reader.sv", "rtl/lane/lane_regs.sv", "rtl/lane/lane_rx.sv", "rtl/lane/lane_tracker.sv", "rtl/lane/lane_tx.sv", "rtl/lane/lane_word_class.sv", "rtl/lane/scrambler_step.sv", "rtl/top/apb_bridge.sv", "rtl/top/apb_slave.sv", "rtl/top/desc_table.sv", "rtl/top/event_counters.sv", "rtl/top/irq_ctrl.sv", "rtl/top/jammer.sv", "rtl/top/lane_config.sv", "rtl/top/lane_reset.sv", "rtl/top/store_port.sv", "rtl/top/store_return.sv"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 9.411, "target_ns": 9.411}, {"port": "apb_clk", "period_ns": 20, "target_ns": 20}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "jammer_tb", "files": ["tb/model/jammer_model_pkg.sv", "tb/jammer_tb_pkg.sv", "tb/jammer_tb.sv"], "inc": [], "data": [], "seconds": 40,
              "plusargs": ["+test=fc", "+test=sas", "+test=sata", "+test=errors", "+test=apb", "+test=fifo", "+test=slots", "+test=prim", "+test=desc", "+test=reset_core", "+test=reset_apb", "+test=workload"]},
 "spec": "doc/specification.rst", "model": "tb/model/jammer_model_pkg.sv",
 "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "lane"], "platform": "ihp-sg13g2",
 "flow": {"config": "flow/layout.mk", "sdc": ["constraints/jammer_flow.sdc"]},
 "goal": {"figure": "area", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
