# Project checks

CHECKS ?= $(BUILD)/checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_JAMMER_LEFS = $(JAMMER_MACRO_LEFS)
CHECK_JAMMER_LIBS = $(JAMMER_MACRO_LIBS)
CHECK_LANE_VIEWS ?= $(BUILD)/lane/views
CHECK_RTL ?= $(JAMMER_RTL)

# Check the routed levels once both exist, else the placed ones
ifeq ($(words $(wildcard $(BUILD)/lane/final.def $(BUILD)/jammer/final.def)),2)
CHECK_STAGE ?= routed
endif
CHECK_STAGE ?= placed
ifeq ($(CHECK_STAGE),routed)
CHECK_LANE_DEF ?= $(BUILD)/lane/final.def
CHECK_LANE_NETLIST ?= $(BUILD)/lane/final.v
CHECK_JAMMER_DEF ?= $(BUILD)/jammer/final.def
CHECK_JAMMER_NETLIST ?= $(BUILD)/jammer/final.v
CHECK_SPEF_DIR := $(BUILD)
CHECK_WIRES := extracted
CHECK_CLOCKS := propagated
else
CHECK_LANE_DEF ?= $(BUILD)/lane/placed.def
CHECK_LANE_NETLIST ?= $(BUILD)/lane/placed.v
CHECK_JAMMER_DEF ?= $(BUILD)/jammer/placed.def
CHECK_JAMMER_NETLIST ?= $(BUILD)/jammer/placed.v
CHECK_SPEF_DIR := $(CHECKS)/flat
CHECK_WIRES := estimated
CHECK_CLOCKS := ideal
endif
CHECK_LANE_SPEF_SLOW ?= $(CHECK_SPEF_DIR)/lane/final_slow_1p08V_125C.spef
CHECK_LANE_SPEF_FAST ?= $(CHECK_SPEF_DIR)/lane/final_fast_1p32V_m40C.spef
CHECK_JAMMER_SPEF_SLOW ?= $(CHECK_SPEF_DIR)/jammer/final_slow_1p08V_125C.spef
CHECK_JAMMER_SPEF_FAST ?= $(CHECK_SPEF_DIR)/jammer/final_fast_1p32V_m40C.spef
CHECK_LANE_REPORT ?= $(BUILD)/signoff/lane/report.json
CHECK_JAMMER_REPORT ?= $(BUILD)/signoff/jammer/report.json

# Run one check, show its own lines as they come, keep its log and time it
#
# $(1) the check's command, $(2) the prefix of its lines. A run that ends
# without its PASS line fails, whatever the tool's exit code.
define run_check
	@mkdir -p $(CHECKS)
	@echo "check: $@ ($(CHECK_STAGE))"
	@start=$$(date +%s); \
	set +e; \
	$(1) 2>&1 | tee $(CHECKS)/$(notdir $@).log | grep --line-buffered -E "^($(2)): "; \
	status=$${PIPESTATUS[0]}; \
	set -e; \
	if [ $$status -eq 0 ] && ! grep -qE "^($(2)): .*PASS" $(CHECKS)/$(notdir $@).log; then status=1; fi; \
	if [ $$status -ne 0 ] && ! grep -qE "^($(2)): .*FAIL" $(CHECKS)/$(notdir $@).log; then tail -5 $(CHECKS)/$(notdir $@).log; fi; \
	if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	echo "check: $@ $$result in $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Count the scan flops of a netlist, and the flops outside every chain
#
# The spare flops of release 2.1 are tied off and stay off the chains, so
# they are not counted.
scan_flops = $$(grep -E '^ *sg13g2_sdfrbp' $(1) | grep -cvE '^ *\S+ spare_')
plain_flops = $$(cat $(1) | grep -cE '^ *sg13g2_df' || true)
no_plain_flops = plain=$$(( $(foreach netlist,$(1),$(call plain_flops,$(netlist)) +) 0 )); \
    if [ $$plain -gt 0 ]; then echo "scan: FAIL $$plain flops of $(1) are not scan flops, so no chain reaches them"; exit 1; fi

# Scan shift through every chain
check-scan-lane:
	$(call run_check,( $(call no_plain_flops,$(CHECK_LANE_NETLIST)); \
	    $(SIM) $(SIM_THREADS) $(SIM_GATES) $(CELL_MODELS) $(CHECK_LANE_NETLIST) checks/scan_flush.sv checks/scan_lane_tb.sv \
	    $(SIM_TOP) scan_lane_tb +scan_flops=$(call scan_flops,$(CHECK_LANE_NETLIST)) ),scan)

check-scan-jammer:
	$(call run_check,( $(call no_plain_flops,$(CHECK_LANE_NETLIST) $(CHECK_JAMMER_NETLIST)); \
	    $(SIM) $(SIM_THREADS) $(SIM_GATES) $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_JAMMER_NETLIST) \
	    checks/scan_flush.sv checks/scan_jammer_tb.sv $(SIM_TOP) scan_jammer_tb \
	    +scan_flops=$$(( $(call scan_flops,$(CHECK_JAMMER_NETLIST)) + 4 * $(call scan_flops,$(CHECK_LANE_NETLIST)) )) ),scan)

# Control outputs after reset, on the RTL and on the netlists
check-unknown-rtl:
	$(call run_check,$(SIM) $(SIM_THREADS) $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_RTL) checks/unknown_tb.sv $(SIM_TOP) unknown_tb,unknown)

check-unknown-netlist:
	$(call run_check,$(SIM) $(SIM_THREADS) $(SIM_GATES) $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_JAMMER_NETLIST) \
	    checks/unknown_tb.sv $(SIM_TOP) unknown_tb,unknown)

# Lane utilization, channels and pin order from the layout
#
# Utilization is that of the frozen netlist, the lane's synthesized one, over
# the placed lane's core. The placed and routed lanes are only reported.
CHECK_UTIL_NETLIST ?= $(LANE_NETLIST)
CHECK_UTIL_DEF ?= $(LANE_PLACED_DEF)
ifeq ($(CHECK_STAGE),routed)
CHECK_UTIL_ROUTED := ROUTED_DEF=$(CHECK_LANE_DEF)
endif

check-utilization: $(CHECK_UTIL_DEF)
	$(call run_check,NETLIST=$(CHECK_UTIL_NETLIST) PLACED_DEF=$(CHECK_UTIL_DEF) $(CHECK_UTIL_ROUTED) \
	    $(ROUTER) checks/utilization.tcl,utilization)

check-channels:
	$(call run_check,DEF=$(CHECK_JAMMER_DEF) MACRO_LEFS="$(CHECK_JAMMER_LEFS)" $(ROUTER) checks/channels.tcl,channels)

check-crossings:
	$(call run_check,DEF=$(CHECK_JAMMER_DEF) MACRO_LEFS="$(CHECK_JAMMER_LEFS)" $(ROUTER) checks/pin_crossings.tcl,crossings)

# Static IR drop of both levels, from sign-off's reports
check-ir:
	$(call run_check,python3 checks/ir_drop.py $(CHECK_LANE_REPORT) $(CHECK_JAMMER_REPORT),ir)

# Clock arrival at port registers, each level at both corners
check-skew-lane-%:
	$(call run_check,LEVEL=lane CORNER=$* DEF=$(CHECK_LANE_DEF) SDC=constraints/lane_func.sdc STAGE=$(CHECK_STAGE) \
	    $(ROUTER) checks/port_skew.tcl,skew)

