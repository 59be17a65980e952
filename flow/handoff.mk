# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SHARE := 0.02
corner_slow := slow_1p08V_125C
corner_typ := typ_1p20V_25C
corner_fast := fast_1p32V_m40C
HANDOFF_SCRIPTS := $(wildcard scripts/handoff/*) $(sort $(wildcard flow/common/*.tcl))
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# Bank views of one release
# $(1) release
handoff_sram_lib = $(HANDOFF_PLATFORM)/lib/$(HANDOFF_SRAM_$(1))_slow_1p08V_125C.lib
handoff_sram_lef = $(HANDOFF_PLATFORM)/lef/$(HANDOFF_SRAM_$(1)).lef
handoff_kit_gds = $(HANDOFF_PLATFORM)/gds/sg13g2_stdcell.gds $(HANDOFF_PLATFORM)/gds/$(HANDOFF_SRAM_$(1)).gds

# Releases
#
# Release 1.0 is built in $(BUILD), release 1.1, the lane's CRC hold ECO,
# in $(BUILD)/eco, and release 1.2, the lane's delay ring, in $(BUILD)/power.
# Release 2.0, the 64 KiB store, is built in $(BUILD)/store64 with its own
# banks, release 2.1, with spare cells, in $(BUILD)/spares with the same
# banks, release 2.2, its metal fix, in $(BUILD)/delimiters, release 2.3,
# laid out again, in $(BUILD)/fixes, and release 2.4, laid out again, in
# $(BUILD)/sasorder. Each writes its views to a folder of its own, with the
# manifest naming its own sign-off runs.
HANDOFF_RELEASES := base eco power store64 spares delimiters fixes sasorder
HANDOFF_base := $(HANDOFF)
HANDOFF_WORK_base := $(HANDOFF_WORK)
HANDOFF_BUILD_base := $(BUILD)
HANDOFF_LANE_LEF_base := $(LANE_LEF)
HANDOFF_RUNS_base := lane:lane:$(BUILD)/lane jammer:jammer:$(BUILD)/jammer
HANDOFF_SRAM_base := $(SRAM)
HANDOFF_eco := $(BUILD)/eco/handoff
HANDOFF_WORK_eco := $(BUILD)/eco/handoff-work
HANDOFF_BUILD_eco := $(BUILD)/eco
HANDOFF_LANE_LEF_eco := $(ECO_LANE_LEF)
HANDOFF_RUNS_eco := lane:lane_crc:$(BUILD)/eco/lane jammer:jammer_crc:$(BUILD)/eco/jammer
HANDOFF_SRAM_eco := $(SRAM)
HANDOFF_power := $(BUILD)/power/handoff
HANDOFF_WORK_power := $(BUILD)/power/handoff-work
HANDOFF_BUILD_power := $(BUILD)/power
HANDOFF_LANE_LEF_power := $(POWER_LANE_LEF)
HANDOFF_RUNS_power := lane:lane_power:$(BUILD)/power/lane jammer:jammer_power:$(BUILD)/power/jammer
HANDOFF_SRAM_power := $(SRAM)
HANDOFF_store64 := $(BUILD)/store64/handoff
HANDOFF_WORK_store64 := $(BUILD)/store64/handoff-work
HANDOFF_BUILD_store64 := $(BUILD)/store64
HANDOFF_LANE_LEF_store64 := $(STORE64_LANE_LEF)
HANDOFF_RUNS_store64 := lane:lane_store64:$(BUILD)/store64/lane jammer:jammer_store64:$(BUILD)/store64/jammer
HANDOFF_SRAM_store64 := $(STORE64_SRAM)
HANDOFF_spares := $(BUILD)/spares/handoff
HANDOFF_WORK_spares := $(BUILD)/spares/handoff-work
HANDOFF_BUILD_spares := $(BUILD)/spares
HANDOFF_LANE_LEF_spares := $(SPARES_LANE_LEF)
HANDOFF_RUNS_spares := lane:lane_spares:$(BUILD)/spares/lane jammer:jammer_spares:$(BUILD)/spares/jammer
HANDOFF_SRAM_spares := $(SPARES_SRAM)
HANDOFF_delimiters := $(BUILD)/delimiters/handoff
HANDOFF_WORK_delimiters := $(BUILD)/delimiters/handoff-work
HANDOFF_BUILD_delimiters := $(BUILD)/delimiters
HANDOFF_LANE_LEF_delimiters := $(DELIMITERS_LANE_LEF)
HANDOFF_RUNS_delimiters := lane:lane_delimiters:$(BUILD)/delimiters/lane jammer:jammer_delimiters:$(BUILD)/delimiters/jammer
HANDOFF_SRAM_delimiters := $(SPARES_SRAM)
HANDOFF_fixes := $(BUILD)/fixes/handoff
HANDOFF_WORK_fixes := $(BUILD)/fixes/handoff-work
HANDOFF_BUILD_fixes := $(BUILD)/fixes
HANDOFF_LANE_LEF_fixes := $(FIXES_LANE_LEF)
HANDOFF_RUNS_fixes := lane:lane_fixes:$(BUILD)/fixes/lane jammer:jammer_fixes:$(BUILD)/fixes/jammer
HANDOFF_SRAM_fixes := $(SPARES_SRAM)
HANDOFF_sasorder := $(BUILD)/sasorder/handoff
HANDOFF_WORK_sasorder := $(BUILD)/sasorder/handoff-work
HANDOFF_BUILD_sasorder := $(BUILD)/sasorder
HANDOFF_LANE_LEF_sasorder := $(SASORDER_LANE_LEF)
HANDOFF_RUNS_sasorder := lane:lane_sasorder:$(BUILD)/sasorder/lane jammer:jammer_sasorder:$(BUILD)/sasorder/jammer
HANDOFF_SRAM_sasorder := $(SPARES_SRAM)

# Macros that each level is timed with; the top takes the lane's hand-off view
# $(1) level, $(2) release
handoff_macro_libs = $(if $(filter jammer,$(1)),$(call handoff_sram_lib,$(2)) $(HANDOFF_$(2))/lane/lane_slow_1p08V_125C.lib)
handoff_lib_deps = $(if $(filter jammer,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(2))/lane/lane_$(corner_$(corner)).lib))
handoff_macro_lefs = $(if $(filter jammer,$(1)),$(call handoff_sram_lef,$(2)) $(HANDOFF_$(2))/lane/lane.lef)

# Layers of each level's abstract
HANDOFF_SUPPLY_lane := Metal5
HANDOFF_SUPPLY_ONLY_lane := 0
HANDOFF_OBS_lane := Metal1 Metal2 Metal3 Metal4
HANDOFF_SUPPLY_jammer := TopMetal2
HANDOFF_SUPPLY_ONLY_jammer := 1
HANDOFF_OBS_jammer := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
HANDOFF_CELLS_lane :=
HANDOFF_CELLS_jammer := lane
handoff_source_gds = $(call handoff_kit_gds,$(2)) $(if $(filter jammer,$(1)),$(HANDOFF_BUILD_$(2))/lane/final.gds)

# Run one hand-off step, show its own lines and keep its log
#
# $(1) the command. A step that fails removes its target, so that make runs
# it again next time.
define handoff_run
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	@log=$(HANDOFF_WORK)/logs/$(notdir $@).log; \
	set +e; $(1) > $$log 2>&1; status=$$?; set -e; \
	grep -E '^handoff: ' $$log || true; \
	if [ $$status -eq 0 ] && grep -q '^handoff: FAIL' $$log; then status=1; fi; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^handoff: FAIL' $$log || tail -5 $$log; \
	    echo "handoff: $@ failed, see $$log"; rm -f $@; exit 1; \
	fi
endef

# Checks that the bad-input cases also run
# $(1) level, $(2) file under test, $(3) further environment, and last the
# release, which is 1.0 where it is left out
handoff_check_lef = LEVEL=$(1) LEF=$(2) PINS=$(HANDOFF_$(or $(4),base))/$(1)/$(1)_pins.csv SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
    SUPPLY_ONLY=$(HANDOFF_SUPPLY_ONLY_$(1)) OBS_LAYERS="$(HANDOFF_OBS_$(1))" $(3) $(ROUTER) scripts/handoff/check_lef.tcl
handoff_check_gds = LEVEL=$(1) GDS=$(2) DEF=$(HANDOFF_BUILD_$(or $(4),base))/$(1)/final.def \
    SOURCE_GDS="$(call handoff_source_gds,$(1),$(or $(4),base))" \
    REQUIRED_CELLS="$(HANDOFF_CELLS_$(1)) $(if $(filter jammer,$(1)),$(HANDOFF_SRAM_$(or $(4),base)))" $(3) python3 scripts/handoff/check_gds.py
handoff_check_liberty = LEVEL=$(1) CORNER=$(2) VIEW=$(3) NETLIST=$(HANDOFF_$(or $(5),base))/$(1)/$(1).v \
    WORK_DIR=$(HANDOFF_WORK_$(or $(5),base))/$(1) SDC=$(HANDOFF_WORK_$(or $(5),base))/$(1)/$(1)_views_$(2).sdc \
    SLACKS=$(HANDOFF_WORK_$(or $(5),base))/$(1)/$(1)_views_$(2).slacks SHARE=$(HANDOFF_SHARE) \
    MACRO_LIBS="$(call handoff_macro_libs,$(1),$(or $(5),base))" $(4) $(ROUTER) scripts/handoff/check_liberty.tcl
handoff_check_timing = LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF_$(or $(6),base))/$(1)/$(1).v \
    SPEF=$(HANDOFF_$(or $(6),base))/$(1)/$(1)_$(corner_$(2)).spef SDC=$(HANDOFF_WORK_$(or $(6),base))/$(1)/$(1)_$(3)_$(2).sdc \
    SLACKS=$(HANDOFF_WORK_$(or $(6),base))/$(1)/$(1)_$(3)_$(2).slacks SHARE=$(HANDOFF_SHARE) \
    MACRO_LIBS="$(call handoff_macro_libs,$(1),$(or $(6),base))" OUTPUT=$(4) $(5) $(ROUTER) scripts/handoff/check_timing.tcl

# Views of one level
#
# $(1) level, $(2) release. The routed database is the one after the level's
# last stage, the top's ECO included.
define handoff_level
$(HANDOFF_$(2))/$(1)/$(1).gds: $(HANDOFF_BUILD_$(2))/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_$(2))/$(1)/$(1).v: $(HANDOFF_BUILD_$(2))/$(1)/final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_$(2))/$(1)/$(1)_pins.csv: $(HANDOFF_BUILD_$(2))/$(1)/final.def $(HANDOFF_SCRIPTS) $(call handoff_macro_lefs,$(1),$(2))
	$$(call handoff_run,DEF=$$< OUTPUT=$$@ MACRO_LEFS="$(call handoff_macro_lefs,$(1),$(2))" THREADS=$$(THREADS) \
	    $$(ROUTER) scripts/handoff/pin_order.tcl)

$(HANDOFF_WORK_$(2))/$(1)/$(1).lef.checked: $(HANDOFF_$(2))/$(1)/$(1).lef $(HANDOFF_$(2))/$(1)/$(1)_pins.csv
	$$(call handoff_run,$$(call handoff_check_lef,$(1),$$<,THREADS=$$(THREADS),$(2)))
	@touch $$@

$(HANDOFF_WORK_$(2))/$(1)/$(1).gds.checked: $(HANDOFF_$(2))/$(1)/$(1).gds $(HANDOFF_BUILD_$(2))/$(1)/final.def scripts/handoff/check_gds.py
	$$(call handoff_run,$$(call handoff_check_gds,$(1),$$<,,$(2)))
	@touch $$@

HANDOFF_FILES_$(2) += $(HANDOFF_$(2))/$(1)/$(1).gds $(HANDOFF_$(2))/$(1)/$(1).v $(HANDOFF_$(2))/$(1)/$(1).lef \
    $(HANDOFF_$(2))/$(1)/$(1)_pins.csv
HANDOFF_CHECKED_$(2) += $(HANDOFF_WORK_$(2))/$(1)/$(1).lef.checked $(HANDOFF_WORK_$(2))/$(1)/$(1).gds.checked
endef

# Views of one level at one corner
#
# $(1) level, $(2) corner, $(3) release. The view's constraints are the layout
# flow's, with the scan controls free, so that the view carries both modes'
# arcs.
define handoff_corner
$(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).spef: $(HANDOFF_BUILD_$(3))/$(1)/final_$(corner_$(2)).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_WORK_$(3))/$(1)/$(1)_views_$(2).sdc: $(HANDOFF_BUILD_$(3))/$(1)/layout/final.odb \
    $(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).spef constraints/$(1)_flow.sdc constraints/$(1).sdc $(HANDOFF_SCRIPTS) \
    $(call handoff_lib_deps,$(1),$(3))
	$$(call handoff_run,DB=$(HANDOFF_BUILD_$(3))/$(1)/layout/final.odb SDC=constraints/$(1)_flow.sdc \
	    SPEF=$(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).spef OUTPUT=$$@ FOR_VIEW=1 CORNER=$(2) \
	    MACRO_LIBS="$(call handoff_macro_libs,$(1),$(3))" THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/resolve_sdc.tcl)

$(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).lib: $(HANDOFF_WORK_$(3))/$(1)/$(1)_views_$(2).sdc
	$$(call handoff_run,DB=$(HANDOFF_BUILD_$(3))/$(1)/layout/final.odb SDC=$$< \
	    SPEF=$(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).spef OUTPUT=$$@ \
	    SLACKS=$(HANDOFF_WORK_$(3))/$(1)/$(1)_views_$(2).slacks CORNER=$(2) \
	    MACRO_LIBS="$(call handoff_macro_libs,$(1),$(3))" THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/liberty.tcl)

$(HANDOFF_WORK_$(3))/$(1)/$(1)_$(corner_$(2)).lib.checked: $(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).lib \
    $(HANDOFF_$(3))/$(1)/$(1).v
	$$(call handoff_run,$$(call handoff_check_liberty,$(1),$(2),$$<,THREADS=$$(THREADS),$(3)))
	@touch $$@

HANDOFF_FILES_$(3) += $(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).spef $(HANDOFF_$(3))/$(1)/$(1)_$(corner_$(2)).lib
HANDOFF_CHECKED_$(3) += $(HANDOFF_WORK_$(3))/$(1)/$(1)_$(corner_$(2)).lib.checked
endef

# Stand-alone constraints of one level, mode and corner
#
# $(1) level, $(2) corner, $(3) mode, $(4) release. The first run resolves
# the port delays on the database, the second reads them back with the
# netlist and parasitics and writes the hand-off file.
define handoff_sdc
$(HANDOFF_WORK_$(4))/$(1)/$(1)_$(3)_$(2).sdc: $(HANDOFF_BUILD_$(4))/$(1)/layout/final.odb \
    $(HANDOFF_$(4))/$(1)/$(1)_$(corner_$(2)).spef constraints/$(1)_$(3).sdc constraints/$(1).sdc $(HANDOFF_SCRIPTS) \
    $(call handoff_lib_deps,$(1),$(4))
	$$(call handoff_run,DB=$(HANDOFF_BUILD_$(4))/$(1)/layout/final.odb SDC=constraints/$(1)_$(3).sdc \
	    SPEF=$(HANDOFF_$(4))/$(1)/$(1)_$(corner_$(2)).spef OUTPUT=$$@ SLACKS=$(HANDOFF_WORK_$(4))/$(1)/$(1)_$(3)_$(2).slacks \
	    CORNER=$(2) MACRO_LIBS="$(call handoff_macro_libs,$(1),$(4))" THREADS=$$(THREADS) \
	    $$(ROUTER) scripts/handoff/resolve_sdc.tcl)

$(HANDOFF_$(4))/$(1)/$(1)_$(3)_$(corner_$(2)).sdc: $(HANDOFF_WORK_$(4))/$(1)/$(1)_$(3)_$(2).sdc $(HANDOFF_$(4))/$(1)/$(1).v
	$$(call handoff_run,$$(call handoff_check_timing,$(1),$(2),$(3),$$@,THREADS=$$(THREADS),$(4)))

HANDOFF_FILES_$(4) += $(HANDOFF_$(4))/$(1)/$(1)_$(3)_$(corner_$(2)).sdc
endef

# Abstracts and flat slack of one release
#
# $(1) release. The lane's abstract is the one that the top was built on.
define handoff_release
$(HANDOFF_$(1))/lane/lane.lef: $(HANDOFF_LANE_LEF_$(1))
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_$(1))/jammer/jammer.lef: $(HANDOFF_BUILD_$(1))/jammer/layout/final.odb $(HANDOFF_SCRIPTS) $(LAYOUT_HOOKS)
	$$(call handoff_run,DB=$$< OUTPUT=$$@ SUPPLY_LAYER=$(HANDOFF_SUPPLY_jammer) THREADS=$$(THREADS) \
	    $$(ROUTER) scripts/handoff/abstract.tcl)

HANDOFF_FLAT_SPEFS_$(1) := $(foreach level,lane jammer,$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_$(1))/$(level)/$(level)_$(corner_$(corner)).spef))
endef

# Flat slack across the lane boundary at one corner and mode
#
# $(1) corner, $(2) mode, $(3) release
define handoff_boundary
$(HANDOFF_WORK_$(3))/boundary_$(2)_$(1).txt: $(HANDOFF_$(3))/lane/lane.v $(HANDOFF_$(3))/jammer/jammer.v \
    $(HANDOFF_FLAT_SPEFS_$(3)) constraints/jammer_$(2).sdc constraints/jammer.sdc $(HANDOFF_SCRIPTS)
	$$(call handoff_run,CORNER=$(1) MODE=$(2) MACRO_LIBS="$(call handoff_sram_lib,$(3))" TOP_NETLIST=$(HANDOFF_$(3))/jammer/jammer.v \
	    LANE_NETLIST=$(HANDOFF_$(3))/lane/lane.v TOP_SPEF=$(HANDOFF_$(3))/jammer/jammer_$(corner_$(1)).spef \
	    LANE_SPEF=$(HANDOFF_$(3))/lane/lane_$(corner_$(1)).spef SDC=constraints/jammer_$(2).sdc OUTPUT=$$@ \
	    THREADS=$$(THREADS) $$(ROUTER) scripts/handoff/boundary.tcl)

HANDOFF_BOUNDARY_$(3) += $(HANDOFF_WORK_$(3))/boundary_$(2)_$(1).txt
endef

$(foreach release,$(HANDOFF_RELEASES),\
    $(eval $(call handoff_release,$(release)))\
    $(foreach level,lane jammer,$(eval $(call handoff_level,$(level),$(release))))\
    $(foreach level,lane jammer,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner),$(release)))))\
    $(foreach level,lane jammer,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
        $(eval $(call handoff_sdc,$(level),$(corner),$(mode),$(release))))))\
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
        $(eval $(call handoff_boundary,$(corner),$(mode),$(release))))))

# Flat slack table and manifest of one release
#
# $(1) release. The manifest lists every file with its checksum, the commit
# and each level's sign-off verdict.
define handoff_manifest
$(HANDOFF_$(1))/partition_slack.txt: $$(HANDOFF_BOUNDARY_$(1))
	@{ echo "# group mode corner setup_ns hold_ns, flat jammer with four lanes"; cat $$^; } > $$@
	@echo "handoff: wrote $$@"

HANDOFF_FILES_$(1) += $(HANDOFF_$(1))/partition_slack.txt
endef
$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_manifest,$(release))))

# Release 1.0, then releases 1.1, 1.2, 2.0, 2.1, 2.2 and 2.3
handoff-base: $(HANDOFF_FILES_base) $(HANDOFF_CHECKED_base)
	@python3 scripts/handoff/manifest.py $(HANDOFF_base) $(HANDOFF_RUNS_base)
	@echo "handoff: PASS, views and checks of release 1.0 in $(HANDOFF_base)"

eco-handoff: $(HANDOFF_FILES_eco) $(HANDOFF_CHECKED_eco)
	@python3 scripts/handoff/manifest.py $(HANDOFF_eco) $(HANDOFF_RUNS_eco)
	@echo "handoff: PASS, views and checks of release 1.1 in $(HANDOFF_eco)"

power-handoff: $(HANDOFF_FILES_power) $(HANDOFF_CHECKED_power)
	@python3 scripts/handoff/manifest.py $(HANDOFF_power) $(HANDOFF_RUNS_power)
	@echo "handoff: PASS, views and checks of release 1.2 in $(HANDOFF_power)"

store64-handoff: $(HANDOFF_FILES_store64) $(HANDOFF_CHECKED_store64)
	@python3 scripts/handoff/manifest.py $(HANDOFF_store64) $(HANDOFF_RUNS_store64)
	@echo "handoff: PASS, views and checks of release 2.0 in $(HANDOFF_store64)"

spares-handoff: $(HANDOFF_FILES_spares) $(HANDOFF_CHECKED_spares)
	@python3 scripts/handoff/manifest.py $(HANDOFF_spares) $(HANDOFF_RUNS_spares)
	@echo "handoff: PASS, views and checks of release 2.1 in $(HANDOFF_spares)"

delimiters-handoff: $(HANDOFF_FILES_delimiters) $(HANDOFF_CHECKED_delimiters)
	@python3 scripts/handoff/manifest.py $(HANDOFF_delimiters) $(HANDOFF_RUNS_delimiters)
	@echo "handoff: PASS, views and checks of release 2.2 in $(HANDOFF_delimiters)"

fixes-handoff: $(HANDOFF_FILES_fixes) $(HANDOFF_CHECKED_fixes)
	@python3 scripts/handoff/manifest.py $(HANDOFF_fixes) $(HANDOFF_RUNS_fixes)
	@echo "handoff: PASS, views and checks of release 2.3 in $(HANDOFF_fixes)"

sasorder-handoff: $(HANDOFF_FILES_sasorder) $(HANDOFF_CHECKED_sasorder)
	@python3 scripts/handoff/manifest.py $(HANDOFF_sasorder) $(HANDOFF_RUNS_sasorder)
	@echo "handoff: PASS, views and checks of release 2.4 in $(HANDOFF_sasorder)"

# The hand-off of the current release. Those of releases 1.0 to 2.2 keep
# their targets above and were read back in the release run of 2.2, and that
# of release 2.3 in its release run.
handoff: sasorder-handoff

# Each hand-off check on a bad input, which it must fail
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-cases: handoff-base
	@mkdir -p $(HANDOFF_CASES)
	@echo "cases: building bad hand-off inputs in $(HANDOFF_CASES)"
	@python3 tests/cases/handoff_cases.py $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_CASES)
	@unexpected=0; \
	while read -r label command; do \
	    echo "cases: $$label"; \
	    if eval "$$command" > $(HANDOFF_CASES)/$$label.log 2>&1; then \
	        echo "cases: FAIL $$label passed on a bad input"; unexpected=$$((unexpected + 1)); \
	    else \
	        grep -m 3 -E '^handoff: .*(FAIL|differs|missing|only|no )' $(HANDOFF_CASES)/$$label.log | sed 's/^/    /' || true; \
	    fi; \
	done < <(printf '%s\n' \
	    'lef-missing-pin $(call handoff_check_lef,jammer,$(HANDOFF_CASES)/jammer_missing_pin.lef,THREADS=$(THREADS))' \
	    'lef-covered-supply $(call handoff_check_lef,jammer,$(HANDOFF_CASES)/jammer_covered_supply.lef,THREADS=$(THREADS))' \
	    'gds-empty-lane $(call handoff_check_gds,jammer,$(HANDOFF_CASES)/jammer_empty_lane.gds)' \
	    'liberty-slow-arc $(call handoff_check_liberty,jammer,slow,$(HANDOFF_CASES)/jammer_slow_arc.lib,THREADS=$(THREADS))' \
	    'netlist-unknown-cell $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out1.sdc,NETLIST=$(HANDOFF_CASES)/jammer_unknown_cell.v THREADS=$(THREADS))' \
	    'spef-missing-net $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out2.sdc,SPEF=$(HANDOFF_CASES)/jammer_missing_net.spef THREADS=$(THREADS))' \
	    'sdc-missing-delay $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out3.sdc,SDC=$(HANDOFF_CASES)/jammer_missing_delay.sdc THREADS=$(THREADS))' \
	    'sdc-helper $(call handoff_check_timing,jammer,slow,func,$(HANDOFF_CASES)/out4.sdc,SDC=$(HANDOFF_CASES)/jammer_helper.sdc THREADS=$(THREADS))'); \
	if [ $$unexpected -gt 0 ]; then echo "cases: FAIL $$unexpected hand-off cases"; exit 1; fi; \
	echo "cases: PASS, every hand-off check failed on its bad input"

.PHONY: handoff handoff-base eco-handoff power-handoff store64-handoff spares-handoff delimiters-handoff fixes-handoff sasorder-handoff handoff-cases
