# Release 1.2 ECO: the short-packet count restarts at each answer
#
# The ECO starts from a copy of release 1.1's final database and leaves the release's own
# files and build as they are. The patches in eco/ go to a copy of the RTL, the model, the
# case generator and the bench under ECO1_DIR, where the cases are regenerated.

ifndef ECO1_CHILD

ECO1_DIR ?= build/$(DESIGN)_eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rsd_input.patch $(sort $(filter-out eco/rsd_input.patch,$(wildcard eco/*.patch)))
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_START = $(BUILD_DIR)/6_final.odb
ECO1_CONFIG = signoff/$(DESIGN)_eco1.toml
ECO1_OUT ?= build/signoff/$(DESIGN)_eco1
ECO1_THREADS ?= 6

# Sub-make on the ECO's folder, for synthesis, views and the own checks
ECO1_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) ECO1_CHILD=1 BUILD_DIR=$(ECO1_DIR) REPORT_DIR=$(ECO1_DIR)/reports \
  LOG_DIR=$(ECO1_DIR)/logs STAMP_DIR=$(ECO1_DIR)/stamps RTL_FILES="$(ECO1_RTL)" VIEW_SOURCE=7_final \
  VIEW_DIR=$(ECO1_DIR)/views VIEW_LEF_WORK=$(ECO1_DIR)/view_lef SIGNOFF_OUT=$(ECO1_OUT)

.PHONY: eco1-src eco1-synth eco1-route eco1-report eco1-final eco1-views eco1-build eco1-model eco1-bench eco1-signoff-run \
  eco1-own-checks eco1-signoff eco1-check-points

# Patched copy of the sources, with its cases
STAMP_INPUTS_eco1_src = flow/eco1.mk $(ECO1_PATCHES) $(RTL_FILES) $(wildcard model/*.py) tb/$(DESIGN)_tb.sv

$(ECO1_SRC)/patched: $(STAMP_DIR)/eco1_src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --output tests/cases
	touch $@

eco1-src: $(ECO1_SRC)/patched

# Synthesis of the patched RTL, the reference of the equivalence check
eco1-synth: eco1-src
	$(ECO1_MAKE) synth

# Gate change, placement and routing on the copy of the start database, then extraction
STAMP_INPUTS_eco1_route = flow/eco_short_count.tcl flow/eco_same_wires.py flow/eco_names.tcl flow/extract.tcl \
  flow/libraries.tcl $(ECO1_START)
STAMP_SETTINGS_eco1_route = ECO1_THREADS=$(ECO1_THREADS)

$(STAMP_DIR)/eco1_route.sum: $(ECO1_START)

$(ECO1_DIR)/7_1_eco.odb: $(STAMP_DIR)/eco1_route.sum
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	rm -f $@
	cp $(ECO1_START) $(ECO1_DIR)/7_0_start.odb
	BUILD_DIR=$(ECO1_DIR) REPORT_DIR=$(ECO1_DIR)/reports ECO_START=$(ECO1_DIR)/7_0_start.odb NUM_THREADS=$(ECO1_THREADS) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(ECO1_THREADS) -log $(ECO1_DIR)/logs/7_1_eco.log \
	  flow/eco_short_count.tcl
	EXTRACT_ODB=$(ECO1_DIR)/7_1_eco.odb EXTRACT_SPEF=$(ECO1_DIR)/7_1_eco.spef \
	  $(OPENROAD_RUN) -log $(ECO1_DIR)/logs/7_1_eco_extract.log flow/extract.tcl

eco1-route: $(ECO1_DIR)/7_1_eco.odb

# Timing of the changed paths, on the start database and on the ECO's
STAMP_INPUTS_eco1_report = flow/eco_short_count_report.tcl flow/eco_timing.tcl flow/eco_names.tcl flow/timing.tcl \
  flow/libraries.tcl $(FUNC_SDC) $(ECO1_DIR)/7_1_eco.odb $(BUILD_DIR)/5_2_eco.spef

$(STAMP_DIR)/eco1_report.sum: $(ECO1_DIR)/7_1_eco.odb

$(ECO1_DIR)/reports/7_eco_timing_after.txt: $(STAMP_DIR)/eco1_report.sum
	REPORT_DIR=$(ECO1_DIR)/reports ECO_REPORT_LABEL=before ECO_REPORT_ODB=$(ECO1_DIR)/7_0_start.odb \
	  ECO_REPORT_SPEF=$(BUILD_DIR)/5_2_eco.spef \
	  $(OPENROAD_RUN) -log $(ECO1_DIR)/logs/7_1_eco_report_before.log flow/eco_short_count_report.tcl
	REPORT_DIR=$(ECO1_DIR)/reports ECO_REPORT_LABEL=after ECO_REPORT_ODB=$(ECO1_DIR)/7_1_eco.odb \
	  ECO_REPORT_SPEF=$(ECO1_DIR)/7_1_eco.spef \
	  $(OPENROAD_RUN) -log $(ECO1_DIR)/logs/7_1_eco_report_after.log flow/eco_short_count_report.tcl

eco1-report: $(ECO1_DIR)/reports/7_eco_timing_after.txt

# Final database, netlist and layout of the ECO
STAMP_INPUTS_eco1_final = flow/eco_short_count_final.tcl flow/check_chains.tcl flow/libraries.tcl $(FUNC_SDC) \
  $(ECO1_DIR)/7_1_eco.odb

$(STAMP_DIR)/eco1_final.sum: $(ECO1_DIR)/7_1_eco.odb

$(ECO1_DIR)/7_final.odb: $(STAMP_DIR)/eco1_final.sum
	BUILD_DIR=$(ECO1_DIR) REPORT_DIR=$(ECO1_DIR)/reports \
	  $(OPENROAD_RUN) -log $(ECO1_DIR)/logs/7_final.log flow/eco_short_count_final.tcl

STAMP_INPUTS_eco1_gds = flow/gds.py $(ECO1_DIR)/7_final.odb

$(STAMP_DIR)/eco1_gds.sum: $(ECO1_DIR)/7_final.odb

$(ECO1_DIR)/7_final.gds: $(STAMP_DIR)/eco1_gds.sum
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO1_DIR)/7_final.def -rd gds_file=$@ 2>&1 | tee $(ECO1_DIR)/logs/7_gds.log

$(ECO1_DIR)/reports/7_final.png: $(ECO1_DIR)/7_final.gds flow/image.py
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(ECO1_DIR)/7_final.def -rd png_file=$@

eco1-final: $(ECO1_DIR)/7_final.gds $(ECO1_DIR)/reports/7_final.png eco1-report

eco1-views: eco1-final
	$(ECO1_MAKE) views

# Everything that the ECO's sign-off reads
eco1-build: eco1-synth eco1-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-views

# Self-checks of the patched model
eco1-model: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) model/check_model.py

# Bench checks of the ECO configuration, as CI runs them
eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/eco1_bench

eco1-signoff-run:
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(NUM_THREADS) --out $(ECO1_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO1_DIR)/logs/signoff.log

# Own checks on the ECO's layout
eco1-own-checks:
	$(ECO1_MAKE) -k own-checks clock-power SCAN_NETLIST=$(ECO1_DIR)/7_final.v \
	  XPROP_NETLISTS="$(ECO1_DIR)/1_synth.v $(ECO1_DIR)/7_final.v" TIMING_ODB=$(ECO1_DIR)/7_final.odb \
	  TIMING_SPEF=$(ECO1_DIR)/views/$(DESIGN)_slow.spef PLACED_ODB=$(ECO1_DIR)/7_final.odb

# Stand-in for sign-off's equivalence points that its solver leaves undecided (listed in tb/pending),
# with the count registers that the ECO changes. The self-tests: a broken gate in each cone must be
# found, and release 1.1's layout must differ from the patched synthesis at every count register.
ECO1_POINTS = u_chien_forney.sum_numerator[1][4]_reg u_chien_forney.sum_numerator[2][2]_reg
ECO1_COUNT_REGISTERS = $(foreach bit,0 1 2 3 4 5 6 7,u_input.answer_new[$(bit)]_reg)
ECO1_CHECK_POINTS = $(CHECK_LIMIT) $(PYTHON) scripts/check_points.py --reference $(ECO1_DIR)/1_synth.v

eco1-check-points: $(ECO1_DIR)/1_synth.v $(ECO1_DIR)/7_final.v $(BUILD_DIR)/6_final.v
	@mkdir -p $(ECO1_DIR)/reports
	$(ECO1_CHECK_POINTS) --layout $(ECO1_DIR)/7_final.v $(foreach r,$(ECO1_POINTS) $(ECO1_COUNT_REGISTERS),--register '$(r)') \
	  --report $(ECO1_DIR)/reports/check_points.txt --work $(ECO1_DIR)/check_points
	$(ECO1_CHECK_POINTS) --layout $(ECO1_DIR)/7_final.v $(foreach r,$(ECO1_POINTS) $(ECO1_COUNT_REGISTERS),--register '$(r)') \
	  --self-test --report $(ECO1_DIR)/reports/check_points_self_test.txt --work $(ECO1_DIR)/check_points_self_test
	$(ECO1_CHECK_POINTS) --layout $(BUILD_DIR)/6_final.v $(foreach r,$(ECO1_COUNT_REGISTERS),--register '$(r)') \
	  --expect differs --report $(ECO1_DIR)/reports/check_points_release_1_1.txt --work $(ECO1_DIR)/check_points_release_1_1

# Sign-off of the ECO, after its build
eco1-signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-build
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-signoff-run || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k eco1-own-checks || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-check-points || status=1; \
	exit $$status

endif