check-skew-jammer-%:
	$(call run_check,LEVEL=jammer CORNER=$* DEF=$(CHECK_JAMMER_DEF) SDC=constraints/jammer_func.sdc STAGE=$(CHECK_STAGE) \
	    MACRO_LEFS="$(CHECK_JAMMER_LEFS)" MACRO_LIBS="$(CHECK_JAMMER_LIBS)" $(ROUTER) checks/port_skew.tcl,skew)

check-skew: check-skew-lane-slow check-skew-lane-fast check-skew-jammer-slow check-skew-jammer-fast

# Flat timing of the top with its four lanes, beside each level alone
#
# Each corner reads its own parasitics, extracted or estimated with that
# corner's capacitance.
$(CHECKS)/flat/lane/final_%.spef: $(CHECK_LANE_DEF)
	@mkdir -p $(dir $@)
	$(call run_check,CORNER=$(firstword $(subst _, ,$*)) DEF=$(CHECK_LANE_DEF) SPEF=$@ $(ROUTER) checks/wire_estimate.tcl,wires)

$(CHECKS)/flat/jammer/final_%.spef: $(CHECK_JAMMER_DEF)
	@mkdir -p $(dir $@)
	$(call run_check,CORNER=$(firstword $(subst _, ,$*)) DEF=$(CHECK_JAMMER_DEF) SPEF=$@ MACRO_LEFS="$(CHECK_JAMMER_LEFS)" \
	    $(ROUTER) checks/wire_estimate.tcl,wires)

