{"top": "lane",
 "files": ["build/fixes/src/rtl/common/clock_gate.sv", "build/fixes/src/rtl/common/reset_sync.sv", "build/fixes/src/rtl/common/sram_1024x64.sv", "build/fixes/src/rtl/common/sync_2ff.sv", "build/fixes/src/rtl/lane/crc32_step.sv", "build/fixes/src/rtl/lane/decode_8b10b.sv", "build/fixes/src/rtl/lane/encode_8b10b.sv", "build/fixes/src/rtl/lane/lane.sv", "build/fixes/src/rtl/lane/lane_classifier.sv", "build/fixes/src/rtl/lane/lane_decision.sv", "build/fixes/src/rtl/lane/lane_decoder.sv", "build/fixes/src/rtl/lane/lane_delay.sv", "build/fixes/src/rtl/lane/lane_encoder.sv", "build/fixes/src/rtl/lane/lane_fifo.sv", "build/fixes/src/rtl/lane/lane_matcher.sv", "build/fixes/src/rtl/lane/lane_output.sv", "build/fixes/src/rtl/lane/lane_planner.sv", "build/fixes/src/rtl/lane/lane_prim_loader.sv", "build/fixes/src/rtl/lane/lane_reader.sv", "build/fixes/src/rtl/lane/lane_regs.sv", "build/fixes/src/rtl/lane/lane_rx.sv", "build/fixes/src/rtl/lane/lane_tracker.sv", "build/fixes/src/rtl/lane/lane_tx.sv", "build/fixes/src/rtl/lane/lane_word_class.sv", "build/fixes/src/rtl/lane/scrambler_step.sv"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 9.411, "target_ns": 9.411}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "bench": {"top": "jammer_tb", "files": ["build/fixes/src/rtl/top/apb_bridge.sv", "build/fixes/src/rtl/top/apb_slave.sv", "build/fixes/src/rtl/top/desc_table.sv", "build/fixes/src/rtl/top/event_counters.sv", "build/fixes/src/rtl/top/irq_ctrl.sv", "build/fixes/src/rtl/top/jammer.sv", "build/fixes/src/rtl/top/lane_config.sv", "build/fixes/src/rtl/top/lane_reset.sv", "build/fixes/src/rtl/top/revision_code.sv", "build/fixes/src/rtl/top/store_port.sv", "build/fixes/src/rtl/top/store_return.sv", "build/fixes/src/tb/model/jammer_model_pkg.sv", "build/fixes/src/tb/jammer_tb_pkg.sv", "build/fixes/src/tb/link_checker.sv", "build/fixes/src/tb/jammer_tb.sv"], "inc": [], "data": [], "seconds": 40, "instance": "dut.u_lane0",
              "plusargs": ["+test=fc", "+test=sas", "+test=sata", "+test=errors", "+test=apb", "+test=fifo", "+test=slots", "+test=prim", "+test=desc", "+test=reset_core", "+test=reset_apb", "+test=workload"]},
 "spec": "doc/specification.rst", "model": "build/fixes/src/tb/model/jammer_model_pkg.sv",
 "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"], "platform": "ihp-sg13g2",
 "flow": {"config": "flow/layout.mk", "sdc": ["constraints/lane_flow.sdc"]},
 "goal": {"figure": "area", "claimed": null},
 "lineage": {"kind": "own", "documents": []}}
