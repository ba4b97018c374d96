# Release 1.4: trial-count change flag, a metal-only ECO on release 1.3's spare cells
#
# Release 1.3's files and build stay as they are. The patches in eco/ go to a copy of the RTL,
# the model and the case generator under ECO_SRC, where the cases are generated again. The ECO
# stage joins spare cells of release 1.3's final database by metal and via changes alone.

ifndef ECO_CHILD

ECO_DIR ?= build/$(DESIGN)_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START = $(BUILD_DIR)/6_final.odb
ECO_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_OUT ?= build/signoff/$(DESIGN)_eco
ECO_THREADS ?= 8

# Sub-make on the ECO's folder, for synthesis, views and the own checks
ECO_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) ECO_CHILD=1 BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports \
  LOG_DIR=$(ECO_DIR)/logs STAMP_DIR=$(ECO_DIR)/stamps RTL_FILES="$(ECO_RTL)" VIEW_SOURCE=7_final \
  VIEW_DIR=$(ECO_DIR)/views VIEW_LEF_WORK=$(ECO_DIR)/view_lef SIGNOFF_OUT=$(ECO_OUT)

.PHONY: eco-src eco-model eco-synth eco-route eco-report eco-final eco-closeup eco-views eco-build eco-bench \
  eco-signoff-run eco-own-checks eco-check-spares-self-test eco-signoff ci-eco

# Patched copy of the sources, with its cases
STAMP_INPUTS_eco_src = flow/trial_flag.mk $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py)

$(ECO_SRC)/patched: $(STAMP_DIR)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --output tests/cases
	touch $@

eco-src: $(ECO_SRC)/patched

# Self-checks of the patched model
eco-model: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/check_model.py

# Synthesis of the patched RTL, unit by unit, the reference of the equivalence check
eco-synth: eco-src
	$(ECO_MAKE) synth

# Spare cells joined by metal on a copy of the start database, then extraction
STAMP_INPUTS_eco_route = flow/trial_flag_eco.tcl flow/eco_same_wires.py flow/eco_names.tcl flow/extract.tcl \
  flow/libraries.tcl $(ECO_START)
STAMP_SETTINGS_eco_route = ECO_THREADS=$(ECO_THREADS)

$(STAMP_DIR)/eco_route.sum: $(ECO_START)

$(ECO_DIR)/7_1_eco.odb: $(STAMP_DIR)/eco_route.sum
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -f $@
	cp $(ECO_START) $(ECO_DIR)/7_0_start.odb
	BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports ECO_START=$(ECO_DIR)/7_0_start.odb NUM_THREADS=$(ECO_THREADS) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(ECO_DIR)/logs/7_1_eco.log flow/trial_flag_eco.tcl
	EXTRACT_ODB=$(ECO_DIR)/7_1_eco.odb EXTRACT_SPEF=$(ECO_DIR)/7_1_eco.spef \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/7_1_eco_extract.log flow/extract.tcl

eco-route: $(ECO_DIR)/7_1_eco.odb

# Final database, netlist and layout of the ECO
STAMP_INPUTS_eco_final = flow/trial_flag_final.tcl flow/check_chains.tcl flow/libraries.tcl $(FUNC_SDC) \
  $(ECO_DIR)/7_1_eco.odb

$(STAMP_DIR)/eco_final.sum: $(ECO_DIR)/7_1_eco.odb

$(ECO_DIR)/7_final.odb: $(STAMP_DIR)/eco_final.sum
	BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/7_final.log flow/trial_flag_final.tcl

STAMP_INPUTS_eco_gds = flow/gds.py $(ECO_DIR)/7_final.odb

$(STAMP_DIR)/eco_gds.sum: $(ECO_DIR)/7_final.odb

$(ECO_DIR)/7_final.gds: $(STAMP_DIR)/eco_gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/7_final.def -rd gds_file=$@ 2>&1 | tee $(ECO_DIR)/logs/7_gds.log

$(ECO_DIR)/reports/7_final.png: $(ECO_DIR)/7_final.gds flow/image.py flow/layout_view.py
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(ECO_DIR)/7_final.def -rd png_file=$@

eco-final: $(ECO_DIR)/7_final.gds $(ECO_DIR)/reports/7_final.png

eco-views: eco-final
	$(ECO_MAKE) views

# Everything that the ECO's sign-off reads
eco-build: eco-synth eco-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-views

# Bench checks of the ECO configuration, as CI runs them
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/eco_bench

# Timing of the new cells and of the status output, on the start database and on the ECO's
STAMP_INPUTS_eco_report = flow/trial_flag_report.tcl flow/eco_timing.tcl flow/eco_names.tcl flow/timing.tcl \
  flow/libraries.tcl $(FUNC_SDC) $(ECO_DIR)/7_1_eco.odb $(BUILD_DIR)/6_final.odb

