# Own checks

# Each check writes $(REPORT_DIR)/check_NAME.txt and fails on a miss or when it cannot run. It depends on
# its input files, so make builds a stale database first and stops where an input has no rule. The inputs
# can be pointed at earlier stages while the flow is being built up (TIMING_SPEF= estimates parasitics).
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
XPROP_NETLISTS ?= $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_final.v
TIMING_ODB ?= $(BUILD_DIR)/6_final.odb
TIMING_SPEF ?= $(BUILD_DIR)/views/$(VIEW_NAME)_slow.spef
PLACED_ODB ?= $(BUILD_DIR)/3_place.odb
CHECK_THREADS ?= 4
CHECK_LIMIT ?= timeout 3600
CHECK_RUN = $(CHECK_LIMIT) $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS)
SELF_TEST_DIR ?= $(BUILD_DIR)/check_self_test
OWN_CHECK_TARGETS = check-scan check-xprop check-clock check-stages check-fanout check-utilization check-spares

OWN_CHECKS += own-checks clock-power

.PHONY: own-checks clock-power clock-power-estimate own-checks-self-test $(OWN_CHECK_TARGETS) $(addsuffix -self-test,$(OWN_CHECK_TARGETS)) \
  check-floorplan-self-test spares-map synth-compare check-ties check-ties-self-test check-rule-spacing check-rule-spacing-self-test

# Run every check, also after a failure
own-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECK_TARGETS)

check-scan: $(SCAN_NETLIST)
	$(CHECK_LIMIT) $(PYTHON) scripts/check_scan.py --netlist $(SCAN_NETLIST) --report $(REPORT_DIR)/check_scan.txt \
	  --work $(BUILD_DIR)/check_scan

check-xprop: $(XPROP_NETLISTS)
	$(CHECK_LIMIT) $(PYTHON) scripts/check_xprop.py $(addprefix --netlist ,$(XPROP_NETLISTS)) \
	  --report $(REPORT_DIR)/check_xprop.txt --work $(BUILD_DIR)/check_xprop

check-clock: $(TIMING_ODB) $(TIMING_SPEF)
	CHECK_ODB=$(TIMING_ODB) CHECK_SPEF=$(TIMING_SPEF) $(CHECK_RUN) -log $(LOG_DIR)/check_clock.log scripts/check_clock.tcl

check-stages: $(TIMING_ODB) $(TIMING_SPEF)
	CHECK_ODB=$(TIMING_ODB) CHECK_SPEF=$(TIMING_SPEF) $(CHECK_RUN) -log $(LOG_DIR)/check_stages.log scripts/check_stages.tcl

check-fanout: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) $(CHECK_RUN) -log $(LOG_DIR)/check_fanout.log scripts/check_fanout.tcl

check-utilization: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) $(CHECK_RUN) -log $(LOG_DIR)/check_utilization.log scripts/check_utilization.tcl

# Break the clock power of the sign-off run down by tree level and cell size
clock-power:
	CLOCK_ODB=$(SIGNOFF_OUT)/layout/final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  CLOCK_POWER_DIR=$(SIGNOFF_OUT)/power CLOCK_REPORT=$(REPORT_DIR)/clock_power.txt \
	  $(CHECK_RUN) -log $(LOG_DIR)/clock_power.log scripts/clock_power.tcl

# Estimate the clock power of a tree before routing, with the activity of a sign-off run
ESTIMATE_ODB ?= $(BUILD_DIR)/4_cts.odb
ESTIMATE_PARASITICS ?= placement
ESTIMATE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
clock-power-estimate: $(ESTIMATE_ODB)
	ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  ESTIMATE_REPORT=$(REPORT_DIR)/clock_power_estimate.txt \
	  $(CHECK_RUN) -log $(LOG_DIR)/clock_power_estimate.log scripts/clock_power_estimate.tcl

