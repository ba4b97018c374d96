# Release 2.0: the compact derivative, level bluefish_rsd_c
#
# The derivative is release 1.4's function, the RTL of release 1.3 with the patches of eco/ and
# then those of compact/, applied to a copy in COMPACT_SRC, where the cases are generated again.
# It runs the flow of release 1.3 in a folder of its own with the settings below, and none of
# them reaches a 1.x build.

ifndef COMPACT_CHILD

COMPACT_LEVEL = $(DESIGN)_c
COMPACT_DIR ?= build/$(COMPACT_LEVEL)
COMPACT_CONFIG = signoff/$(COMPACT_LEVEL).toml
COMPACT_OUT ?= build/signoff/$(COMPACT_LEVEL)
COMPACT_SRC = $(COMPACT_DIR)/src
COMPACT_PATCHES = $(sort $(wildcard compact/*.patch))
COMPACT_RTL = $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_SHIFT_SDC = constraints/compact_shift.sdc

# Derivative settings
# The core was sized at 60% from the synthesized cells with the ties shared and is kept at that
# outline, 1518.72 x 952.56 um, and the ties are shared eight constant pins
# a tie within 60 um, and the memory inputs on tie nets get no antenna diode. The pins keep
# release 1.x's order. The output unit gets a region at the east edge and the input unit one at
# the west edge, and the scan chains end at spread scan pins. Setup is repaired at global route
# to a margin of 0.6 ns and in the ECO round to +0.55 ns, for the derivative's target of
# +0.49 ns, and clock nets more than 0.34 ns early get a buffer, for the skew target of 0.357 ns.
# The ring and Chien-Forney capture registers get 0.65 ns of setup uncertainty, so
# that with those margins their stages are aimed at 82% of the period against the limit of 85%.
# The tree sizes its cells for at most 0.20 ns of slew at their loads at the slow corner, not
# 1.3's 0.21 ns: in record run r32 a leaf sized at the 0.21 ns estimate reached 0.227 ns there
# after routing and 145.45 ps at the typical corner, against the derivative's 145 ps.
COMPACT_SETTINGS = FLOORPLAN_UTILIZATION=0.60 FLOORPLAN_CORE="1518.72 952.56" TIE_LOADS=8 TIE_REACH=60 TIE_DIODES=0 \
  PIN_ORDER_LEF=views/$(DESIGN).lef OUTPUT_REGION=0.45 INPUT_REGION=0.50 SCAN_STRIPS=paired \
  ROUTE_SETUP_MARGIN=0.6 ECO_SETUP_TARGET=0.55 ECO_CLOCK_SKEW=0.34 STAGE_UNCERTAINTY=0.65 CTS_SINK_SLEW=0.20

COMPACT_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) COMPACT_CHILD=1 ECO_CHILD=1 BUILD_DIR=$(COMPACT_DIR) \
  REPORT_DIR=$(COMPACT_DIR)/reports LOG_DIR=$(COMPACT_DIR)/logs STAMP_DIR=$(COMPACT_DIR)/stamps \
  RTL_FILES="$(COMPACT_RTL)" SHIFT_SDC=$(COMPACT_SHIFT_SDC) SIGNOFF_OUT=$(COMPACT_OUT) SIGNOFF_CONFIG=$(COMPACT_CONFIG) VIEW_NAME=$(COMPACT_LEVEL) \
  VIEW_DIR=$(COMPACT_DIR)/views VIEW_LEF_WORK=$(COMPACT_DIR)/view_lef $(COMPACT_SETTINGS)

# Targets of the derivative's own checks
COMPACT_CHECKS = CHECK_PLAN=compact CHECK_CLOCK_TARGETS="1.76 0.357" CHECK_STAGE_LIMIT=0.85 CHECK_UTILIZATION="60 56 66"

# Patched copy of release 1.4's sources, with its cases
STAMP_INPUTS_compact_src = flow/compact.mk $(COMPACT_PATCHES) $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py)

$(COMPACT_SRC)/patched: $(STAMP_DIR)/compact_src.sum $(ECO_SRC)/patched
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(COMPACT_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(COMPACT_SRC) && $(PYTHON) model/gen_cases.py --output tests/cases
	touch $@

.PHONY: compact-src compact-feed-points compact-synth compact-place compact-route compact-build compact-views compact-bench \
  compact-signoff-run compact-own-checks compact-self-tests compact-signoff ci-compact

compact-src: $(COMPACT_SRC)/patched

compact-synth: compact-src
	$(COMPACT_MAKE) synth

compact-place: compact-src
	$(COMPACT_MAKE) synth-units
	$(COMPACT_MAKE) place

compact-route: compact-place
	$(COMPACT_MAKE) route

compact-build: compact-place
	$(COMPACT_MAKE) gds

# Hand-off views, named after the level, and the GDS under the same name
compact-views: compact-build
	$(COMPACT_MAKE) -k views $(COMPACT_CHECKS)
	cp $(COMPACT_DIR)/6_final.gds $(COMPACT_DIR)/views/$(COMPACT_LEVEL).gds

# Bench checks of the derivative's configuration, as CI runs them
compact-bench: compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/compact_bench

compact-signoff-run:
	@mkdir -p $(COMPACT_DIR)/logs
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(NUM_THREADS) --out $(COMPACT_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(COMPACT_DIR)/logs/signoff.log

# Own checks on the derivative's layout, with its own targets
compact-own-checks:
	$(COMPACT_MAKE) -k own-checks clock-power check-ties check-rule-spacing $(COMPACT_CHECKS)

# Show that the derivative's own checks fail on broken inputs
compact-self-tests:
	$(COMPACT_MAKE) -k check-ties-self-test check-rule-spacing-self-test check-floorplan-self-test \
	  $(COMPACT_CHECKS)

# Build, views, sign-off and own checks of the derivative
compact-signoff:
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-views || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-signoff-run || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k compact-own-checks compact-self-tests || status=1; \
	exit $$status

# CI: lock, design and bench of the derivative's configuration, then its placement with the
# floorplan check and the early sign-off run
ci-compact: compact-bench compact-place
	$(COMPACT_MAKE) -k check-floorplan signoff-early $(COMPACT_CHECKS)

# Supply feed points of the derivative's outline, committed as signoff/$(COMPACT_LEVEL).power.toml
compact-feed-points: compact-src
	$(COMPACT_MAKE) pdn
	FEED_ODB=$(COMPACT_DIR)/2_2_pdn.odb FEED_TOML=signoff/$(COMPACT_LEVEL).power.toml \
	  $(OPENROAD) -exit -no_init -no_splash -python scripts/feed_points.py

# Any target of the flow on the derivative's folder, such as compact-run-floorplan
compact-run-%: compact-src
	$(COMPACT_MAKE) $*

endif