$(STAMP_DIR)/eco_report.sum: $(ECO_DIR)/7_1_eco.odb

$(ECO_DIR)/reports/7_eco_timing_after.txt: $(STAMP_DIR)/eco_report.sum
	EXTRACT_ODB=$(BUILD_DIR)/6_final.odb EXTRACT_SPEF=$(ECO_DIR)/7_0_start.spef \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/7_0_start_extract.log flow/extract.tcl
	REPORT_DIR=$(ECO_DIR)/reports ECO_REPORT_LABEL=before ECO_REPORT_ODB=$(BUILD_DIR)/6_final.odb \
	  ECO_REPORT_SPEF=$(ECO_DIR)/7_0_start.spef ECO_USED_SPARES= \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/7_1_eco_report_before.log flow/trial_flag_report.tcl
	REPORT_DIR=$(ECO_DIR)/reports ECO_REPORT_LABEL=after ECO_REPORT_ODB=$(ECO_DIR)/7_1_eco.odb \
	  ECO_REPORT_SPEF=$(ECO_DIR)/7_1_eco.spef ECO_USED_SPARES=$(ECO_DIR)/reports/eco_spares_used.txt \
	  $(OPENROAD_RUN) -log $(ECO_DIR)/logs/7_1_eco_report_after.log flow/trial_flag_report.tcl

eco-report: $(ECO_DIR)/reports/7_eco_timing_after.txt

# Close-up picture of the used spares and the wires of the changed nets
$(ECO_DIR)/reports/7_eco_closeup.png: $(ECO_DIR)/7_final.gds flow/eco_closeup.py flow/layout_view.py
	$(KLAYOUT) -zz -r flow/eco_closeup.py -rd def_file=$(ECO_DIR)/7_final.def \
	  -rd used_file=$(ECO_DIR)/reports/eco_spares_used.txt -rd nets_file=$(ECO_DIR)/reports/eco_nets_released.txt -rd png_file=$@

eco-closeup: $(ECO_DIR)/reports/7_eco_closeup.png

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_THREADS) --out $(ECO_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_DIR)/logs/signoff.log

# Own checks on the ECO's layout, the spare check with the list of used spares
ECO_USED = $(ECO_DIR)/reports/eco_spares_used.txt

# The floorplan is release 1.3's, and so is its report
$(ECO_DIR)/reports/2_floorplan.txt: $(REPORT_DIR)/2_floorplan.txt
	@mkdir -p $(@D)
	cp $< $@

eco-own-checks: $(ECO_DIR)/reports/2_floorplan.txt
	$(ECO_MAKE) -k own-checks clock-power SCAN_NETLIST=$(ECO_DIR)/7_final.v \
	  XPROP_NETLISTS="$(ECO_DIR)/1_synth.v $(ECO_DIR)/7_final.v" TIMING_ODB=$(ECO_DIR)/7_final.odb \
	  TIMING_SPEF=$(ECO_DIR)/views/$(DESIGN)_slow.spef PLACED_ODB=$(ECO_DIR)/7_final.odb FINAL_ODB=$(ECO_DIR)/7_final.odb \
	  USED_SPARES=$(ECO_USED)

# Show that the spare check fails on a used spare left off the list, and without the list
eco-check-spares-self-test: $(ECO_DIR)/7_final.odb
	@mkdir -p $(ECO_DIR)/check_self_test
	head -n -1 $(ECO_USED) > $(ECO_DIR)/check_self_test/used_one_short.txt
	! CHECK_ODB=$(ECO_DIR)/7_final.odb CHECK_USED_SPARES=$(ECO_DIR)/check_self_test/used_one_short.txt \
	  CHECK_REPORT=$(ECO_DIR)/check_self_test/check_spares_one_short.txt $(CHECK_RUN) scripts/check_floorplan.tcl
	left_off=$$(tail -n 1 $(ECO_USED) | cut -d ' ' -f 1); \
	  grep "^FAIL  spare pins off live nets.*$$left_off" $(ECO_DIR)/check_self_test/check_spares_one_short.txt
	test "$$(grep -c '^FAIL' $(ECO_DIR)/check_self_test/check_spares_one_short.txt)" = 1
	! CHECK_ODB=$(ECO_DIR)/7_final.odb CHECK_REPORT=$(ECO_DIR)/check_self_test/check_spares_no_list.txt \
	  $(CHECK_RUN) scripts/check_floorplan.tcl
	grep '^FAIL  spare pins off live nets' $(ECO_DIR)/check_self_test/check_spares_no_list.txt
	@echo "eco-check-spares-self-test: PASS, the check failed on a used spare left off the list and without the list"

# Sign-off of the ECO, after its build
eco-signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-build
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-report eco-closeup || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-signoff-run || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k eco-own-checks eco-check-spares-self-test || status=1; \
	exit $$status

# Checks of the ECO that CI runs
ci-eco: eco-model eco-bench

endif