# Show that each check fails on a broken input and on a missing one
# Each self-test breaks a copy of its input (a chain, a reset, a clock pin, a stage path, a fanout, the cell
# area) and passes only when the check then fails; the reports go to $(SELF_TEST_DIR).
own-checks-self-test:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addsuffix -self-test,$(OWN_CHECK_TARGETS))

check-scan-self-test: $(SCAN_NETLIST)
	$(CHECK_LIMIT) $(PYTHON) scripts/check_scan.py --self-test --netlist $(SCAN_NETLIST) \
	  --report $(SELF_TEST_DIR)/check_scan.txt --work $(SELF_TEST_DIR)/check_scan
	! $(PYTHON) scripts/check_scan.py --netlist $(SELF_TEST_DIR)/missing.v --report $(SELF_TEST_DIR)/check_scan_missing.txt \
	  --work $(SELF_TEST_DIR)/check_scan

check-xprop-self-test: $(firstword $(XPROP_NETLISTS))
	$(CHECK_LIMIT) $(PYTHON) scripts/check_xprop.py --self-test --netlist $(firstword $(XPROP_NETLISTS)) \
	  --report $(SELF_TEST_DIR)/check_xprop.txt --work $(SELF_TEST_DIR)/check_xprop
	! $(PYTHON) scripts/check_xprop.py --netlist $(SELF_TEST_DIR)/missing.v --report $(SELF_TEST_DIR)/check_xprop_missing.txt \
	  --work $(SELF_TEST_DIR)/check_xprop

check-clock-self-test check-stages-self-test: check-%-self-test: $(TIMING_ODB) $(TIMING_SPEF)
	SELF_TEST=1 REPORT_DIR=$(SELF_TEST_DIR) CHECK_ODB=$(TIMING_ODB) CHECK_SPEF=$(TIMING_SPEF) $(CHECK_RUN) scripts/check_$*.tcl
	! REPORT_DIR=$(SELF_TEST_DIR) CHECK_ODB=$(SELF_TEST_DIR)/missing.odb CHECK_SPEF= $(CHECK_RUN) scripts/check_$*.tcl

check-fanout-self-test check-utilization-self-test: check-%-self-test: $(PLACED_ODB)
	SELF_TEST=1 REPORT_DIR=$(SELF_TEST_DIR) KEEP_LIST=$(REPORT_DIR)/synth_keep.txt CHECK_ODB=$(PLACED_ODB) \
	  $(CHECK_RUN) scripts/check_$*.tcl
	! REPORT_DIR=$(SELF_TEST_DIR) KEEP_LIST=$(REPORT_DIR)/synth_keep.txt CHECK_ODB=$(SELF_TEST_DIR)/missing.odb \
	  $(CHECK_RUN) scripts/check_$*.tcl

# Break two copies of the placed database, one spare input moved to a design net and one spare group
# removed; the floorplan check must fail on each for that reason alone, and on a missing database
check-floorplan-self-test: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) SELF_TEST_DIR=$(SELF_TEST_DIR) $(CHECK_RUN) scripts/check_floorplan_break.tcl
	! CHECK_ODB=$(SELF_TEST_DIR)/floorplan_live_input.odb CHECK_REPORT=$(SELF_TEST_DIR)/check_floorplan_live_input.txt \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	grep '^FAIL  spare pins off live nets' $(SELF_TEST_DIR)/check_floorplan_live_input.txt
	test "$$(grep -c '^FAIL' $(SELF_TEST_DIR)/check_floorplan_live_input.txt)" = 1
	! CHECK_ODB=$(SELF_TEST_DIR)/floorplan_group_removed.odb CHECK_REPORT=$(SELF_TEST_DIR)/check_floorplan_group_removed.txt \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	grep '^FAIL  spare groups' $(SELF_TEST_DIR)/check_floorplan_group_removed.txt
	grep '^FAIL  spare spread' $(SELF_TEST_DIR)/check_floorplan_group_removed.txt
	test "$$(grep -c '^FAIL' $(SELF_TEST_DIR)/check_floorplan_group_removed.txt)" = 2
	! CHECK_ODB=$(SELF_TEST_DIR)/missing.odb CHECK_REPORT=$(SELF_TEST_DIR)/check_floorplan_missing.txt \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	@echo "check-floorplan-self-test: PASS, each broken copy failed on its spare item"