FLAT_SPEFS = $(CHECK_LANE_SPEF_SLOW) $(CHECK_LANE_SPEF_FAST) $(CHECK_JAMMER_SPEF_SLOW) $(CHECK_JAMMER_SPEF_FAST)
FLAT_ENV = TOP_NETLIST=$(CHECK_JAMMER_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_VIEWS=$(CHECK_LANE_VIEWS) \
    TOP_SPEF_SLOW=$(CHECK_JAMMER_SPEF_SLOW) TOP_SPEF_FAST=$(CHECK_JAMMER_SPEF_FAST) \
    LANE_SPEF_SLOW=$(CHECK_LANE_SPEF_SLOW) LANE_SPEF_FAST=$(CHECK_LANE_SPEF_FAST) \
    WIRES=$(CHECK_WIRES) CLOCKS=$(CHECK_CLOCKS) OUT_DIR=$(CHECKS)/flat SRAM=$(SRAM)

ifeq ($(CHECK_STAGE),placed)
FLAT_WIRES = $(filter $(CHECKS)/flat/%,$(FLAT_SPEFS))
endif

check-flat-%: $(FLAT_WIRES)
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat/*_$*.txt
	$(call run_check,for view in lane jammer flat; do \
	    VIEW=$$view MODE=$* TOP_SDC=constraints/jammer_$*.sdc LANE_SDC=constraints/lane_$*.sdc $(FLAT_ENV) \
	    $(ROUTER) checks/flat_timing.tcl || exit $$?; done,flat)

check-flat: check-flat-func check-flat-shift

# Store read latency at the lane ports, on the RTL and on the netlists
#
# The probe binds to module lane, which sign-off's bench check refuses, so it
# runs here beside the bench and not in it. A run fails on its own verdict, on
# an exit code other than 0, or where the probe printed no table.
LATENCY ?= $(BUILD)/bench-latency
LATENCY_LEVELS ?= rtl synth final
LATENCY_TESTS := workload slots
LATENCY_BOUND ?= 7
LATENCY_BENCH_DIR ?= tb
# The packages first and the bench's top last, with every other module of the
# bench folder between them (the probe, and the link checker of release 1.1)
LATENCY_BENCH = $(LATENCY_BENCH_DIR)/model/jammer_model_pkg.sv $(LATENCY_BENCH_DIR)/jammer_tb_pkg.sv \
    $(filter-out %/jammer_tb_pkg.sv %/jammer_tb.sv,$(sort $(wildcard $(LATENCY_BENCH_DIR)/*.sv))) $(LATENCY_BENCH_DIR)/jammer_tb.sv
LATENCY_RTL ?= $(JAMMER_RTL)
LATENCY_SYNTH ?= $(LANE_NETLIST) $(JAMMER_NETLIST)
LATENCY_FINAL ?= $(BUILD)/lane/final.v $(BUILD)/jammer/final.v

bench-latency: $(if $(filter synth,$(LATENCY_LEVELS)),$(LATENCY_SYNTH))
	@mkdir -p $(LATENCY)
	@echo "latency: levels $(LATENCY_LEVELS), runs $(LATENCY_TESTS), bound $(LATENCY_BOUND) cycles"
	@runs=0; failed=0; worst=0; \
	for level in $(LATENCY_LEVELS); do \
	    case $$level in \
	        rtl) sources="$(LATENCY_RTL)" ;; \
	        synth) sources="$(LATENCY_SYNTH)" ;; \
	        final) sources="$(LATENCY_FINAL)" ;; \
	        *) echo "latency: FAIL no level $$level"; failed=$$((failed + 1)); continue ;; \
	    esac; \
	    for test in $(LATENCY_TESTS); do \
	        runs=$$((runs + 1)); \
	        log=$(LATENCY)/$$level-$$test.log; \
	        missing=$$(for file in $$sources; do [ -f $$file ] || echo -n " $$file"; done); \
	        if [ -n "$$missing" ]; then \
	            echo "latency: $$level $$test FAIL, missing$$missing"; failed=$$((failed + 1)); continue; \
	        fi; \
	        start=$$(date +%s%N); \
	        status=0; \
	        $(SIM) $(SIM_THREADS) $(SIM_GATES) -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $$sources $(LATENCY_BENCH) \
	            $(SIM_TOP) jammer_tb +test=$$test +period_ns=9.411 +read_bound=$(LATENCY_BOUND) > $$log 2>&1 || status=$$?; \
	        seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	        verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | cut -c 1-10 || true); \
	        figure=$$(sed -n 's/^FIGURE measured_read_latency_cycles //p' $$log); \
	        rows=$$(grep -cE '^lane [0-3] ' $$log || true); \
	        result=PASS; \
	        if [ -z "$$verdict" ]; then verdict="no verdict"; fi; \
	        if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then result=FAIL; fi; \
	        if [ "$$rows" -ne 8 ] || [ -z "$$figure" ]; then result=FAIL; verdict="$$verdict, no table"; fi; \
	        printf 'latency: %s %s %s (%s, exit %d, %d.%d s)\n' $$level $$test $$result "$${verdict:-no verdict}" $$status \
	            $$((seconds / 1000)) $$((seconds % 1000 / 100)); \
	        grep -m 3 -E '^\[[0-9]+\] read probe: ' $$log | sed 's/^/    /' || true; \
	        grep -E '^(read probe: |lane [0-3] |  +bank 0 |BENCH FAIL)' $$log | grep -v ': PASS' | sed 's/^/    /' || true; \
	        if [ -n "$$figure" ] && [ "$$figure" -gt $$worst ]; then worst=$$figure; fi; \
	        if [ "$$result" != PASS ]; then failed=$$((failed + 1)); fi; \
	    done; \
	done; \
	if [ $$failed -gt 0 ]; then echo "latency: FAIL, $$failed of $$runs runs failed"; exit 1; fi; \
	echo "latency: PASS, $$runs runs, worst read $$worst cycles, bound $(LATENCY_BOUND)"

# Every check, each run whatever the others gave
CHECK_TARGETS := check-scan-lane check-scan-jammer check-unknown-rtl check-unknown-netlist check-utilization \
    check-channels check-ir check-crossings check-skew-lane-slow check-skew-lane-fast check-skew-jammer-slow \
    check-skew-jammer-fast check-flat-func check-flat-shift bench-latency

checks:
	@passed=0; failed=0; failures=""; \
	for check in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$check"; \
	    fi; \
	done; \
	if [ -n "$$failures" ]; then echo "checks: failed:$$failures"; fi; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each check on a bad input, which it must fail
#
# The skew case needs a lane with a clock tree, so it is built from the
# routed lane.
CASES := $(CHECKS)/cases
CASE_TREE_DEF ?= $(BUILD)/lane/final.def
BAD_INPUTS := python3 tests/cases/bad_inputs.py

check-cases: lane-place lane-final jammer-final eco-lane-synth
	@mkdir -p $(CASES)
	@echo "cases: building bad inputs in $(CASES)"
	@$(BAD_INPUTS) broken-chain $(CHECK_LANE_NETLIST) $(CASES)/lane_broken_chain.v
	@$(BAD_INPUTS) no-reset $(CHECK_LANE_NETLIST) $(CASES)/lane_no_reset.v
	@$(BAD_INPUTS) fewer-rows $(CHECK_LANE_DEF) $(CASES)/lane_fewer_rows.def
	@$(BAD_INPUTS) larger-netlist $(LANE_NETLIST) $(CASES)/lane_larger.v
	@$(BAD_INPUTS) wider-outline $(LANE_PLACED_DEF) $(CASES)/lane_wider.def
	@$(BAD_INPUTS) crowded-channel $(CHECK_JAMMER_DEF) $(CASES)/jammer_crowded.def
	@$(BAD_INPUTS) swapped-pins $(CHECK_JAMMER_DEF) $(CASES)/jammer_swapped.def
	@$(BAD_INPUTS) ir-reports $(CASES)
	@$(BAD_INPUTS) plain-flop $(CHECK_LANE_NETLIST) $(CASES)/lane_plain_flop.v
	@$(BAD_INPUTS) moved-pin $(LANE_LEF) $(CASES)/lane_moved_pin.lef
	@$(BAD_INPUTS) grown-obstruction $(LANE_LEF) $(CASES)/lane_grown_obstruction.lef
	@$(BAD_INPUTS) unlisted-register $(ECO_LISTED) u_tx.u_output.frame_replaced $(CASES)/eco_unlisted.txt
	@$(BAD_INPUTS) unknown-register $(ECO_LISTED) u_tx.u_output.no_such_register $(CASES)/eco_unknown.txt
	@unexpected=0; \
	if ! $(BAD_INPUTS) early-clock $(CASE_TREE_DEF) 'evt\[1\]$$_DFF_PN0_' $(CASES)/lane_early_clock.def; then \
	    echo "cases: FAIL no lane with a clock tree in $(CASE_TREE_DEF), so the skew case cannot run"; \
	    unexpected=1; rm -f $(CASES)/lane_early_clock.def; \
	fi; \
	echo "cases: lane floorplan with $(CASES)/lane_larger.v"; \
	if INPUT= OUTPUT=$(CASES)/lane_floorplan.odb NETLIST=$(CASES)/lane_larger.v SDC=$(LANE_FLOW_SDC) THREADS=$(THREADS) \
	    $(ROUTER) flow/lane/floorplan.tcl > $(CASES)/lane_floorplan.log 2>&1; then \
	    echo "cases: FAIL the lane floorplan took a netlist larger than its outline"; unexpected=$$((unexpected + 1)); \
	elif grep -q "STOP" $(CASES)/lane_floorplan.log; then \
	    grep -m 1 "STOP" $(CASES)/lane_floorplan.log | sed 's/^/    /'; \
	else \
	    echo "cases: FAIL the lane floorplan stopped without its outline message"; unexpected=$$((unexpected + 1)); \
	fi; \
	echo "cases: floorplan check with $(CASES)/lane_wider.def"; \
	if LEVEL=lane DEF=$(CASES)/lane_wider.def $(ROUTER) scripts/check_floorplan.tcl > $(CASES)/lane_wider.log 2>&1; then \
	    echo "cases: FAIL the floorplan check passed a lane off its frozen outline"; unexpected=$$((unexpected + 1)); \
	elif grep -q "not the frozen" $(CASES)/lane_wider.log; then \
	    grep -m 1 "not the frozen" $(CASES)/lane_wider.log | sed 's/^/    /'; \
	else \
	    echo "cases: FAIL the floorplan check failed without its outline message"; unexpected=$$((unexpected + 1)); \
	fi; \
	for pair in "lane_moved_pin:pin .* differs" "lane_grown_obstruction:a top wire on Metal"; do \
	    name=$${pair%%:*}; message=$${pair#*:}; \
	    echo "cases: lane abstract of the ECO with $(CASES)/$$name.lef"; \
	    if $(PYTHON_EXE) scripts/eco_abstract.py $(LANE_LEF) $(CASES)/$$name.lef $(JAMMER_FINAL).def $(JAMMER_FINAL).gds \
	        > $(CASES)/$$name.log 2>&1; then \
	        echo "cases: FAIL the abstract comparison passed $$name"; unexpected=$$((unexpected + 1)); \
	    elif grep -qE "^abstract: $$message" $(CASES)/$$name.log; then \
	        grep -m 1 -E "^abstract: $$message" $(CASES)/$$name.log | sed 's/^/    /'; \
	    else \
	        echo "cases: FAIL the abstract comparison failed $$name without its message"; unexpected=$$((unexpected + 1)); \
	    fi; \
	done; \
	for pair in "eco_unlisted:error: u_tx.u_output.frame_replaced.* changed on the patterns but is not listed" \
	            "eco_unknown:error: listed register u_tx.u_output.no_such_register is not in the patched netlist"; do \
	    name=$${pair%%:*}; message=$${pair#*:}; \
	    echo "cases: ECO cones with the list $(CASES)/$$name.txt"; \
	    rm -f $(CASES)/$$name.tcl; \
	    if tclsh scripts/eco_cones.tcl $(ECO_LANE)/synth.v $(LANE_FINAL).v $(CASES)/$$name.tcl $(CASES)/$$name.txt \
	        > $(CASES)/$$name.log 2>&1; then \
	        echo "cases: FAIL the ECO cones passed with $$name"; unexpected=$$((unexpected + 1)); \
	    elif [ -e $(CASES)/$$name.tcl ]; then \
	        echo "cases: FAIL the ECO cones wrote a patch with $$name"; unexpected=$$((unexpected + 1)); \
	    elif grep -qE "^eco cones: $$message" $(CASES)/$$name.log; then \
	        grep -m 1 -E "^eco cones: $$message" $(CASES)/$$name.log | sed 's/^/    /'; \
	    else \
	        echo "cases: FAIL the ECO cones stopped with $$name without its message"; unexpected=$$((unexpected + 1)); \
	    fi; \
	done; \
	case=0; \
	while read -r check overrides; do \
	    case=$$((case + 1)); \
	    echo "cases: $$check with $$overrides"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $$overrides > $(CASES)/case$$case.log 2>&1; then \
	        echo "cases: FAIL $$check passed on a bad input"; unexpected=$$((unexpected + 1)); \
	    else \
	        grep -m 3 -E "^[a-z]+: .*FAIL" $(CASES)/case$$case.log | sed 's/^/    /' || true; \
	    fi; \
	done < <(printf '%s\n' \
	    "check-scan-lane CHECK_LANE_NETLIST=$(CASES)/lane_broken_chain.v" \
	    "check-scan-lane CHECK_LANE_NETLIST=$(CASES)/lane_plain_flop.v" \
	    "check-unknown-netlist CHECK_LANE_NETLIST=$(CASES)/lane_no_reset.v" \
	    "check-utilization CHECK_UTIL_DEF=$(CASES)/lane_fewer_rows.def" \
	    "check-utilization CHECK_UTIL_NETLIST=$(CASES)/lane_larger.v" \
	    "check-channels CHECK_JAMMER_DEF=$(CASES)/jammer_crowded.def" \
	    "check-crossings CHECK_JAMMER_DEF=$(CASES)/jammer_swapped.def" \
	    "check-ir CHECK_LANE_REPORT=$(CASES)/lane.json CHECK_JAMMER_REPORT=$(CASES)/jammer_over.json" \
	    "check-ir CHECK_LANE_REPORT=$(CASES)/lane.json CHECK_JAMMER_REPORT=$(CASES)/jammer_no_vss.json" \
	    "check-ir CHECK_LANE_REPORT=$(CASES)/lane.json CHECK_JAMMER_REPORT=$(CASES)/jammer_no_ir.json" \
	    "check-skew-lane-slow CHECK_LANE_DEF=$(CASES)/lane_early_clock.def" \
	    "check-flat-func CHECK_LANE_SPEF_FAST=$(CASES)/missing.spef" \
	    "bench-latency LATENCY_LEVELS=rtl LATENCY_BOUND=6"); \
	if [ $$unexpected -gt 0 ]; then echo "cases: FAIL $$unexpected cases"; exit 1; fi; \
	echo "cases: PASS, every check failed on its bad input"

# The same checks on release 1.1
#
# The ECO lane has no placed stage of its own, so its routed layout also
# gives the placed utilization figure. The 58% target belongs to the RTL
# freeze netlist, which the ECO leaves as it is, so the check still judges
# that netlist and prints the ECO lane's figures beside it.
ECO_LANE_PLACED_DEF ?= $(ECO_LANE)/final.def
ECO_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(ECO)/checks \
    CHECK_LANE_DEF=$(ECO_LANE)/final.def CHECK_LANE_NETLIST=$(ECO_LANE)/final.v \
    CHECK_JAMMER_DEF=$(ECO_JAMMER)/final.def CHECK_JAMMER_NETLIST=$(ECO_JAMMER)/final.v \
    CHECK_LANE_SPEF_SLOW=$(ECO_LANE)/final_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(ECO_LANE)/final_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(ECO_JAMMER)/final_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(ECO_JAMMER)/final_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_crc/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_crc/report.json \
    CHECK_LANE_VIEWS=$(ECO_LANE_VIEWS) CHECK_JAMMER_LEFS="$(ECO_JAMMER_MACRO_LEFS)" CHECK_JAMMER_LIBS="$(ECO_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(ECO_LANE_PLACED_DEF) \
    CHECK_RTL="$(call source_rtl,$(ECO_SOURCE))" LATENCY=$(ECO)/bench-latency LATENCY_BENCH_DIR=$(ECO_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(ECO_SOURCE))" LATENCY_SYNTH="$(ECO_LANE)/synth.v $(JAMMER_NETLIST)" \
    LATENCY_FINAL="$(ECO_LANE)/final.v $(ECO_JAMMER)/final.v"

eco-checks: eco-source eco-final eco-lane-synth
	@echo "checks: release 1.1, in $(ECO)/checks"
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

# Delay ring of release 1.2 against the released delay line, by model checking
DELAY_RING_RELEASED ?= rtl/lane/lane_delay.sv
DELAY_RING_NEW ?= $(POWER_SOURCE)/rtl/lane/lane_delay.sv
DELAY_RING_GATE ?= rtl/common/clock_gate.sv
DELAY_RING_CASES := $(CHECKS)/cases/delay_ring

check-delay-ring: $(POWER_SOURCE)/patched
	$(call run_check,python3 checks/delay_ring/prove.py $(CHECKS)/delay_ring $(DELAY_RING_RELEASED) $(DELAY_RING_NEW) \
	    $(DELAY_RING_GATE),delay ring)

# The same proof on two faulty rings, which it must fail
check-delay-ring-case: $(POWER_SOURCE)/patched
	@mkdir -p $(DELAY_RING_CASES)
	@unexpected=0; \
	for fault in short-ring valid-set; do \
	    ring=$(DELAY_RING_CASES)/$$fault.sv; \
	    python3 tests/cases/delay_ring_bad.py $$fault $(DELAY_RING_NEW) $$ring || exit 1; \
	    echo "cases: delay ring proof with $$ring"; \
	    start=$$(date +%s); \
	    if python3 checks/delay_ring/prove.py $(DELAY_RING_CASES)/$$fault $(DELAY_RING_RELEASED) $$ring $(DELAY_RING_GATE) \
	        > $(DELAY_RING_CASES)/$$fault.log 2>&1; then \
	        echo "cases: FAIL the delay ring proof passed $$fault"; unexpected=$$((unexpected + 1)); \
	    elif grep -q "^delay ring: FAIL the ring differs" $(DELAY_RING_CASES)/$$fault.log; then \
	        grep -E "^delay ring: (out_[a-z_]+ fails|FAIL)" $(DELAY_RING_CASES)/$$fault.log | sed 's/^/    /'; \
	        echo "cases: $$fault failed as it must, in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -3 $(DELAY_RING_CASES)/$$fault.log; \
	        echo "cases: FAIL the delay ring proof stopped on $$fault without a difference at the outputs"; \
	        unexpected=$$((unexpected + 1)); \
	    fi; \
	done; \
	if [ $$unexpected -gt 0 ]; then echo "cases: FAIL $$unexpected delay ring cases"; exit 1; fi; \
	echo "cases: PASS, the delay ring proof failed on both faulty rings"

# The same checks on release 1.2
#
# The 1.2 lane has a placed stage of its own, on the released floorplan. The
# 58% target still belongs to the RTL freeze netlist, so the check judges that
# netlist and prints the 1.2 lane's figures beside it. The proof that the
# delay ring equals the released delay line runs with them.
POWER_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(POWER)/checks \
    CHECK_LANE_DEF=$(POWER_LANE)/final.def CHECK_LANE_NETLIST=$(POWER_LANE)/final.v \
    CHECK_JAMMER_DEF=$(POWER_JAMMER)/final.def CHECK_JAMMER_NETLIST=$(POWER_JAMMER)/final.v \
    CHECK_LANE_SPEF_SLOW=$(POWER_LANE)/final_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(POWER_LANE)/final_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(POWER_JAMMER)/final_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(POWER_JAMMER)/final_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_power/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_power/report.json \
    CHECK_LANE_VIEWS=$(POWER_VIEWS) CHECK_JAMMER_LEFS="$(POWER_JAMMER_MACRO_LEFS)" CHECK_JAMMER_LIBS="$(POWER_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(POWER_LAYOUT)/repair.def \
    CHECK_RTL="$(call source_rtl,$(POWER_SOURCE))" LATENCY=$(POWER)/bench-latency LATENCY_BENCH_DIR=$(POWER_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(POWER_SOURCE))" LATENCY_SYNTH="$(POWER_NETLIST) $(JAMMER_NETLIST)" \
    LATENCY_FINAL="$(POWER_LANE)/final.v $(POWER_JAMMER)/final.v" \
    CHECK_TARGETS="$(CHECK_TARGETS) check-delay-ring"

power-checks: power-source power-final power-lane-synth
	@echo "checks: release 1.2, in $(POWER)/checks"
	@$(MAKE) --no-print-directory checks $(POWER_CHECK_VARS)

# The floorplan check on both placed levels against released layouts
#
# Every pin of the released lane and top must keep its layer, shape and place,
# the south pins their order, and the new pins are listed. The check judges
# placed levels, whose cells it counts against the rows.
CHECK_RELEASED_LANE_DEF ?= $(POWER_LANE)/final.def
CHECK_RELEASED_JAMMER_DEF ?= $(POWER_JAMMER)/final.def
CHECK_JAMMER_FLOORPLAN ?= flow/jammer/floorplan.tcl
CHECK_PLACED_LANE_DEF ?= $(LANE_PLACED_DEF)
CHECK_PLACED_JAMMER_DEF ?= $(JAMMER_PLACED_DEF)

check-floorplan-released:
	$(call run_check,( LEVEL=lane DEF=$(CHECK_PLACED_LANE_DEF) RELEASED_DEF=$(CHECK_RELEASED_LANE_DEF) \
	    $(ROUTER) scripts/check_floorplan.tcl && \
	    LEVEL=jammer DEF=$(CHECK_PLACED_JAMMER_DEF) RELEASED_DEF=$(CHECK_RELEASED_JAMMER_DEF) MACRO_LEFS="$(CHECK_JAMMER_LEFS)" \
	    FLOORPLAN_SCRIPT="$(CHECK_JAMMER_FLOORPLAN)" $(ROUTER) scripts/check_floorplan.tcl ) && echo "check: floorplan PASS",check)

# The released-pin comparison on the placed 1.2 lane with one pin moved,
# which it must fail
check-floorplan-released-case: power-lane-final
	@mkdir -p $(CASES)
	@$(BAD_INPUTS) shifted-pin $(POWER_LAYOUT)/repair.def $(CASES)/lane_shifted_pin.def
	@if LEVEL=lane DEF=$(CASES)/lane_shifted_pin.def RELEASED_DEF=$(POWER_LANE)/final.def \
	    $(ROUTER) scripts/check_floorplan.tcl > $(CASES)/lane_shifted_pin.log 2>&1; then \
	    echo "cases: FAIL the floorplan check passed a lane with a released pin moved"; exit 1; \
	elif grep -q "released pins differ" $(CASES)/lane_shifted_pin.log; then \
	    grep -E "^check: (FAIL|.* released )" $(CASES)/lane_shifted_pin.log | sed 's/^/    /'; \
	    echo "cases: PASS, the floorplan check failed on the moved pin"; \
	else \
	    tail -5 $(CASES)/lane_shifted_pin.log; echo "cases: FAIL the floorplan check failed without naming the pin"; exit 1; \
	fi

# The same checks on release 2.0
#
# The 58% target belongs to the RTL freeze netlist, so check-utilization
# judges that netlist and prints the 2.0 lane's figures beside it; the 2.0
# floorplan stage holds the 2.0 netlist to its own limit. The floorplan check
# compares both levels with the released 1.2 layouts.
STORE64_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(STORE64)/checks SRAM=$(STORE64_SRAM) \
    CHECK_LANE_DEF=$(STORE64_LANE)/final.def CHECK_LANE_NETLIST=$(STORE64_LANE)/final.v \
    CHECK_JAMMER_DEF=$(STORE64_JAMMER)/final.def CHECK_JAMMER_NETLIST=$(STORE64_JAMMER)/final.v \
    CHECK_LANE_SPEF_SLOW=$(STORE64_LANE)/final_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(STORE64_LANE)/final_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(STORE64_JAMMER)/final_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(STORE64_JAMMER)/final_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_store64/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_store64/report.json \
    CHECK_LANE_VIEWS=$(STORE64_VIEWS) CHECK_JAMMER_LEFS="$(STORE64_JAMMER_MACRO_LEFS)" \
    CHECK_JAMMER_LIBS="$(STORE64_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(STORE64_LAYOUT)/repair.def \
    CHECK_RTL="$(call source_rtl,$(STORE64_SOURCE))" LATENCY=$(STORE64)/bench-latency LATENCY_BENCH_DIR=$(STORE64_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(STORE64_SOURCE))" LATENCY_SYNTH="$(STORE64_NETLIST) $(STORE64_JAMMER_NETLIST)" \
    LATENCY_FINAL="$(STORE64_LANE)/final.v $(STORE64_JAMMER)/final.v" \
    CHECK_JAMMER_FLOORPLAN=flow/store64/jammer_floorplan.tcl CHECK_PLACED_LANE_DEF=$(STORE64_LAYOUT)/repair.def \
    CHECK_PLACED_JAMMER_DEF=$(STORE64_JAMMER_LAYOUT)/repair.def \
    CHECK_TARGETS="$(CHECK_TARGETS) check-floorplan-released"

store64-checks: store64-source store64-final store64-lane-synth store64-jammer-synth
	@echo "checks: release 2.0, in $(STORE64)/checks"
	@$(MAKE) --no-print-directory checks $(STORE64_CHECK_VARS)

# Spare cells of release 2.1 on each routed level
#
# A fixed level names the spares that its fix took into use, from the list
# that the fix's stage wrote, and the revision code that it set.
CHECK_LANE_USED ?=
CHECK_JAMMER_USED ?=
CHECK_REVISION_METAL ?= 0

check-spares-lane:
	$(call run_check,LEVEL=lane DEF=$(CHECK_LANE_DEF) USED=$(CHECK_LANE_USED) THREADS=$(THREADS) \
	    $(ROUTER) checks/spares.tcl,spares)

check-spares-jammer:
	$(call run_check,LEVEL=jammer DEF=$(CHECK_JAMMER_DEF) MACRO_LEFS="$(CHECK_JAMMER_LEFS)" USED=$(CHECK_JAMMER_USED) \
	    REVISION_METAL=$(CHECK_REVISION_METAL) THREADS=$(THREADS) $(ROUTER) checks/spares.tcl,spares)

# The same checks on release 2.1, with the spare cell check at both levels
#
# The released pins are those of release 2.0, which kept every pin of 1.2.
# The 2.1 top's floorplan script takes the 2.0 one, which sets the layers,
# so the floorplan check reads both.
SPARES_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(SPARES)/checks SRAM=$(SPARES_SRAM) \
    CHECK_LANE_DEF=$(SPARES_FINAL).def CHECK_LANE_NETLIST=$(SPARES_FINAL).v \
    CHECK_JAMMER_DEF=$(SPARES_JAMMER_FINAL).def CHECK_JAMMER_NETLIST=$(SPARES_JAMMER_FINAL).v \
    CHECK_LANE_SPEF_SLOW=$(SPARES_FINAL)_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(SPARES_FINAL)_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(SPARES_JAMMER_FINAL)_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(SPARES_JAMMER_FINAL)_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_spares/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_spares/report.json \
    CHECK_LANE_VIEWS=$(SPARES_VIEWS) CHECK_JAMMER_LEFS="$(SPARES_JAMMER_MACRO_LEFS)" \
    CHECK_JAMMER_LIBS="$(SPARES_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(SPARES_LAYOUT)/repair.def \
    CHECK_RTL="$(call source_rtl,$(SPARES_SOURCE))" LATENCY=$(SPARES)/bench-latency LATENCY_BENCH_DIR=$(SPARES_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(SPARES_SOURCE))" LATENCY_SYNTH="$(SPARES_NETLIST) $(SPARES_JAMMER_NETLIST)" \
    LATENCY_FINAL="$(SPARES_FINAL).v $(SPARES_JAMMER_FINAL).v" \
    CHECK_JAMMER_FLOORPLAN="flow/spares/jammer_floorplan.tcl flow/store64/jammer_floorplan.tcl" \
    CHECK_PLACED_LANE_DEF=$(SPARES_LAYOUT)/repair.def CHECK_PLACED_JAMMER_DEF=$(SPARES_JAMMER_LAYOUT)/repair.def \
    CHECK_RELEASED_LANE_DEF=$(STORE64_FINAL).def CHECK_RELEASED_JAMMER_DEF=$(STORE64_JAMMER_FINAL).def \
    CHECK_TARGETS="$(CHECK_TARGETS) check-floorplan-released check-spares-lane check-spares-jammer"

spares-checks: spares-source spares-final spares-lane-synth spares-jammer-synth
	@echo "checks: release 2.1, in $(SPARES)/checks"
	@$(MAKE) --no-print-directory checks $(SPARES_CHECK_VARS)

# The same checks on release 2.4, laid out again as 2.3 was, with the new
# case of its bench run on the 2.3 RTL, where it must fail
SASORDER_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(SASORDER)/checks SRAM=$(SPARES_SRAM) \
    CHECK_LANE_DEF=$(SASORDER_FINAL).def CHECK_LANE_NETLIST=$(SASORDER_FINAL).v \
    CHECK_JAMMER_DEF=$(SASORDER_JAMMER_FINAL).def CHECK_JAMMER_NETLIST=$(SASORDER_JAMMER_FINAL).v \
    CHECK_LANE_SPEF_SLOW=$(SASORDER_FINAL)_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(SASORDER_FINAL)_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(SASORDER_JAMMER_FINAL)_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(SASORDER_JAMMER_FINAL)_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_sasorder/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_sasorder/report.json \
    CHECK_LANE_VIEWS=$(SASORDER_VIEWS) CHECK_JAMMER_LEFS="$(SASORDER_JAMMER_MACRO_LEFS)" \
    CHECK_JAMMER_LIBS="$(SASORDER_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(SASORDER_LAYOUT)/repair.def \
    CHECK_RTL="$(call source_rtl,$(SASORDER_SOURCE))" LATENCY=$(SASORDER)/bench-latency LATENCY_BENCH_DIR=$(SASORDER_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(SASORDER_SOURCE))" LATENCY_SYNTH="$(SASORDER_NETLIST) $(SASORDER_JAMMER_NETLIST)" \
    LATENCY_FINAL="$(SASORDER_FINAL).v $(SASORDER_JAMMER_FINAL).v" \
    CHECK_JAMMER_FLOORPLAN="flow/spares/jammer_floorplan.tcl flow/store64/jammer_floorplan.tcl" \
    CHECK_PLACED_LANE_DEF=$(SASORDER_LAYOUT)/repair.def CHECK_PLACED_JAMMER_DEF=$(SASORDER_JAMMER_LAYOUT)/repair.def \
    CHECK_RELEASED_LANE_DEF=$(STORE64_FINAL).def CHECK_RELEASED_JAMMER_DEF=$(STORE64_JAMMER_FINAL).def \
    CHECK_TARGETS="$(CHECK_TARGETS) check-floorplan-released check-spares-lane check-spares-jammer sasorder-bench-on-2.3"

sasorder-checks: sasorder-source sasorder-final sasorder-lane-synth sasorder-jammer-synth
	@echo "checks: release 2.4, in $(SASORDER)/checks"
	@$(MAKE) --no-print-directory checks $(SASORDER_CHECK_VARS)

# The same checks on release 2.3, laid out again as 2.1 was, with the new
# cases of its bench run on the 2.2 RTL, where they must fail
FIXES_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(FIXES)/checks SRAM=$(SPARES_SRAM) \
    CHECK_LANE_DEF=$(FIXES_FINAL).def CHECK_LANE_NETLIST=$(FIXES_FINAL).v \
    CHECK_JAMMER_DEF=$(FIXES_JAMMER_FINAL).def CHECK_JAMMER_NETLIST=$(FIXES_JAMMER_FINAL).v \
    CHECK_LANE_SPEF_SLOW=$(FIXES_FINAL)_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(FIXES_FINAL)_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(FIXES_JAMMER_FINAL)_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(FIXES_JAMMER_FINAL)_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_fixes/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_fixes/report.json \
    CHECK_LANE_VIEWS=$(FIXES_VIEWS) CHECK_JAMMER_LEFS="$(FIXES_JAMMER_MACRO_LEFS)" \
    CHECK_JAMMER_LIBS="$(FIXES_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(FIXES_LAYOUT)/repair.def \
    CHECK_RTL="$(call source_rtl,$(FIXES_SOURCE))" LATENCY=$(FIXES)/bench-latency LATENCY_BENCH_DIR=$(FIXES_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(FIXES_SOURCE))" LATENCY_SYNTH="$(FIXES_NETLIST) $(FIXES_JAMMER_NETLIST)" \
    LATENCY_FINAL="$(FIXES_FINAL).v $(FIXES_JAMMER_FINAL).v" \
    CHECK_JAMMER_FLOORPLAN="flow/spares/jammer_floorplan.tcl flow/store64/jammer_floorplan.tcl" \
    CHECK_PLACED_LANE_DEF=$(FIXES_LAYOUT)/repair.def CHECK_PLACED_JAMMER_DEF=$(FIXES_JAMMER_LAYOUT)/repair.def \
    CHECK_RELEASED_LANE_DEF=$(STORE64_FINAL).def CHECK_RELEASED_JAMMER_DEF=$(STORE64_JAMMER_FINAL).def \
    CHECK_TARGETS="$(CHECK_TARGETS) check-floorplan-released check-spares-lane check-spares-jammer fixes-bench-on-2.2"

fixes-checks: fixes-source fixes-final fixes-lane-synth fixes-jammer-synth
	@echo "checks: release 2.3, in $(FIXES)/checks"
	@$(MAKE) --no-print-directory checks $(FIXES_CHECK_VARS)

# The same checks on release 2.2, on the fixed levels
#
# Release 2.2 has no placement of its own: its cells stand where the 2.1
# placement put them. The utilization and floorplan checks therefore judge
# the placed 2.1 levels as for 2.1, and sign-off's frozen check compares the
# fixed levels' cells, pins and outline with the routed 2.1 levels.
DELIMITERS_CHECK_VARS = CHECK_STAGE=routed CHECKS=$(DELIMITERS)/checks SRAM=$(SPARES_SRAM) \
    CHECK_LANE_DEF=$(DELIMITERS_FINAL).def CHECK_LANE_NETLIST=$(DELIMITERS_FINAL).v \
    CHECK_JAMMER_DEF=$(DELIMITERS_JAMMER_FINAL).def CHECK_JAMMER_NETLIST=$(DELIMITERS_JAMMER_FINAL).v \
    CHECK_LANE_SPEF_SLOW=$(DELIMITERS_FINAL)_slow_1p08V_125C.spef CHECK_LANE_SPEF_FAST=$(DELIMITERS_FINAL)_fast_1p32V_m40C.spef \
    CHECK_JAMMER_SPEF_SLOW=$(DELIMITERS_JAMMER_FINAL)_slow_1p08V_125C.spef \
    CHECK_JAMMER_SPEF_FAST=$(DELIMITERS_JAMMER_FINAL)_fast_1p32V_m40C.spef \
    CHECK_LANE_REPORT=$(BUILD)/signoff/lane_delimiters/report.json CHECK_JAMMER_REPORT=$(BUILD)/signoff/jammer_delimiters/report.json \
    CHECK_LANE_VIEWS=$(DELIMITERS_VIEWS) CHECK_JAMMER_LEFS="$(DELIMITERS_JAMMER_MACRO_LEFS)" \
    CHECK_JAMMER_LIBS="$(DELIMITERS_JAMMER_MACRO_LIBS)" \
    CHECK_UTIL_NETLIST=$(LANE_NETLIST) CHECK_UTIL_DEF=$(SPARES_LAYOUT)/repair.def \
    CHECK_RTL="$(call source_rtl,$(DELIMITERS_SOURCE))" LATENCY=$(DELIMITERS)/bench-latency LATENCY_BENCH_DIR=$(DELIMITERS_SOURCE)/tb \
    LATENCY_RTL="$(call source_rtl,$(DELIMITERS_SOURCE))" LATENCY_SYNTH="$(DELIMITERS_NETLIST) $(DELIMITERS_JAMMER_NETLIST)" \
    LATENCY_FINAL="$(DELIMITERS_FINAL).v $(DELIMITERS_JAMMER_FINAL).v" \
    CHECK_JAMMER_FLOORPLAN="flow/spares/jammer_floorplan.tcl flow/store64/jammer_floorplan.tcl" \
    CHECK_PLACED_LANE_DEF=$(SPARES_LAYOUT)/repair.def CHECK_PLACED_JAMMER_DEF=$(SPARES_JAMMER_LAYOUT)/repair.def \
    CHECK_RELEASED_LANE_DEF=$(STORE64_FINAL).def CHECK_RELEASED_JAMMER_DEF=$(STORE64_JAMMER_FINAL).def \
    CHECK_LANE_USED=$(DELIMITERS_LAYOUT)/spares_used.txt CHECK_JAMMER_USED=$(DELIMITERS_JAMMER_LAYOUT)/spares_used.txt \
    CHECK_REVISION_METAL=1 \
    CHECK_TARGETS="$(CHECK_TARGETS) check-floorplan-released check-spares-lane check-spares-jammer check-spares-used-case \
        delimiters-bench-on-2.1 delimiters-masks delimiters-jammer-masks check-mask-diff-case delimiters-wires \
        delimiters-changed-paths"

delimiters-checks: delimiters-source delimiters-final delimiters-lane-synth delimiters-jammer-synth
	@echo "checks: release 2.2, in $(DELIMITERS)/checks"
	@$(MAKE) --no-print-directory checks $(DELIMITERS_CHECK_VARS)

# The same checks on what the build folder holds, without rebuilding it
delimiters-checks-only:
	@$(MAKE) --no-print-directory checks $(DELIMITERS_CHECK_VARS)

# The spare cell check on the fixed 2.2 lane with one spare in use left off
# the fix's list, and with a high-tied input of a spare in use moved onto
# another island's low tie, where it must fail each time
check-spares-used-case:
	@mkdir -p $(CASES)
	@head -n -1 $(DELIMITERS_LAYOUT)/spares_used.txt > $(CASES)/spares_used_short.txt
	@left=$$(tail -1 $(DELIMITERS_LAYOUT)/spares_used.txt); \
	echo "cases: spare cell check on the fixed lane with $$left left off the list"; \
	if LEVEL=lane DEF=$(DELIMITERS_FINAL).def USED=$(CASES)/spares_used_short.txt THREADS=$(THREADS) $(ROUTER) checks/spares.tcl \
	    > $(CASES)/spares_used_short.log 2>&1; then \
	    echo "cases: FAIL the spare cell check passed a spare in use that the list leaves out"; exit 1; \
	elif grep -qE "^spares: FAIL $$left(/[A-Z0-9_]+)? (drives|is on)" $(CASES)/spares_used_short.log; then \
	    grep -E "^spares: FAIL" $(CASES)/spares_used_short.log | head -3 | sed 's/^/    /'; \
	else \
	    tail -5 $(CASES)/spares_used_short.log; echo "cases: FAIL the spare cell check failed without naming $$left"; exit 1; \
	fi
	@$(BAD_INPUTS) foreign-tie $(DELIMITERS_FINAL).def $(CASES)/lane_foreign_tie.def
	@echo "cases: spare cell check on the fixed lane with an input of a spare in use on another island's tie"
	@if LEVEL=lane DEF=$(CASES)/lane_foreign_tie.def USED=$(DELIMITERS_LAYOUT)/spares_used.txt THREADS=$(THREADS) \
	    $(ROUTER) checks/spares.tcl > $(CASES)/lane_foreign_tie.log 2>&1; then \
	    echo "cases: FAIL the spare cell check passed a spare input on another island's tie"; exit 1; \
	elif grep -qE "^spares: FAIL .* a tie outside island" $(CASES)/lane_foreign_tie.log; then \
	    grep -E "^spares: FAIL" $(CASES)/lane_foreign_tie.log | head -3 | sed 's/^/    /'; \
	else \
	    tail -5 $(CASES)/lane_foreign_tie.log; echo "cases: FAIL the spare cell check failed on the foreign tie without its message"; exit 1; \
	fi
	@echo "cases: PASS, the spare cell check failed on both bad layouts"

# The spare cell check on the routed 2.1 lane with one spare input left
# floating and with one island cell taken out, and on the routed 2.1 top with
# one revision high tie moved off its low tie, where it must fail each time
SPARES_CASES := lane:floating-spare-input:spare_r0c0_01_mux2_1/S\ floats lane:missing-spare-cell:island\ r0c0\ has\ 19\ cells \
    jammer:detached-revision-tie:spare_rev_03_tiehi\ at\ .*\ does\ not\ abut

check-spares-case: spares-lane-final spares-jammer-final
	@mkdir -p $(CASES)
	@unexpected=0; \
	for entry in $(SPARES_CASES); do \
	    level=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; message=$${rest#*:}; \
	    def=$(CASES)/$${level}_$$name.def; \
	    if [ $$level = lane ]; then source=$(SPARES_FINAL).def; lefs=""; \
	    else source=$(SPARES_JAMMER_FINAL).def; lefs="$(SPARES_JAMMER_MACRO_LEFS)"; fi; \
	    $(BAD_INPUTS) $$name $$source $$def || exit 1; \
	    echo "cases: spare cell check with $$def"; \
	    if LEVEL=$$level DEF=$$def MACRO_LEFS="$$lefs" THREADS=$(THREADS) $(ROUTER) checks/spares.tcl \
	        > $${def%.def}.log 2>&1; then \
	        echo "cases: FAIL the spare cell check passed $$name"; unexpected=$$((unexpected + 1)); \
	    elif grep -qE "^spares: FAIL $$message" $${def%.def}.log; then \
	        grep -E "^spares: (FAIL|$$level )" $${def%.def}.log | sed 's/^/    /'; \
	    else \
	        tail -5 $${def%.def}.log; echo "cases: FAIL the spare cell check failed on $$name without its message"; \
	        unexpected=$$((unexpected + 1)); \
	    fi; \
	done; \
	if [ $$unexpected -gt 0 ]; then echo "cases: FAIL $$unexpected spare cell cases"; exit 1; fi; \
	echo "cases: PASS, the spare cell check failed on all three bad layouts"

# Antenna rules with a diode counted per layer (scripts/antenna_strict.py)
#
# The kit's deck with a diode taken as protecting only the layers through
# which the net reaches it, on the GDS of both levels of each release,
# all runs side by side. It takes about half an hour at the top, so neither
# checks nor signoff runs it. It checks release 2.4 unless ANTENNA_STRICT_NAMES
# picks others of the sixteen, for example "lane_store64 jammer_store64" for
# release 2.0; a name that is not among them stops the target.
ANTENNA_STRICT := $(BUILD)/checks/antenna
ANTENNA_STRICT_ALL = lane:$(LANE_FINAL).gds:lane jammer:$(JAMMER_FINAL).gds:jammer \
    lane_crc:$(ECO_LANE)/final.gds:lane jammer_crc:$(ECO_JAMMER)/final.gds:jammer \
    lane_power:$(POWER_LANE)/final.gds:lane jammer_power:$(POWER_JAMMER)/final.gds:jammer \
    lane_store64:$(STORE64_FINAL).gds:lane jammer_store64:$(STORE64_JAMMER_FINAL).gds:jammer \
    lane_spares:$(SPARES_FINAL).gds:lane jammer_spares:$(SPARES_JAMMER_FINAL).gds:jammer \
    lane_delimiters:$(DELIMITERS_FINAL).gds:lane jammer_delimiters:$(DELIMITERS_JAMMER_FINAL).gds:jammer \
    lane_fixes:$(FIXES_FINAL).gds:lane jammer_fixes:$(FIXES_JAMMER_FINAL).gds:jammer \
    lane_sasorder:$(SASORDER_FINAL).gds:lane jammer_sasorder:$(SASORDER_JAMMER_FINAL).gds:jammer
ANTENNA_STRICT_NAMES ?= lane_sasorder jammer_sasorder
ANTENNA_STRICT_KNOWN = $(foreach entry,$(ANTENNA_STRICT_ALL),$(firstword $(subst :, ,$(entry))))
ANTENNA_STRICT_GDS = $(foreach entry,$(ANTENNA_STRICT_ALL),$(if $(filter $(firstword $(subst :, ,$(entry))),$(ANTENNA_STRICT_NAMES)),$(entry)))
ANTENNA_STRICT_FINALS = $(sort $(foreach name,$(ANTENNA_STRICT_NAMES),$(if $(filter lane jammer,$(name)),$(name)-final,$(if $(filter %_crc,$(name)),eco-final,$(if $(filter %_store64,$(name)),store64-final,$(if $(filter %_spares,$(name)),spares-final,$(if $(filter %_delimiters,$(name)),delimiters-final,$(if $(filter %_fixes,$(name)),fixes-final,$(if $(filter %_sasorder,$(name)),sasorder-final,power-final)))))))))

antenna-strict: $(ANTENNA_STRICT_FINALS)
	@mkdir -p $(ANTENNA_STRICT)
	@unknown="$(filter-out $(ANTENNA_STRICT_KNOWN),$(ANTENNA_STRICT_NAMES))"; \
	if [ -n "$$unknown" ]; then echo "antenna: FAIL no GDS is named $$unknown"; exit 1; fi; \
	if [ -z "$(strip $(ANTENNA_STRICT_GDS))" ]; then echo "antenna: FAIL no GDS was named"; exit 1; fi; \
	pids=""; \
	for entry in $(ANTENNA_STRICT_GDS); do \
	    name=$${entry%%:*}; rest=$${entry#*:}; \
	    python3 scripts/antenna_strict.py $${rest%%:*} $${rest#*:} $(ANTENNA_STRICT)/$$name > $(ANTENNA_STRICT)/$$name.txt 2>&1 & \
	    pids="$$pids $$name:$$!"; \
	done; \
	failed=""; \
	for entry in $$pids; do \
	    if wait $${entry#*:}; then result=passed; else result=FAILED; failed="$$failed $${entry%%:*}"; fi; \
	    sed 's/^/    /' $(ANTENNA_STRICT)/$${entry%%:*}.txt; \
	    echo "antenna: $${entry%%:*} $$result"; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna: failed:$$failed"; exit 1; fi; \
	echo "antenna: every GDS passed"

# The same rules on the top of release 1.1 with every antenna diode cell taken out
antenna-strict-case: eco-final
	@mkdir -p $(CASES)
	@$(PYTHON_EXE) tests/cases/bad_inputs.py no-antenna-cells $(ECO_JAMMER)/final.gds jammer $(CASES)/jammer_no_antenna_cells.gds
	@if python3 scripts/antenna_strict.py $(CASES)/jammer_no_antenna_cells.gds jammer $(CASES)/antenna > $(CASES)/antenna.txt 2>&1; then \
	    cat $(CASES)/antenna.txt; echo "cases: FAIL the antenna rules passed a top without its antenna cells"; exit 1; \
	elif grep -q "^antenna: Ant\." $(CASES)/antenna.txt; then \
	    grep -E "^antenna: (Ant\.|FAIL)" $(CASES)/antenna.txt | sed 's/^/    /'; echo "cases: PASS, the antenna rules failed on their bad input"; \
	else \
	    cat $(CASES)/antenna.txt; echo "cases: FAIL the antenna rules failed without an antenna item"; exit 1; \
	fi

.PHONY: sasorder-checks fixes-checks check-spares-lane check-spares-jammer check-spares-case check-spares-used-case delimiters-checks delimiters-checks-only spares-checks check-floorplan-released check-floorplan-released-case store64-checks check-delay-ring check-delay-ring-case power-checks antenna-strict antenna-strict-case eco-checks bench-latency check-cases check-scan-lane check-scan-jammer check-unknown-rtl check-unknown-netlist check-utilization check-channels \
    check-crossings check-ir check-skew check-flat checks