# Map the spare groups of the placed design: the list that placement wrote and a picture of the layout
# with the spare cells in red and a circle of 100 um round each group
SPARES_DEF ?= $(BUILD_DIR)/3_place.def
spares-map: $(BUILD_DIR)/3_place.odb flow/layout_view.py
	test -s $(REPORT_DIR)/spares.txt
	$(KLAYOUT) -zz -r scripts/spares_map.py -rd def_file=$(SPARES_DEF) -rd spares_file=$(REPORT_DIR)/spares.txt \
	  -rd png_file=$(REPORT_DIR)/spares.png

# Check the floorplan and the spare groups again on the final database
# USED_SPARES names the list of spares that an ECO connected, which may sit on live nets.
FINAL_ODB ?= $(BUILD_DIR)/6_final.odb
USED_SPARES ?=
check-spares: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) CHECK_USED_SPARES=$(USED_SPARES) CHECK_REPORT=$(REPORT_DIR)/check_spares.txt \
	  $(CHECK_RUN) -log $(LOG_DIR)/check_spares.log scripts/check_floorplan.tcl

check-spares-self-test: check-floorplan-self-test

# Count the tie cells by unit, with each tie net's loads and span
check-ties: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(CHECK_RUN) -log $(LOG_DIR)/check_ties.log scripts/check_ties.tcl

check-ties-self-test: $(FINAL_ODB)
	@mkdir -p $(SELF_TEST_DIR)
	SELF_TEST=1 REPORT_DIR=$(SELF_TEST_DIR) CHECK_ODB=$(FINAL_ODB) $(CHECK_RUN) scripts/check_ties.tcl
	! REPORT_DIR=$(SELF_TEST_DIR) CHECK_ODB=$(SELF_TEST_DIR)/missing.odb $(CHECK_RUN) scripts/check_ties.tcl

# Measure every neighbour of the clock nets with the double-spacing rule
# RULE_START_ODB is a database that must fail without the list of exceptions, release 1.3's final one.
RULE_EXCEPTIONS ?= scripts/rule_spacing_exceptions.txt
RULE_START_ODB ?= build/$(DESIGN)/6_final.odb
RULE_RUN = $(CHECK_LIMIT) $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) -python scripts/check_rule_spacing.py
check-rule-spacing: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) CHECK_EXCEPTIONS=$(RULE_EXCEPTIONS) CHECK_REPORT=$(REPORT_DIR)/check_rule_spacing.txt \
	  $(RULE_RUN) 2>&1 | tee $(LOG_DIR)/check_rule_spacing.log

check-rule-spacing-self-test: $(FINAL_ODB) $(RULE_START_ODB)
	@mkdir -p $(SELF_TEST_DIR)
	SELF_TEST=1 CHECK_ODB=$(FINAL_ODB) CHECK_EXCEPTIONS=$(RULE_EXCEPTIONS) \
	  CHECK_REPORT=$(SELF_TEST_DIR)/check_rule_spacing_self_test.txt $(RULE_RUN) > $(SELF_TEST_DIR)/check_rule_spacing_self_test.log 2>&1
	! CHECK_ODB=$(RULE_START_ODB) CHECK_REPORT=$(SELF_TEST_DIR)/check_rule_spacing_start.txt $(RULE_RUN) \
	  > $(SELF_TEST_DIR)/check_rule_spacing_start.log 2>&1
	grep -m 1 '^FAIL' $(SELF_TEST_DIR)/check_rule_spacing_start.txt
	! CHECK_ODB=$(SELF_TEST_DIR)/missing.odb CHECK_REPORT=$(SELF_TEST_DIR)/check_rule_spacing_missing.txt $(RULE_RUN) \
	  > $(SELF_TEST_DIR)/check_rule_spacing_missing.log 2>&1
	@echo "check-rule-spacing-self-test: PASS, the check failed on a wire added beside a rule net, on $(RULE_START_ODB) without exceptions and on a missing database"

# Change one gate of the input unit in a scratch copy of the RTL, synthesize it, and compare
# the two netlists unit by unit; nothing outside u_input may differ, and the same comparison
# with no unit allowed must fail
SYNTH_COMPARE_DIR ?= $(BUILD_DIR)/synth_compare
synth-compare: $(BUILD_DIR)/1_synth.v
	rm -rf $(SYNTH_COMPARE_DIR)
	mkdir -p $(SYNTH_COMPARE_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_COMPARE_DIR)/rtl/
	sed -i 's/if (data_beat \&\& too_close) begin/if (data_beat || too_close) begin/' $(SYNTH_COMPARE_DIR)/rtl/rsd_input.sv
	test "$$(diff rtl/rsd_input.sv $(SYNTH_COMPARE_DIR)/rtl/rsd_input.sv | grep -c '^>')" = 1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth BUILD_DIR=$(SYNTH_COMPARE_DIR)/build \
	  RTL_FILES="$(addprefix $(SYNTH_COMPARE_DIR)/rtl/,$(notdir $(RTL_FILES)))"
	$(PYTHON) scripts/compare_netlists.py $(BUILD_DIR)/1_synth.v $(SYNTH_COMPARE_DIR)/build/1_synth.v --allow u_input \
	  | tee $(REPORT_DIR)/synth_compare.txt
	! $(PYTHON) scripts/compare_netlists.py $(BUILD_DIR)/1_synth.v $(SYNTH_COMPARE_DIR)/build/1_synth.v \
	  > $(SYNTH_COMPARE_DIR)/self_test.txt
	@echo "synth-compare: PASS, only u_input differs, and the comparison fails when u_input is not allowed"

# Walk the scan chains of the placed design into a list of points in scan order and draw
# each chain pin to pin in a colour of its own, with a square at every scan pin
SCAN_MAP_ODB ?= $(BUILD_DIR)/3_place.odb
SCAN_MAP_DEF ?= $(BUILD_DIR)/3_place.def
.PHONY: scan-map cell-kinds output-paths plan-map
scan-map: $(SCAN_MAP_ODB) flow/layout_view.py
	SCAN_ODB=$(SCAN_MAP_ODB) SCAN_LIST=$(REPORT_DIR)/scan_order.txt $(OPENROAD) -exit -no_init -no_splash -python scripts/scan_order.py
	$(KLAYOUT) -zz -r scripts/scan_map.py -rd def_file=$(SCAN_MAP_DEF) -rd list_file=$(REPORT_DIR)/scan_order.txt \
	  -rd png_file=$(REPORT_DIR)/scan_map.png

# Report the cell area of the final database by kind, beside the spare groups and fill
cell-kinds: $(FINAL_ODB)
	KINDS_ODB=$(FINAL_ODB) KINDS_REPORT=$(REPORT_DIR)/cell_kinds.txt \
	  $(CHECK_LIMIT) $(OPENROAD) -exit -no_init -no_splash -python scripts/cell_kinds.py

# Report the output unit's paths on the final database and its slow view
output-paths: $(FINAL_ODB) $(TIMING_SPEF)
	PATHS_ODB=$(FINAL_ODB) PATHS_SPEF=$(TIMING_SPEF) PATHS_REPORT=$(REPORT_DIR)/output_paths.txt \
	  $(CHECK_RUN) -log $(LOG_DIR)/output_paths.log scripts/output_paths.tcl

# Draw the floorplan of the placed design: macros, placement regions and signal pins
plan-map: $(BUILD_DIR)/3_place.odb flow/layout_view.py
	$(KLAYOUT) -zz -r scripts/plan_map.py -rd def_file=$(BUILD_DIR)/3_place.def -rd png_file=$(REPORT_DIR)/plan_map.png
